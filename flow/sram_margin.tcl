# SLOW CORNER ONLY
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/backend"}]
source flow/setup.tcl
read_liberty [dict get $cell_libs slow]
dict for {macro view} [dict get $macro_libs slow] {
  read_liberty $view
}
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/backend/6_final.odb"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# A session with one corner annotates nothing from the extractor directly, so the
# parasitics go through a SPEF file.
extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] sram_margin_[pid].spef]
write_spef $spef
read_spef $spef
file delete $spef

# READ PATHS
# Each macro output starts a half-cycle path: the data leaves after the falling edge
# and is captured at the next rising edge. The margin is how far the macro's clock to
# output may grow before the worst path of the group reaches zero slack, as timed here
# (with the constraints' 10% derate on the macros) and as a Liberty value.
set macro_derate 1.10
set groups {
  "line store, port 0" {*u_linestore*u_bank*u_macro/dout0[*]} clk0
  "flag store, port 1" {*u_linestore*u_flags*u_macro/dout1[*]} clk1
  "static map, port 0" {*u_merge*u_map*u_macro/dout0[*]} clk0
  "candidate table, port 1" {*u_confirm*u_table*u_macro/dout1[*]} clk1
}
set failed 0
puts [format "%-24s %9s %11s %11s %11s  %s" group "slack" "clk-out" "zero-slack" "Liberty" endpoint]
foreach {name pattern clock_pin} $groups {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    puts "ERROR: no pin matches $pattern"
    set failed 1
    continue
  }
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "ERROR: no timed path through $pattern"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [lindex [get_property $path points] 0]
  set start_pin [get_property $start pin]
  if {[lsearch -exact $pins $start_pin] < 0} {
    puts "ERROR: the worst path of $name does not start at a macro output"
    set failed 1
    continue
  }
  # The path starts at the output pin; its clock arrives at the macro's falling edge.
  # Every path property is read before the pin query, which may free the path.
  set start_name [get_full_name $start_pin]
  set start_arrival [get_property $start arrival]
  set endpoint [get_full_name [get_property $path endpoint]]
  set clock [get_pins [regsub {/[^/]+$} $start_name ""]/$clock_pin]
  set clock_out [expr {$start_arrival - [get_property $clock arrival_max_fall]}]
  set zero_slack [expr {$clock_out + $slack}]
  puts [format "%-24s %9.3f %11.3f %11.3f %11.3f  %s" $name $slack $clock_out $zero_slack \
    [expr {$zero_slack / $macro_derate}] $endpoint]
}
exit $failed
