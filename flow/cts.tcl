set input_db $::env(BACKEND_DIR)/3_3_detail_place.odb
source flow/load.tcl
read_constraints $::env(FUNC_SDC)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# BANNED CELLS
# Placement repair left probe buffers, which the set-up bans; each becomes the
# plain buffer of the same drive, with the same pins.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__probec?_p_([0-9]+)$} [[$inst getMaster] getName]  -> drive]} {
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__buf_$drive]
    incr swapped
  }
}
puts "CTS $swapped probe buffers replaced by buf cells"
set reports $::env(BACKEND_DIR)/reports
file mkdir $reports

# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ROOT BUFFER
# A cell beside each clock pin takes the port's whole load, so the port's driver
# sees one short net. On pclk a clkinv_8 drives the two trunk heads about 0.1 ns
# sooner than a clkbuf_16 at the slow corner, and a clkinv_16 loses that again in
# the port's buf_4 driver. The tree counts the root's inversion like a trunk stage.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc inside_core {x y} {
  global core dbu
  set x [expr {min(max($x, [$core xMin] + 8 * $dbu), [$core xMax] - 8 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 8 * $dbu), [$core yMax] - 8 * $dbu)}]
  return [list $x $y]
}
# A Verilog module holds nets and instances in one name space, so each new cell takes
# the name of the net it drives with a suffix.
proc add_cell {master name x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${name}_driver]
  $inst setLocation {*}[inside_core $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
foreach {clock_port root_master root_output} {pclk clkinv_8 Y apb_clk clkbuf_16 X} {
  set port [$block findBTerm $clock_port]
  set net [$port getNet]
  set root [add_cell $root_master ${clock_port}_root [[$port getBBox] xMin] [[$port getBBox] yMin]]
  set root_net [add_clock_net ${clock_port}_root]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm $root_output] connect $root_net
}

# MACRO CLOCK PINS
# The macro clock pins are taken off the root nets here and hung on the register
# tree once it is built, beside the tap that clocks their capture registers (the
# line-store read data has only half a cycle).
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]] && $net ne "NULL" && [$net getName] in {pclk_root apb_clk_root}} {
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "CTS [llength $detached] macro clock pins taken off the tree"

# FLOORPLAN QUERIES
# The channels and bands follow from the macro boxes: the west channel lies between
# the core edge and the first macro column, the east strip beyond the last one,
# band 2 below the lowest macro row and band 1 between the two highest rows.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 1 $macro_boxes]
set macro_rows {}
set row {}
foreach box $macro_boxes {
  if {[llength $row] && [lindex $box 1] >= [lindex $row 3]} {
    lappend macro_rows $row
    set row {}
  }
  if {![llength $row]} {
    set row $box
  } else {
    set row [list [expr {min([lindex $row 0], [lindex $box 0])}] [expr {min([lindex $row 1], [lindex $box 1])}] \
      [expr {max([lindex $row 2], [lindex $box 2])}] [expr {max([lindex $row 3], [lindex $box 3])}]]
  }
}
lappend macro_rows $row
set macros_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set macros_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set west_x [expr {([$core xMin] + $macros_west) / 2}]
set east_x [expr {($macros_east + [$core xMax]) / 2}]
set band2_y [expr {([$core yMin] + [lindex $macro_rows 0 1]) / 2}]
set band1_y [expr {([lindex $macro_rows end-1 3] + [lindex $macro_rows end 1]) / 2}]
puts [format "CTS west channel x %.1f, east strip x %.1f, band 2 y %.1f, band 1 y %.1f um" \
  [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}] [expr {$band2_y / double($dbu)}] [expr {$band1_y / double($dbu)}]]

# True when the axis-parallel segment crosses a macro.
proc crosses_macro {x1 y1 x2 y2} {
  global macro_boxes
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $macro_boxes {
    lassign $box xmin ymin xmax ymax
    if {$right > $xmin && $left < $xmax && $top > $ymin && $bottom < $ymax} {
      return 1
    }
  }
  return 0
}

# Corner list of an L-shaped route from a to b that avoids the macros, or "" if
# neither bend does.
proc free_route {ax ay bx by} {
  foreach bend [list [list $bx $ay] [list $ax $by]] {
    lassign $bend cx cy
    if {![crosses_macro $ax $ay $cx $cy] && ![crosses_macro $cx $cy $bx $by]} {
      return [list $ax $ay $cx $cy $bx $by]
    }
  }
  return ""
}

