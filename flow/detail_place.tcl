set input_db $::env(BUILD_DIR)/3_1_global_place.odb
source flow/load.tcl
read_constraints $::env(FUNC_SDC)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set summary [open $reports/place_summary.rpt w]

proc record {stage} {
  global summary
  puts $summary [format "%-22s WNS %8.3f ns  TNS %10.3f ns  hold WNS %7.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
  flush $summary
}

# The scan enable and test mode are constant in the functional SDC, where repair
# would leave their trees alone; they are repaired as signals that switch.
proc repair_electrical {} {
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin 10
  set_case_analysis 0 $test_controls
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
record "global placement"
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_electrical
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement
record "electrical repair"
write_db $::env(BUILD_DIR)/3_2_resized.odb

# LEGALIZATION AND SETUP REPAIR
# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
# Legalization moves cells up to 200 um, so slew is repaired again after it, with
# a margin for the small moves of the last legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach unit $::env(PAD_UNITS) {
  set_placement_padding -instances [get_cells $unit/*] -left $::env(PAD_SITES) -right $::env(PAD_SITES)
}
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement
repair_electrical
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $::max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
record "detailed placement"
close $summary

# New buffers and ties join the supply nets.
global_connect

# REPORTS
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -slack_max 0 \
  -digits 3 > $reports/place_violations.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt
# Half-cycle SRAM reads: flag store port 1 and line-store port 0 into band 1
foreach {label pattern} {flag_read *u_flags* line_read *u_bank0_m0*} {
  set pins [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == output"]
  report_checks -through $pins -path_delay max -format full -fields {slew capacitance fanout} \
    -digits 3 > $reports/place_$label.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

write_db $::env(BUILD_DIR)/3_3_detail_place.odb.tmp
file rename -force $::env(BUILD_DIR)/3_3_detail_place.odb.tmp $::env(BUILD_DIR)/3_3_detail_place.odb
