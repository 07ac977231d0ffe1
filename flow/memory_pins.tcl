# Memory pin buffers

# Buffer memory pins over their slew or capacitance limit
# A hold cell far from a memory input, or a long wire on a memory output, breaks the
# memories' tight slew limits. A second call of repair_design strung hundreds of buffers
# on the reset tree instead, so each such pin gets one buffer right outside the keep-out,
# in the bank's region, which is lifted meanwhile.
proc buffer_memory_pins {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {($::env(MACRO_KEEP_OUT) + 2.0)}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  set regions [lift_regions]
  foreach {line name} [regexp -all -inline -line {^(\S+/u_sram/\S+)\s.*VIOLATED} $text] {
    if {[info exists done($name)]} {
      continue
    }
    set done($name) 1
    set memory [$block findInst [string map {/ \\/} [file dirname $name]]]
    set iterm [$memory findITerm [file tail $name]]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu) + ([$memory getOrient] eq "R0" ? -$halo : $halo)}]
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell $::env(MEMORY_PIN_BUFFER) -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name memory_pin_buffer -net_name memory_pin
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
      insert_buffer -buffer_cell $::env(MEMORY_PIN_BUFFER) -load_pins $loads -location [list $x $y] \
        -buffer_name memory_pin_buffer -net_name memory_pin
    }
    incr count
  }
  restore_regions $regions
  estimate_parasitics -placement
  puts "Memory pins: $count buffered against their slew or capacitance limit"
}