# REGIONS
# The free core is cut at every macro edge, so each cell of the cut lies wholly in
# a band, channel, strip or pocket; long cells are split into tiles of at most
# region_size. A tile with enough sinks gets a tap at their centre, and sinks of
# thinner tiles join the nearest tap.
set region_size [expr {250 * $dbu}]
set region_min_sinks 16
set cut_x [list [$core xMin] [$core xMax]]
set cut_y [list [$core yMin] [$core yMax]]
foreach box $macro_boxes {
  lassign $box xmin ymin xmax ymax
  lappend cut_x [expr {max([$core xMin], min($xmin, [$core xMax]))}] [expr {max([$core xMin], min($xmax, [$core xMax]))}]
  lappend cut_y [expr {max([$core yMin], min($ymin, [$core yMax]))}] [expr {max([$core yMin], min($ymax, [$core yMax]))}]
}
set cut_x [lsort -integer -unique $cut_x]
set cut_y [lsort -integer -unique $cut_y]

proc interval {cuts value} {
  for {set i 0} {$i < [llength $cuts] - 2} {incr i} {
    if {$value < [lindex $cuts $i+1]} {
      return $i
    }
  }
  return [expr {[llength $cuts] - 2}]
}

# Tile key of a point: the cut cell and the tile within it.
proc tile_of {x y} {
  global cut_x cut_y region_size
  set i [interval $cut_x $x]
  set j [interval $cut_y $y]
  set x0 [lindex $cut_x $i]
  set y0 [lindex $cut_y $j]
  set columns [expr {max(1, int(ceil(([lindex $cut_x $i+1] - $x0) / double($region_size))))}]
  set rows [expr {max(1, int(ceil(([lindex $cut_y $j+1] - $y0) / double($region_size))))}]
  set a [expr {min($columns - 1, int(($x - $x0) * $columns / double([lindex $cut_x $i+1] - $x0)))}]
  set b [expr {min($rows - 1, int(($y - $y0) * $rows / double([lindex $cut_y $j+1] - $y0)))}]
  return "$i.$j.$a.$b"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# Sinks of one root net: {iterm x y gate}, gate "" for a register on the root net.
proc clock_sinks {root_net} {
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [list $load {*}[centre [$load getInst]] $inst]
        }
      }
    } else {
      lappend sinks [list $iterm {*}[centre $inst] ""]
    }
  }
  return $sinks
}

