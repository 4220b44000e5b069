set input_netlist $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
source flow/scan.tcl
read_constraints $::env(FUNC_SDC)

source flow/macros.tcl

# SCAN
scan_replace

# INPUT REGION
# The input register and counters stay at the lower-left corner beside the pixel
# pins, which the placer would otherwise pull towards the frame-end logic in the east.
# A width of 0 leaves the input unit to the placer.
if {$::env(INPUT_REGION_WIDTH) > 0} {
  set input_region [odb::dbRegion_create $block input]
  $input_region setRegionType INCLUSIVE
  odb::dbBox_create $input_region [um $core_left] [um $core_bottom] \
    [um [expr {$core_left + $::env(INPUT_REGION_WIDTH)}]] [um $band2_top]
  set input_group [odb::dbGroup_create $input_region input]
  foreach inst [$block getInsts] {
    if {[string match u_input/* [$inst getName]]} {
      $input_group addInst $inst
    }
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
source flow/pins.tcl

# POWER
source flow/pdn.tcl

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

write_db $::env(BUILD_DIR)/2_floorplan.odb.tmp
file rename -force $::env(BUILD_DIR)/2_floorplan.odb.tmp $::env(BUILD_DIR)/2_floorplan.odb
