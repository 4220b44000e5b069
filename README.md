# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-26` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows, but for a strip of six rows at the foot of the port 1 channel over the
candidate table and the flag store, where their port 1 capture registers stand.

## Targets and results

**The present RTL has no signed-off layout.** The frame-end drain is bounded by the
vertical-blanking table since c6190ff (runs/rel_28.rst), which added about 1,300 cells to the
merge, and the flow since changed its tree step (far gate-copy leaves, ae6e16e), its band 2
keep-outs (0c5937a) and its placement, which starts from rel-26's registers (544faa6). Run
rel-33, `make signoff SIGNOFF_FLAGS=--record` of 544faa6, had not ended when this was written.
The figures below come from run `rel-26`, `make signoff SIGNOFF_FLAGS=--record` of commit
d9b4b47 from an empty build folder, uncapped, at seven threads: the layout of the RTL before the
bounded drain.
**Sign-off passes**: rel-26 ends `SIGNOFF PASS cuckoo_dpc: 29 passed`, with setup and hold met
at ss, tt and ff in both modes, no slew or capacitance miss, and routing, DRC, LVS, antenna,
parasitics, power, IR drop, structure, crossings, equivalence, the bench, the gate-level runs,
mutants and coverage passing. **Our own clock check misses** the insertion and skew targets
(insertion 3.107 to 3.713 ns, skew 0.606 ns); the floorplan and scan targets and the scan shift
through every chain pass.

- Release 1.4 (tag `release-1.4`, run rel-24) met every target of the table, our clock targets
  too (insertion 3.210 to 3.475 ns, skew 0.265 ns), but its RTL has the two faults mended since:
  a MAP_DATA write that ended in PSLVERR could still advance MAP_ADDR, and list entries that the
  last row passed without retiring were left out of MISSED_ENTRIES (runs/rel_25.rst).
- Releases 1.0 to 1.3 (tags `release-1.0` to `release-1.3`, runs rel-11, rel-18, rel-19,
  rel-23) are described in runs/rel_22.rst, runs/rel_19.rst, runs/rel_14.rst and runs/rel_8.rst.
- runs/signoff.csv is rel-26's record.
- Setup at ss and hold at ff on the paths through the SRAM macros rest on the release's only
  Liberty view of each shape, typical at 1.8 V and 25 C, with a 10% derate on the macros, so
  they are estimates. The half-cycle reads keep +2.223 ns (line store), +4.791 ns (flag
  store port 1), +3.358 ns (candidate table port 1) and +3.145 ns (static map) at ss on
  rel-26, so the macro's clock to output after the falling edge could grow from about 0.42 ns to
  2.66 ns (as timed) before the first of them reaches zero (specification, Half-cycle
  line-store read).

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | met: setup +0.308 ns in functional mode, +0.867 ns in shift mode; +3.398 ns at tt and +4.413 ns at ff; through the SRAM macros an estimate on the typical SRAM view with a 10% derate | rel-26 |
| Half-cycle SRAM reads at ss | positive slack | estimate: +2.223 ns worst (line store), zero at a macro clock to output of 2.66 ns as timed (2.42 ns in the view) | rel-26, flow/sram_margin.tcl |
| Hold, every corner and mode | no violation | +0.061 ns worst; through the SRAM macros an estimate as above | rel-26 |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-26) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-26) |
| Starting utilization | 45% within one point | 45.2% | rel-26 (floorplan check) |
| Cells | about 35,000 planned (an estimate); sign-off's size check allows 1.5 times, 52,500 | 36,657 synthesized (34,919 in the size check, buffers and ties aside), 47,560 placed at the end | rel-26 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-26, macro-list |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-26 |
| pclk insertion delay | at most 3.5 ns | **missed**: 3.107 to 3.713 ns routed (own script); sign-off mean 3.387 ns | rel-26 |
| pclk skew | at most 0.6 ns | **missed**: 0.606 ns (own script), 0.520 ns (sign-off) | rel-26 |
| Line-store macro clocks | within 0.2 ns of their capture registers | met: worst 0.155 ns | rel-26 |
| Clock-pin slew, port-register spread | sign-off's bars | 129.6 ps at tt, port skew 0.140 ns | rel-26 |
| Static IR drop per rail | at most 3% | 0.353% (6.35 mV), 152.5 mW | rel-26 |
| Global-route overflow | none | none: every global route of the stage ends without overflow | rel-26 |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without shorts, opens or wires inside macros | rel-26 |
| Antenna | clean | clean | rel-26 |
| Slew and capacitance | sign-off's limits | met: no slew or capacitance miss at any corner | rel-26 |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20; three survivors proved equivalent, one allowed by the interface | rel-26, formal2 |
| Coverage, lines and branches | 90% each | 99.7%, 99.0% | rel-26 |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gave 36,397 cells (44,988 with plain flops and a multiplexer each), and 36,657 with the
merge's frame-end drain. The final layout holds 47,560 placed cells (rel-26) with taps, port and
repair buffers, the clock tree and antenna diodes. The outline was sized for 45% at the earlier
count, and the placeable area was cut by keep-outs over the hot spots to hold 45%
(specification, Floorplan).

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
The detailed route runs uncapped and converges (rel-26: 0 violations after nine iterations in
54 minutes). The ECO then runs six rounds.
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

