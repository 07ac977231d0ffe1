name,figure,value
pwmc,bench_edges_per_carrier,32
pwmc,bench_latency_spread_cycles,0.152
pwmc,bench_steady_start_ns,7.72811e+06
pwmc,cell_area_um2,908577
pwmc,core_area_um2,2.58017e+06
pwmc,die_area_um2,5.42502e+06
pwmc,excepted_endpoints,1322
pwmc,exceptions,17
pwmc,hold_slack_ns,0.075062
pwmc,max_delays_ns,20.534
pwmc,period_ns,6.25
pwmc,power_mw,64.2245
pwmc,setup_slack_ns,0.054166
pwmc,synth_cells,35127
pwmc,timed_endpoints,56525
pwmc,wire_length_um,3.32468e+06
pwmc_140,bench_edges_per_carrier,32
pwmc_140,bench_latency_spread_cycles,0.305
pwmc_140,bench_steady_start_ns,7.72856e+06
pwmc_140,cell_area_um2,908577
pwmc_140,core_area_um2,2.58017e+06
pwmc_140,die_area_um2,5.42502e+06
pwmc_140,excepted_endpoints,1322
pwmc_140,exceptions,17
pwmc_140,hold_slack_ns,0.075062
pwmc_140,max_delays_ns,21.426
pwmc_140,period_ns,7.142
pwmc_140,power_mw,56.2962
pwmc_140,setup_slack_ns,0.946166
pwmc_140,synth_cells,35127
pwmc_140,timed_endpoints,56525
pwmc_140,wire_length_um,3.32468e+06
pwmc_eco1,bench_edges_per_carrier,32
pwmc_eco1,bench_latency_spread_cycles,0.305
pwmc_eco1,bench_steady_start_ns,7.72856e+06
pwmc_eco1,cell_area_um2,918669
pwmc_eco1,core_area_um2,2.58017e+06
pwmc_eco1,die_area_um2,5.42502e+06
pwmc_eco1,excepted_endpoints,1286
pwmc_eco1,exceptions,16
pwmc_eco1,hold_slack_ns,0.076846
pwmc_eco1,max_delays_ns,21.426
pwmc_eco1,period_ns,7.142
pwmc_eco1,power_mw,71.4735
pwmc_eco1,setup_slack_ns,0.562641
pwmc_eco1,synth_cells,37422
pwmc_eco1,timed_endpoints,56250
pwmc_eco1,wire_length_um,3.30158e+06
