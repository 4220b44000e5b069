source flow/setup.tcl
set_thread_count $::env(NUM_CORES)

# LEGALIZATION REACH
# The channels between the macros hold no rows, so a buffer that repair or the tree
# puts there on a route across a macro moves to the nearest band: up to about 460 um
# from the middle of the port 1 channel. The legalizer's default reach of 100 rows
# (272 um) left five such cells unplaced (DPL-0036, run rel-6). The reach is in um.
set ::max_displacement {1000 600}

# CORNERS
# Timing is judged at the slow corner; the fast corner is loaded for hold.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  dict for {macro view} [dict get $macro_libs $corner] {
    read_liberty -corner $corner $view
  }
}

# DATABASE
# A netlist brings the LEFs of the macros that it uses; a database has its own.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  set handle [open $input_netlist]
  set netlist [read $handle]
  close $handle
  foreach lef $macro_lefs {
    if {[regexp "\\m[file rootname [file tail $lef]]\\M" $netlist]} {
      read_lef $lef
    }
  }
  read_verilog $input_netlist
  link_design $::env(TOP)
}
source $platform_dir/setRC.tcl

# Probe, power-domain and flops without a scan twin stay out of repair too.
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Reads an SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $file: $message"
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
    error "reading $file: $warning"
  }
}

# Stops on an unconstrained endpoint, a loop or a clock conflict. Clock pins that no
# clock reaches (a macro port tied off) are listed without stopping.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "constraints incomplete:\n$log"
  }
  check_setup -verbose -no_clock
}
