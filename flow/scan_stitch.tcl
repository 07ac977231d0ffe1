# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Stitch by the places of the timing-driven global placement, which legalization keeps
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "Scan: $unplaced cells are not placed yet"
}

# Find synchronizer first stages
set ::scan_synchronizers {}
foreach file $::env(RTL_FILES) {
  set source [open $file]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline {\m(?:pwmc_sync|pwmc_reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend ::scan_synchronizers $name
  }
}
set ::scan_synchronizers [lsort -unique $::scan_synchronizers]
proc first_stage {name} {
  set path [string map {\\ {} . /} $name]
  foreach synchronizer $::scan_synchronizers {
    if {[regexp [format {(^|/)%s/stage(\[0\]|_reg\[0\]|_0_)} $synchronizer] $path]} {
      return 1
    }
  }
  return 0
}
puts "Scan: synchronizer instances [join $::scan_synchronizers {, }]"

# Collect scan flops
set scan_masters {}
foreach {flop scan_flop} $::env(SCAN_FLOP_MAP) {
  lappend scan_masters $scan_flop
}
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set chain_count $::env(SCAN_CHAINS)
set total [llength $flops]
if {$total < 2 * $chain_count} {
  error "Scan: only $total scan flops for $chain_count chains"
}

# Order flops in horizontal bands, turning at the end of each band
proc serpentine {flops band upward} {
  set keyed [lmap item $flops {list {*}$item [expr {int(floor([lindex $item 2] / $band))}]}]
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 3}]]
  if {!$upward} {
    set rows [lreverse $rows]
  }
  set order {}
  set direction -increasing
  foreach row $rows {
    set members [lsort -real $direction -index 1 [lsearch -all -inline -exact -index 3 $keyed $row]]
    lappend order {*}[lmap item $members {lindex $item 0}]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Functional clock of a flop, clk unless it is one of the other two
proc domain {inst} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] ne "clk"} {
      return [get_name $clock]
    }
  }
  return clk
}

proc separate_domains {order} {
  set domains [lmap inst $order {domain $inst}]
  set moved 0
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    if {[lsort [lrange $domains $index $index+1]] ne {bclk ring_clk}} {
      continue
    }
    set found [lindex [lsearch -all -exact [lrange $domains $index+2 end-1] clk] 0]
    if {$found ne ""} {
      incr found [expr {$index + 2}]
    } else {
      set found [lindex [lsearch -all -exact [lrange $domains 1 $index-1] clk] end]
      if {$found eq ""} {
        error "Scan: no clk flop to put between [[lindex $order $index] getName] and [[lindex $order $index+1] getName]"
      }
      incr found
    }
    set inst [lindex $order $found]
    set order [lreplace $order $found $found]
    set domains [lreplace $domains $found $found]
    if {$found < $index} {
      incr index -1
    }
    set order [linsert $order $index+1 $inst]
    set domains [linsert $domains $index+1 clk]
    incr moved
  }
  puts "Scan: $moved clk flops put between receiver and ring flops"
  return $order
}

# Split the flops into strips
set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]

  # Run up the strip's west half and down its east half, so both ends lie south near the scan pads
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 20.0 1] \
                    [serpentine [lrange $strip $half end] 20.0 0]]

  # Keep synchronizers off the ends
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
    set swap $index
    while {[first_stage [[lindex $order $swap] getName]]} {
      incr swap $step
    }
    if {$swap != $index} {
      set keep [lindex $order $index]
      lset order $index [lindex $order $swap]
      lset order $swap $keep
    }
  }
  # Keep the receiver and ring flops apart
  # Functional mode times each hop of a chain as a path between its flops' clocks. The
  # receiver and the ring interface share no signal, so their clocks have no bound, and a
  # hop between them read -1.29 ns: a clk flop goes between the two.
  set order [separate_domains $order]
  lappend chains $order
}

