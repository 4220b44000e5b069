# CLOCK BALANCE ON ROUTED WIRES
# The tree step balances pclk on global-route estimates. Routed and extracted, the
# tree of rel-18 spread from 2.88 to 3.84 ns: the capture strip's tap came out
# 0.22 ns earlier than its kept pass and the late lane gates up to 0.23 ns later.
# The first ECO round measures every tap again on the extracted parasitics and
# rebuilds the chains of the taps that are off the target by more than the
# tolerance, ahead of its timing repair. The second round then repairs setup and
# hold on the routed chains. A second whole balance pass there (rel-20) left the
# hold repair estimates for the new chain nets, and hold fell from +0.053 ns
# estimated to +0.018 ns once rerouted, on a removal check into the capture strip's
# tap; so the second round only shortens the chains of taps past the insertion cap
# (below), on the first round's rerouted extraction.
set db [ord::get_db]
set balance_report [open $reports/clock_eco_$eco_round.rpt w]
source flow/clock_procs.tcl
set chain_tag _eco$eco_round

# INSERTION CAP
# The specification's pclk insertion target is 3.5 ns at ss. rel-33's routed balance
# aimed at 3.373 ns (the middle of its slowest tap without a chain) and let a tap end
# anywhere within its tolerance of that; the taps' own spread and the later reroutes
# took five taps to 3.502 to 3.567 ns on sign-off's extraction. One of them was
# 0.21 ns early and got a clkbuf_4, taken as 0.20 ns from the table, which behind
# its branch's 0.44 ns slew cost 0.34 ns. So no tap is planned past 3.45 ns at its
# latest sink, a tap past it is brought back, and every rebuilt tap is measured
# again: one that now ends past the cap, and later than before, gets its old chain.
set balance_cap 3.45

