set input_db $::env(BACKEND_DIR)/4_1_cts.odb
source flow/load.tcl
set_dont_use $dont_use_cells
set reports $::env(BACKEND_DIR)/reports
set summary [open $reports/cts_summary.rpt w]

proc record {stage} {
  global summary
  puts $summary [format "%-22s WNS %8.3f ns  TNS %10.3f ns  hold WNS %7.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
  flush $summary
}

# CONSTRAINTS WITH THE BUILT TREE
# The port budgets count from the mean clock arrival, which only a built tree gives,
# so the SDC is read again with the clocks propagated.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# Scan shift paths need hold repair too: the flow leaves the test controls free, and
# both modes' paths are then timed together at the functional clocks.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
record "clock tree"

# TIMING REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -repair_tns 100 -setup_margin 0.1
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement
record "setup repair"
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement
record "hold repair"
check_placement -verbose
global_connect
close $summary

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(BACKEND_DIR)/4_cts.odb.tmp
file rename -force $::env(BACKEND_DIR)/4_cts.odb.tmp $::env(BACKEND_DIR)/4_cts.odb
