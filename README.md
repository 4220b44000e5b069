# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-24` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows, but for a strip of six rows at the foot of the port 1 channel over the
candidate table and the flag store, where their port 1 capture registers stand.

## Targets and results

Release 1.4 is the commit tagged `release-1.4`, and its figures come from run `rel-24`, `make
signoff SIGNOFF_FLAGS=--record` of commit 0c33367 from an empty build folder, uncapped, with the
ECO's two repair rounds and up to four repeater rounds, at seven threads, and from
`rel-24-final`, `signoff run --record` on rel-24's files with the release's sign-off
configuration. The flow files of the release commit are those of 0c33367. **Sign-off passes**:
rel-24 ends `SIGNOFF PASS cuckoo_dpc: 29 passed`, with setup and hold met at ss, tt and ff in
both modes, no slew or capacitance miss, and routing, DRC, LVS, antenna, parasitics, power, IR
drop, structure, crossings, equivalence, the bench, the gate-level runs, mutants and coverage
passing. **Our own checks pass too**: the clock tree (insertion 3.210 to 3.475 ns, skew
0.265 ns, line-store macros within 0.133 ns), the floorplan and scan targets, and the scan
shift through every chain.

- Release 1.3 (tag `release-1.3`, run rel-23) signed off with pclk insertion 3.636 ns in our
  check. Release 1.4 gives the inner clock nets twice the minimum spacing on met3 and met4,
  since coupling made 40 to 65% of their wires' capacitance (runs/rel_22.rst).
- Release 1.2 (tag `release-1.2`, run rel-19) signed off with a pclk skew of 0.950 ns in our
  check. Release 1.3 brought the routed balance in the first ECO round, repeater rounds that
  left no antenna or slew miss behind it, and the inner clock nets' guides lifted to met3 and
  met4 (runs/rel_22.rst).
- Release 1.1 (tag `release-1.1`, run rel-18) missed one capacitance limit by 0.54 fF, and
  release 1.0 (tag `release-1.0`, run rel-11) missed setup by 0.555 ns and 436 slew and 16
  capacitance limits (runs/rel_19.rst, runs/rel_14.rst, runs/rel_8.rst).
- runs/signoff.csv is rel-24-final's record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | met: setup +0.324 ns in functional mode, +0.566 ns in shift mode; +3.322 ns at tt and +4.108 ns at ff | rel-24 |
| Hold, every corner and mode | no violation | +0.045 ns worst | rel-24 |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-24) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-24) |
| Starting utilization | 45% within one point | 45.1% | rel-24 (floorplan check) |
| Cells | about 35,000 planned (an estimate) | 36,397 synthesized, 47,427 placed at the end | rel-24 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-24, macro-list |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-24 |
| pclk insertion delay | at most 3.5 ns | met: 3.210 to 3.475 ns routed (own script); sign-off mean 3.173 ns | rel-24 |
| pclk skew | at most 0.6 ns | met: 0.265 ns (own script), 0.258 ns (sign-off) | rel-24 |
| Line-store macro clocks | within 0.2 ns of their capture registers | met: worst 0.133 ns | rel-24 |
| Clock-pin slew, port-register spread | sign-off's bars | 130.8 ps at tt, port skew 0.131 ns | rel-24 |
| Static IR drop per rail | at most 3% | 0.342% (6.16 mV), 151.0 mW | rel-24 |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without shorts, opens or wires inside macros | rel-24 |
| Antenna | clean | clean | rel-24 |
| Slew and capacitance | sign-off's limits | met: no slew or capacitance miss at any corner | rel-24 |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20; three survivors proved equivalent, one allowed by the interface | rel-24-final, formal1 |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | rel-24-final |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gives 36,397 cells (44,988 with plain flops and a multiplexer each). The final layout holds
47,427 placed cells (rel-24) with taps, port and repair buffers, the clock tree and antenna
diodes. The
outline was sized for 45% at the earlier count, and the placeable area was cut by keep-outs over
the hot spots to hold 45% (specification, Floorplan).

## Using it

The tools come with the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and is required.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, mutants and coverage through `signoff run --only
lock,design,bench,mutants,coverage`,
the four-state reset simulation in Icarus, the thirteen formal proof tasks of tests/formal (five of
them must fail on a broken copy), the flow through global placement with its floorplan
and scan check, and `signoff run --early` on the placed database, and ends with a count line.

