read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]

# MACROS
set expected {
  u_bank0_m0 R0 u_bank0_m1 R0 u_bank0_m2 R0
  u_bank1_m0 MX u_bank1_m1 MX u_bank1_m2 MX
  u_map R0 u_table R0 u_flags R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "nine macros expected, found [llength $macros]"
}
foreach {name orient} $expected {
  set found {}
  foreach inst $macros {
    if {[string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set macro_box($name) [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], the plan has $orient"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  } else {
    pass "macro $name $orient"
  }
  set top [um [$macro_box($name) yMax]]
  set step [expr {fmod($top - 0.8, 6.9)}]
  if {min($step, 6.9 - $step) > 0.05} {
    fail "macro $name top edge $top um is not 0.8 um above a multiple of 6.9 um"
  }
}

# Rows: bank 0 above bank 1 above the third row, columns in order
if {[array size macro_box] == 9} {
  foreach column {0 1 2} {
    if {!([$macro_box(u_bank0_m$column) yMin] > [$macro_box(u_bank1_m$column) yMax])} {
      fail "bank 0 column $column is not above bank 1"
    }
  }
  foreach name {u_map u_table u_flags} {
    if {!([$macro_box($name) yMax] < [$macro_box(u_bank1_m0) yMin])} {
      fail "$name is not below line-store bank 1"
    }
  }
  if {!([$macro_box(u_map) xMax] < [$macro_box(u_table) xMin] && [$macro_box(u_table) xMax] < [$macro_box(u_flags) xMin])} {
    fail "third row is not static map, candidate table, flag store from west to east"
  }
}

# KEEP-OUTS
set west_channel 1e9
set north_strip 1e9
set east_strip 1e9
foreach inst $macros {
  set b [$inst getBBox]
  set west_channel [expr {min($west_channel, [um [$b xMin]] - $core_left)}]
  set north_strip [expr {min($north_strip, $core_top - [um [$b yMax]])}]
  set east_strip [expr {min($east_strip, $core_right - [um [$b xMax]])}]
  foreach {edge clearance} [list west [expr {[um [$b xMin]] - $core_left}] east [expr {$core_right - [um [$b xMax]]}] \
      south [expr {[um [$b yMin]] - $core_bottom}] north [expr {$core_top - [um [$b yMax]]}]] {
    if {$clearance > 0.5 && $clearance < 14.0} {
      fail "[$inst getName] stands [format %.2f $clearance] um from the $edge core edge: flush or at least 14 um"
    }
  }
}
foreach {label value minimum} [list "west channel" $west_channel 60.0 "north strip" $north_strip 14.0 "east strip" $east_strip 14.0] {
  if {$value < $minimum} {
    fail "$label [format %.2f $value] um, below $minimum um"
  } else {
    pass "$label [format %.2f $value] um"
  }
}
set narrow 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [um [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]]
    set gap_y [um [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]]
    if {max($gap_x, $gap_y) < 60.0} {
      fail "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] stand [format %.2f [expr {max($gap_x, $gap_y)}]] um apart"
      incr narrow
    }
  }
}
if {!$narrow} {
  pass "macros at least 60 um apart"
}

