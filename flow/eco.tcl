# Repair on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set flow_dir [file dirname [info script]]
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir memory_pins.tcl]
source [file join $flow_dir region_lift.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Time the routed wires as sign-off does
# The router's extraction reaches the timer only through a SPEF. Without the round trip the
# stage timed every wire as zero, and read 0.49 ns of setup where sign-off read -0.51.
# Sign-off scales the extracted capacitance for each corner's RC, so each corner gets its
# own copy. The extraction takes each via's resistance from the cut layers, which the wire
# file of the flow sets to the technology LEF's, as sign-off does. The extraction also gives
# each input pad's own pad metal 1.5 pF, which sign-off does not see, so the nets to the bond
# pads are left out and keep their estimates.
set spef_filter {
  /^\*C_UNIT/ { print "*C_UNIT " scale " PF"; next }
  /^\*D_NET/ { block = $0 "\n"; inside = 1; port = 0; next }
  inside { block = block $0 "\n"; if ($1 == "*P") port = 1; if ($1 == "*END") { if (!port) printf "%s", block; inside = 0 }; next }
  { print }
}
proc time_routed_wires {stem} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach {corner scale} $::env(EXTRACTION_SCALE) {
    exec awk -v scale=$scale $::spef_filter $spef > $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  read_routed_wires $stem
}

# Read the scaled copies of a stage's extraction
proc read_routed_wires {stem} {
  foreach {corner scale} $::env(EXTRACTION_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Find clock leaves over the clock pin slew
# Sign-off holds register clock pins to 150 ps at the typical corner. Leaves in the
# crowded bank channels missed it, and CLOCK_PIN_SLEW is that limit at the slow corner.
proc slow_clock_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(CLOCK_PIN_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set leaves [get_full_name $cell] $cell
    }
  }
  return $leaves
}

define_process_corner -ext_model_index 0 X
time_routed_wires 6_eco_routed
stage_report 6_eco_routed
set setup [worst_slack -max]
set hold [worst_slack -min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set misses [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {VIOLATED}]
set electrical [llength [lsearch -all -inline -not -regexp $misses {^u_pad_\w+/pad\s}]]
set antennas [check_antennas]
set leaves [dict size [slow_clock_leaves]]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d slew, cap or fanout misses inside the core, %d antenna nets, %d slow clock leaves" \
  $setup $hold $electrical $antennas $leaves]

# Leave a clean layout as it is
# Pad pins are left out of the count, because the board load lies beyond their own limits.
# Setup must keep the ECO's margin, since sign-off read 0.06 ns less than the stage did.
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $electrical == 0 && $antennas == 0 && $leaves == 0} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
  exit
}

# Note every cell's place and size
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
set before [cell_states]

# Repair against the extracted wires
# repair_design is left out. On extracted wires it buffered about 1,000 nets against
# crosstalk, strung the reset tree and left -6.7 ns from rst_n. The limits that the routed
# wires break are the memory inputs', which the pin buffers mend.
remove_fillers
global_route -start_incremental
buffer_memory_pins

# Read the extracted wires again
# The pin buffers estimate every net from the placement, which hid the routed setup misses
# from the repair. The new nets keep their estimates.
read_routed_wires 6_eco_routed
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ROUTED_MOVE_SEQUENCE) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Buffer the memory inputs that hold cells slowed
# Hold cells placed far from a memory input left two of them over their slew limit.
buffer_memory_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Place the changed cells and reroute their nets
# Cells that kept their place and size are locked meanwhile, and every net whose pins
# changed or moved loses its wires.
proc place_and_reroute {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isFixed] &&
        [dict get $before [$inst getName]] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel #0 [list source [file join $::flow_dir region_cells.tcl]]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength [$block getInsts]] cells, [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    puts "Antennas: repair round $round"
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
place_and_reroute $before
time_routed_wires 6_eco

# Size up the drivers that the new wires overload
# Buffers from setup repair are timed on estimated wires until they are routed, and one
# ended over its capacitance limit. Each such driver, and each slow clock leaf, takes the
# next drive strength once.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set drivers [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*VIOLATED} $text] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {![string match u_pad_* [get_full_name $cell]] && ![string match */u_sram [get_full_name $cell]]} {
      dict set drivers [get_full_name $cell] $cell
    }
  }
}
set drivers [dict merge $drivers [slow_clock_leaves]]
if {[dict size $drivers] > 0} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
      continue
    }
    foreach stronger {2 4 8 16} {
      set target [get_lib_cells -quiet */${family}_$stronger]
      if {$stronger > $size && $target ne ""} {
        if {[catch {replace_cell $cell [get_name [lindex $target 0]]} message]} {
          puts "ECO: $name stays $master: $message"
        } else {
          puts "ECO: $name from $master to ${family}_$stronger"
        }
        break
      }
    }
  }
  buffer_memory_pins
  place_and_reroute $before
  time_routed_wires 6_eco

  # Stronger clock leaves clock their registers earlier, so hold is repaired once more
  if {[worst_slack -min] < 0} {
    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    place_and_reroute $before
    time_routed_wires 6_eco
  }
}
stage_report 6_eco
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
