# Fault filter ECO on the routed 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_frozen.odb 6_eco_frozen.sdc
set flow_dir $::env(FLOW_SCRIPTS)
source [file join $flow_dir stage_report.tcl]
source [file join $flow_dir region_lift.tcl]
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Time the routed wires as sign-off does
# The same round trip as the 1.0 ECO stage: extraction, one scaled SPEF for each
# corner, and the nets to the bond pads left on their estimates.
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
proc read_routed_wires {stem} {
  foreach {corner scale} $::env(EXTRACTION_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Name a cell or net as the database stores it
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: cell $name is not in the frozen database"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sinks {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Time the frozen layout
define_process_corner -ext_model_index 0 X
time_routed_wires 6_eco_frozen
stage_report 6_eco_frozen
set frozen_setup [worst_slack -max]
set frozen_hold [worst_slack -min]

# Note every cell's place and size
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental

# Pick each new cell's neighbour
# A new cell stands beside the frozen register whose output reaches it in the
# fewest steps: the fault synchronizer for the filter, the last settle flop for
# the longer settle chain.
set new_cells [dict create]
set outputs [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set new_cells $name $cell
  foreach {pin net} $pins {
    if {$pin in {Y X Q}} {
      dict set outputs $net $name
    }
  }
}
set neighbour [dict create]
set frontier {}
dict for {net source} $eco_inputs {
  lassign $source driver pin
  if {$pin eq "Q"} {
    foreach cell $eco_cells {
      lassign $cell name master pins
      if {[lsearch -exact [dict values $pins] $net] >= 0 && ![dict exists $neighbour $name]} {
        dict set neighbour $name $driver
        lappend frontier $name
      }
    }
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    lassign [dict get $new_cells $name] - - pins
    foreach {pin net} $pins {
      if {![dict exists $outputs $net]} {
        continue
      }
      foreach cell $eco_cells {
        lassign $cell other - other_pins
        if {![dict exists $neighbour $other] && [lsearch -exact [dict values $other_pins] $net] >= 0} {
          dict set neighbour $other [dict get $neighbour $name]
          lappend next $other
        }
      }
    }
  }
  set frontier $next
}

# Build the new cells beside their neighbours
# Flops are built as their scan twins, as the scan swap did for the frozen ones.
# The cells join no placement region: the regions are full near the settle flops,
# and the legalizer then finds room just outside them.
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set created {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "ECO: the frozen database already has a cell $name"
  }
  if {![dict exists $neighbour $name]} {
    error "ECO: $name reads no frozen register"
  }
  set reference [find_inst [dict get $neighbour $name]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  $inst setOrient [$reference getOrient]
  $inst setLocation {*}[$reference getLocation]
  $inst setPlacementStatus PLACED
  lappend created $inst
}
puts "ECO: [llength $created] cells built"

# Connect the nets that the new cells drive
foreach cell $eco_cells {
  lassign $cell name - pins
  set inst [find_inst $name]
  foreach {pin net_name} $pins {
    if {![dict exists $outputs $net_name]} {
      continue
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name $net_name]]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Collect the nets of one buffered tree
# From a net, climb through buffers to the tree's root and gather every net
# below it that buffers reach, with the number of loads on each.
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}
proc tree_nets {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [sinks [lindex $nets $index]] {
      if {[is_buffer [$load getInst]]} {
        lappend nets [pin_net [$load getInst] X]
      }
    }
  }
  return $nets
}

# Hang a pin on the nearest net of a tree that has room
# The cells' Liberty allows 8 loads on a net, the clock tree's leaves included.
set max_loads 8
proc hang_on_tree {iterm reference_net leaves_only} {
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach net [tree_nets $reference_net] {
    set loads [sinks $net]
    if {[llength $loads] >= $::max_loads} {
      continue
    }
    if {$leaves_only && [llength [lsearch -all -inline -not -regexp \
        [lmap load $loads {[[$load getInst] getMaster] getName}] {^sg13g2_s?dfrbp}]] > 0} {
      continue
    }
    lassign [centre [[$net getFirstOutput] getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no net of [$reference_net getName]'s tree has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "ECO: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Connect the inputs from frozen registers, and the supplies
foreach cell $eco_cells {
  lassign $cell name - pins
  set inst [find_inst $name]
  foreach {pin net_name} $pins {
    if {[dict exists $outputs $net_name] || $pin in {CLK RESET_B}} {
      continue
    }
    if {![dict exists $eco_inputs $net_name]} {
      error "ECO: $name/$pin reads $net_name, which no cell drives"
    }
    lassign [dict get $eco_inputs $net_name] driver driver_pin
    [$inst findITerm $pin] connect [pin_net [find_inst $driver] $driver_pin]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[[$iterm getMTerm] getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# Find the registers that a pin's logic reaches
proc reached_registers {iterm} {
  set registers {}
  set seen [dict create]
  set pending [list [$iterm getInst]]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [sinks [$output getNet]] {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $registers
}

# Move the loads of a frozen register's output onto a new net
# Scan inputs and the new cells stay where they are. A load whose logic reaches
# only the registers that match keep stays too.
proc move_loads {from to keep} {
  set moved 0
  foreach load [sinks $from] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD" || [lsearch -exact $::created $inst] >= 0} {
      continue
    }
    set reached [reached_registers $load]
    if {$keep ne "" && [llength $reached] > 0 &&
        [llength [lsearch -all -inline -not -glob $reached $keep]] == 0} {
      puts "ECO: [$inst getName]/[[$load getMTerm] getName] stays, it reaches only $reached"
      continue
    }
    $load disconnect
    $load connect $to
    puts "ECO: [$inst getName]/[[$load getMTerm] getName] moved to [$to getName]"
    incr moved
  }
  if {$moved == 0} {
    error "ECO: no load of [$from getName] moved"
  }
}

# Rewire the fault and the status mask
# The filter's output is the D net of its state register. FAULT_REQ keeps the
# synchronizer, and its read path ends only in the register file's reply word.
set fault_sync [pin_net [find_inst {u_core/u_fault_sync/stage[1]$_DFF_PP0_}] Q]
set fault_filtered [pin_net [find_inst {u_core/u_fault_filter/state$_DFF_PP0_}] D]
move_loads $fault_sync $fault_filtered {*u_reg_file*rsp_rdata*}
set settle_from [pin_net [find_inst {u_core/u_reg_file/core_settle[1]$_DFF_PP0_}] Q]
set settle_to [pin_net [find_inst {u_core/u_reg_file/core_settle[8]$_DFF_PP0_}] Q]
move_loads $settle_from $settle_to ""

# Make room beside each new cell
# Filler cells within a window of the cell are taken out and noted. Those that
# no new cell covers go back under their own names after placement.
set window_x [expr {$::env(ECO_WINDOW_X) * 1000}]
set window_rows $::env(ECO_WINDOW_ROWS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fillers [dict create]
proc clear_fillers {cells scale} {
  set half_width [expr {$scale * $::window_x}]
  set rows [expr {$scale * $::window_rows}]
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $half_width}] [expr {$y - $rows * $::row_height}] \
      [expr {$x + [[$inst getMaster] getWidth] + $half_width}] [expr {$y + ($rows + 1) * $::row_height}]]
  }
  set cleared 0
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [$inst getName]] && ![string match ECO1_FILLER* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {[string match FILLER* [$inst getName]]} {
          dict set ::removed_fillers [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "ECO: $cleared filler cells cleared beside [llength $cells] cells"
}

# Place the new cells, with every frozen cell locked
# A region that is full near the neighbour may leave no room in the first window,
# so the window doubles until the cells fit.
proc place_new_cells {cells} {
  set start [dict create]
  foreach inst $cells {
    dict set start $inst [$inst getLocation]
  }
  set placed 0
  foreach scale {1 2 4 8} {
    dict for {inst location} $start {
      $inst setLocation {*}$location
    }
    clear_fillers $cells $scale
    set locked {}
    foreach inst [$::block getInsts] {
      if {[lsearch -exact $cells $inst] < 0 && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {$failed} {
      puts "ECO: no room within window $scale: $message"
      continue
    }
    set farthest 0
    dict for {inst location} $start {
      lassign $location x0 y0
      lassign [$inst getLocation] x y
      set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
    }
    if {$farthest <= $::env(ECO_MAX_MOVE) * 1000 || $scale == 8} {
      puts [format "ECO: placed within window %d, farthest %.1f um from its neighbour" $scale [expr {$farthest / 1000.0}]]
      set placed 1
      break
    }
    puts [format "ECO: window %d puts a cell %.1f um from its neighbour" $scale [expr {$farthest / 1000.0}]]
  }
  if {!$placed} {
    error "ECO: the new cells found no room"
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
place_new_cells $created

# Hang the placed flops on their trees
# Clock, reset and scan enable come from the neighbour's tree: the nearest leaf
# or buffer with a free load, found from where the flop now stands.
foreach inst $created {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set reference [find_inst [dict get $neighbour [string map {\\ {}} [$inst getName]]]]
  hang_on_tree [$inst findITerm CLK] [pin_net $reference CLK] 1
  hang_on_tree [$inst findITerm RESET_B] [pin_net $reference RESET_B] 0
  hang_on_tree [$inst findITerm SCE] [pin_net $reference SCE] 0
}

# Put the new flops on the scan chains
# The chains must stay within one flop of each other, so each chain takes its
# share of the new flops. Each flop goes in behind the nearest frozen flop of a
# chain that still has room, never behind a chain's last flop, and flops that
# share a place in a chain follow one another.
set chains_in [open $::env(FROZEN_CHAINS)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set chain_of [dict create]
set chain_lengths [dict create]
set chain_last [dict create]
set chain_centres [dict create]
foreach line $chain_lines {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain - instance
  dict set chain_of $instance $chain
  dict incr chain_lengths $chain
  dict set chain_last $chain $instance
  dict set chain_centres $instance [centre [find_inst $instance]]
}
set new_flops {}
foreach inst $created {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
set total [expr {[llength $new_flops] + [tcl::mathop::+ {*}[dict values $chain_lengths]]}]
set chains [lsort -integer [dict keys $chain_lengths]]
set room [dict create]
foreach chain $chains {
  set share [expr {$total / [llength $chains] + ($chain < $total % [llength $chains] ? 1 : 0)}]
  dict set room $chain [expr {$share - [dict get $chain_lengths $chain]}]
}
set places [dict create]
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  dict for {instance chain} $chain_of {
    if {[dict get $room $chain] <= 0 || [dict get $chain_last $chain] eq $instance} {
      continue
    }
    lassign [dict get $chain_centres $instance] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $instance
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no chain has room for [$flop getName]"
  }
  dict incr room [dict get $chain_of $best] -1
  dict lappend places $best $flop
  puts [format "ECO: %s on chain %d behind %s, %.1f um away" [$flop getName] [dict get $chain_of $best] $best \
    [expr {$best_distance / 1000.0}]]
}
dict for {reference flops} $places {
  set previous [find_inst $reference]
  set next_scan {}
  foreach load [sinks [pin_net $previous Q]] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend next_scan $load
    }
  }
  if {[llength $next_scan] != 1} {
    error "ECO: $reference feeds [llength $next_scan] scan inputs"
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect [pin_net $previous Q]
    set previous $flop
  }
  set next_scan [lindex $next_scan 0]
  $next_scan disconnect
  $next_scan connect [pin_net $previous Q]
}

# Write the scan chains with the new flops
set chains_out [open $::env(ECO_CHAINS) w]
set position -1
set chain ""
foreach line $chain_lines {
  if {[string match #* $line]} {
    puts $chains_out $line
    continue
  }
  lassign $line line_chain - instance
  if {$line_chain ne $chain} {
    set chain $line_chain
    set position -1
  }
  puts $chains_out "$chain [incr position] $instance"
  if {[dict exists $places $instance]} {
    foreach flop [dict get $places $instance] {
      puts $chains_out "$chain [incr position] [string map {\\ {}} [$flop getName]]"
    }
  }
}
close $chains_out

# Put back the fillers that no new cell covers
# Each round's new fillers take a prefix of their own, so no name is used twice.
proc restore_fillers {round} {
  set new_boxes {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      set box [$inst getBBox]
      lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set restored 0
  dict for {name state} $::removed_fillers {
    if {[$::block findInst $name] ne "NULL"} {
      continue
    }
    lassign $state master_name location orient
    set master [$::db findMaster $master_name]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $new_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr restored
    }
  }
  puts "ECO: $restored of the [dict size $::removed_fillers] filler cells taken out put back"
  filler_placement -prefix ECO1_FILLER_${round}_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Reroute every net whose pins changed or moved
proc reroute {round extra_nets} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::state_before $name] && [dict get $::state_before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: round $round reroutes [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco1_congestion_$round.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc_$round.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    puts "Antennas: repair round $antenna_round"
    repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
}

# Nets that the ECO's repairs may change
# Signal nets of the new cells and the rewired outputs. Clock, reset and scan
# enable nets are left to their trees.
set eco_nets [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE}} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach net [list $fault_sync $fault_filtered $settle_from $settle_to] {
  dict set eco_nets [$net getName] 1
}

# Hold every frozen cell and net against repair
proc protect_frozen {on} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::eco_nets [$net getName]]} {
      $net setDoNotTouch $on
    }
  }
}

# Route the new cells and time them on extracted wires
set state_before $before
restore_fillers 0
reroute 0 [list $fault_sync $settle_from]
time_routed_wires 6_eco1_routed
stage_report 6_eco1_routed

# Find the worst slack of the paths through the new cells
proc eco_slack {delay} {
  set worst ""
  foreach inst $::created {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach path [find_timing_paths -through $pin -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# Repair the ECO's own paths on the routed wires, if they need it
# The new paths must not be the chip's worst: setup through the new cells is
# held to ECO_PATH_SETUP, the frozen design's sign-off slack with a margin.
# Only the new cells and their nets can change, so no frozen path does. The
# filter's output crosses the die to the edge path, and a single gate drove it
# with 1.8 ns of slew, so long new wires are buffered first.
set setup [eco_slack max]
set hold [eco_slack min]
puts [format "ECO: routed, the new cells' paths have setup %.3f ns and hold %.3f ns" $setup $hold]
if {$setup < $::env(ECO_PATH_SETUP) || $hold < $::env(ECO_HOLD_MARGIN)} {
  set state_before [dict create]
  foreach inst [$block getInsts] {
    dict set state_before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  protect_frozen 1
  if {$setup < $::env(ECO_PATH_SETUP)} {
    repair_design -max_wire_length $::env(ECO_MAX_WIRE)
    repair_timing -setup -setup_margin $::env(ECO_PATH_SETUP) -sequence sizeup,buffer -skip_last_gasp
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  protect_frozen 0
  set repairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state_before $name] || [dict get $state_before $name] ne [cell_state $inst]} {
      if {[dict exists $before $name]} {
        error "ECO: repair changed the frozen cell $name"
      }
      lappend repairs $inst
    }
  }
  puts "ECO: [llength $repairs] cells added or resized by repair"
  if {[llength $repairs] > 0} {
    set boxes [region_boxes]
    foreach inst $repairs {
      if {[$inst getGroup] eq "NULL" && [lsearch -exact $created $inst] < 0} {
        join_where_standing $inst $boxes
      }
    }
    place_new_cells $repairs
  }
  restore_fillers 1
  reroute 1 {}
  time_routed_wires 6_eco1_repaired
  puts [format "ECO: repaired, the new cells' paths have setup %.3f ns and hold %.3f ns" [eco_slack max] [eco_slack min]]
}

# Report the result
stage_report 6_eco
puts [format "ECO: setup %.3f ns (frozen %.3f), hold %.3f ns (frozen %.3f), %d cells more" \
  [worst_slack -max] $frozen_setup [worst_slack -min] $frozen_hold \
  [expr {[llength [$block getInsts]] - [dict size $before]}]]
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
