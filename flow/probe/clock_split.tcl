# FAR LEAVES OF THE GATE COPIES
# A gate copy whose leaf stands far from it drives that leaf over a long wire, and the
# copy's taps then come late and set the routed balance's target. On rel-26's routed
# database two lane 2 copies each drove one clkbuf_16 leaf 210 um away (0.081 pF,
# 0.62 ns through the copy), and their sinks came 0.12 ns after every other tap
# without a chain. Such a leaf gets a copy of its own beside it, on the same clock,
# enable and test-enable nets, and the nets that change are routed again before the
# ECO extracts the database.
set input_db $::env(BACKEND_DIR)/5_2_route.odb
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BACKEND_DIR)/reports
# On rel-26 the two leaves stood 180 and 203 um from their copies, and every other
# leaf within 101 um.
set far_um 150

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -allow_congestion

set copies {}
set rip [dict create]
foreach gate [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdlclkp_} [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set leaves {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves $iterm
    }
  }
  if {[llength $leaves] < 2} {
    continue
  }
  lassign [centre $gate] gate_x gate_y
  set index 0
  foreach leaf $leaves {
    lassign [centre [$leaf getInst]] leaf_x leaf_y
    set distance [expr {(abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)) / double($dbu)}]
    if {$distance <= $far_um} {
      continue
    }
    while {[$block findInst [$gate getName]_split_$index] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_$index]
    set net [odb::dbNet_create $block [$output getName]_split_$index]
    $net setSigType CLOCK
    if {[$output getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$output getNonDefaultRule]
    }
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      dict set rip [[[$gate findITerm $pin] getNet] getName] 1
    }
    [$copy findITerm GCLK] connect $net
    $leaf disconnect
    $leaf connect $net
    dict set rip [$output getName] 1
    dict set rip [$net getName] 1
    $copy setLocation [expr {$leaf_x - [[$gate getMaster] getWidth]}] [lindex [[$leaf getInst] getLocation] 1]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    puts [format "SPLIT %s: leaf %s at %.0f um gets %s" [$gate getName] [[$leaf getInst] getName] $distance [$copy getName]]
  }
}
puts "SPLIT [llength $copies] gate copies added"

# Only the new copies move.
foreach inst [$block getInsts] {
  if {[lsearch -exact $copies $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::max_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
foreach name [dict keys $rip] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# REROUTE
set route_options {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
if {[llength $copies]} {
  detailed_route {*}$route_options -output_drc $reports/split_drc.rpt -verbose 1
}
set missing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  error "SPLIT: [llength $missing] nets have no wire: [lrange $missing 0 9]"
}
write_db $::env(BACKEND_DIR)/5_2_split.odb.tmp
file rename -force $::env(BACKEND_DIR)/5_2_split.odb.tmp $::env(BACKEND_DIR)/5_2_split.odb