# SECOND ROUND: TAPS PAST THE CAP
# On rel-33 the first round's reroute took the nine register taps of one branch 0.06
# to 0.16 ns later, past the cap. The second round shortens the chain of every tap
# whose latest sink is past the cap, on the first round's rerouted extraction. The
# table's delays are measured on cells that drive another chain cell, so the last
# cell of a chain, which drives the tap cell, is not in them: on a repeat of this
# round on rel-33's final database, an s15 pair in place of s25 and s18 was taken as
# 0.17 ns less and came to 0.61 ns less. So each tap tries its candidate chains in
# turn, the ones that keep the longest part of its present chain first (the branch
# net then keeps its pins) and the smallest change first among those, each measured
# after the change, until the tap's latest sink ends within cap_window below the cap.
# A tap that no candidate brings there within cap_passes keeps the earliest chain
# that did not end it too early. Returns the number of taps changed.
set cap_window 0.30
set cap_passes 6
proc cap_candidates {present} {
  global pad_delays
  set cells [dict keys $pad_delays]
  set tails [list {}]
  foreach first $cells {
    lappend tails [list $first]
    foreach second [lrange $cells [lsearch -exact $cells $first] end] {
      lappend tails [list $first $second]
    }
  }
  set now [chain_estimate $present]
  set found {}
  set seen [dict create]
  for {set kept [expr {[llength $present] - 1}]} {$kept >= 0} {incr kept -1} {
    foreach tail $tails {
      set candidate [concat [lrange $present 0 [expr {$kept - 1}]] $tail]
      set less [expr {$now - [chain_estimate $candidate]}]
      if {$less >= 0.02 && ![dict exists $seen $candidate]} {
        dict set seen $candidate 1
        lappend found [list $kept $less $candidate]
      }
    }
  }
  # Longest kept part first, and the smallest change first within it (lsort is stable).
  return [lmap entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $found]] {lindex $entry 2}]
}
proc cap_taps {} {
  global balance_cap balance_report cap_window cap_passes eco_round taps chains
  # Taps past the cap, by their own cell: {best chain, its latest arrival, candidates}.
  set open [dict create]
  dict for {key tap} $taps {
    set latest [lindex [spread [lindex $tap 1]] 2]
    if {$latest eq "" || $latest <= $balance_cap} {
      continue
    }
    set chain [dict get $chains $key]
    set own [tap_cell [lindex $tap 0] $chain]
    set present [chain_masters_of $chain]
    set candidates [cap_candidates $present]
    puts $balance_report [format "pclk cap %-60s latest %.3f ns, chain {%s}, %d candidates" \
      $key $latest $present [llength $candidates]]
    if {$own ne "" && [llength $candidates]} {
      dict set open [$own getName] [list $present $latest $candidates]
    }
  }
  set changed [dict create]
  for {set pass 0} {$pass < $cap_passes && [dict size $open]} {incr pass} {
    # The next candidate of each open tap.
    set trying [dict create]
    dict for {key tap} [find_taps pclk] {
      set chain [chain_of [lindex $tap 0]]
      set own [tap_cell [lindex $tap 0] $chain]
      if {$own eq "" || ![dict exists $open [$own getName]]} {
        continue
      }
      lassign [dict get $open [$own getName]] best best_latest candidates
      set candidate [lindex $candidates 0]
      dict set open [$own getName] [list $best $best_latest [lrange $candidates 1 end]]
      rebuild_chain [lindex $tap 0] $chain $candidate
      dict set trying [$own getName] $candidate
      dict set changed [$own getName] 1
    }
    estimate_parasitics -placement
    read_corners [expr {$eco_round > 1 ? "" : "_routed"}]
    set restored 0
    dict for {key tap} [find_taps pclk] {
      set chain [chain_of [lindex $tap 0]]
      set own [tap_cell [lindex $tap 0] $chain]
      if {$own eq "" || ![dict exists $trying [$own getName]]} {
        continue
      }
      set candidate [dict get $trying [$own getName]]
      lassign [dict get $open [$own getName]] best best_latest candidates
      set latest [lindex [spread [lindex $tap 1]] 2]
      puts $balance_report [format "pclk cap pass %d %-60s chain {%s}, latest %.3f ns" $pass $key $candidate $latest]
      if {$latest >= $balance_cap - $cap_window && $latest <= $balance_cap} {
        dict unset open [$own getName]
        continue
      }
      if {$latest > $balance_cap && $latest < $best_latest} {
        set best $candidate
        set best_latest $latest
      }
      if {![llength $candidates] || $pass == $cap_passes - 1} {
        # No try left: the best chain that was not too early.
        if {$best ne $candidate} {
          rebuild_chain [lindex $tap 0] $chain $best
          incr restored
        }
        puts $balance_report [format "pclk cap %-60s kept chain {%s} at %.3f ns" $key $best $best_latest]
        dict unset open [$own getName]
      } else {
        dict set open [$own getName] [list $best $best_latest $candidates]
      }
    }
    if {$restored} {
      estimate_parasitics -placement
      read_corners [expr {$eco_round > 1 ? "" : "_routed"}]
    }
  }
  return [dict size $changed]
}
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
set gains [dict create]
set last_errors [dict create]
set measured [balance_measure pclk 0 [expr {$eco_round == 1 ? 0.08 : 1e9}]]
dict with measured {}
# Chains and latest arrivals before the change, by the tap's own cell.
set check_planned [dict create]
proc plan_check {key} {
  global taps chains check_planned
  set chain [dict get $chains $key]
  set own [tap_cell [lindex [dict get $taps $key] 0] $chain]
  if {$own ne ""} {
    dict set check_planned [$own getName] \
      [list [chain_masters_of $chain] [lindex [spread [lindex [dict get $taps $key] 1]] 2]]
  }
}
if {$eco_round == 1} {
  foreach check_key [dict keys $changes] {
    plan_check $check_key
  }
  set rebuilt [balance_apply $taps $chains $changes]
} else {
  set rebuilt [cap_taps]
}
puts "ECO clock balance: $rebuilt chains rebuilt or tap cells resized"

# The repair stops with EST-0104 (inconsistent parasitics state) after these edits
# until the estimates are made again. The extraction is then read once more; its
# entries for the removed chain cells and their nets match nothing (STA-1648, 1650
# and 1651, one line each, so they are not printed), and the new chain nets keep
# their estimates.
estimate_parasitics -placement
read_corners [expr {$eco_round > 1 ? "" : "_routed"}]

# CHECK OF THE REBUILT TAPS
set check_undone 0
dict for {check_key check_tap} [find_taps pclk] {
  set check_entry [lindex $check_tap 0]
  set check_chain [chain_of $check_entry]
  set check_own [tap_cell $check_entry $check_chain]
  if {$check_own eq "" || ![dict exists $check_planned [$check_own getName]]} {
    continue
  }
  lassign [dict get $check_planned [$check_own getName]] check_masters check_before
  set check_after [lindex [spread [lindex $check_tap 1]] 2]
  puts $balance_report [format "pclk check %-60s latest %.3f ns before, %.3f ns after" $check_key $check_before $check_after]
  if {$check_after > $balance_cap && $check_after > $check_before + 0.005} {
    rebuild_chain $check_entry $check_chain $check_masters
    incr check_undone
    puts $balance_report "pclk check $check_key: old chain {$check_masters} restored"
  }
}
puts "ECO clock balance: $check_undone rebuilt taps past the cap of $balance_cap ns restored"
if {$check_undone} {
  estimate_parasitics -placement
  read_corners [expr {$eco_round > 1 ? "" : "_routed"}]
}
unsuppress_message STA 1648
unsuppress_message STA 1650
unsuppress_message STA 1651
close $balance_report
