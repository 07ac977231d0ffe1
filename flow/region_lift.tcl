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
  set joined 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          [$block findGroup [$region getName]] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "Regions: restored, $joined new cells joined the region where they stand"
}

