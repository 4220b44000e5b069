# Global route of a placed probe database at the flow's layer adjustments.
# usage: BUILD_DIR=DIR PROBE_DB=ODB PROBE_OUT=DIR [GRT_ITERATIONS=N] [PROBE_FLOW_NETS=1]
#          openroad -no_init -exit flow/probe/grt_probe.tcl
# By default the nets of over 300 pins (clock roots, resets, scan enable) are left
# out, since they get trees later, and clock nets may use met1 to met4. With
# PROBE_FLOW_NETS=1 every net is routed and clock nets get the flow's range (met3 to
# met4), so that a tree-built database (4_cts.odb) repeats the flow's first global
# route (flow/route.tcl).
set input_db $::env(PROBE_DB)
source flow/load.tcl
set block [ord::get_db_block]
set flow_nets [expr {[info exists ::env(PROBE_FLOW_NETS)] && $::env(PROBE_FLOW_NETS)}]
if {$flow_nets} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
} else {
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 300} {
      $net setSpecial
      incr skipped
    }
  }
  puts "PROBE skipped $skipped high-fanout nets"
  set_routing_layers -signal met1-met4 -clock met1-met4
}
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $::env(PROBE_OUT)/congestion.rpt -verbose