# Regions of a list of sinks: dict of tap name -> {x y sinks}.
proc clock_regions {clock sinks} {
  global region_min_sinks
  set tiles [dict create]
  foreach sink $sinks {
    dict lappend tiles [tile_of [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set regions [dict create]
  set leftover {}
  set index 0
  foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    if {[llength $members] < $region_min_sinks} {
      lappend leftover {*}$members
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    dict set regions ${clock}_tap$index [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
    incr index
  }
  if {![dict size $regions]} {
    error "no region of $clock has $region_min_sinks sinks"
  }
  foreach sink $leftover {
    set best ""
    set best_distance 1e18
    dict for {name region} $regions {
      set distance [expr {abs([lindex $region 0] - [lindex $sink 1]) + abs([lindex $region 1] - [lindex $sink 2])}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set region [dict get $regions $best]
    lset region 2 [concat [lindex $region 2] [list $sink]]
    dict set regions $best $region
  }
  return $regions
}

# TRUNK
# Spines follow the plan: band 2 branches off at the root, a trunk runs up the west
# channel to band 1 and along it, and the east strip is fed from the end of band 2
# below band 1 and from the end of band 1 above it. Each spine is {parent, start,
# end}, with a clkinv_16 every trunk_step along it: at the slow corner its
# intrinsic delay is a fifth of a clkbuf_16's. Shorter steps (600 um) made the
# far end later, since every stage also carries its branches. A region joins the
# spine that gives the shortest trunk distance through a route clear of macros.
set trunk_step [expr {1000 * $dbu}]
set branch_loads 24

# Fills in each spine's trunk distance at its start.
proc spine_offsets {spines root_x root_y} {
  foreach name [dict keys $spines] {
    lassign [dict get $spines $name] parent x1 y1 x2 y2
    if {$parent eq ""} {
      set offset [expr {abs($x1 - $root_x) + abs($y1 - $root_y)}]
    } else {
      lassign [dict get $spines $parent] - px1 py1 px2 py2 poffset
      set offset [expr {$poffset + abs($x1 - $px1) + abs($y1 - $py1)}]
    }
    dict set spines $name [list $parent $x1 $y1 $x2 $y2 $offset]
  }
  return $spines
}

# Best attachment of a point: {spine t route}.
proc attach {spines x y} {
  global dbu
  set best ""
  set best_score 1e18
  set fallback ""
  set fallback_score 1e18
  dict for {name spine} $spines {
    lassign $spine parent x1 y1 x2 y2 offset
    if {$y1 == $y2} {
      set px [expr {max(min($x, max($x1, $x2)), min($x1, $x2))}]
      set py $y1
    } else {
      set px $x1
      set py [expr {max(min($y, max($y1, $y2)), min($y1, $y2))}]
    }
    set t [expr {abs($px - $x1) + abs($py - $y1)}]
    set route_length [expr {abs($px - $x) + abs($py - $y)}]
    # A route is wire for one tap alone, so the trunk is preferred on a tie.
    set score [expr {$offset + $t + 1.5 * $route_length}]
    set route [free_route $px $py $x $y]
    if {$route ne "" && $score < $best_score} {
      set best [list $name $t $route]
      set best_score $score
    }
    if {$score < $fallback_score} {
      set fallback [list $name $t [list $px $py $px $y $x $y]]
      set fallback_score $score
    }
  }
  if {$best eq ""} {
    puts [format "CTS warning: no route clear of macros to %.1f %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    return $fallback
  }
  return $best
}

# Points every trunk_step along a polyline, the first one trunk_step less carried
# after its start.
proc route_points {route carried} {
  global trunk_step
  set points {}
  foreach {x1 y1} [lrange $route 0 end-2] {x2 y2} [lrange $route 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length == 0} {
      continue
    }
    set position [expr {max(0, $trunk_step - $carried)}]
    while {$position < $length} {
      set fraction [expr {$position / double($length)}]
      lappend points [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]
      set position [expr {$position + $trunk_step}]
    }
    set carried [expr {$length - ($position - $trunk_step)}]
  }
  return $points
}

# Splits sinks {iterm x y ...} across their longer side into the fewest parts of
# at most limit, of equal size.
proc split_sinks {sinks limit {parts 0}} {
  if {!$parts} {
    set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  }
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set left [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $left / $parts}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $limit $left] [split_sinks [lrange $sorted $cut end] $limit [expr {$parts - $left}]]]
}

# Halves every group wider than span (width plus height), so that no leaf or gate
# copy reaches a stray register of its region across a macro.
proc compact_groups {groups span} {
  set result {}
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $span && [llength $group] > 1} {
      lappend result {*}[compact_groups [split_sinks $group [llength $group] 2] $span]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# LEAVES
# A clkbuf_16 for every 24 registers on a register tap and for every 16 behind a
# gate, within leaf_span, keeps the clock-pin slew under 0.15 ns at the typical
# corner. A gate copy drives about two of them: with four, the gate took 0.8 ns.
set leaf_size 24
set gated_leaf_size 16
set leaf_span [expr {180 * $dbu}]
set gate_leaves 2
# A gate copy's leaf farther than gate_reach from the copy gets a copy of its own.
# On rel-26 two lane 2 copies each drove one clkbuf_16 leaf 180 and 203 um away
# (0.081 pF, 0.62 ns through the sdlclkp_4, which has no larger size); their taps
# came 0.12 ns after every other tap without a chain on the routed wires and set
# the routed balance's target at 3.508 ns, above the insertion limit. Every other
# leaf stood within 101 um of its copy there. The tree of rel-28 had four leaves
# 128 to 215 um from their copies and every other within 110 um.
set gate_reach [expr {120 * $dbu}]
proc far_leaves_apart {parts} {
  global gated_leaf_size leaf_span gate_reach
  set result {}
  foreach part $parts {
    lassign [sink_centre $part] part_x part_y
    set near {}
    foreach group [compact_groups [split_sinks $part $gated_leaf_size] $leaf_span] {
      lassign [sink_centre $group] x y
      if {abs($x - $part_x) + abs($y - $part_y) > $gate_reach} {
        lappend result $group
      } else {
        lappend near {*}$group
      }
    }
    if {[llength $near]} {
      lappend result $near
    }
  }
  return $result
}
proc add_leaves {name input sinks master output size} {
  global leaf_span
  set index 0
  foreach group [compact_groups [split_sinks $sinks $size] $leaf_span] {
    set leaf [add_cell $master ${name}_leaf_$index {*}[sink_centre $group]]
    set net [add_clock_net ${name}_leaf_$index]
    [$leaf findITerm A] connect $input
    [$leaf findITerm $output] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
}

# The last node of a spine at or before t.
proc node_at {list t} {
  set found [lindex $list 0]
  foreach node $list {
    if {[lindex $node 2] <= $t} {
      set found $node
    }
  }
  return $found
}

# Builds one clock's trunk, branches, taps, gate copies and leaves. Returns the
# taps, each {name, input pin, sink pins, inverted}.
proc build_clock {clock root_net spines} {
  global trunk_step block region_min_sinks dbu leaf_size gated_leaf_size gate_leaves tap_parity leaf_span branch_loads
  set root_driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_driver [$iterm getInst]
    }
  }
  lassign [centre $root_driver] root_x root_y
  set root_inversions [string match *clkinv* [[$root_driver getMaster] getName]]
  set spines [spine_offsets $spines $root_x $root_y]
  set sinks [clock_sinks $root_net]
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  set regions [clock_regions $clock $sinks]
  puts "CTS $clock: [llength $sinks] sinks behind [llength $gates] gates and the root, [dict size $regions] regions"

  # Spine lengths needed by the taps and by child spines.
  set attachments [dict create]
  set needed [dict create]
  dict for {name spine} $spines {
    dict set needed $name -1
  }
  dict for {tap region} $regions {
    lassign $region x y
    set attachment [attach $spines $x $y]
    dict set attachments $tap $attachment
    lassign $attachment spine t
    puts [format "CTS %s at %.0f %.0f um: %d sinks, spine %s at %.0f um" $tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength [lindex $region 2]] $spine [expr {$t / double($dbu)}]]
    dict set needed $spine [expr {max([dict get $needed $spine], $t)}]
  }
  foreach name [lreverse [dict keys $spines]] {
    lassign [dict get $spines $name] parent x1 y1
    if {$parent ne "" && [dict get $needed $name] >= 0} {
      lassign [dict get $spines $parent] - px1 py1
      dict set needed $parent [expr {max([dict get $needed $parent], abs($x1 - $px1) + abs($y1 - $py1))}]
    }
  }

  # Trunk inverters every trunk_step. A spine from the root starts with one at its
  # start; a child spine keeps its parent's spacing, its first entry being the
  # parent node that drives the junction. Each node is {net, inversions, t}.
  set nodes [dict create]
  set count 0
  dict for {name spine} $spines {
    lassign $spine parent x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {[dict get $needed $name] < 0} {
      continue
    }
    if {$parent eq ""} {
      set input [list $root_net $root_inversions]
      set list {}
      set t 0
    } else {
      lassign [dict get $spines $parent] - px1 py1
      lassign [node_at [dict get $nodes $parent] [expr {abs($x1 - $px1) + abs($y1 - $py1)}]] net inversions node_t
      set carried [expr {abs($x1 - $px1) + abs($y1 - $py1) - $node_t}]
      set input [list $net $inversions]
      set list [list [list $net $inversions [expr {-$carried}]]]
      set t [expr {$trunk_step - $carried}]
    }
    for {} {$t <= [dict get $needed $name]} {set t [expr {$t + $trunk_step}]} {
      set fraction [expr {$length > 0 ? $t / double($length) : 0}]
      set cell [add_cell clkinv_16 ${clock}_trunk_${name}_$count \
        [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
      set net [add_clock_net ${clock}_trunk_${name}_$count]
      [$cell findITerm A] connect [lindex $input 0]
      [$cell findITerm Y] connect $net
      set input [list $net [expr {[lindex $input 1] + 1}]]
      lappend list [list {*}$input $t]
      incr count
    }
    dict set nodes $name $list
  }
  puts "CTS $clock: $count trunk inverters"

  # BRANCHES AND TAPS
  # Each trunk node feeds its regions through clkinv_16 branch cells, so the trunk
  # carries few loads. A branch takes at most branch_loads cell inputs, a region
  # counting its register tap and its gate copies. A long route gets inverters
  # every trunk_step. A region's registers hang on a clkinv_16 tap cell, behind a
  # clkinv_8 where the branch arrives true, so that the leaves see the clock true.
  # Its gate copies hang on the branch itself: a gate costs a level, and this keeps
  # the gated registers no deeper than the others. Where the branch arrives
  # inverted, each gate copy gets a clkinv_2 in its chain.
  set by_node [dict create]
  dict for {tap region} $regions {
    lassign [dict get $attachments $tap] spine t
    dict lappend by_node [node_at [dict get $nodes $spine] $t] [list $tap $t]
  }
  set branches {}
  dict for {node members} $by_node {
    set group {}
    set loads 0
    foreach member [lsort -real -index 1 $members] {
      set tap [lindex $member 0]
      set sinks [lindex [dict get $regions $tap] 2]
      set region_loads 1
      foreach gate [lsort -unique [lmap sink $sinks {lindex $sink 3}]] {
        if {$gate ne ""} {
          set gated [llength [lsearch -all -exact -index 3 $sinks $gate]]
          incr region_loads [expr {($gated + $gated_leaf_size * $gate_leaves - 1) / ($gated_leaf_size * $gate_leaves)}]
        }
      }
      if {[llength $group] && $loads + $region_loads > $branch_loads} {
        lappend branches $node $group
        set group {}
        set loads 0
      }
      lappend group $tap
      incr loads $region_loads
    }
    lappend branches $node $group
  }
  set taps {}
  set region_inputs [dict create]
  set index 0
  foreach {node members} $branches {
    lassign $node node_net inversions node_t
    set cell [add_cell clkinv_16 ${clock}_branch_$index {*}[sink_centre [lmap tap $members {list $tap {*}[lrange [dict get $regions $tap] 0 1]}]]]
    set branch_net [add_clock_net ${clock}_branch_$index]
    [$cell findITerm A] connect $node_net
    [$cell findITerm Y] connect $branch_net
    incr index
    foreach tap $members {
      lassign [dict get $regions $tap] x y sinks
      lassign [dict get $attachments $tap] spine t route
      set input $branch_net
      set parity [expr {$inversions + 1}]
      set repeater 0
      foreach {rx ry} [route_points $route [expr {$t - $node_t}]] {
        set cell [add_cell clkinv_16 ${tap}_route_$repeater $rx $ry]
        set net [add_clock_net ${tap}_route_$repeater]
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $net
        set input $net
        incr parity
        incr repeater
      }
      dict set region_inputs $tap [list $input [expr {$parity % 2}]]
      set direct [lsearch -all -inline -index 3 $sinks ""]
      if {[llength $direct]} {
        set tap_input $input
        if {$parity % 2 == 0} {
          set cell [add_cell clkinv_8 ${tap}_input $x $y]
          set tap_input [add_clock_net ${tap}_input]
          [$cell findITerm A] connect $input
          [$cell findITerm Y] connect $tap_input
          set first $cell
        }
        set cell [add_cell clkinv_16 ${tap}_cell $x $y]
        if {$parity % 2} {
          set first $cell
        }
        set net [add_clock_net $tap]
        [$cell findITerm A] connect $tap_input
        [$cell findITerm Y] connect $net
        dict set tap_parity $tap [expr {$parity % 2}]
        add_leaves $tap $net $direct clkbuf_16 X $leaf_size
        lappend taps [list $tap [$first findITerm A] [lmap sink $direct {lindex $sink 0}] 0]
      }
    }
  }

  # GATE COPIES
  # A gate whose registers span several regions gets copies in each region, one
  # for every gate_leaves leaves, with the same cell, enable and test-enable nets.
  # Every copy is an sdlclkp_4, which drives its leaves in 0.4 ns.
  set copies 0
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gate_name [$gate getName]
    set gated_name [[[$gate findITerm GCLK] getNet] getName]
    set used_original 0
    dict for {tap region} $regions {
      set group [lsearch -all -inline -index 3 [lindex $region 2] $gate]
      if {![llength $group]} {
        continue
      }
      lassign [dict get $region_inputs $tap] input inverted
      foreach part [far_leaves_apart [compact_groups [split_sinks $group [expr {$gated_leaf_size * $gate_leaves}]] [expr {3 * $leaf_span / 2}]]] {
        if {!$used_original} {
          set copy $gate
          set gated_net [[$gate findITerm GCLK] getNet]
          set used_original 1
        } else {
          set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$copies]
          foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
              continue
            }
            [$copy findITerm $pin] connect [$iterm getNet]
          }
          set gated_net [add_clock_net ${gated_name}_$copies]
          [$copy findITerm GCLK] connect $gated_net
          incr copies
        }
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect $input
        $copy setLocation {*}[inside_core {*}[sink_centre $part]]
        $copy setPlacementStatus PLACED
        add_leaves [$gated_net getName] $gated_net $part clkbuf_16 X $gated_leaf_size
        lappend taps [list [$gated_net getName] [$copy findITerm CLK] [lmap sink $part {lindex $sink 0}] $inverted]
      }
    }
  }
  puts "CTS $clock: [llength $taps] taps, $copies gate copies"
  return $taps
}

set tap_parity [dict create]
set pclk_spines [dict create \
  band2 [list "" $west_x $band2_y $east_x $band2_y] \
  west [list "" $west_x $band2_y $west_x $band1_y] \
  band1 [list west $west_x $band1_y $east_x $band1_y] \
  east_low [list band2 $east_x $band2_y $east_x $band1_y] \
  east_high [list band1 $east_x $band1_y $east_x [$core yMax]]]
set pclk_taps [build_clock pclk [$block findNet pclk_root] $pclk_spines]

# apb_clk has no trunk: its branches hang on one inverter beside the root buffer.
lassign [centre [$block findInst apb_clk_root_driver]] apb_x apb_y
set apb_taps [build_clock apb [$block findNet apb_clk_root] [dict create root [list "" $apb_x $apb_y $apb_x $apb_y]]]
global_connect
detailed_placement -max_displacement $::max_displacement

# MACRO CLOCKS
# Each macro clock pin is fed from the input of the register tap that clocks most
# of its ungated capture registers: a clkinv_8 beside the tap drives the wire to a
# clkinv_8 or clkbuf_8 at the pin, as the clock arrives. It is then balanced like
# a tap.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc gated_leaf {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[is_gate $driver]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
}
# Clock pins of the registers that capture a macro's read data, through at most
# four levels of logic.
# With a clock pin clkN, only the read data of port N counts: in run rel-8a the
# table's port 0 clock was fed from the tap of its port 1 capture registers, about
# 1.2 mm of wire round the table, and came out 2.1 ns late on the global routes.
proc capture_clock_pins {inst {clock_pin ""}} {
  set data dout*
  if {[regexp {^clk([0-9])$} $clock_pin -> port]} {
    set data dout$port*
  }
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $data [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set found {}
  set seen [dict create]
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL" && [regexp {^sky130_fd_sc_hd__s(e)?df} [[$cell getMaster] getName]]} {
          lappend found $clock
        } elseif {$clock eq "NULL" && ![[$cell getMaster] isBlock]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set clock_taps [dict create pclk_root $pclk_taps apb_clk_root $apb_taps]
set macro_index 0
foreach entry $detached {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set leaf_count [dict create]
  set captures [capture_clock_pins $inst $pin_name]
  foreach iterm $captures {
    dict incr leaf_count [[$iterm getNet] getName]
  }
  set chosen ""
  foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] {
    if {![gated_leaf [$block findNet $net]]} {
      set chosen $net
      break
    }
  }
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$chosen eq ""} {
    # No ungated capture register (the flag store's write port): a leaf of the direct
    # tap whose first cell is nearest the pin, since the feed stands beside that cell.
    # Ranked by the nearest register instead, the flag store's port 0 feed stood
    # beside a tap cell in the pocket, about 930 um of wire from its pin, and was the
    # latest pclk pin (3.98 ns on the global routes of run rel-5).
    set best 1e18
    foreach tap [dict get $clock_taps $root_name] {
      lassign $tap name input iterms
      if {![regexp {_tap[0-9]+$} $name] || ![llength $iterms]} {
        continue
      }
      lassign [centre [$input getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set chosen [[[lindex $iterms 0] getNet] getName]
      }
    }
  }
  if {$chosen eq ""} {
    error "no leaf found for $inst_name/$pin_name"
  }
  set leaf_driver [driver_of [$block findNet $chosen]]
  set tap_net [[$leaf_driver findITerm A] getNet]
  set tap_cell [driver_of $tap_net]
  set parity [dict get $tap_parity [$tap_net getName]]
  if {!$parity} {
    set tap_cell [driver_of [[$tap_cell findITerm A] getNet]]
  }
  set input [[$tap_cell findITerm A] getNet]
  lassign [centre $tap_cell] x y
  set feed [add_cell clkinv_8 clkbuf_macro_${macro_index}_feed $x $y]
  set feed_net [add_clock_net clknet_macro_${macro_index}_feed]
  [$feed findITerm A] connect $input
  [$feed findITerm Y] connect $feed_net
  if {!$parity} {
    set buffer [add_cell clkinv_8 clkbuf_macro_$macro_index $pin_x $pin_y]
    set output Y
  } else {
    set buffer [add_cell clkbuf_8 clkbuf_macro_$macro_index $pin_x $pin_y]
    set output X
  }
  set macro_net [add_clock_net clknet_macro_$macro_index]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm $output] connect $macro_net
  [$inst findITerm $pin_name] connect $macro_net
  set clock [expr {$root_name eq "pclk_root" ? "pclk" : "apb"}]
  lappend ${clock}_taps [list clknet_macro_$macro_index [$feed findITerm A] [list [$inst findITerm $pin_name]] 0 $captures]
  puts "CTS $inst_name/$pin_name beside leaf $chosen ([$leaf_driver getName])"
  incr macro_index
}
detailed_placement -max_displacement $::max_displacement

