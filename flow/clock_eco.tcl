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

set gains [dict create]
set last_errors [dict create]
set measured [balance_measure pclk 0 0.08]
dict with measured {}
set rebuilt [balance_apply $taps $chains $changes]
puts "ECO clock balance: $rebuilt chains rebuilt or tap cells resized"
close $balance_report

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
unsuppress_message STA 1648
unsuppress_message STA 1650
unsuppress_message STA 1651
