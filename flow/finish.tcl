set input_db $::env(BACKEND_DIR)/5_4_fix.odb
source flow/load.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set out $::env(BACKEND_DIR)
set reports $out/reports

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $out/6_final.odb.tmp
file rename -force $out/6_final.odb.tmp $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# GDS
# A run-time copy of the flow's layer file: its LEF paths count from the DEF's
# folder, and pins go to the drawing datatype 20, so the decks count them as metal.
set lyt_source $platform_dir/sky130hd.lyt
set handle [open $lyt_source]
set lyt [read $handle]
close $handle
set def_dir [file normalize $out]
proc relative_to {dir path} {
  set from [file split [file normalize $dir]]
  set to [file split [file normalize $path]]
  set common 0
  while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
    incr common
  }
  set parts [lrepeat [expr {[llength $from] - $common}] ..]
  return [file join {*}$parts {*}[lrange $to $common end]]
}
set lef_entries ""
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  append lef_entries "<lef-files>[relative_to $def_dir $lef]</lef-files>"
}
regsub {<lef-files>merged.lef</lef-files>} $lyt $lef_entries lyt
regsub {<special-pins-datatype-string>16</special-pins-datatype-string>} $lyt {<special-pins-datatype-string>20</special-pins-datatype-string>} lyt
regsub {<special-lef_pins-datatype-string>16</special-lef_pins-datatype-string>} $lyt {<special-lef_pins-datatype-string>20</special-lef_pins-datatype-string>} lyt
regsub {<special-pins-suffix-string>.pin</special-pins-suffix-string>} $lyt {<special-pins-suffix-string>.drawing</special-pins-suffix-string>} lyt
regsub {<special-lef_pins-suffix-string>.pin</special-lef_pins-suffix-string>} $lyt {<special-lef_pins-suffix-string>.drawing</special-lef_pins-suffix-string>} lyt
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $lyt
close $handle

set gds_files [list $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach macro [dict keys [dict get $macro_libs slow]] {
  lappend gds_files $sram_dir/gds/$macro.gds
}
exec klayout -zz -rd design_name=$::env(TOP) -rd in_def=$out/6_final.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd layer_map= -rd out_file=$out/6_final.part.gds -rd tech_file=$out/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $out/6_final.part.gds $out/6_final.gds

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/final_area.rpt