`make signoff` builds the block from synthesis to GDS and runs `signoff run signoff/cuckoo_dpc.toml`
and our own checks: the clock tree (tests/clock), the floorplan and scan targets
(tests/floorplan) and a shift through every scan chain of the final netlist (tests/scan). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make final` and `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). Every
stage saves a database under `build/flow/` or `build/backend/` and reruns only when the content
of its inputs changes. After the global route, the inner clock nets' guides on met1 and met2 move
up to met3 and met4, and those nets get twice the minimum spacing there (flow/clock_guides.py).
The detailed route runs uncapped and converges (rel-24: 0 violations after ten iterations in
about 25 minutes). The ECO then runs six rounds.
The first balances pclk again on the routed extraction (flow/clock_eco.tcl); the first two each
repair timing and electrical limits on the extracted parasitics, list the nets whose wires lie
under the cells they moved (flow/eco_conflicts.py), route those nets and the ones they changed
again, and add diodes where the antenna check asks. The last four put repeaters on the routes
of the nets still over a slew or capacitance limit or over an antenna ratio after the diodes,
and a buffer at every macro output loaded above 90% of its limit (flow/eco_repeaters.py), and
route them again; a round with nothing to mend changes nothing.
`DROUTE_END_ITER` caps the routers and `ECO_REPAIR=0` leaves the ECO's timing and electrical
repair out; both are for debugging and are not part of a sign-off run.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- doc/verification.rst: the testbench, its runs, mutants and coverage.
- runs/: the table of runs and a record of each run that decided something.

## Status

Release 1.4 is named (tag `release-1.4`) on run rel-24, and the block is **signed off**: rel-24
and, on rel-24's files with the release's configuration, rel-24-final end SIGNOFF PASS with 29
checks passing, and our own clock, floorplan, scan and scan-shift checks pass on rel-24.
signoff/pending has no row.

The RTL was frozen at commit cf34491 and changed once since, at f24c36e, for a fault that a new
bench case found (specification, Status). A later change (76f305e, the static
map's unused port 1 clock tied off) was reverted at 949b76a: its new netlist placed worse
(run rel-9), and the releases keep the frozen RTL. Since commit 96c3cb5, synthesis maps
registers with a load enable to the kit's enable flop; the RTL is unchanged by it.

Closed, with their runs:

- Full RTL and bench, the bench figures above, mutants and coverage in CI, and the formal proofs
  of the three equivalent survivors in CI (tests/formal). The fourth survivor writes a map word
  that the interface lets be written or not. The three races and the blanking case have directed
  tests; the third race (a frame end latched during an idle transfer) needs traffic that breaks
  the blanking rules, which the idle_frame_end run drives, and the specification gives its rule
  (Verification, Frame ends during an idle transfer).
- Setup and hold at ss, tt and ff in both modes (rel-14, rel-16 to rel-24). The last
  misses of release 1.0 ran round the table's read arbiter, whose registers stood in the east
  strip with the table's and the static map's launch registers; those registers now stand at
  the macros' pins, and the ECO's repair judges the nets it changes by placement estimates in
  place of the wire-load model, so its rerouted rounds keep what it estimated (rel-11's first
  round: -0.453 ns; rel-14's: +0.015 ns, then +0.234 ns).
- Slew and capacitance at every corner (rel-19, rel-22i, rel-23, rel-24). The last miss, a line-store read pin 0.54 fF
  over its limit, was left out of the flow's list of violators; the repeater rounds now take
  every macro output loaded above 90% of its limit (runs/rel_19.rst).
- Our clock check, insertion, skew and macro offsets (rel-24: 3.210 to 3.475 ns, skew
  0.265 ns, macros within 0.133 ns; insertion is 0.025 ns inside its limit): the first ECO
  round balances the taps on the routed extraction, and the inner clock nets' guides are lifted
  to met3 and met4 with twice the minimum spacing there (runs/rel_22.rst). Earlier attempts:
  rel-4, rel-6b, rel-11, rel-14, rel-18, rel-20, rel-21, rel-22i, rel-23.
- Routing, DRC, LVS and antenna on rel-24: the detailed route and every ECO round end at 0
  violations, sign-off's routing, DRC and LVS pass without an open or short, and no net breaks
  an antenna rule.
- Power, IR drop, port budgets and the clock-pin slew.
- Hand-off views from `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC
  for both modes, netlists with and without supplies, SPEF at three RC corners, GDS), written
  from rel-24; generated pin-order tables and the integration notes (doc/interface.rst); the
  macro-list proof (runs/macro_list.rst).

Open:

- The global router does not hold the clock nets' layer range on the repaired placement; the
  flow lifts those guides after it (flow/clock_guides.py) rather than routing them first.
- The repeater rounds' antenna handling, which cuts the route of a pin that the diodes did not
  mend, was planned on rel-21's final database but has not yet run through a reroute: in rel-22i,
  rel-23 and rel-24 the diode rounds mended every antenna pin.
- The insertion delay meets its limit by 0.025 ns only; the clock spacing rule and the routed
  balance were judged on one placement (rel-24), and a changed netlist may land on either side.
- Global-route overflow is not zero: 34 overflowed tracks on the first global route and one
  gcell edge over by one after the repair; the detailed route converges regardless.
- Mutant 96 survives: it writes a static-map word that the interface lets be written or not.
  A frame end and a short start of frame held in one idle transfer are not tested.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
