# Rounds (ECO_ROUND): the first repairs the routed database, the second the first
# round's result, with the parasitics that the first round extracted at its end. A
# reroute moves wires again (rel-8a: -0.035 ns estimated after the repair, -0.406 ns
# once rerouted), which the second round repairs. The first balances pclk again on
# the extraction, and the second shortens the chains of the taps that its reroute
# left past the insertion cap (flow/clock_eco.tcl). The third to sixth put repeaters
# on the routes of the nets that are still over a slew or capacitance limit, or over
# an antenna ratio after the diode rounds; a round that finds none changes nothing.
# The share of a macro output's capacitance limit that the repeater rounds keep free
# (see MACRO OUTPUT MARGIN below).
set ::macro_cap_margin 0.10
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::env(ECO_STEP) eq "reroute"} {
  set input_db $::env(BACKEND_DIR)/5_3_eco_placed.odb
} elseif {$::env(ECO_STEP) eq "repair" && $eco_round > 1} {
  set input_db $::env(BACKEND_DIR)/5_3_eco.odb
} else {
  set input_db $::env(BACKEND_DIR)/5_2_route.odb
}
source flow/load.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
# Both modes' paths are repaired together, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BACKEND_DIR)/reports
# Steps (ECO_STEP): extract, repair (writes 5_3_eco_placed.odb and the lists of cells
# and nets it changed), then reroute; flow/eco_conflicts.py runs between the last two.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {extract repair reroute}} {
  error "ECO_STEP must be extract, repair or reroute, not '$step'"
}
set extract_step [expr {$step eq "extract"}]
set summary [open $reports/eco_summary.rpt [expr {$extract_step ? "w" : "a"}]]

proc record {stage} {
  global summary
  puts $summary [format "%-22s WNS %8.3f ns  TNS %10.3f ns  hold WNS %7.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}]]
  flush $summary
}

# PARASITICS
# Each corner gets the extraction of its own RC corner, as at sign-off. The extractor
# rewrites the order of every routed wire, and the detailed router then stops on the
# rewritten wires (DRT-1010 on 54 nets of run rel-5, seen again on the routed database
# alone with one extraction before detailed_route). So the routed database is extracted
# in a session of its own (ECO_STEP=extract) and this one reads its SPEF; the
# extraction here comes after the last detailed route.
set rules_dir $pdk_root/sky130A/libs.tech/openlane
set spef_dir $::env(BACKEND_DIR)/eco
file mkdir $spef_dir
proc extract_corners {suffix} {
  global rules_dir spef_dir
  foreach {corner rules} {slow rules.openrcx.sky130A.max.calibre fast rules.openrcx.sky130A.min.calibre} {
    extract_parasitics -ext_model_file $rules_dir/$rules
    write_spef $spef_dir/$corner$suffix.spef
  }
}
proc read_corners {suffix} {
  global spef_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner$suffix.spef
  }
}
if {$extract_step} {
  extract_corners _routed
  read_corners _routed
  record "routed"
  close $summary
  exit
}
# The repair's own estimate of the nets that it creates or changes: placement
# estimates (Steiner trees at the layer RC of flow/setup.tcl), read first and then
# overwritten by the extraction for every net that the SPEF holds. Without them the
# resizer judged changed nets by the Liberty's wire-load model (EST-0027) and could
# not buffer (RSZ-0075, makeBufferedNet failed 375 times on 43 drivers in run rel-11's first
# round): it estimated +0.176 ns there, and the rerouted round came to -0.453 ns.
estimate_parasitics -placement
read_corners [expr {$eco_round > 1 ? "" : "_routed"}]

