# Pins sit on routing tracks: met3 on the west and east edges, met2 on the south edge.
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

proc place_edge {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      error "pin order names $name, which is no port"
    }
    switch $edge {
      west {
        set y [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
      }
      east {
        set y [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list [expr {[$die xMax] / double($dbu)}] $y] -pin_size {1.0 0.3} -force_to_die_boundary
      }
      south {
        set x [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}]
        place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# WEST: pclk at the lower-left corner, then reset and pixel input
place_edge [read_order flow/pins_west.txt] west [expr {$core_bottom + 2.0}] 2.04

# EAST: pixel output beside band 1
set east_names [read_order flow/pins_east.txt]
set band1_middle [expr {($bank0_y + $bank1_top) / 2.0}]
place_edge $east_names east [expr {$band1_middle - 2.04 * [llength $east_names] / 2.0}] 2.04

# SOUTH: scan at the west end, APB below the register bank in band 2
set scan_names [list scan_en test_mode]
foreach direction {in out} {
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_names "scan_${direction}\[$chain\]"
  }
}
place_edge $scan_names south [expr {$core_left + 4.0}] 2.76

set apb_names [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite]
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb_names "$bus\[$bit\]"
  }
}
lappend apb_names apb_pready apb_pslverr
place_edge $apb_names south [expr {$core_left + $::env(APB_PIN_START) * ($core_right - $core_left)}] 2.76

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