# TAP BALANCE
# Each tap's registers are centred on those of the latest register tap by a chain
# of delay cells ahead of the tap's input pin, as timed at the slow corner.
set_propagated_clock [all_clocks]
set balance_tolerance 0.05

proc pin_arrival {iterm {edge rise}} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_property [sta::find_pin $name] arrival_max_$edge]
}

# Centre of a tap's register arrivals and the delay of its present chain.
proc tap_state {tap} {
  global chains
  lassign $tap name input iterms inverted
  set arrivals {}
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival ne "" && abs($arrival) < 1000} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "tap $name has no register with a clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  # The chain's delay leaves out its clkinv_2, which always stays.
  set chain_delay 0.0
  if {[dict exists $chains $name] && [llength [dict get $chains $name]] > $inverted} {
    set first [lindex [dict get $chains $name] $inverted]
    set chain_delay [expr {[pin_arrival $input] - [pin_arrival [$first findITerm A]]}]
  }
  return [list [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}] [lindex $arrivals 0] [lindex $arrivals end] $chain_delay]
}

# Delay cells for the chains, with their delay in ns, measured after each pass.
# The clkbuf_4 drives a tap cell's input fast enough to end a chain.
set pad_delays [dict create clkdlybuf4s50_2 0.95 clkdlybuf4s25_2 0.57 clkdlybuf4s18_2 0.45 clkdlybuf4s15_2 0.40 clkbuf_4 0.20]

