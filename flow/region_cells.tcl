# Repair cells into their regions

source [file join [file dirname [info script]] region_lift.tcl]
set block [ord::get_db_block]

# Collect keep-outs and regions
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set region_boxes [region_boxes]

proc load_centre {inst} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      if {[$load getInst] ne $inst && $found} {
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
  }
  if {$loads == 0} {
    return {}
  }
  return [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
}

# Join repair cells to the region where they stand, ties beside their pins.
# Legalization keeps cells of no group out of every region, which pushed the buffers of the
# banks' wires out of the channels.
set moved 0
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    set centre [load_centre $inst]
    if {$centre ne ""} {
      lassign $centre x y
    }
  }
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set steps [list [expr {$x - $x1}] [list [expr {$x1 - 1000}] $y] [expr {$x2 - $x}] [list [expr {$x2 + 1000}] $y] \
                      [expr {$y - $y1}] [list $x [expr {$y1 - 1000}]] [expr {$y2 - $y}] [list $x [expr {$y2 + 1000}]]]
      lassign [lindex [lsort -integer -stride 2 -index 0 $steps] 1] x y
    }
  }
  if {[list $x $y] ne [$inst getLocation]} {
    $inst setLocation $x $y
    incr moved
  }
  incr joined [join_where_standing $inst $region_boxes]
}
puts "Regions: $moved cells moved beside their loads or out of keep-outs, $joined joined the region where they stand"

# Pull repair cells into the region of their neighbours
# New cells of no group are placed outside every region, so a chain of buffers between a
# memory pin and its data register stood beyond the next bank's region, 300 um away. Each
# chain of buffers and inverters of no group whose outside neighbours among the core cells
# all belong to one group goes to the centre of their pins and joins that group.
proc repair_cell {inst} {
  expr {[[$inst getMaster] isCore] && [$inst getGroup] eq "NULL" && ![$inst isFixed] &&
        [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]}
}

proc signal_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours $other
      }
    }
  }
  return $neighbours
}

set pulled 0
set seen [dict create]
foreach start [$block getInsts] {
  if {[dict exists $seen [$start getId]] || ![repair_cell $start]} {
    continue
  }

  # Collect the chain and its outside neighbours
  set chain {}
  set outside {}
  set queue [list $start]
  dict set seen [$start getId] 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lappend chain $inst
    foreach iterm [signal_neighbours $inst] {
      set other [$iterm getInst]
      if {[repair_cell $other]} {
        if {![dict exists $seen [$other getId]]} {
          dict set seen [$other getId] 1
          lappend queue $other
        }
      } elseif {[[$other getMaster] isCore]} {
        lappend outside $iterm
      }
    }
  }

  # Join the one group of the outside neighbours
  set groups [lsort -unique [lmap iterm $outside {[$iterm getInst] getGroup}]]
  if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $outside {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $outside]}]
  set y [expr {$sum_y / [llength $outside]}]
  foreach inst $chain {
    $inst setLocation $x $y
    [lindex $groups 0] addInst $inst
    incr pulled
  }
}
puts "Regions: $pulled repair cells pulled into the region of their neighbours"
