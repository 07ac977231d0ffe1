# Functional mode

# Clocks
# The core period is 6.25 ns in the 160 MHz grade and 7.142 ns in the 140 MHz
# grade, whose constraints are a generated copy of these. Every bound of one
# core period below follows it.
set core_period 6.25
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Synthesis and placement read this file with PWMC_TEST_CONTROLS set to free,
# so that the clock muxes also pass clk and the flow repairs the shift paths.
# Sign-off leaves it unset and times the functional paths alone.
set test_controls_free [expr {[info exists ::env(PWMC_TEST_CONTROLS)] && $::env(PWMC_TEST_CONTROLS) eq "free"}]
if {!$test_controls_free} {
  # Functional operation has tdm_bclk and ring_clk on the clock muxes.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation never shifts, so every scan flop takes D.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
# Every output pad sees the 10 pF board load of the PWM lines.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets
# Every budget counts from the clock's edge at its own pad, as the pins are
# specified, so the clock tree's insertion delay is part of each path.

# TDM receiver on bclk
set bclk_at_pins [list -clock bclk]
set_input_delay {*}$bclk_at_pins -max 18.0 [get_ports {tdm_fsync tdm_sd[*]}]
set_input_delay {*}$bclk_at_pins -min 2.0 [get_ports {tdm_fsync tdm_sd[*]}]

# Register ring on ring_clk
set ring_at_pins [list -clock ring_clk]
set_input_delay {*}$ring_at_pins -max 35.0 [get_ports ring_sdi]
set_input_delay {*}$ring_at_pins -min 0.0 [get_ports ring_sdi]
set_output_delay {*}$ring_at_pins -max 35.0 [get_ports ring_sdo]
set_output_delay {*}$ring_at_pins -min 0.0 [get_ports ring_sdo]

# PWM outputs on clk
# The negative output delay holds the clk pad to the PWM pads within the period
# plus 4.858 ns: 11.108 ns at 6.25 ns and 12.0 ns at 7.142 ns, inside the
# specification's 12 ns in both grades.
set clk_at_pins [list -clock clk]
set_output_delay {*}$clk_at_pins -max -4.858 [get_ports {pwm_a[*] pwm_b[*]}]
set_output_delay {*}$clk_at_pins -min 0.0 [get_ports {pwm_a[*] pwm_b[*]}]

# Interrupt on clk
set_output_delay {*}$clk_at_pins -max 0.0 [get_ports irq_n]
set_output_delay {*}$clk_at_pins -min 0.0 [get_ports irq_n]
# The host takes irq_n as a level at any time, and its 4 mA pad alone needs
# more than a core period into the board load. It keeps 14.284 ns in both
# grades, two core periods of the 140 MHz grade.
set_max_delay 14.284 -to [get_ports irq_n]

# Scan ports on clk
set_input_delay {*}$clk_at_pins -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_at_pins -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_at_pins -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_at_pins -min 0.0 [get_ports {scan_out[*]}]
# The chains shift at 25 MHz, and the scan mode times their setup at the pads.
# Only hold is checked here, because the scan flops read scan_in on every edge.
# The scan outputs need no such exception: their test_mode gates hold them at 0.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Asynchronous inputs
# The reset, mute and fault pads are synchronized in the core. One core period
# bounds each of them from the pad to its first flop, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {mute_n fault_n}]
# rst_n also reaches every flop's reset through the scan reset bypass, whose
# mux inputs lie beside the synchronizers. Its bound ends at the reset pins of
# the eight synchronizer stages, so that the flow, where test_mode is free,
# repairs the same paths that this mode times. Synthesis reads this file before
# the stages are mapped, and a board that holds the chip as one timing model
# has no stages, so both bound every path from rst_n instead.
set reset_stage_pins [get_pins -quiet -hierarchical {*_rst_sync/stage*/RESET_B}]
set reset_syncs [get_cells -quiet -hierarchical {*_rst_sync*}]
if {[llength $reset_stage_pins] == 8} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_stage_pins
} elseif {[info exists ::env(PWMC_SYNTHESIS)] || [llength $reset_syncs] == 0} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
} else {
  error "func.sdc: [llength $reset_stage_pins] reset pins of reset synchronizer stages found, expected 8"
}
if {$test_controls_free} {
  # The scan mode gives the bypass 30 ns, its 40 ns period less the tester's 10.
  set_max_delay 30.0 -from [get_ports rst_n]
}
set_false_path -hold -from [get_ports {rst_n mute_n fault_n}]

# Crossings between clk, bclk and ring_clk
# Each crossing is a held word with a synchronized toggle, or a reset into a
# synchronizer. One core period bounds the skew between word and toggle, and
# hold does not apply between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks bclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks bclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks bclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks bclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Free test controls in the flow
if {$test_controls_free} {
  set_input_delay {*}$clk_at_pins -max 10.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$clk_at_pins -min 0.0 [get_ports {test_mode scan_en}]
  # The test controls are static or switch at the scan clock, whose setup the
  # scan mode times. At the core period only their hold counts.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
  # With the muxes free, clk also reaches the receiver and ring flops, so the
  # bclk and ring_clk port budgets meet clk there. Neither mode has that path.
  set_false_path -from [get_ports {tdm_fsync tdm_sd[*] ring_sdi}] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to [get_ports ring_sdo]
  # With test_mode free the chain ends reach the scan outputs, which shift at
  # the scan mode's 25 MHz, so only their hold counts at the core period.
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