# The cells, at most six, whose delays and the tap's offset add up nearest to
# wanted: {cells, error}.
proc chain_masters {wanted offset masters {cells 6}} {
  global pad_delays
  set best {}
  set best_error [expr {abs($wanted)}]
  if {$cells == 0 || ![llength $masters]} {
    return [list $best $best_error]
  }
  set master [lindex $masters 0]
  set delay [dict get $pad_delays $master]
  for {set count 0} {$count <= $cells} {incr count} {
    set rest [expr {$wanted - $count * $delay - ($count ? $offset : 0)}]
    lassign [chain_masters $rest [expr {$count ? 0.0 : $offset}] [lrange $masters 1 end] [expr {$cells - $count}]] tail error
    # Fewer cells win a near tie.
    set error [expr {$error + 0.01 * $count}]
    if {$error < $best_error} {
      set best [concat [lrepeat $count $master] $tail]
      set best_error $error
    }
  }
  return [list $best $best_error]
}

proc chain_estimate {masters} {
  global pad_delays
  set sum 0.0
  foreach master $masters {
    set sum [expr {$sum + [dict get $pad_delays $master]}]
  }
  return $sum
}

# Delay cells of a tap's chain, without its clkinv_2.
proc chain_cells {tap} {
  global chains
  lassign $tap name input iterms inverted
  if {![dict exists $chains $name]} {
    return {}
  }
  return [lmap pad [lrange [dict get $chains $name] $inverted end] {string map {sky130_fd_sc_hd__ {}} [[$pad getMaster] getName]}]
}