The last signed-off layout is run rel-26, of commit d9b4b47: SIGNOFF PASS with 29 checks, our
floorplan, scan and scan-shift checks passing, and our clock check missing the insertion and
skew targets. Its RTL has the frame-end step that outlasts the vertical-blanking table. The RTL
of c6190ff mends that, and its layout (runs rel-28 to rel-33, runs/rel_28.rst) is not yet signed
off. Release 1.4 (tag `release-1.4`, run rel-24) stays the last release.

The RTL was frozen at commit cf34491. It changed at f24c36e for a fault that a bench case found,
at 421f059, d89856b and d9b4b47 for two faults found against the interface and the
specification (runs/rel_25.rst), and at c6190ff for the frame-end step that the drain of d89856b
made outlast the vertical-blanking table (runs/rel_28.rst): MAP_ADDR advances only on a
MAP_DATA write that completes OKAY; after a real beat the merge retires both lists against it in
every cycle without a beat, counts the static map's tail at once by a binary search at the first
virtual beat, and the frame-end step stops the drain in time, so a start of frame at the least
blanking the interface allows is an ordinary one again. The formal task map_addr and the bench
run tail_missed (with the cases of the drain_bound test) fail on the RTL before each fix and
pass on it. A tie-off of the static map's port 1 clock (76f305e) was reverted at 949b76a. Since
commit 96c3cb5, synthesis maps registers with a load enable to the kit's enable flop; the RTL is
unchanged by it.

flow/probe/clock_split.tcl, a stage after the detailed route that gave far gate-copy leaves
copies of their own, runs in the flow of commit 30fdb9e (`make signoff` there); the present flow
does that at the tree step. No other ECO script or metal patch exists outside the flow.

Closed, with their runs:

- Full RTL and bench (twelve runs), the bench figures above, mutants and coverage in CI, and the
  formal proofs of the three equivalent survivors and of MAP_ADDR in CI (tests/formal). The
  fourth survivor writes a map word that the interface lets be written or not. On c6190ff's
  RTL: mutants 28 of 30 and 18 of 20, coverage 99.7% of lines and 98.8% of branches, latency
  16 and 4.0 pixels a clock (run func2, runs/rel_28.rst).
- On rel-26, the layout of d9b4b47: setup and hold at ss, tt and ff in both modes, with the
  SRAM paths as estimates on the typical view; slew, capacitance, antenna, routing, DRC and LVS;
  zero global-route overflow; power, IR drop, port budgets and the clock-pin slew; hand-off
  views from `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC for both
  modes, netlists with and without supplies, SPEF at three RC corners, GDS); generated pin-order
  tables and the integration notes (doc/interface.rst); the macro-list proof
  (runs/macro_list.rst).
- Starting utilization 45.3% on the placement of 544faa6 (our floorplan check on rel-33's
  global placement; CI's own check on its placement of the same commit).
- The size target of the specification (35,000 cells, 52,500 allowed): 38,049 synthesized on
  c6190ff.

Open:

- A signed-off layout of the present RTL (runs/rel_28.rst). Placed from scratch, the new netlist
  put the confirmation unit's old-list FIFO in the east strip (rel-28: -1.77 ns after the
  global-route repair, 1,336 overflowed tracks on the first global route); rel-33 starts its
  placement from rel-26's registers.
- pclk insertion and skew: missed on rel-26 (3.107 to 3.713 ns and 0.606 ns against 3.5 ns and
  0.6 ns), where two lane 2 gate copies that each drove one leaf about 200 um away set the
  routed balance's aim at 3.508 ns. Such leaves now get copies of their own at the tree step.
- Setup at ss and hold at ff through the SRAM macros rest on the typical SRAM view with a 10%
  derate; no slow or fast view of the installed shapes exists, so these stay estimates.
- The global router does not hold the clock nets' layer range on the repaired placement; the
  flow lifts those guides after it (flow/clock_guides.py) rather than routing them first.
- The repeater rounds' antenna handling, which cuts the route of a pin that the diodes did not
  mend, has not yet run through a reroute.
- Entries that the drain cannot count in the time the table gives (specification, Ordered
  merge): confirmed-list entries not read by the stop, and static-map entries of a short step
  or of searches that map writes delay. No bench run reaches the confirmed-list or the short-step
  case. The sum rule of the bench (CORRECTED + UNCORRECTABLE + MISSED_ENTRIES against the
  entries reached) is not determined on a short frame whose flagged pixels are never output, and
  no run loads an out-of-order map beyond the burst limits.
- Mutant 96 survives: it writes a static-map word that the interface lets be written or not.
  A frame end and a short start of frame held in one idle transfer are not tested.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
