# Chip synthesis

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synth: pwmc_chip into $out_dir"

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells
# Pads are only instantiated, never used as buffers. The scan flops are left
# to the scan swap after the floorplan, and the clock gates to the RTL.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 4

# Keep registers and hierarchy names
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /
set_keep_hierarchy -all -across

# Set the lane count by a configuration, so that the RTL stays as written
file mkdir $out_dir
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  set config [open $out_dir/lanes.sv w]
  puts $config "config pwmc_lanes;"
  puts $config "  design work.pwmc_chip;"
  puts $config "  default liblist work;"
  puts $config "  instance pwmc_chip.u_core use #(.LANES($::env(LANES)));"
  puts $config "endconfig"
  close $config
  puts "synth: LANES = $::env(LANES)"
  read_rtl -config pwmc_lanes $out_dir/lanes.sv
}
read_rtl -ignore_assertions {*}$rtl_files

# Read the flow's constraints, with the test controls free, before the registers are mapped
set ::env(PWMC_TEST_CONTROLS) free
set ::env(PWMC_SYNTHESIS) 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the pads and the instantiated clock cells
# Pads whose output nothing reads yet, such as scan_in before the chains are
# stitched, would otherwise be removed.
set_dont_touch [get_cells u_pad_*]
set clock_cells [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2} u_cell]
puts "synth: [llength $clock_cells] clock gates and muxes kept"
if {[llength $clock_cells] < 2} {
  error "synth: the clock muxes were not found"
}
set_dont_touch $clock_cells

# Synthesize
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/pwmc_chip.v
puts "synth: netlist written"

# Report with the test controls free, as synthesized
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_self_check > $out_dir/self_check.rpt

# Report the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_count 40 > $out_dir/func_paths.rpt
report_checks -path_count 1000 -format end > $out_dir/func_ends.rpt
puts "synth: func worst slack [format %.3f [worst_slack -max]] ns, total negative [format %.3f [total_negative_slack -max]] ns"

# Count cells by hierarchy
# Buffers and tie cells are counted apart, and macro area means SRAMs and pads.
set counts [dict create]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  set area [get_property $cell area]
  set macro [regexp {^(RM_|sg13g2_IOPad)} $kind]
  set figures [list 1 \
    [expr {![get_property $cell is_buffer] && ![string match sg13g2_tie* $kind]}] \
    [regexp {^sg13g2_s?df} $kind] \
    [expr {$macro ? 0.0 : $area}] \
    [expr {$macro ? $area : 0.0}]]
  set path [lrange [split [get_full_name $cell] /] 0 end-1]
  for {set depth 0} {$depth <= [llength $path]} {incr depth} {
    set unit [expr {$depth ? [join [lrange $path 0 [expr {$depth - 1}]] /] : "pwmc_chip"}]
    set sums [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : {0 0 0 0.0 0.0}}]
    dict set counts $unit [lmap sum $sums figure $figures { expr {$sum + $figure} }]
  }
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-56s %8s %8s %8s %12s %12s" unit cells logic flops cell_um2 macro_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-56s %8d %8d %8d %12.1f %12.1f" $unit {*}[dict get $counts $unit]]
}
close $report
puts "synth: reports written"
