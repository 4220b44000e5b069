# TECHNOLOGY
set pdk_root $::env(PDK_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set kit_dir $::env(BUILD_DIR)/kit

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_libs [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Cells with no function in this design or no scan twin. Registers with a load enable
# map to edfxtp, whose scan twin sedfxtp holds the enable multiplexer inside the cell:
# as plain flops with a multiplexer each, the insert-buffer store's 1,008 registers
# and their hold multiplexers filled the corner below the flag store (run rel-4).
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrtn_*
}

# ALLOWED MACROS
# The installed SRAM release alone decides which shapes may appear in the netlist.
set allowed_macros {}
foreach lef [lsort [glob -nocomplain $sram_dir/lef/*.lef]] {
  lappend allowed_macros [file rootname [file tail $lef]]
}
if {![llength $allowed_macros]} {
  error "no SRAM LEF found under $sram_dir/lef"
}

# RUN-TIME COPIES OF THE SRAM VIEWS
# The Liberty loses its 0.04 ns pin transition limit, which no cell meets; the SDC
# sets the limit instead. The LEF gains an antenna gate area on every input, so that
# the router protects nets into the macro.
file mkdir $kit_dir
set macro_lefs {}
set macro_libs {}
foreach macro $allowed_macros {
  set source [open $sram_dir/lef/$macro.lef]
  set text [read $source]
  close $source
  set copy {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend copy $line
      lappend copy "      ANTENNAGATEAREA 0.06 ;"
      continue
    }
    lappend copy $line
  }
  set target [open $kit_dir/$macro.lef w]
  puts -nonewline $target [join $copy "\n"]
  close $target
  lappend macro_lefs $kit_dir/$macro.lef

  set views [glob -nocomplain $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
  if {![llength $views]} {
    continue
  }
  set source [open [lindex $views 0]]
  set text [read $source]
  close $source
  regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $text {} text
  # One copy for each corner, since a timer holds one library of each name.
  foreach corner {slow fast} {
    regsub {^library\s*\(([^)]*)\)} $text "library (\\1_$corner)" named
    set target [open $kit_dir/${macro}_$corner.lib w]
    puts -nonewline $target $named
    close $target
    dict set macro_libs $corner $macro $kit_dir/${macro}_$corner.lib
  }
}
