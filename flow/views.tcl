set out $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set ::env(BUILD_DIR) $::env(BACKEND_DIR)
source flow/setup.tcl
set_thread_count $::env(NUM_CORES)
set rules_dir $pdk_root/sky130A/libs.tech/openlane

if {$corner eq "none"} {
  # LEF, NETLIST, SPEF AND SDC
  read_db $::env(BACKEND_DIR)/6_final.odb
  read_liberty [dict get $cell_libs slow]
  dict for {macro view} [dict get $macro_libs slow] {
    read_liberty $view
  }
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  write_sdc $out/$top.sdc
  foreach {name rules} {max rules.openrcx.sky130A.max.calibre min rules.openrcx.sky130A.min.calibre} {
    extract_parasitics -ext_model_file $rules_dir/$rules
    write_spef $out/${top}_$name.spef
  }
  exit
}

# LIBERTY
# One corner alone in this session, so the model's clock-to-output and checks are
# that corner's and no other's.
read_liberty [dict get $cell_libs $corner]
dict for {macro view} [dict get $macro_libs $corner] {
  read_liberty $view
}
read_db $::env(BACKEND_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set rules [dict get {slow rules.openrcx.sky130A.max.calibre fast rules.openrcx.sky130A.min.calibre} $corner]
extract_parasitics -ext_model_file $rules_dir/$rules
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
write_timing_model -library_name ${top}_$library -cell_name $top $out/${top}_$library.lib
