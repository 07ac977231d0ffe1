# Die and core outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Count cell and macro area, flops at their scan size
set scan_size [dict create]
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  set master [[ord::get_db] findMaster $scan_flop]
  dict set scan_size $flop [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isCore]} {
    if {[dict exists $scan_size [$master getName]]} {
      set area [dict get $scan_size [$master getName]]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Take the core fixed at RTL freeze
# The outline is the specification's, so a later netlist does not resize it.
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]

# Add the pad ring margins
set margin [expr {$::env(SEAL_RING_AND_BOND_PAD) + $::env(IO_LENGTH) + $::env(CORE_RING_SPACE)}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Grow the margins if the pads do not fit between the corners
source [file join [file dirname [info script]] pad_order.tcl]
set pads_per_side 0
foreach side_name {west north east south} {
  set pads_per_side [expr {max($pads_per_side, [llength [dict get $pad_order $side_name]])}]
}
set corner_size [expr {$::env(SEAL_RING_AND_BOND_PAD) + $::env(IO_LENGTH)}]
set pad_row_needed [expr {$pads_per_side * ($::env(IO_WIDTH) + 2.0) + 2.0}]
set pad_row [expr {min($die_width, $die_height) - 2 * $corner_size}]
if {$pad_row < $pad_row_needed} {
  set extra [expr {($pad_row_needed - $pad_row) / 2.0}]
  set margin_x [expr {ceil(($margin_x + $extra) / $site_width) * $site_width}]
  set margin_y [expr {ceil(($margin_y + $extra) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts "Floorplan: pads set the die, core margin grown to $margin_x x $margin_y um"
}

puts [format "Floorplan: %d cells %.0f um2 (flops at scan size), %d macros %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

# Rebuild the tracks, which a new floorplan drops
source $::env(MAKE_TRACKS)

source [file join [file dirname [info script]] pads.tcl]
