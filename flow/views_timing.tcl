# Timing of a netlist with the view's constraints

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Constrain the mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics of the chip's netlist
# A board that holds the chip's Liberty view has none.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
}

# Report the worst slacks
set_cmd_units -time ns
puts "views: setup [worst_slack -max]"
puts "views: hold [worst_slack -min]"

# Report clock-to-out at the PWM pads
foreach port [get_ports -quiet {pwm_a[*] pwm_b[*]}] {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to $port -path_delay max]
    puts "views: clock_to_out [get_full_name $port] $edge [expr {[$path data_arrival_time] * 1e9}]"
  }
}
