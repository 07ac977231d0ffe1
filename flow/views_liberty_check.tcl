# Read-back of a Liberty view

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(VIEW_BOARD)
link_design pwmc_board

# Constrain the chip as a cell on the board
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Report clock-to-out at the PWM pads
set_cmd_units -time ns
foreach port [get_ports {pwm_a[*] pwm_b[*]}] {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to $port -path_delay max]
    puts "views: clock_to_out [get_full_name $port] $edge [expr {[$path data_arrival_time] * 1e9}]"
  }
}
