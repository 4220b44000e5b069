set step $::env(ROUTE_STEP)
set reports $::env(BACKEND_DIR)/reports
if {$step eq "global"} {
  set input_db $::env(BACKEND_DIR)/4_cts.odb
} else {
  set input_db $::env(BACKEND_DIR)/5_1_grt.odb
}
source flow/load.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
# Both modes' paths are repaired together, as after the tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

proc record {file stage} {
  set handle [open $file a]
  puts $handle [format "%-22s WNS %8.3f ns  TNS %10.3f ns  hold WNS %7.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
  close $handle
}

# LAYERS
# Signals on met1 to met4; met5 carries power only. The global router gives the
# clock range to clock nets that drive other clock cells (trunk, branches, taps,
# gate outputs), and keeps nets into register clock pins on the signal range. It
# keeps that range only where its first pass fits (flow/clock_guides.py), so the
# inner clock nets' guides are lifted after this step. The
# tree step balances with met3 for every clock wire. On met1 and met2, with 5.7
# times the resistance, the routed tree of run rel-1 came out 0.07 ns later than
# that estimate at the west edge and 0.35 ns later in the east third.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)

if {$step eq "global"} {
  set summary $reports/route_summary.rpt
  file delete $summary

  # GLOBAL ROUTE
  # Less capacity on the lower layers, where pin access and the rails crowd the
  # tracks. At 0.2 on met1 and met2 the global route of run rel-1 showed 974
  # overflowed tracks, and detailed routing still had 9,260 violations after ten
  # iterations: these figures let the global route see what the router can finish.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  # Thirty congestion iterations: on the enable-flop netlist's placement five left
  # 1,147 overflowed tracks and thirty left 348, in 2.4 minutes at four threads.
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  record $summary "global route"
  source flow/clock_balance.tcl
  record $summary "clock balance"

  # TIMING REPAIR ON GLOBAL ROUTES
  # The repair reads the global routes' parasitics; once its cells are legalized the
  # whole design is routed globally again, so that every net gets guides that match
  # its final pins. An incremental route round the repair was tried twice: started
  # after the legalization it kept the old guides of moved buffers (rel-6: 1,738
  # violations over the table after iteration 3 of the detailed route), and started
  # ahead of the repair its updates stopped the run (rel-8a: GRT-0232 in repair_design
  # at 37 overflowed tracks, then GRT-0229, an edge usage of 65,535, in repair_timing).
  repair_design
  # The detailed route took 0.48 ns of setup from the global route's estimate in run
  # rel-8a (-0.158 to -0.635 ns): the setup margin covers most of it.
  repair_timing -setup -repair_tns 100 -setup_margin 0.3
  repair_timing -hold -hold_margin 0.05
  detailed_placement -max_displacement $::max_displacement
  check_placement -verbose
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  record $summary "global route repair"

  # ANTENNAS
  # The SRAM inputs carry an antenna gate area in the run-time LEF copies, so their
  # nets are protected too. The margin leaves room for the detailed routes. The
  # diodes' rerouting moves the slack again (on the first placement a nand2_1 was left
  # driving 0.26 pF); a repair after it stopped with EST-0104, so what remains is left
  # to the routed database's own repair round (flow/eco.tcl).
  # The repair legalizes its diodes at the placer's default reach of 100 rows, which
  # may not reach a band from a pin in a channel between macros. Should it stop so,
  # the diodes are legalized at the flow's reach and the design is routed globally
  # again; what the diodes then leave is the routed database's to repair (flow/eco.tcl).
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
    puts "ROUTE antenna repair stopped ($message): legalizing at the flow's reach and routing again"
    detailed_placement -max_displacement $::max_displacement
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion_antenna.rpt
  }
  global_connect
  estimate_parasitics -global_routing
  record $summary "antenna repair"
  check_antennas -report_file $reports/antenna_grt.rpt

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/grt_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold.rpt
  # flow/clock_guides.py lifts the inner clock nets' guides from this database and
  # writes 5_1_grt.odb, which the detailed route reads.
  write_db $::env(BACKEND_DIR)/5_1_global.odb.tmp
  file rename -force $::env(BACKEND_DIR)/5_1_global.odb.tmp $::env(BACKEND_DIR)/5_1_global.odb
} else {
  # DETAILED ROUTE
  set route_options {}
  if {[info exists ::env(DROUTE_END_ITER)]} {
    lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
  }
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna_route.rpt
  write_db $::env(BACKEND_DIR)/5_2_route.odb.tmp
  file rename -force $::env(BACKEND_DIR)/5_2_route.odb.tmp $::env(BACKEND_DIR)/5_2_route.odb
}