# REPAIR ROUND (ECO_STEP=repair)
# New and resized cells move; every other cell stays where it is. ECO_REPAIR=0 leaves
# the routed database as it is, for a route that has not converged.
# The pins of each routed net, so that a net whose pins change loses its wires: when
# the repair removes a buffer it merges the buffer's two nets, wires and all, and the
# merged wire then holds a diagonal step between the buffer's old pins (DRT-1010 on
# run rel-5's first ECO, 54 nets).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
if {$step eq "repair"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  # The incremental global route runs round the repair, so that every net that the
  # repair creates or changes gets guides, which the database keeps for the reroute
  # session. Started there instead, on nets that this session had made, it gave none:
  # 32 new nets of rel-8a's ECO stayed unrouted (sign-off routing: 32 opens).
  global_route -start_incremental
  if {$eco_round >= 3} {
    # REPEATERS (rounds 3 to 6): the nets still over a slew or capacitance limit get
    # repeaters on their routes, planned by flow/eco_repeaters.py from the timer's list
    # of violators on the extracted parasitics; no resizer runs in this round.
    report_check_types -max_slew -max_capacitance -violators -corner slow > $spef_dir/violations.rpt
    # MACRO OUTPUT MARGIN: the timer's list of violators counts a capacitance slack
    # within 1 fF of zero as met. On rel-18's final database it left out
    # u_bank1_m2 dout0[15] at 28.10 fF against the SRAM view's 27.56 fF (slack
    # -0.54 fF), which its report of the worst pin marks VIOLATED and sign-off failed;
    # that net's wire had grown from 23.78 to 24.67 fF between the routed extraction
    # and the last reroute. So every macro output whose load exceeds its view's limit
    # less MACRO_CAP_MARGIN is listed too, and gets an isolation buffer at its pin.
    set macro_cap_limits {}
    dict for {macro view} [dict get $macro_libs slow] {
      set handle [open $view]
      set text [read $handle]
      close $handle
      foreach {- limit} [regexp -all -inline -line {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text] {
        if {![dict exists $macro_cap_limits $macro] || $limit < [dict get $macro_cap_limits $macro]} {
          dict set macro_cap_limits $macro $limit
        }
      }
    }
    set margin_limit_scale [expr {1.0 - $::macro_cap_margin}]
    set scene [sta::find_scene slow]
    set handle [open $spef_dir/violations.rpt a]
    puts $handle "\nmax capacitance (macro outputs above [format %.0f [expr {100 * $margin_limit_scale}]]% of the view's limit)\n"
    set listed 0
    foreach inst [$block getInsts] {
      set macro [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      if {![dict exists $macro_cap_limits $macro]} {
        error "ECO: no output capacitance limit in the slow view of $macro"
      }
      set limit [expr {$margin_limit_scale * [dict get $macro_cap_limits $macro]}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set net [get_nets -of_objects [sta::find_pin $pin_name]]
        set load [expr {1e12 * [$net capacitance $scene max]}]
        if {$load > $limit} {
          puts $handle [format "%-40s %.5f %.5f %.5f (VIOLATED)" $pin_name $limit $load [expr {$limit - $load}]]
          incr listed
        }
      }
    }
    close $handle
    puts "ECO $listed macro outputs above [format %.0f [expr {100 * $margin_limit_scale}]]% of their capacitance limit"
    # ANTENNA PINS: the gate pins that the last reroute's diode rounds left over a
    # ratio (its antenna check ran on this round's input database). In rel-20 and
    # rel-21 the router joined every diode of a repeater input to the net on met2,
    # so the 718 um met1 piece before the pin kept a side-area ratio of 492.66
    # against 400 after two diode rounds. The plan cuts such a net's route instead.
    set antenna_report $reports/antenna_eco.rpt
    if {![file exists $antenna_report]} {
      error "ECO round $eco_round: no antenna report of the last reroute ($antenna_report)"
    }
    set handle [open $antenna_report]
    set out [open $spef_dir/violations.rpt a]
    puts $out "\nantenna (gate pins over a ratio after the diode rounds)\n"
    set pin ""
    set ratio 0.0
    set antenna_listed [dict create]
    while {[gets $handle line] >= 0} {
      if {[regexp {^Net: } $line]} {
        set pin ""
      } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
      } elseif {[string match *VIOLATED* $line]} {
        if {$pin eq "" || ![regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
          error "ECO round $eco_round: unparsed antenna line '$line' in $antenna_report"
        }
        if {![dict exists $antenna_listed $pin]} {
          puts $out [format "%-40s %.2f %.2f %.2f (VIOLATED)" $pin $required $ratio [expr {$required - $ratio}]]
          dict set antenna_listed $pin 1
        }
      }
    }
    close $handle
    close $out
    puts "ECO [dict size $antenna_listed] gate pins over an antenna ratio after the last diode rounds"
    exec openroad -no_init -no_splash -exit -python flow/eco_repeaters.py $input_db \
      $spef_dir/violations.rpt $spef_dir/repeaters.txt >@ stdout 2>@ stderr
    set handle [open $spef_dir/repeaters.txt]
    set count 0
    set previous ""
    set previous_net ""
    while {[gets $handle line] >= 0} {
      set fields [split [string trim $line]]
      lassign $fields net_name cell x y
      set net [$block findNet $net_name]
      set master [[ord::get_db] findMaster $cell]
      if {$net eq "NULL" || $master eq "NULL"} {
        error "ECO repeater plan names $net_name or $cell, which the database lacks"
      }
      set buffer [odb::dbInst_create $block $master eco${eco_round}_repeater_$count]
      set output [odb::dbNet_create $block eco${eco_round}_repeater_net_$count]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      foreach pin [lrange $fields 4 end] {
        if {$pin eq "@previous"} {
          if {$previous_net ne $net_name} {
            error "ECO repeater plan: @previous on $net_name follows no repeater of that net"
          }
          set iterm [$previous findITerm A]
        } else {
          set split [string last / $pin]
          set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
          if {$inst eq "NULL"} {
            error "ECO repeater plan names $pin, which the database lacks"
          }
          set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        }
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      set previous $buffer
      set previous_net $net_name
      incr count
    }
    close $handle
    global_connect
    puts "ECO $count repeaters and isolation buffers from the plan"
  } elseif {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
    if {$eco_round <= 2} {
      source flow/clock_eco.tcl
    }
    repair_design
    # Margins: a reroute took 0.37 to 0.54 ns of setup (rel-8a, rel-8d's first round),
    # and rel-8a's sign-off missed hold by 1.3 ps at ff on an input after a margin of
    # 0.03 ns here.
    repair_timing -setup -setup_margin 0.3 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement $::max_displacement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO [llength $changed] new or resized cells"
  # Nets that lose their wires: those on new or resized cells, and those whose pins
  # changed. flow/eco_conflicts.py adds the nets whose wires lie under the moved cells.
  set rip [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rip [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set rip $name 1
    }
  }
  foreach name [dict keys $rip] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set handle [open $spef_dir/changed_cells.txt w]
  foreach inst $changed {
    puts $handle [$inst getName]
  }
  close $handle
  set handle [open $spef_dir/changed_nets.txt w]
  foreach name [dict keys $rip] {
    puts $handle $name
  }
  close $handle
  record "round $eco_round repaired, estimated"
  close $summary
  write_db $::env(BACKEND_DIR)/5_3_eco_placed.odb
  exit
}

# REROUTE (ECO_STEP=reroute)
# The nets on new or resized cells, the nets whose pins changed and the nets whose
# wires lie under a moved cell lose their wires and are routed again.
proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}
set changed {}
foreach name [read_names $spef_dir/changed_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the placed ECO database"
  }
  lappend changed $inst
}
# Nets that only lose their wires here keep their guides from the global route; the
# nets of the repair got theirs in the repair session.
set rerouted 0
foreach file [list $spef_dir/changed_nets.txt $spef_dir/conflict_nets.txt] {
  foreach name [read_names $file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$file names $name, which the database lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO [llength $changed] new or resized cells, $rerouted nets routed again"
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock met3-$::env(MAX_ROUTING_LAYER)
set route_options {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_options -droute_end_iter $::env(DROUTE_END_ITER)
}
if {[llength $changed]} {
  detailed_route {*}$route_options -output_drc $reports/eco_drc.rpt -verbose 1
}
# A net of two or more pins without a wire is an open that the router left: the ECO
# stops on it rather than hand it to sign-off.
proc check_unrouted {stage} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "ECO $stage: [llength $missing] nets have no wire: [lrange $missing 0 9]"
  }
}
check_unrouted "reroute"
# Rerouted long nets can break an antenna rule again; the diode rounds below mend them.
check_antennas -report_file $reports/antenna_eco.rpt

# DIODES
# Each pin that the antenna check names gets diodes beside it, the legalizer moves
# only them (at the flow's reach), and their nets are routed again; three rounds at
# most. repair_antennas is not used here: it leaves alone a net that has a diode
# already (GRT-0243; in run rel-5 six nets into line-store address pins kept a met3
# side-area ratio of up to 8,195 against 5,225 to 7,138 allowed), and it legalizes
# at the placer's default reach, which may not reach a band from a channel.
# The count follows the miss. On met1 to met5 the kit allows a side-area ratio of
# 2,609 + 400 x (diffusion area in um2 - 0.0225) once a diode is on the net (the
# technology LEF's ANTENNADIFFSIDEAREARATIO), and a diode_2 brings 0.4347 um2; a
# pin gets the diodes that lift its allowance to 1.25 times its ratio, at least three
# and at most 40. Three diodes a pin and round left rel-6c's macro pins at ratios
# of 4,375 to 7,814 against 3,643 to 6,269 allowed.
proc antenna_pins {file} {
  set pins [dict create]
  set handle [open $file]
  set net ""
  set pin ""
  set ratio 0.0
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      set count 3
      if {[regexp {Required ratio:\s+([0-9.]+) \(Side area\)} $line -> required]} {
        set present [expr {$required > 2609.0 ? 0.0225 + ($required - 2609.0) / 400.0 : 0.0}]
        set needed [expr {0.0225 + (1.25 * $ratio - 2609.0) / 400.0}]
        set count [expr {min(40, max(3, int(ceil(($needed - $present) / 0.4347))))}]
      }
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $count} {
        dict set pins $pin [list $net $count]
      }
    }
  }
  close $handle
  return $pins
}
for {set round 0} {$round < 3} {incr round} {
  set violating [antenna_pins $reports/antenna_eco.rpt]
  if {[dict size $violating]} {
    global_route -start_incremental -allow_congestion
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes {}
    set is_diode [dict create]
    set nets {}
    dict for {pin entry} $violating {
      lassign $entry name count
      set net [$block findNet $name]
      set iterm [$block findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} {
        error "antenna report names $pin on $name, which the database lacks"
      }
      set box [$iterm getBBox]
      for {set copy 0} {$copy < $count} {incr copy} {
        # Names carry the ECO round: the second round's first diode took the first
        # round's name, and dbInst_create returned NULL (rel-8d).
        set diode [odb::dbInst_create $block $diode_master eco${eco_round}_diode_${round}_[llength $diodes]]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes $diode
        dict set is_diode [$diode getName] 1
      }
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    global_connect
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_diode [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement $::max_displacement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO [llength $diodes] diodes on [llength $nets] nets"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_options -output_drc $reports/eco_drc.rpt -verbose 1
    check_unrouted "diode round $round"
    check_antennas -report_file $reports/antenna_eco.rpt
  }
}
# The database is written ahead of the extraction, which drops the router's patches
# (sign-off's routing check on run rel-5).
write_db $::env(BACKEND_DIR)/5_3_eco.odb.tmp
extract_corners ""
read_corners ""
record "after round $eco_round"
close $summary
file rename -force $::env(BACKEND_DIR)/5_3_eco.odb.tmp $::env(BACKEND_DIR)/5_3_eco.odb
