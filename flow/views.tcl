set top $::env(TOP)
set view_corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
set database $::env(BACKEND_DIR)/6_final.odb

# The run-time copies of the SRAM views go to a work folder beside the views, so
# the routed run's folder is only read.
set work $out/work
set ::env(BUILD_DIR) $work
source flow/setup.tcl
set_thread_count $::env(NUM_CORES)

set rules_dir $pdk_root/sky130A/libs.tech/openlane
set rc_rules [dict create \
  max $rules_dir/rules.openrcx.sky130A.max.calibre \
  min $rules_dir/rules.openrcx.sky130A.min.calibre]

if {$view_corner eq "none"} {
  # LIBRARIES AND DATABASE
  read_liberty [dict get $cell_libs slow]
  dict for {macro view} [dict get $macro_libs slow] {
    read_liberty $view
  }
  read_db $database

  # LEF AND NETLIST
  # The netlist keeps the supply ports, as the LEF and the Liberty do.
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -include_pwr_gnd $out/$top.v

  # SPEF
  foreach rc {max min} {
    extract_parasitics -ext_model_file [dict get $rc_rules $rc]
    write_spef $out/${top}_$rc.spef
  }

  # SDC
  # Read against the slow corner's parasitics, where the port budgets are signed off.
  read_spef $out/${top}_max.spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  write_sdc -no_timestamp $out/$top.sdc
  exit
}

# LIBERTY
# One corner alone in this session, so the model's clock-to-output and checks are
# that corner's and no other's.
read_liberty [dict get $cell_libs $view_corner]
dict for {macro view} [dict get $macro_libs $view_corner] {
  read_liberty $view
}
read_db $database

# The SPEF comes from the first session.
set rc [dict get {slow max fast min} $view_corner]
read_spef $out/${top}_$rc.spef

# The model reads a copy of the SDC without set_driving_cell, because the driver on
# the clock port would be counted into every arc and the parent adds its own.
set handle [open $::env(FUNC_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s[^\n]*\n} $constraints {} constraints
set model_sdc $work/${top}_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $view_corner]
write_timing_model -library_name ${top}_$library -cell_name $top $out/${top}_$library.lib
