set input_db $::env(BACKEND_DIR)/6_final.odb
source flow/load.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set out $::env(BACKEND_DIR)/eco
file mkdir $out
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction of the final layout, one file a corner, where a run left it.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff_full/parasitics"}]
if {[file exists $spef_dir/ss_100C_1v60.spef] && [file exists $spef_dir/ff_n40C_1v95.spef]} {
  read_spef -corner slow $spef_dir/ss_100C_1v60.spef
  read_spef -corner fast $spef_dir/ff_n40C_1v95.spef
} else {
  set rules_dir $pdk_root/sky130A/libs.tech/openlane
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ROUND
# New and resized cells move; every other cell stays where it is.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Only nets on new or resized cells lose their wires and are routed again.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $out/7_eco.odb
write_def $out/7_eco.def
