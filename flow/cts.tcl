set input_db $::env(BACKEND_DIR)/3_3_detail_place.odb
source flow/load.tcl
read_constraints $::env(FUNC_SDC)
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# BANNED CELLS
# Placement repair left probe buffers, which the set-up bans; each becomes the
# plain buffer of the same drive, with the same pins.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__probec?_p_([0-9]+)$} [[$inst getMaster] getName]  -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
    incr swapped
  }
}
puts "CTS $swapped probe buffers replaced by buf cells"
set reports $::env(BACKEND_DIR)/reports
file mkdir $reports

# ROOT BUFFER
# A clkbuf_16 beside each clock pin takes the port's whole load, so the port's
# driver sees one short net.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc inside_core {x y} {
  global core dbu
  set x [expr {min(max($x, [$core xMin] + 8 * $dbu), [$core xMax] - 8 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 8 * $dbu), [$core yMax] - 8 * $dbu)}]
  return [list $x $y]
}
foreach clock_port {pclk apb_clk} {
  set port [$block findBTerm $clock_port]
  set net [$port getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock_port}_root_buffer]
  $root setLocation {*}[inside_core [[$port getBBox] xMin] [[$port getBBox] yMin]]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${clock_port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
}

# MACRO CLOCK PINS
# The tree builder would put the macro clock pins on a tree of their own, balanced
# only coarsely against the registers. They are taken off before the tree is built
# and hung on the register tree after it, beside the leaf that clocks their capture
# registers (the line-store read data has only half a cycle).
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

# CLOCK GATES
# The registers behind one gate are spread over both bands and the strips, so each
# gate sits at the centre of its registers' bounding box, where its tree starts.
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  $inst setLocation {*}[inside_core [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# TREE
# clkbuf_16 at the root and the branch points, clkbuf_8 and clkbuf_4 at the leaves,
# on met3 wire estimates. Leaf clusters of up to 30 sinks within 100 um: smaller ones
# (20 in 60 um) added a level and 0.2 ns of insertion.
set_wire_rc -clock -layer met3
set_cts_config -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 30 -sink_clustering_max_diameter 100
# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -apply_ndr none
repair_clock_nets

# MACRO CLOCKS
# Each macro gets a clkbuf_8 at its clock pin, driven by the parent net of the leaf
# buffer that clocks most of its ungated capture registers, so it sees that leaf's
# arrival within one buffer's spread.
proc gated_leaf {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
}
# Clock nets of the registers that capture a macro's read data, through at most
# four levels of logic.
proc capture_clock_nets {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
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
        if {$clock ne "NULL" && [string match sky130_fd_sc_hd__sdf* [[$cell getMaster] getName]]} {
          lappend found [$clock getNet]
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
set db [ord::get_db]
set macro_index 0
foreach entry $detached {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set leaf_count [dict create]
  foreach net [capture_clock_nets $inst] {
    dict incr leaf_count [$net getName]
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
    # No ungated capture register: the nearest ungated leaf net of this clock.
    set best 1e18
    foreach net [$block getNets] {
      if {![string match clknet_leaf_*${root_name}* [$net getName]] && ![string match *_${root_name}_regs* [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best && [string match clkbuf_leaf* [[$iterm getInst] getName]]} {
            set best $distance
            set chosen [$net getName]
          }
        }
      }
    }
  }
  if {$chosen eq ""} {
    error "no leaf found for $inst_name/$pin_name"
  }
  set leaf_driver ""
  foreach iterm [[$block findNet $chosen] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] clkbuf_macro_$macro_index]
  $buffer setLocation {*}[inside_core $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $macro_net
  [$inst findITerm $pin_name] connect $macro_net
  puts "CTS $inst_name/$pin_name beside leaf $chosen ([$leaf_driver getName])"
  incr macro_index
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_cts -out_file $reports/cts_tree.rpt

write_db $::env(BACKEND_DIR)/4_1_cts.odb.tmp
file rename -force $::env(BACKEND_DIR)/4_1_cts.odb.tmp $::env(BACKEND_DIR)/4_1_cts.odb
