set top $::env(TOP)
set step $::env(VIEW_STEP)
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
  nom $rules_dir/rules.openrcx.sky130A.nom.calibre \
  min $rules_dir/rules.openrcx.sky130A.min.calibre]

if {$step eq "abstract"} {
  # LIBRARIES AND DATABASE
  read_liberty [dict get $cell_libs slow]
  dict for {macro view} [dict get $macro_libs slow] {
    read_liberty $view
  }
  read_db $database

  # LEF
  # The tool obstructs every occupied layer up to met5 over the bounding box of its
  # shapes. We obstruct li1 to met4 over the whole die instead, and leave met5 to the
  # supply straps, which are the block's VDD and VSS pins.
  write_abstract_lef -bloat_occupied_layers $work/$top.tool.lef
  set handle [open $work/$top.tool.lef]
  set lef [read $handle]
  close $handle
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [format %.3f [expr {[$die xMax] / double($dbu)}]]
  set die_height [format %.3f [expr {[$die yMax] / double($dbu)}]]
  set obstruction "  OBS\n"
  foreach layer {li1 met1 met2 met3 met4} {
    append obstruction "    LAYER $layer ;\n      RECT 0 0 $die_width $die_height ;\n"
  }
  append obstruction "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef]} {
    error "no OBS section in the abstract of $database"
  }
  set handle [open $out/$top.lef w]
  puts -nonewline $handle $lef
  close $handle

  # NETLISTS
  write_verilog $out/$top.v
  write_verilog -include_pwr_gnd $out/${top}_powered.v

  # SPEF
  foreach rc {max nom min} {
    extract_parasitics -ext_model_file [dict get $rc_rules $rc]
    write_spef $out/${top}_$rc.spef
  }
  exit
}

# ONE CORNER
# Each session loads a single corner, so every arc and check of a model is that
# corner's. The SRAMs have only a typical view, whose slow copy serves the typical corner.
set corner $::env(VIEW_CORNER)
read_liberty [dict get $cell_libs $corner]
dict for {macro view} [dict get $macro_libs [dict get {slow slow typical slow fast fast} $corner]] {
  read_liberty $view
}
read_db $database
set rc [dict get {slow max typical nom fast min} $corner]
read_spef $out/${top}_$rc.spef
set ::clock_tree_built 1

if {$step eq "sdc"} {
  # SDC
  # Written against the slow corner's parasitics, where the port budgets are signed
  # off, so each port delay names the register at that corner's mean clock arrival.
  set mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  exit
}

# LIBERTY
# The model reads the functional SDC without set_driving_cell, because the driver on
# the clock port would be counted into every arc and the parent adds its own.
set handle [open $::env(FUNC_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s[^\n]*\n} $constraints {} constraints
if {[regexp -line {^[^#]*set_driving_cell} $constraints]} {
  error "$::env(FUNC_SDC): a set_driving_cell is left in the model's constraints"
}
set model_sdc $work/${top}_model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc

set library [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
write_timing_model -library_name ${top}_$library -cell_name $top $out/${top}_$library.lib
