set input_netlist $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
source flow/macros.tcl
cut_rows -halo_width_x $halo -halo_width_y $halo
cut_keep_outs

# Standard-cell area once every flop has its scan twin
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
      set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Placeable area: rows (core less macros, halos and keep-outs) less the channels
set placeable 0.0
foreach row [$block getRows] {
  set r [$row getBBox]
  set area [expr {double([$r dx]) * [$r dy]}]
  foreach blockage [$block getBlockages] {
    set channel [$blockage getBBox]
    set dx [expr {min([$r xMax], [$channel xMax]) - max([$r xMin], [$channel xMin])}]
    set dy [expr {min([$r yMax], [$channel yMax]) - max([$r yMin], [$channel yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set placeable [expr {$placeable + $area / $dbu / $dbu}]
}
puts [format "OUTLINE %.2f x %.2f um: %.0f um2 of cells after scan over %.0f um2 placeable, %.1f%%" \
  $die_width $die_height $cell_area $placeable [expr {100.0 * $cell_area / $placeable}]]
