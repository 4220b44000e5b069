set input_netlist $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
source flow/scan.tcl
read_constraints $::env(FUNC_SDC)

source flow/macros.tcl

# SCAN
scan_replace

# INPUT REGION
# The input register and counters stay at the lower-left corner beside the pixel
# pins, which the placer would otherwise pull towards the frame-end logic in the east.
# A width of 0 leaves the input unit to the placer.
if {$::env(INPUT_REGION_WIDTH) > 0} {
  set input_region [odb::dbRegion_create $block input]
  $input_region setRegionType INCLUSIVE
  odb::dbBox_create $input_region [um $core_left] [um $core_bottom] \
    [um [expr {$core_left + $::env(INPUT_REGION_WIDTH)}]] [um $band2_top]
  set input_group [odb::dbGroup_create $input_region input]
  foreach inst [$block getInsts] {
    if {[string match u_input/* [$inst getName]]} {
      $input_group addInst $inst
    }
  }
}

# BAND 2 REGION
# BAND2_UNITS keeps the named units in band 2, below the bottom macro row. Left to
# the placer, part of the merge (the static map's prefetch pointer) and of the
# confirmation unit (the old list's read pointer) went into the pocket east of the
# flag store beside the frame sequencer, and the paths between those parts and the
# rest of their units in band 2 missed setup by up to 1.9 ns on the global routes of
# run rel-8a. The region goes after global placement, as the input region does.
if {[info exists ::env(BAND2_UNITS)] && [llength $::env(BAND2_UNITS)]} {
  set band2_region [odb::dbRegion_create $block band2]
  $band2_region setRegionType INCLUSIVE
  odb::dbBox_create $band2_region [um $core_left] [um $core_bottom] [um $core_right] [um $band2_top]
  set band2_group [odb::dbGroup_create $band2_region band2]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $::env(BAND2_UNITS) {
      if {[string match $unit/* [$inst getName]]} {
        $band2_group addInst $inst
        incr members
        break
      }
    }
  }
  puts "FLOORPLAN band 2 region: $members cells of $::env(BAND2_UNITS)"
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
cut_keep_outs
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
source flow/pins.tcl

# POWER
source flow/pdn.tcl

# ROUTING OBSTRUCTIONS OVER MACROS
# The SRAM views leave gaps in their met3 and met4 obstructions, which global routing
# used as tracks, and a wire there touches the array's metal in the layout. Every
# macro is covered on met1 to met4, but for windows at its signal pins along the edge
# band, where the pins reach at most 1.06 um inside. Made after the grid, whose vias
# land on the macro rings.
set edge_band 1.5
set pin_clearance 1.0
set obstruction_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set band [um $edge_band]
  set windows [dict create south {} north {} west {} east {}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set reach [dict create south [expr {[$pin yMax] - $y1}] north [expr {$y2 - [$pin yMin]}] \
      west [expr {[$pin xMax] - $x1}] east [expr {$x2 - [$pin xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    if {$side in {south north}} {
      dict lappend windows $side [list [expr {[$pin xMin] - [um $pin_clearance]}] [expr {[$pin xMax] + [um $pin_clearance]}]]
    } else {
      dict lappend windows $side [list [expr {[$pin yMin] - [um $pin_clearance]}] [expr {[$pin yMax] + [um $pin_clearance]}]]
    }
  }
  set rects [list [list [expr {$x1 + $band}] [expr {$y1 + $band}] [expr {$x2 - $band}] [expr {$y2 - $band}]]]
  foreach side {south north west east} {
    if {$side in {south north}} {
      set low $x1
      set high $x2
    } else {
      set low [expr {$y1 + $band}]
      set high [expr {$y2 - $band}]
    }
    set start $low
    foreach window [concat [lsort -integer -index 0 [dict get $windows $side]] [list [list $high $high]]] {
      lassign $window window_low window_high
      set end [expr {min($window_low, $high)}]
      if {$end > $start} {
        switch $side {
          south { lappend rects [list $start $y1 $end [expr {$y1 + $band}]] }
          north { lappend rects [list $start [expr {$y2 - $band}] $end $y2] }
          west { lappend rects [list $x1 $start [expr {$x1 + $band}] $end] }
          east { lappend rects [list [expr {$x2 - $band}] $start $x2 $end] }
        }
      }
      set start [expr {max($start, $window_high)}]
    }
  }
  foreach layer {met1 met2 met3 met4} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach rect $rects {
      odb::dbObstruction_create $block $tech_layer {*}$rect
      incr obstruction_count
    }
  }
}
puts "FLOORPLAN $obstruction_count routing obstructions over the macros"

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

write_db $::env(BUILD_DIR)/2_floorplan.odb.tmp
file rename -force $::env(BUILD_DIR)/2_floorplan.odb.tmp $::env(BUILD_DIR)/2_floorplan.odb
