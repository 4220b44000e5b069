yosys -import
source flow/setup.tcl

set top $::env(TOP)
set slow_lib [dict get $cell_libs slow]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# CELL AND MACRO DEFINITIONS
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
dict for {macro view} [dict get $macro_libs slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $view
}

# RTL
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Only the installed release's shapes may stand in the netlist.
set used_modules [tee -q -s result.string select -list-mod */* %M]
set blackboxes [tee -q -s result.string select -list-mod =A:blackbox]
foreach module $used_modules {
  if {[string match sky130_fd_sc_hd__* $module]} {
    continue
  }
  if {$module in $allowed_macros} {
    continue
  }
  if {$module in $blackboxes || [regexp {^(sky130_)?sram_} $module]} {
    error "macro $module is not in the installed SRAM release: $allowed_macros"
  }
}

# Units stay as the top instantiates them, so that placement and reports can find them.
foreach module [tee -q -s result.string select -list-mod $top/* %M] {
  if {$module ni $blackboxes} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
opt -purge

# Registers take the names of the signals they drive.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
set period_ps [expr {int($::env(SYNTH_PERIOD_NS) * 1000)}]
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS AND NETLIST
set stat_libs [list -liberty $slow_lib]
dict for {macro view} [dict get $macro_libs slow] {
  lappend stat_libs -liberty $view
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -top $top {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD_DIR)/1_synth.v.tmp
file rename -force $::env(BUILD_DIR)/1_synth.v.tmp $::env(BUILD_DIR)/1_synth.v
