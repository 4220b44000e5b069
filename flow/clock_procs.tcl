proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc pin_arrival {iterm {edge rise}} {
  return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_$edge]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc cell_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc chain_cell {inst} {
  return [regexp {_delay_[0-9]+_driver$} [$inst getName]]
}
proc removable {inst} {
  return [expr {[chain_cell $inst] && ![string match *clkinv* [[$inst getMaster] getName]]}]
}

# Registers that take a macro's read data, through at most four levels of logic.
# With a clock pin clkN, only the read data of port N counts: in run rel-8a the
# table's port 0 clock was fed from the tap of its port 1 capture registers, about
# 1.2 mm of wire round the table, and came out 2.1 ns late on the global routes.
proc capture_clock_pins {inst {clock_pin ""}} {
  set data dout*
  if {[regexp {^clk([0-9])$} $clock_pin -> port]} {
    set data dout$port*
  }
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $data [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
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
          lappend found $clock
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

# TAPS
# The tree step balances on placement estimates, with every clock wire taken as
# met3; here each tap is measured again on the global routes before timing repair
# reads the tree. A tap is the pin where a region's clock leaves its branch: a chain
# of delay cells named NAME_delay_N_driver by the tree step, then the tap cell, gate
# copy or macro feed. It is found from each clock pin up through leaves, tap cells,
# gates and chains to the first net driven by a trunk, branch, route or root cell.
# Returns dict tap pin name -> {entry iterm, sinks, macro}.
proc find_taps {clock} {
  set taps [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    # Tied-off macro clock pins of unused ports have no clock net.
    if {$sink eq "NULL" || $sink eq "" || [$sink getNet] eq "NULL" || [[$sink getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set iterm $sink
    while {1} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "" || [regexp {_(trunk_[a-z0-9_]+|branch_[0-9]+|route_[0-9]+|root)_driver$} [[$driver getInst] getName]]} {
        break
      }
      set input [cell_input [$driver getInst]]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set iterm $input
    }
    set key [pin_name $iterm]
    if {![dict exists $taps $key]} {
      dict set taps $key [list $iterm {} [[[$sink getInst] getMaster] isBlock]]
    }
    set tap [dict get $taps $key]
    lset tap 1 [concat [lindex $tap 1] [list $sink]]
    dict set taps $key $tap
  }
  return $taps
}

# Chain cells below a tap pin, first one first.
proc chain_of {entry} {
  set chain {}
  set inst [$entry getInst]
  while {[chain_cell $inst]} {
    lappend chain $inst
    set next ""
    foreach load [[[cell_output $inst] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set inst $next
  }
  return $chain
}

# The tap's own cell below its chain: tap cell, input inverter, gate copy or macro feed.
proc tap_cell {entry chain} {
  if {![llength $chain]} {
    return [$entry getInst]
  }
  foreach load [[[cell_output [lindex $chain end]] getNet] getITerms] {
    if {[$load isInputSignal]} {
      return [$load getInst]
    }
  }
  return ""
}

# The next larger size of a tap's own cell, or "" at the largest. The tree step
# sizes some tap cells down for steps below its fastest chain cell; measured on the
# global routes such a tap can come out late, and the larger cell takes it back.
set cell_sizes [dict create clkinv {4 8 16} clkbuf {4 8 16} sdlclkp {1 2 4}]
proc larger_master {inst} {
  global cell_sizes
  if {$inst eq "" || ![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
    return ""
  }
  if {![dict exists $cell_sizes $family]} {
    return ""
  }
  set sizes [dict get $cell_sizes $family]
  set index [lsearch $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return sky130_fd_sc_hd__${family}_[lindex $sizes $index+1]
}

proc removable_delay {chain} {
  set delay 0.0
  foreach inst $chain {
    if {[removable $inst]} {
      set delay [expr {$delay + [pin_arrival [cell_output $inst]] - [pin_arrival [cell_input $inst]]}]
    }
  }
  return $delay
}

# Centre, earliest and latest arrival of a list of clock pins.
proc spread {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival ne "" && abs($arrival) < 1000} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  set arrivals [lsort -real $arrivals]
  return [list [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}] [lindex $arrivals 0] [lindex $arrivals end]]
}

# DELAY CELLS
# Starting values in ns at the slow corner; each pass measures them on the cells
# that drive another chain cell.
set pad_delays [dict create clkdlybuf4s50_2 0.95 clkdlybuf4s25_2 0.57 clkdlybuf4s18_2 0.45 clkdlybuf4s15_2 0.40 clkbuf_4 0.20]

proc update_pad_delays {chains} {
  global pad_delays
  set sums [dict create]
  foreach chain $chains {
    foreach inst [lrange $chain 0 end-1] {
      if {[removable $inst]} {
        dict lappend sums [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
          [expr {[pin_arrival [cell_output $inst]] - [pin_arrival [cell_input $inst]]}]
      }
    }
  }
  dict for {master delays} $sums {
    dict set pad_delays $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}

# The cells, at most six, whose delays add up nearest to wanted: {cells, error}.
proc chain_masters {wanted masters {cells 6}} {
  global pad_delays
  set best {}
  set best_error [expr {abs($wanted)}]
  if {$cells == 0 || ![llength $masters]} {
    return [list $best $best_error]
  }
  set delay [dict get $pad_delays [lindex $masters 0]]
  for {set count 0} {$count <= $cells} {incr count} {
    lassign [chain_masters [expr {$wanted - $count * $delay}] [lrange $masters 1 end] [expr {$cells - $count}]] tail error
    # Fewer cells win a near tie.
    set error [expr {$error + 0.01 * $count}]
    if {$error < $best_error} {
      set best [concat [lrepeat $count [lindex $masters 0]] $tail]
      set best_error $error
    }
  }
  return [list $best $best_error]
}

proc chain_estimate {masters} {
  global pad_delays
  set sum 0.0
  foreach master $masters {
    set sum [expr {$sum + [dict get $pad_delays $master]}]
  }
  return $sum
}

# Removable cells of a chain, by master name.
proc chain_masters_of {chain} {
  set masters {}
  foreach inst $chain {
    if {[removable $inst]} {
      lappend masters [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    }
  }
  return $masters
}

# Replaces the removable cells of a tap's chain by the given masters, placed at the
# tap pin's cell. The inverting cell, where there is one, stays first, and so do the
# removable cells that the new chain begins with alike: the net from the branch then
# keeps its pins, and with them its wires. On rel-33 the routed balance rebuilt two
# macro feeds on pclk_branch_1 whole, though each kept its first cells; the branch
# was routed again with six antenna diodes, and its nine register taps came 0.06 to
# 0.16 ns later on the final wires than the balance had measured them. Cells made
# after routing carry chain_tag in their names, so that no earlier extraction names
# them.
set chain_tag ""
proc rebuild_chain {entry chain masters} {
  global block db chain_tag
  set target $entry
  if {[llength $chain]} {
    foreach load [[[cell_output [lindex $chain end]] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set target $load
      }
    }
  }
  set kept 0
  set keeping 1
  foreach inst $chain {
    if {![removable $inst]} {
      continue
    }
    if {$keeping && $kept < [llength $masters]
        && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__[lindex $masters $kept]"} {
      incr kept
      continue
    }
    # The first cell unlike the new chain ends the kept part.
    set keeping 0
    set input_net [[cell_input $inst] getNet]
    set output_net [[cell_output $inst] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set masters [lrange $masters $kept end]
  set base [regsub {_driver$} [[$target getInst] getName] {}]$chain_tag
  set box [[$target getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$target getNet]
  $target disconnect
  set index 0
  foreach master $masters {
    while {[$block findInst ${base}_delay_${index}_driver] ne "NULL" || [$block findNet ${base}_delay_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] ${base}_delay_${index}_driver]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${base}_delay_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set net $output
  }
  $target connect $net
}

# BALANCE PASS
# Measures every tap of a clock and plans a chain for each tap off the target by
# more than threshold. Returns a dict of taps, chains, changes, target, earliest,
# latest and worst_macro; the caller keeps gains and last_errors across passes.
# With balance_cap above zero (ns), no tap is planned to end later than the cap at
# its latest sink, and a tap whose latest sink is later than the cap is off whatever
# its error.
set balance_cap 0.0
proc balance_measure {clock pass threshold} {
  global balance_report balance_cap
  upvar gains gains last_errors last_errors
  set taps [find_taps $clock]
  set chains [dict create]
  dict for {key tap} $taps {
    dict set chains $key [chain_of [lindex $tap 0]]
  }
  update_pad_delays [dict values $chains]
  set target 0.0
  set states [dict create]
  dict for {key tap} $taps {
    lassign $tap entry sinks macro
    set state [spread $sinks]
    if {![llength $state]} {
      puts "BALANCE $clock: tap $key has no clock arrival"
      set taps [dict remove $taps $key]
      continue
    }
    set removable [removable_delay [dict get $chains $key]]
    dict set states $key [list {*}$state $removable]
    # A tap that a larger cell can speed up does not set the target.
    if {!$macro && [larger_master [tap_cell [lindex $tap 0] [dict get $chains $key]]] eq ""} {
      set target [expr {max($target, [lindex $state 0] - $removable)}]
    }
  }
  set all [lmap state [dict values $states] {lrange $state 1 2}]
  set earliest [tcl::mathfunc::min {*}[lmap pair $all {lindex $pair 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pair $all {lindex $pair 1}]]
  set changes [dict create]
  set worst 0.0
  set worst_macro 0.0
  set tap_of [dict create]
  dict for {key tap} $taps {
    foreach sink [lindex $tap 1] {
      dict set tap_of [pin_name $sink] $key
    }
  }
  # Register taps first; a macro then aims at where its capture registers will be.
  foreach kind {0 1} {
    dict for {key tap} $taps {
      lassign $tap entry sinks macro
      if {$macro != $kind} {
        continue
      }
      lassign [dict get $states $key] middle first last removable
      set wanted $target
      if {$macro} {
        set predicted {}
        foreach sink $sinks {
          foreach capture [capture_clock_pins [$sink getInst] [[$sink getMTerm] getName]] {
            set shift 0.0
            set capture_pin [pin_name $capture]
            if {[dict exists $tap_of $capture_pin] && [dict exists $changes [dict get $tap_of $capture_pin]]} {
              set shift [lindex [dict get $changes [dict get $tap_of $capture_pin]] 1]
            }
            lappend predicted [expr {[pin_arrival $capture] + $shift}]
          }
        }
        if {[llength $predicted]} {
          set predicted [lsort -real $predicted]
          set wanted [expr {([lindex $predicted 0] + [lindex $predicted end]) / 2}]
          set worst_macro [expr {max($worst_macro, abs($middle - [lindex $predicted 0]), abs($middle - [lindex $predicted end]))}]
        }
      }
      set error [expr {$wanted - $middle}]
      set capped 0
      if {$balance_cap > 0 && $last + $error > $balance_cap} {
        set error [expr {$balance_cap - $last}]
        set capped [expr {$last > $balance_cap}]
      }
      set worst [expr {max($worst, abs($error))}]
      # A tap is known across passes by its own cell, since its pin changes name
      # with its chain.
      set own [tap_cell $entry [dict get $chains $key]]
      set ident [expr {$own eq "" ? $key : [$own getName]}]
      if {abs($error) > $threshold || $capped} {
        set gain [expr {[dict exists $gains $ident] ? [dict get $gains $ident] : 0.7}]
        if {[dict exists $last_errors $ident] && [dict get $last_errors $ident] * $error < 0} {
          set gain [expr {$gain / 2}]
        }
        dict set gains $ident $gain
        # A tap over the cap moves by its whole error.
        if {$capped} {
          set gain 1.0
        }
        dict set changes $key [list [expr {max(0.0, [chain_estimate [chain_masters_of [dict get $chains $key]]] + $gain * $error)}] $error]
      }
      dict set last_errors $ident $error
      puts $balance_report [format "%s pass %d %-60s sinks %4d arrival %.3f to %.3f chain %.3f error %+.3f" \
        $clock $pass $key [llength $sinks] $first $last $removable $error]
    }
  }
  puts [format "BALANCE %s pass %d: %d taps, target %.3f ns, arrival %.3f to %.3f ns, skew %.3f ns, worst tap error %.3f ns, worst macro offset %.3f ns, %d taps off" \
    $clock $pass [dict size $taps] $target $earliest $latest [expr {$latest - $earliest}] $worst $worst_macro [dict size $changes]]
  return [dict create taps $taps chains $chains changes $changes target $target \
    earliest $earliest latest $latest worst_macro $worst_macro]
}

# Rebuilds the chains, or sizes up the tap cells, that balance_measure planned.
# Returns the number of taps changed.
proc balance_apply {taps chains changes} {
  global db pad_delays
  set rebuilt 0
  dict for {key change} $changes {
    lassign $change wanted error
    set chain [dict get $chains $key]
    set present [chain_masters_of $chain]
    set cell [tap_cell [lindex [dict get $taps $key] 0] $chain]
    if {$error < 0 && ![llength $present] && [larger_master $cell] ne ""} {
      $cell swapMaster [$db findMaster [larger_master $cell]]
      incr rebuilt
      continue
    }
    set masters [lindex [chain_masters $wanted [dict keys $pad_delays]] 0]
    # A chain that would come out the same gains or loses its fastest cell.
    if {$masters eq $present} {
      if {$error > 0} {
        lappend masters clkbuf_4
      } elseif {[llength $masters]} {
        set masters [lrange $masters 0 end-1]
      }
    }
    # The chain's steps are coarse: a change must bring the tap nearer the target.
    set step [expr {[chain_estimate $masters] - [chain_estimate $present]}]
    if {abs($error - $step) > abs($error) - 0.02} {
      continue
    }
    rebuild_chain [lindex [dict get $taps $key] 0] $chain $masters
    incr rebuilt
  }
  return $rebuilt
}
