# Clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] memory_pins.tcl]
source [file join [file dirname [info script]] region_lift.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Take the memory clock pins off the tree
# They are hung back on an earlier branch once the register tree stands, so that the
# memories are clocked ahead of their bank registers.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
    lappend memories $inst
  }
}
puts "Clock tree: [llength $memories] memory clock pins held off the tree"

# Take the layout tool's own tree options
set tree_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  source $::env(CTS_TOOL_OPTIONS)
}

# Report the leaf farthest from its registers
proc farthest_leaf {} {
  set block [ord::get_db_block]
  set farthest 0.0
  set name ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock] &&
                ![drives_clock [$iterm getInst]]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$driver eq "" || $count == 0} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / 1000.0}]
    if {$distance > $farthest} {
      set farthest $distance
      set name [$driver getName]
    }
  }
  puts [format "Clock tree: the farthest leaf, %s, stands %.0f um from the centre of its registers" $name $farthest]
}

# Build the trees
# The placement regions are lifted meanwhile. The tree builder puts its cells only where
# they may legally stand, and a region admits only its group, so leaves of the bank
# registers stood beyond the next bank's region, 270 to 630 um from their registers.
set ::flow_dir [file dirname [info script]]
repair_clock_inverters
set regions [lift_regions]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -balance_levels -repair_clock_nets {*}$tree_options
restore_regions $regions
farthest_leaf
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  # A point that the rising edge reaches only as a falling one, where the tree
  # inverts between two of its inverters, has no rise arrival and is left out.
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc bank_arrival {memory} {
  set bank [string range [string map {\\ {}} [$memory getName]] 0 end-7]
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [string first $bank/ [string map {\\ {}} [$inst getName]]] == 0} {
      set time [rise_arrival [get_pins [string map {\\ {}} [$inst getName]]/CLK]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    error "Clock tree: no clocked register in $bank"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Collect the tree's branch points
proc branch_points {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE) ||
        [string match memory_clock_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        # Take only branches of the core clock: with the test controls free, the
        # bclk and ring_clk trees carry clk too, through their test muxes
        if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
          continue
        }
        set time [rise_arrival $pin]
        if {$time ne ""} {
          lassign [$iterm getAvgXY] found x y
          lappend taps [list $net $time $x $y]
        }
      }
    }
  }
  puts "Clock tree: [llength $taps] branch points with room for one more load"
  return $taps
}

# Hang each memory on the branch nearest its target arrival
# The score adds 0.5 ns for each mm of wire to the tap. Repair leaves the new buffers alone.
proc hang_memories {memories round} {
  global buffer_delay target used
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(1000.0 * $dbu)}]
  set taps [branch_points]
  foreach memory $memories {
    set bank [lindex [split [string map {\\ {}} [$memory getName]] /] end-1]
    if {![dict exists $target $bank]} {
      dict set target $bank [expr {[bank_arrival $memory] - $::env(MEMORY_CLOCK_LEAD)}]
    }
    set buffer [$block findInst memory_clock_buffer_$bank]
    lassign [[$memory findITerm A_CLK] getAvgXY] found pin_x pin_y
    set best ""
    foreach tap $taps {
      lassign $tap net time x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $reach || ([dict exists $used $net] && [dict get $used $net] ne $bank)} {
        continue
      }
      set error [expr {abs($time + [dict get $buffer_delay $bank] - [dict get $target $bank])}]
      set score [expr {$error + 0.0005 * $distance / $dbu}]
      if {$best eq "" || $score < [lindex $best 1]} {
        set best [list $net $score $time]
      }
    }
    if {$best eq ""} {
      error "Clock tree: no branch of the tree within reach of [$memory getName]"
    }
    set input [$buffer findITerm A]
    $buffer setDoNotTouch 0
    if {[$input getNet] ne "NULL"} {
      dict unset used [$input getNet]
    }
    dict set used [lindex $best 0] $bank
    $input disconnect
    $input connect [lindex $best 0]
    $buffer setDoNotTouch 1
    dict set tap_time $bank [lindex $best 2]
  }
  estimate_parasitics -placement
  foreach memory $memories {
    set bank [lindex [split [string map {\\ {}} [$memory getName]] /] end-1]
    set arrival [rise_arrival [get_pins [string map {\\ {}} [$memory getName]]/A_CLK]]
    dict set buffer_delay $bank [expr {$arrival - [dict get $tap_time $bank]}]
    puts [format "Clock tree: round %d %s clock pin at %.3f ns, target %.3f ns, tap %.3f ns" \
      $round $bank $arrival [dict get $target $bank] [dict get $tap_time $bank]]
  }
}

# Put a buffer in front of each memory clock pin
# It stands right outside the keep-out in front of the pin.
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set halo [expr {round(($::env(MACRO_KEEP_OUT) + 2.0) * $dbu)}]
set buffer_delay [dict create]
set target [dict create]
set used [dict create]
foreach memory $memories {
  set bank [lindex [split [string map {\\ {}} [$memory getName]] /] end-1]
  set pin [$memory findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_y [expr {[$memory getOrient] eq "R0" ? $pin_y - $halo : $pin_y + $halo}]
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$bank]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  dict set buffer_delay $bank 0.25
}
global_connect

# Pick the taps, then again with each buffer's measured delay
hang_memories $memories 0
hang_memories $memories 1

# Read the constraints again on the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 4_cts_tree

# Repair setup and hold
repair_timing_helper

# Build the trees again where repair left the registers
# Setup repair moves registers, some of them far from the leaves built for them, which
# broke the clock slew limit once routed. The memories come off the tree meanwhile.
foreach memory $memories {
  set bank [lindex [split [string map {\\ {}} [$memory getName]] /] end-1]
  set buffer [$block findInst memory_clock_buffer_$bank]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
}
set used [dict create]
set regions [lift_regions]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -balance_levels -repair_clock_nets {*}$tree_options
restore_regions $regions
farthest_leaf
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the memories again on the new tree
# Repair moved the registers' arrivals, so the targets are measured again.
set target [dict create]
hang_memories $memories 2
hang_memories $memories 3
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -sequence $::env(ROUTED_MOVE_SEQUENCE) -skip_last_gasp
buffer_memory_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

source [file join $::flow_dir region_cells.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
farthest_leaf

# Report the memory clock lead
foreach memory $memories {
  set bank [lindex [split [string map {\\ {}} [$memory getName]] /] end-1]
  set arrival [rise_arrival [get_pins [string map {\\ {}} [$memory getName]]/A_CLK]]
  puts [format "Clock tree: %s clock pin %.3f ns ahead of its bank registers" \
    $bank [expr {[bank_arrival $memory] - $arrival}]]
}
stage_report 4_cts
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
