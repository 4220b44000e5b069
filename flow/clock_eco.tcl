# CLOCK BALANCE ON ROUTED WIRES
# The tree step balances pclk on global-route estimates. Routed and extracted, the
# tree of rel-18 spread from 2.88 to 3.84 ns: the capture strip's tap came out
# 0.22 ns earlier than its kept pass and the late lane gates up to 0.23 ns later.
# The first ECO round measures every tap again on the extracted parasitics and
# rebuilds the chains of the taps that are off the target by more than the
# tolerance, ahead of its timing repair. The second round then repairs setup and
# hold on the routed chains. A second balance pass there (rel-20) left the hold
# repair estimates for the new chain nets, and hold fell from +0.053 ns estimated
# to +0.018 ns once rerouted, on a removal check into the capture strip's tap.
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
set gains [dict create]
set last_errors [dict create]
set measured [balance_measure pclk 0 0.08]
dict with measured {}
set check_planned [dict create]
dict for {check_key check_change} $changes {
  set check_chain [dict get $chains $check_key]
  set check_entry [lindex [dict get $taps $check_key] 0]
  set check_own [tap_cell $check_entry $check_chain]
  if {$check_own ne ""} {
    dict set check_planned [$check_own getName] [list [chain_masters_of $check_chain] [lindex [spread [lindex [dict get $taps $check_key] 1]] 2]]
  }
}
set rebuilt [balance_apply $taps $chains $changes]
puts "ECO clock balance: $rebuilt chains rebuilt or tap cells resized"

# The repair stops with EST-0104 (inconsistent parasitics state) after these edits
# until the estimates are made again. The extraction is then read once more; its
# entries for the removed chain cells and their nets match nothing (STA-1648, 1650
# and 1651, one line each, so they are not printed), and the new chain nets keep
# their estimates.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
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