# Channels: soft blockages. Repair buffers may stand in them, and a few gates beside
# the west-face pins, but logic may fill at most 2% of any channel.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
if {[llength $channels] < 9} {
  fail "[llength $channels] routing channels blocked, the floorplan has 9"
}
# The registers that capture a macro's port 1 read straight from its dout1 pins stand
# in the capture strip at the foot of the port 1 channel by design (the
# specification's floorplan section), so they do not count as logic there.
set capture [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^sky130_fd_sc_hd__s(e)?df} [[[$load getInst] getMaster] getName]]} {
        dict set capture [[$load getInst] getName] 1
      }
    }
  }
}
set logic_area [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [dict exists $capture [$inst getName]]} {
    continue
  }
  if {[regexp {__(tap|buf|clkbuf|inv|clkinv|conb|fill|decap)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set index 0
  foreach channel $channels {
    if {$x > [$channel xMin] && $x < [$channel xMax] && $y > [$channel yMin] && $y < [$channel yMax]} {
      lset logic_area $index [expr {[lindex $logic_area $index] + double([$master getWidth]) * [$master getHeight]}]
      break
    }
    incr index
  }
}
set crowded 0
foreach channel $channels area $logic_area {
  set density [expr {100.0 * $area / (double([$channel getDX]) * [$channel getDY])}]
  if {$density > 2.0} {
    fail [format "channel at (%.0f, %.0f) um holds %.1f%% logic" [um [$channel xMin]] [um [$channel yMin]] $density]
    incr crowded
  }
}
if {!$crowded} {
  pass "routing channels hold at most 2% logic, besides [dict size $capture] port 1 capture registers"
}

# UTILIZATION
# Placed standard cells after scan insertion over the placeable area: the rows
# (core less macros, halos and keep-outs) less the routing channels.
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
set placeable 0.0
foreach row [$block getRows] {
  set r [$row getBBox]
  set area [expr {double([$r dx]) * [$r dy]}]
  foreach channel $keep_outs {
    set dx [expr {min([$r xMax], [$channel xMax]) - max([$r xMin], [$channel xMin])}]
    set dy [expr {min([$r yMax], [$channel yMax]) - max([$r yMin], [$channel yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set placeable [expr {$placeable + $area}]
}
set cell_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *__tapvpwrvgnd* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
set utilization [expr {100.0 * $cell_area / $placeable}]
set target 45.0
set tolerance 1.0
puts [format "     %d cells, %.0f um2 over %.0f um2 placeable" $cells [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}]]
if {$unplaced} {
  fail "$unplaced cells not placed"
}
if {abs($utilization - $target) > $tolerance} {
  fail [format "starting utilization %.1f%%, the plan has %.0f%% (within %.0f points)" $utilization $target $tolerance]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}

# PINS
proc read_order {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return ""
}
proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$die xMin]} { return west }
  if {$x2 >= [$die xMax]} { return east }
  if {$y1 <= [$die yMin]} { return south }
  if {$y2 >= [$die yMax]} { return north }
  return inside
}

foreach {side file coordinate} {west flow/pins_west.txt 1 east flow/pins_east.txt 1} {
  set last -1
  set bad 0
  foreach name [read_order $file] {
    set box [pin_box $name]
    if {$box eq "" || [pin_side $box] ne $side} {
      fail "pin $name is not on the $side edge"
      incr bad
      continue
    }
    if {[lindex $box $coordinate] <= $last} {
      fail "pin $name is out of the order of $file"
      incr bad
    }
    set last [lindex $box $coordinate]
  }
  if {!$bad} {
    pass "$side pins in the order of $file"
  }
}
set west_lowest [lindex [pin_box pclk] 1]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    fail "port $name has no pin"
    continue
  }
  set side [pin_side $box]
  if {[lindex $box 4] ni {met2 met3}} {
    fail "pin $name on [lindex $box 4], outside met2 and met3"
  }
  switch -glob $name {
    pclk - prst_n - s_axis_* {
      if {$side ne "west" || [lindex $box 1] > [$die yMax] / 4} {
        fail "pin $name is not on the lower west edge"
      }
      if {[lindex $box 1] < $west_lowest} {
        fail "pin $name stands below pclk"
      }
    }
    m_axis_* {
      if {$side ne "east"} {
        fail "pin $name is not on the east edge"
      }
    }
    apb_* - scan_* - test_mode {
      if {$side ne "south"} {
        fail "pin $name is not on the south edge"
      }
    }
  }
}
set test_east 0
foreach name {scan_en test_mode} {
  set test_east [expr {max($test_east, [lindex [pin_box $name] 2])}]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set test_east [expr {max($test_east, [lindex [pin_box "scan_in\[$chain\]"] 2], [lindex [pin_box "scan_out\[$chain\]"] 2])}]
}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]] && [lindex [pin_box [$bterm getName]] 0] < $test_east} {
    fail "APB pin [$bterm getName] stands west of the scan pins"
  }
}
pass "pin sides checked"

