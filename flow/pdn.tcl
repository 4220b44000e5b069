# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails; met4 straps where no macro stands (bands, channels, strips); met5 straps
# across the whole die, which the chip grid feeds at the west and east edges. Straps
# come in VDD and VSS pairs, and one pair of each layer falls inside the east strip
# and the north strip, whose short rows would otherwise stay unconnected.
set strap_width 1.6
set strap_spacing 1.7
set met4_pitch $::env(MET4_PITCH)
set met5_width 3.2
set met5_pitch 40.8
set met4_pair [expr {2 * $strap_width + $strap_spacing}]
set met5_pair [expr {2 * $met5_width + $strap_spacing}]
set east_strip_middle [expr {($macros_right + $core_right) / 2.0}]
set north_strip_middle [expr {($bank0_top + $core_top) / 2.0}]
set met4_offset [expr {fmod($east_strip_middle - $met4_pair / 2.0 - $core_left, $met4_pitch)}]
set met5_offset [expr {fmod($north_strip_middle - $met5_pair / 2.0 - $core_bottom, $met5_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
  -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $strap_spacing \
  -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAM rings (vccd1 and vssd1 on met4) join the met5 straps that cross them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
