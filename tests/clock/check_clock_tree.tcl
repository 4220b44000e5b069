set max_insertion_ns 3.5
set max_skew_ns 0.6
set max_macro_offset_ns 0.2

# SLOW CORNER ONLY
# One corner in the session, so no arrival mixes corners.
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/backend"}]
source flow/setup.tcl
read_liberty [dict get $cell_libs slow]
dict for {macro view} [dict get $macro_libs slow] {
  read_liberty $view
}
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/backend/6_final.odb"}]
read_db $check_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # In a session with one corner the extraction annotates no net, so it goes through a
  # SPEF file, and a clock net left without parasitics fails the check.
  extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_clock_tree_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set clock_drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  set bare 0
  foreach line [split $annotation "\n"] {
    if {[dict exists $clock_drivers [string trim $line]]} {
      puts "FAIL clock net [dict get $clock_drivers [string trim $line]] has no parasitics"
      incr bare
    }
  }
  if {$bare} {
    exit 1
  }
  puts "parasitics: extracted from the routed wires (max RC), [dict size $clock_drivers] clock nets annotated"
} elseif {[grt::have_routes]} {
  # A globally routed database is read on its routes. A clock pin that its net's
  # route misses fails the check, after the figures.
  source $platform_dir/setRC.tcl
  utl::teeStringBegin
  estimate_parasitics -global_routing
  set estimate [utl::teeStringEnd]
  set bare_clock_pins {}
  foreach line [split $estimate "\n"] {
    if {[regexp {EST-0026\] Missing route to pin (\S+) in net (\S+)\.} $line -> pin net_name]} {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend bare_clock_pins "$net_name $pin"
      }
    }
  }
  puts "parasitics: global-route estimate, the database has global routes and no wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate, the database has no routes"
}

# SINKS
# Every register and macro clock pin that pclk reaches.
set arrival [dict create]
foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1000} {
    continue
  }
  dict set arrival [get_full_name $pin] $value
}
if {[dict size $arrival] == 0} {
  puts "FAIL no pclk clock pin has an arrival"
  exit 1
}
set sorted [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $sorted 0 1] earliest_pin earliest
lassign [lrange $sorted end-1 end] latest_pin latest
set failures 0
if {[info exists bare_clock_pins]} {
  foreach bare $bare_clock_pins {
    puts "FAIL clock net [lindex $bare 0] has no route to [lindex $bare 1]"
    incr failures
  }
}
puts [format "pclk sinks %d: insertion %.3f to %.3f ns, skew %.3f ns" [dict size $arrival] $earliest $latest [expr {$latest - $earliest}]]
puts "  earliest $earliest_pin"
puts "  latest   $latest_pin"
if {$latest > $max_insertion_ns} {
  puts [format "FAIL insertion delay %.3f ns over %.1f ns" $latest $max_insertion_ns]
  incr failures
}
if {$latest - $earliest > $max_skew_ns} {
  puts [format "FAIL skew %.3f ns over %.1f ns" [expr {$latest - $earliest}] $max_skew_ns]
  incr failures
}

# LINE-STORE MACROS AGAINST THEIR CAPTURE REGISTERS
# The registers that take the read data, through the bank select, at most four
# levels of logic after the macro.
proc capture_clock_pins {inst} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set found {}
  set seen [dict create]
  for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL" && [regexp {^sky130_fd_sc_hd__s(e)?df} [[$cell getMaster] getName]]} {
          lappend found "[string map {\\ {}} [$cell getName]]/CLK"
        } elseif {$clock eq "NULL" && ![[$cell getMaster] isBlock]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_linestore/u_bank* [$inst getName]]} {
    continue
  }
  incr macros
  set clock_pin "[$inst getName]/clk0"
  if {![dict exists $arrival $clock_pin]} {
    puts "FAIL $clock_pin has no pclk arrival"
    incr failures
    continue
  }
  set macro_arrival [dict get $arrival $clock_pin]
  set captures [capture_clock_pins $inst]
  if {![llength $captures]} {
    puts "FAIL [$inst getName]: no capture register found"
    incr failures
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $captures {
    if {![dict exists $arrival $pin]} {
      continue
    }
    set offset [expr {$macro_arrival - [dict get $arrival $pin]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  set verdict [expr {abs($worst) > $max_macro_offset_ns ? "FAIL" : "ok  "}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s at %.3f ns, %d capture registers, worst offset %+.3f ns (%s)" $verdict $clock_pin \
    $macro_arrival [llength $captures] $worst $worst_pin]
}
if {$macros != 6} {
  puts "FAIL found $macros line-store macros, expected 6"
  incr failures
}

if {$failures} {
  puts "CLOCK TREE FAIL: $failures violations"
  exit 1
}
puts "CLOCK TREE PASS"
exit 0
