# Placement regions lifted while cells are added

# Lift the regions while new cells are placed
# The layout tool puts a new cell only where it may legally stand, and a region admits only
# its group, so cells added for a bank's registers or pins stood beyond the next bank's
# region, hundreds of microns away. Each region comes back with its members, and the new
# cells join the region where they stand. Cells that drive a clock are left to join by
# place too, because a rebuilt tree can give a new cell the name of an old one.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc lift_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set group [$block findGroup [$region getName]]
    set members {}
    foreach inst [$group getInsts] {
      if {![drives_clock $inst]} {
        lappend members [$inst getName]
      }
    }
    lappend regions [list [$region getName] [$region getRegionType] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $regions
}

# Boxes of every region with the group that it admits
proc region_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$block findGroup [$region getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Join a cell to the group of the first region box that holds its origin
proc join_where_standing {inst boxes} {
  lassign [$inst getLocation] x y
  foreach item $boxes {
    lassign $item group x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      $group addInst $inst
      return 1
    }
  }
  return 0
}

proc restore_regions {regions} {
  set block [ord::get_db_block]
  foreach item $regions {
    lassign $item name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }

  # Join cells of no group to the region where they stand
  set boxes [region_boxes]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getGroup] eq "NULL"} {
      incr joined [join_where_standing $inst $boxes]
    }
  }
  puts "Regions: restored, $joined new cells joined the region where they stand"
}

