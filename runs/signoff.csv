name,figure,value
pwmc,bench_edges_per_carrier,32
pwmc,bench_latency_spread_cycles,0.305
pwmc,bench_steady_start_ns,7.72856e+06
pwmc,cell_area_um2,904344
pwmc,core_area_um2,2.58017e+06
pwmc,die_area_um2,5.42502e+06
pwmc,excepted_endpoints,1320
pwmc,exceptions,16
pwmc,hold_slack_ns,0.077544
pwmc,max_delays_ns,21.426
pwmc,period_ns,7.142
pwmc,power_mw,55.9604
pwmc,setup_slack_ns,0.51495
pwmc,synth_cells,34760
pwmc,timed_endpoints,56530
pwmc,wire_length_um,3.2793e+06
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