# Stitch the chains
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
set gate_master [$db findMaster sg13g2_and2_1]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$test_mode eq "NULL"} {
  error "Scan: u_pad_test_mode drives no net"
}
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_pad [$block findInst u_pad_scan_in$chain]
  set out_pad [$block findInst u_pad_scan_out$chain]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    error "Scan: pads u_pad_scan_in$chain and u_pad_scan_out$chain must both be in the netlist"
  }
  set previous [output_net $in_pad p2c]
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Gate the chain end with test_mode
  # In functional mode the last flop may hold SRAM data, unknown after reset, so
  # scan_out is held at 0 unless test_mode is high.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated$chain]
  [$gate findITerm X] connect $gated
  lassign [[lindex $order end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  # Free the scan_out pad
  set out_iterm [$out_pad findITerm c2p]
  set old_net [$out_iterm getNet]
  $out_iterm disconnect
  $out_iterm connect $gated
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
  puts "Scan: chain $chain from u_pad_scan_in$chain to u_pad_scan_out$chain, [llength $order] flops, last [[lindex $order end] getName]"
}
close $chain_file

# Build the scan_en tree
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
$scan_en setDoNotTouch 0
set sinks {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_pad_scan_en"} {
    lappend sinks $iterm
  }
}
proc cluster {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set boxes [lmap iterm $sinks {[$iterm getInst] getBBox}]
  set xs [lmap box $boxes {$box xCenter}]
  set ys [lmap box $boxes {$box yCenter}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list $iterm [expr {$axis == 0 ? $x : $y}]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {(([llength $keyed] + $size - 1) / $size + 1) / 2 * $size}]
  set low [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 0}]
  return [concat [cluster $low $size] [cluster $high $size]]
}
set buffer_master [$db findMaster sg13g2_buf_4]
set level 0
set buffers 0
while {[llength $sinks] > 8} {
  set drivers {}
  foreach group [cluster $sinks 8] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$buffers"]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
    incr buffers
  }
  foreach iterm $drivers {
    $iterm connect $scan_en
  }
  set sinks $drivers
  incr level
}

# Keep the tree out of later buffer removal
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "Scan: scan_en tree of $buffers buffers in $level levels"

# Delay the tester inputs
# The tester drives every input on the clk edge at its pad with no minimum delay, and the
# clock reaches the flops about 3 ns later at the slow corner. A chain of delay cells right
# behind each input pad holds all of that input's loads at once.
set ::delay_master [$db findMaster $::env(TEST_INPUT_DELAY_CELL)]

# Put a chain of delay cells, and a buffer that drives the loads if one is named, behind
# an input pad
proc delay_input {name stages {driver ""}} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    error "Scan: tester input pad $name is not in the netlist"
  }
  set p2c [$pad findITerm p2c]
  set net [$p2c getNet]
  $net setDoNotTouch 0
  set loads [lsearch -all -inline -not -exact [$net getITerms] $p2c]
  lassign [$p2c getAvgXY] found x y
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $::delay_master test_input_delay_${name}_$stage]
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block test_input_${name}_$stage]
    [$cell findITerm X] connect $previous
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  if {$driver ne ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver] test_input_buffer_$name]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block test_input_${name}_driven]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    $load setDoNotTouch $kept
  }
  # The buffer's output joins its net after the loads, the order the placed layout of run
  # 16 was built with
  if {$driver ne ""} {
    [$buffer findITerm X] connect $previous
  }
}
foreach name $::env(TEST_INPUT_PADS) {
  delay_input $name $::env(TEST_INPUT_DELAY_CELLS)
}

# Delay the reset input
# rst_n also has a bound of one core period in functional mode, from its pad to the
# reset synchronizers across the die. Its chain is shorter, and a strong buffer right
# behind it drives the net, so that no delay cell drives the long wire.
delay_input $::env(RESET_INPUT_PAD) $::env(RESET_INPUT_DELAY_CELLS) $::env(RESET_INPUT_BUFFER)
puts "Scan: $::env(RESET_INPUT_PAD) behind $::env(RESET_INPUT_DELAY_CELLS) delay cells and $::env(RESET_INPUT_BUFFER)"
puts "Scan: [llength $::env(TEST_INPUT_PADS)] tester inputs behind $::env(TEST_INPUT_DELAY_CELLS) delay cells each"
global_connect