# Cells for a chain of the wanted delay. The last cell of a chain drives the tap's
# own load and the first one takes the slow edge of the branch, so each tap keeps
# the difference between its measured and its estimated delay.
proc choose_cells {tap wanted measured} {
  global chain_offset pad_delays
  set name [lindex $tap 0]
  set old [chain_cells $tap]
  if {[llength $old]} {
    dict set chain_offset $name [expr {$measured - [chain_estimate $old]}]
  }
  set offset 0.0
  if {[dict exists $chain_offset $name]} {
    set offset [dict get $chain_offset $name]
  }
  return [lindex [chain_masters $wanted $offset [dict keys $pad_delays]] 0]
}

# Replaces the chain ahead of a tap's input pin, starting it with a clkinv_2 where
# the tap's input arrives inverted. The chain sits beside the input pin.
proc build_chain {tap masters} {
  global chains
  lassign $tap name input iterms inverted
  if {[dict exists $chains $name]} {
    set chain [dict get $chains $name]
    set net [[[lindex $chain 0] findITerm A] getNet]
    $input disconnect
    foreach pad $chain {
      set output [[$pad findITerm [expr {[$pad findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
    }
  } else {
    set net [$input getNet]
    $input disconnect
  }
  if {$inverted} {
    set masters [linsert $masters 0 clkinv_2]
  }
  lassign [centre [$input getInst]] x y
  set chain {}
  foreach master $masters {
    set pad [add_cell $master ${name}_delay_[llength $chain] $x $y]
    set output [add_clock_net ${name}_delay_[llength $chain]]
    [$pad findITerm A] connect $net
    [$pad findITerm [expr {$master eq "clkinv_2" ? "Y" : "X"}]] connect $output
    set net $output
    lappend chain $pad
  }
  $input connect $net
  if {[llength $chain]} {
    dict set chains $name $chain
  } else {
    dict unset chains $name
  }
}

# Measured delay of each delay cell master, on the cells that drive another.
proc update_pad_delays {} {
  global pad_delays chains
  set sums [dict create]
  foreach chain [dict values $chains] {
    foreach pad [lrange $chain 0 end-1] {
      set master [string map {sky130_fd_sc_hd__ {}} [[$pad getMaster] getName]]
      if {$master ne "clkinv_2"} {
        dict lappend sums $master [expr {[pin_arrival [$pad findITerm X]] - [pin_arrival [$pad findITerm A]]}]
      }
    }
  }
  dict for {master delays} $sums {
    dict set pad_delays $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

set chains [dict create]
set chain_offset [dict create]

# Trim: a tap's own cell (tap cell, gate copy or macro feed) one size down, for
# steps below the fastest chain cell.
set trim_sizes [dict create clkinv {16 8 4} clkbuf {16 8 4} sdlclkp {4 2 1}]
set trims [dict create]
proc trim_of {tap} {
  global trims
  set name [lindex $tap 0]
  return [expr {[dict exists $trims $name] ? [dict get $trims $name] : 0}]
}
proc trim_limit {tap} {
  global trim_sizes
  regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [[[[lindex $tap 1] getInst] getMaster] getName] -> family size
  return [expr {min(1, [llength [dict get $trim_sizes $family]] - 1 - [lsearch [dict get $trim_sizes $family] $size] + [trim_of $tap])}]
}
proc set_trim {tap level} {
  global trims trim_sizes
  set cell [[lindex $tap 1] getInst]
  regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [[$cell getMaster] getName] -> family size
  set sizes [dict get $trim_sizes $family]
  set base [expr {[lsearch $sizes $size] - [trim_of $tap]}]
  $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_[lindex $sizes [expr {$base + $level}]]]
  dict set trims [lindex $tap 0] $level
}

# Each pass measures every tap and rebuilds the chains that are off, or trims the
# tap for a step below the fastest chain. A chain that would come out the same
# gains or loses its fastest cell instead. The chains and trims of the best pass
# are kept.
set balance_passes 12
set trim_range 0.25
foreach clock {pclk apb} {
  set taps [set ${clock}_taps]
  foreach tap $taps {
    if {[lindex $tap 3]} {
      build_chain $tap {}
    }
  }
  for {set pass 0} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    update_pad_delays
    set states [lmap tap $taps {tap_state $tap}]
    # The latest untrimmed register tap without its chain sets the target. The
    # chains change the load on the branches, so from the second pass on the
    # target only moves down.
    set natural 0.0
    foreach tap $taps state $states {
      if {![llength [lindex $tap 4]] && ![trim_of $tap]} {
        set natural [expr {max($natural, [lindex $state 0] - [lindex $state 3])}]
      }
    }
    set target [expr {$pass < 2 ? $natural : min($target, $natural)}]
    set worst 0.0
    set changes {}
    set snapshot {}
    set macro_error 0.0
    foreach tap $taps state $states {
      lassign $state middle earliest latest chain_delay
      set error [expr {$target - $middle}]
      # A macro is aimed at the centre of its capture registers, and scored by the
      # furthest of them.
      set offset 0.0
      if {[llength [lindex $tap 4]]} {
        lassign [tap_state [list capture {} [lindex $tap 4] 0]] capture_middle capture_earliest capture_latest
        set error [expr {$capture_middle - $middle}]
        set offset [expr {max(abs($middle - $capture_earliest), abs($middle - $capture_latest))}]
      }
      set worst [expr {max($worst, abs($error))}]
      set cells [chain_cells $tap]
      set trim [trim_of $tap]
      lappend snapshot $cells $trim
      set macro_error [expr {max($macro_error, $offset)}]
      # Only the taps furthest off move, the more of them the later the pass, so
      # that a change on one branch does not undo its neighbours.
      if {abs($error) <= max($balance_tolerance, 0.3 - 0.03 * $pass)} {
        continue
      }
      if {$error > 0 && $error < $trim_range && $trim < [trim_limit $tap]} {
        lappend changes $tap $cells [expr {$trim + 1}]
      } elseif {$error < 0 && $error > -$trim_range && $trim > 0} {
        lappend changes $tap $cells [expr {$trim - 1}]
      } else {
        set chosen [choose_cells $tap [expr {max(0.0, $chain_delay + 0.7 * $error)}] $chain_delay]
        if {$chosen eq $cells && $error > 0} {
          lappend chosen clkbuf_4
        } elseif {$chosen eq $cells && [llength $cells]} {
          set chosen [lrange $cells 0 end-1]
        }
        lappend changes $tap $chosen $trim
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}[lmap state $states {lindex $state 2}]] - [tcl::mathfunc::min {*}[lmap state $states {lindex $state 1}]]}]
    puts [format "CTS $clock balance pass %d: target %.3f ns, worst tap error %.3f ns, arrival spread %.3f ns, worst macro %.3f ns" \
      $pass $target $worst $spread $macro_error]
    # A pass is scored by its spread, and by the macros' offset beyond 0.15 ns.
    set score [expr {$spread + 2 * max(0.0, $macro_error - 0.15)}]
    if {$pass == 0 || $score < $best_score} {
      set best_score $score
      set best_snapshot $snapshot
      set best_pass $pass
    }
    if {$worst <= $balance_tolerance || $pass == $balance_passes} {
      break
    }
    foreach {tap cells trim} $changes {
      if {$cells ne [chain_cells $tap]} {
        build_chain $tap $cells
      }
      if {$trim != [trim_of $tap]} {
        set_trim $tap $trim
      }
    }
    detailed_placement -max_displacement $::max_displacement
  }
  set rebuilt 0
  foreach tap $taps {cells trim} $best_snapshot {
    if {$cells ne [chain_cells $tap] || $trim != [trim_of $tap]} {
      build_chain $tap $cells
      set_trim $tap $trim
      incr rebuilt
    }
  }
  puts "CTS $clock: pass $best_pass kept, $rebuilt taps rebuilt to it"
}

# LEGALIZATION
detailed_placement -max_displacement $::max_displacement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt

write_db $::env(BACKEND_DIR)/4_1_cts.odb.tmp
file rename -force $::env(BACKEND_DIR)/4_1_cts.odb.tmp $::env(BACKEND_DIR)/4_1_cts.odb
