set input_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl
source flow/scan.tcl
read_constraints $::env(FUNC_SDC)

# UNIT PADDING
# Units whose wiring is denser than their area get free sites beside each cell, so
# the placer spreads them over more tracks.
foreach unit $::env(PAD_UNITS) {
  set_placement_padding -instances [get_cells $unit/*] -left $::env(PAD_SITES) -right $::env(PAD_SITES)
}

# GLOBAL PLACEMENT
# The scan enable is constant in functional mode and gets its own tree below.
set_dont_touch [get_nets scan_en]
# The input region diverges at the placer's default step limit of 1.05.
set placement_options [list -density $::env(PLACE_DENSITY) -max_phi_coef 1.0]
# Timing-driven placement reweights the nets of failing paths. Its resizer changes are
# never kept (the first try, which kept them, stalled in its repair for over ten minutes).
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
# Routability mode inflates the cells of the insert-buffer store, whose read
# multiplexers need more tracks than their area gives.
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
# PLACEMENT SEED
# PLACE_SEED names a file of register and clock-gate locations (flow/place_seed.py)
# from an earlier placement. Every such cell of the same name starts there, and the
# placer, in its incremental mode, places all other cells beside their nets and then
# spreads the whole from there; without a seed it places from scratch. Only registers
# and clock gates keep their RTL names: synthesis numbers the other cells across the
# design, and a seed of all cells (rel-30 to rel-32) put renamed cells at other
# cells' places (5.3 m of HPWL after placement against rel-26's 2.3 m). Held fixed,
# the seeded registers left the placer at an overflow of 0.33 after 5,000 iterations
# (rel-32). Placed from scratch, the netlist with the merge's tail search (about 1,300
# cells more, c6190ff) put the confirmation unit's old-list FIFO and compare in the
# east strip and missed setup by 1.77 ns on the old-list path after the global-route
# repair, with 1,336 overflowed tracks on the first global route (rel-28); rel-26's
# placement of the RTL before it had +0.013 ns and none.
set seeded 0
set seeded_cells {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set handle [open $::env(PLACE_SEED)]
  set block [ord::get_db_block]
  # The cells that the seed does not name start unplaced.
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Names keep their backslashes, so the line is split and not read as a list.
    set fields [split $line " "]
    if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 1]]
        || ![string is integer -strict [lindex $fields 2]]} {
      error "PLACE_SEED: unparsed line '$line'"
    }
    lassign $fields name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend seeded_cells $inst
    incr seeded
  }
  close $handle
  if {!$seeded} {
    error "PLACE_SEED: no cell of $::env(PLACE_SEED) is in the netlist"
  }
  puts "PLACE_SEED: $seeded cells start where $::env(PLACE_SEED) puts them"
  lappend placement_options -incremental
}

# ANCHORED REGISTERS
# Three kinds of register are set where their paths need them, held fixed through a
# global placement, and legalized with the rest afterwards. From scratch, they are
# set after a first placement and held through a second one. With a seed, they are
# set before the one incremental placement and held through it, so that the logic
# between them is placed beside their final places: in rel-33 they were set only
# after it, and the table's port 1 address registers went back to the table's pins
# from beside the old-list pointers in the east strip, 560 um away, while the
# arbiter logic that feeds them stayed there (setup -1.04 ns at ss on that path).
# - CAPTURE_MACROS: the registers that capture a macro's port 1 read data straight
#   from its dout1 pins stand over those pins, in the capture strip of the port 1
#   channel (flow/macros.tcl). The read has half a period from the falling edge.
# - PULL_REGISTERS: pairs of a register pattern and a unit; each matching register
#   stands at the centre of the registers that it reaches in that unit through at
#   most eight levels of logic. In run rel-6b, u_output's
#   det_valid sat in the east strip with its output unit, and 669 of the 701 setup
#   misses at ss ran from it through about 1.9 mm of wire into the confirmation
#   unit's old-list compare in band 2 (up to -2.142 ns).
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_register {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}
proc anchor_at {inst x y} {
  set block [ord::get_db_block]
  # An anchored register leaves any placement region of its unit.
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
proc anchor_registers {} {
  set anchored {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pattern [expr {[info exists ::env(CAPTURE_MACROS)] ? $::env(CAPTURE_MACROS) : ""}] {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend macros [$inst getName]
      }
    }
    if {[llength $macros] != 1} {
      error "CAPTURE_MACROS: $pattern matches [llength $macros] macros"
    }
    set macro [$block findInst [lindex $macros 0]]
    set count 0
    # The strip's first free row above the macro's top edge, at the row grid.
    set top [[$macro getBBox] yMax]
    foreach iterm [$macro getITerms] {
      if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || $inst eq $macro} {
          continue
        }
        if {![is_register $inst]} {
          error "CAPTURE_MACROS: [$iterm getNet] reaches [$inst getName] before a register"
        }
        anchor_at $inst $pin_x [expr {$top + 12 * $dbu}]
        lappend anchored $inst
        incr count
      }
    }
    if {!$count} {
      error "CAPTURE_MACROS: no capture register on the dout1 pins of [$macro getName]"
    }
    puts "ANCHOR $count capture registers over the port 1 pins of [$macro getName]"
  }
  # LAUNCH_MACROS: the registers that drive a macro's input pins straight (address,
  # data, select and write enable) stand beside those pins, below the macro for a pin
  # on its lower half and above it for one on its upper half. In run rel-11 the
  # table's and the map's address and data registers sat in the east strip with the
  # APB registers and the pointers that feed them, 0.6 to 2.1 mm from the pins, and
  # those nets made most of sign-off's slew misses at the SRAM pins (table addr0[3] at
  # 1.60 ns against the 1.0 ns limit) and the last setup misses' loop through the
  # table's read arbiter.
  foreach pattern [expr {[info exists ::env(LAUNCH_MACROS)] ? $::env(LAUNCH_MACROS) : ""}] {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend macros $inst
      }
    }
    if {![llength $macros]} {
      error "LAUNCH_MACROS: $pattern matches no macro"
    }
    foreach macro $macros {
      set box [$macro getBBox]
      set count 0
      set skipped 0
      foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || ![is_register $driver]} {
          incr skipped
          continue
        }
        if {[lsearch -exact $anchored $driver] >= 0} {
          continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set x [expr {min(max($pin_x, [$box xMin] + 5 * $dbu), [$box xMax] - 5 * $dbu)}]
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
          set y [expr {[$box yMin] - 12 * $dbu}]
        } else {
          set y [expr {[$box yMax] + 12 * $dbu}]
        }
        anchor_at $driver $x $y
        lappend anchored $driver
        incr count
      }
      puts "ANCHOR $count registers at the input pins of [$macro getName] ($skipped pins driven by logic)"
    }
  }
  # Registers reached from a net through at most eight levels of logic: {inst ...}.
  proc registers_reached {net} {
    set found {}
    set seen [dict create]
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            if {[$load getMTerm] ne [[$inst getMaster] findMTerm SCD]} {
              lappend found $inst
            }
          } else {
            foreach output [$inst getITerms] {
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
  foreach {pattern unit} [expr {[info exists ::env(PULL_REGISTERS)] ? $::env(PULL_REGISTERS) : ""}] {
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![is_register $inst]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach reached [registers_reached [[$inst findITerm Q] getNet]] {
        # Before a seeded placement only the seeded registers have places.
        if {[string match $unit/* [$reached getName]] && [$reached getPlacementStatus] ne "UNPLACED"} {
          lassign [inst_centre $reached] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
      if {!$loads} {
        error "PULL_REGISTERS: [$inst getName] reaches no register in $unit"
      }
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
      anchor_at $inst $x $y
      lappend anchored $inst
      puts [format "ANCHOR %s at the centre of the %d registers that it reaches in %s (%.1f, %.1f um)" \
        [$inst getName] $loads $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr count
    }
    if {!$count} {
      error "PULL_REGISTERS: no register matches $pattern"
    }
  }
  return $anchored
}

# SEED HOLD
# SEED_HOLD names patterns of seeded cells that keep their seeded places through the
# incremental placement. In rel-33 the table's port 1 arbiter registers (the old-list
# and confirmed-list pointers) moved from beside the table's address registers, where
# rel-26 had them, 560 um east to the old-list compare, and the confirmed list's
# request from the merge crossed band 2 to them and back (setup -1.04 ns at ss).
if {$seeded} {
  set anchored [anchor_registers]
  foreach pattern [expr {[info exists ::env(SEED_HOLD)] ? $::env(SEED_HOLD) : ""}] {
    set count 0
    foreach inst $seeded_cells {
      if {[string match $pattern [$inst getName]] && [lsearch -exact $anchored $inst] < 0} {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
    if {!$count} {
      error "SEED_HOLD: no seeded cell matches $pattern"
    }
    puts "SEED_HOLD: $count seeded cells of $pattern held in place"
  }
  global_placement {*}$placement_options
  foreach inst [concat $seeded_cells $anchored] {
    $inst setPlacementStatus PLACED
  }
} else {
  global_placement {*}$placement_options
  set anchored [anchor_registers]
  if {[llength $anchored]} {
    global_placement {*}$placement_options
    foreach inst $anchored {
      $inst setPlacementStatus PLACED
    }
  }
}

# The input region has done its work once the cells are placed. The legalizer
# crashed with it in place (DPL checkPadding), so it goes before legalization.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
scan_stitch
unset_dont_touch [get_nets scan_en]
scan_enable_tree

# New buffers and ties join the supply nets.
global_connect

# CHECKS
estimate_parasitics -placement
check_constraints

write_db $::env(BUILD_DIR)/3_1_global_place.odb.tmp
file rename -force $::env(BUILD_DIR)/3_1_global_place.odb.tmp $::env(BUILD_DIR)/3_1_global_place.odb
