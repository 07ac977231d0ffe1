# Fault response paths

# Read the layout and its parasitics
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DESIGN)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
puts "fault_response: clk period [get_property [get_clocks clk] period]"
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
puts "fault_response: parasitics from $::env(REPORT_SPEF)"

# Pin to the first synchronizer stage, and the clock arrival at that stage
set first [get_cells {u_core/u_fault_sync/stage[0]*}]
if {[llength $first] != 1} {
  error "fault_response: [llength $first] cells match the first synchronizer stage"
}
set first_name [get_full_name $first]
report_checks -from [get_ports fault_n] -to [get_pins $first_name/D] -path_delay max -format full_clock_expanded -digits 3
report_checks -from [get_pins $first_name/CLK] -to [get_cells {u_core/u_fault_sync/stage[1]*}] -path_delay max \
  -format full_clock_expanded -digits 3

# Worst clock-to-out of the PWM pads
report_checks -to [get_ports {pwm_a[*] pwm_b[*]}] -path_delay max -format full_clock_expanded -digits 3
puts "fault_response: done"
