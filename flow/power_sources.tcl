# Prints the [power] sources of signoff/cuckoo_dpc.toml: both ends of every met5 strap, where the chip grid joins the block.
# openroad -no_init -exit flow/power_sources.tcl, after make floorplan.
read_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[$die xMin] / 1000.0 + 1.0}]
set east [expr {[$die xMax] / 1000.0 - 1.0}]

foreach net_name {VDD VSS} {
  set heights {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] < [$box getDY]} continue
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  set points {}
  foreach y [lsort -real -unique $heights] {
    lappend points [format {["met5", %.1f, %.2f], ["met5", %.1f, %.2f]} $west $y $east $y]
  }
  puts "sources.$net_name = \["
  foreach {first second} $points {
    puts "  $first,[expr {$second eq "" ? "" : " $second,"}]"
  }
  puts "\]"
}
