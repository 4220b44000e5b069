set block [ord::get_db_block]
set db [ord::get_db]
set balance_report [open $reports/clock_balance.rpt w]
source flow/clock_procs.tcl

# PASSES
# Each pass measures every tap and sets the target at the latest register tap less
# its removable chain. The taps furthest off move first, by 0.7 of their error, so
# that a change on one branch does not undo its neighbours; a chain is chosen in
# table delays from its present cells, which keeps each tap's own difference
# between table and measurement. A line-store or other macro aims at the centre of
# its capture registers. The changed cells are legalized and their nets routed
# again incrementally. The best pass, by skew and macro offset, is kept.
set balance_tolerance 0.05
set balance_passes 8
foreach clock {pclk} {
  # Gain of each tap's correction. A tap whose error changes sign between passes
  # halves its gain: on rel-8a's and rel-9's global routes the table's port 1 feed
  # swung between 2.0 ns early and 3.6 ns late from pass to pass, and the whole
  # balance with it.
  set gains [dict create]
  set last_errors [dict create]
  for {set pass 0} {$pass <= $balance_passes} {incr pass} {
    set threshold [expr {$pass < $balance_passes ? max($balance_tolerance, 0.25 - 0.04 * $pass) : 1e9}]
    set measured [balance_measure $clock $pass $threshold]
    dict with measured {}
    set score [expr {$latest - $earliest + 2 * max(0.0, $worst_macro - 0.15)}]
    if {$pass == 0 || $score < $best_score} {
      set best_score $score
      set best_pass $pass
      set best_snapshot [dict create]
      dict for {key tap} $taps {
        set chain [dict get $chains $key]
        set cell [tap_cell [lindex $tap 0] $chain]
        dict set best_snapshot [$cell getName] [list [chain_masters_of $chain] [[$cell getMaster] getName]]
      }
    }
    if {![dict size $changes] || $pass == $balance_passes} {
      break
    }
    global_route -start_incremental -allow_congestion
    set rebuilt [balance_apply $taps $chains $changes]
    puts "BALANCE $clock pass $pass: $rebuilt chains rebuilt or cells resized"
    if {!$rebuilt} {
      global_route -end_incremental -allow_congestion
      break
    }
    detailed_placement -max_displacement $::max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }

  # Back to the best pass, where a later one came out worse.
  if {$best_pass != $pass} {
    global_route -start_incremental -allow_congestion
    set taps [find_taps $clock]
    set restored 0
    dict for {key tap} $taps {
      set chain [chain_of [lindex $tap 0]]
      set cell [tap_cell [lindex $tap 0] $chain]
      if {![dict exists $best_snapshot [$cell getName]]} {
        continue
      }
      lassign [dict get $best_snapshot [$cell getName]] masters master
      if {[[$cell getMaster] getName] ne $master} {
        $cell swapMaster [$db findMaster $master]
        incr restored
      }
      if {[chain_masters_of $chain] ne $masters} {
        rebuild_chain [lindex $tap 0] $chain $masters
        incr restored
      }
    }
    detailed_placement -max_displacement $::max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "BALANCE $clock: pass $best_pass kept, $restored chains or cells restored"
  }
  # Timing repair stops with EST-0104 (inconsistent parasitics state) on the
  # estimate left by the incremental routes; a placement estimate first clears it.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1000} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "BALANCE %s on global routes: insertion %.3f to %.3f ns, skew %.3f ns" $clock \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $balance_report
