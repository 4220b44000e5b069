set input_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/load.tcl
source flow/scan.tcl
read_constraints $::env(FUNC_SDC)

# UNIT PADDING
# Units whose wiring is denser than their area get free sites beside each cell, so
# the placer spreads them over more tracks.
foreach unit $::env(PAD_UNITS) {
  set_placement_padding -instances [get_cells $unit/*] -left $::env(PAD_SITES) -right $::env(PAD_SITES)
}

# GLOBAL PLACEMENT
# The scan enable is constant in functional mode and gets its own tree below.
set_dont_touch [get_nets scan_en]
# The input region diverges at the placer's default step limit of 1.05.
set placement_options [list -density $::env(PLACE_DENSITY) -max_phi_coef 1.0]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
# Routability mode inflates the cells of the insert-buffer store, whose read
# multiplexers need more tracks than their area gives.
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# The input region has done its work once the cells are placed. The legalizer
# crashed with it in place (DPL checkPadding), so it goes before legalization.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
scan_stitch
unset_dont_touch [get_nets scan_en]
scan_enable_tree

# New buffers and ties join the supply nets.
global_connect

# CHECKS
estimate_parasitics -placement
check_constraints

write_db $::env(BUILD_DIR)/3_1_global_place.odb.tmp
file rename -force $::env(BUILD_DIR)/3_1_global_place.odb.tmp $::env(BUILD_DIR)/3_1_global_place.odb