# ROUTING LAYERS
# The flow's setting, from the environment that make exports or else from its file
set top_layer ""
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  set top_layer $::env(MAX_ROUTING_LAYER)
} else {
  set handle [open flow/config.mk]
  regexp -line {^MAX_ROUTING_LAYER\s*\??=\s*(\S+)} [read $handle] -> top_layer
  close $handle
}
if {$top_layer ne "met4"} {
  fail "the flow's top signal layer is '$top_layer', not met4"
} else {
  pass "signals on met1 to met4"
}
set signal_on_met5 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
        incr signal_on_met5
        break
      }
    }
  }
}
if {$signal_on_met5} {
  fail "$signal_on_met5 signal nets use met5"
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set met5 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
        incr met5
      }
    }
  }
  if {!$met5} {
    fail "$net has no met5 straps"
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins unconnected"
} else {
  pass "every supply pin connected"
}

# SCAN
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} {
    incr plain
  } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $name] || [string match sky130_fd_sc_hd__sedf* $name]} {
    lappend scan_flops $inst
  }
}
if {$plain} {
  fail "$plain flops without scan"
} else {
  pass "[llength $scan_flops] flops replaced by scan flops"
}

# The port or scan flop behind a pin, through buffers, inverters and clock gates.
proc source_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
      return [$inst getName]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
}

# A synchronizer's first stage takes its D from another clock's flop or from a port,
# and its Q feeds the D pin of one flop: the next stage, which the chain must follow.
proc next_stage {inst clock} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set source [source_port [$inst findITerm D]]
  if {[$block findBTerm $source] ne "NULL"} {
    return [[lindex $loads 0] getInst]
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$block findBTerm [source_port $iterm]] ne "NULL"} {
      return [[lindex $loads 0] getInst]
    }
  }
  if {$source ne "" && [$block findInst $source] ne "NULL"
      && [source_port [[$block findInst $source] findITerm CLK]] ne $clock} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

set enable_missing 0
foreach inst $scan_flops {
  if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
    incr enable_missing
  }
}
if {$enable_missing} {
  fail "$enable_missing scan flops have SCE off scan_en"
}

# Chains from scan_out back to scan_in, when stitched
set in_chain [dict create]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "pclk" : "apb_clk"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [source_port [$block findBTerm "scan_out\[$chain\]"]]
  if {$driver eq "" || [$block findInst $driver] eq "NULL"} {
    continue
  }
  incr stitched
  set length 0
  set inst [$block findInst $driver]
  set last $inst
  while {1} {
    if {[dict exists $in_chain [$inst getName]]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set in_chain [$inst getName] $chain
    incr length
    if {[source_port [$inst findITerm CLK]] ne $clock} {
      fail "chain $chain holds [$inst getName], which is not on $clock"
    }
    set previous [source_port [$inst findITerm SCD]]
    if {$previous eq "scan_in\[$chain\]"} {
      break
    }
    set follower $inst
    set inst [$block findInst $previous]
    if {$previous eq "" || $inst eq "NULL"} {
      fail "chain $chain breaks at a scan input driven by '$previous'"
      break
    }
    set stage [next_stage $inst $clock]
    if {$stage ne "" && $stage ne $follower} {
      fail "chain $chain leaves synchronizer stage [$inst getName] for [$follower getName]"
    }
  }
  if {[next_stage $last $clock] ne ""} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  puts "     chain $chain on $clock: $length flops"
}
if {$stitched == 0} {
  puts "note chains not stitched yet"
} elseif {$stitched != 8} {
  fail "$stitched of 8 chains stitched"
} elseif {[dict size $in_chain] != [llength $scan_flops]} {
  fail "[dict size $in_chain] of [llength $scan_flops] scan flops in chains"
} else {
  pass "8 chains hold every scan flop"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
