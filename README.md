# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-26`, the last signed-off layout (flow/layout_picture.py;
rel-33's is runs/rel_33_layout.png): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows, but for a strip of six rows at the foot of the port 1 channel over the
candidate table and the flag store, where their port 1 capture registers stand.

## Targets and results

**The present RTL has no signed-off layout.** The frame-end drain is bounded by the
vertical-blanking table since c6190ff (runs/rel_28.rst), which added about 1,300 cells to the merge.
Its layout is run `rel-33`, `make signoff SIGNOFF_FLAGS=--record` of commit 544faa6 (the flow of the
present main branch, which since differs in documents only) from c6190ff's synthesized netlist, at
fourteen threads. rel-33 ends `SIGNOFF FAIL cuckoo_dpc: 28 passed; failed: slack`: setup at ss in
functional mode misses by 1.037 ns on 32 endpoints of one path, from the merge's list head compare
through the confirmed list's request into the candidate table's port 1 arbiter, which every ECO
reroute lengthened again. Our clock check misses insertion by 0.052 ns (3.192 to 3.552 ns) and meets
skew and the line-store macro offsets; the floorplan and scan targets and the scan shift through
every chain pass. The column rel-26 is the signed-off layout of the RTL before the bounded drain
(commit d9b4b47, runs/rel_25.rst).

- Release 1.4 (tag `release-1.4`, run rel-24) met every target of the table, our clock targets
  too, but its RTL has three faults mended since: a MAP_DATA write that ended in PSLVERR could
  still advance MAP_ADDR, list entries that the last row passed without retiring were left out
  of MISSED_ENTRIES, and (in the mend of the latter, d89856b) the frame-end step outlasted the
  vertical-blanking table.
- Releases 1.0 to 1.3 (tags `release-1.0` to `release-1.3`, runs rel-11, rel-18, rel-19,
  rel-23) are described in runs/rel_22.rst, runs/rel_19.rst, runs/rel_14.rst and runs/rel_8.rst.
- runs/signoff.csv is rel-33's record.
- Setup at ss and hold at ff on the paths through the SRAM macros rest on the release's only
  Liberty view of each shape, typical at 1.8 V and 25 C, with a 10% derate on the macros, so
  they are estimates. On rel-26 the half-cycle reads kept +2.223 ns (line store), +4.791 ns
  (flag store port 1), +3.358 ns (candidate table port 1) and +3.145 ns (static map) at ss, so
  the macro's clock to output after the falling edge could grow from about 0.42 ns to 2.66 ns
  (as timed) before the first of them reaches zero (specification, Half-cycle line-store read);
  `make sram-margin` was not run on rel-33.

| Target | Specification | rel-33 (present RTL) | rel-26 (RTL of d9b4b47) |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | **missed**: setup -1.037 ns in functional mode (32 endpoints, TNS -14.37 ns), +1.547 ns in shift mode; +3.187 ns at tt and +4.501 ns at ff | met: +0.308 ns functional, +0.867 ns shift; +3.398 ns tt, +4.413 ns ff |
| Hold, every corner and mode | no violation | +0.035 ns worst (ff) | +0.061 ns |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist (bench and gate-level `workload`) | 4.0000 |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | 16 |
| Starting utilization | 45% within one point | 45.3% (floorplan check) | 45.2% |
| Cells | about 35,000 planned; sign-off's size check allows 52,500 | 38,040 synthesized (sign-off's count), 49,490 placed at the end | 36,657 and 47,560 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | the same |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | the same |
| pclk insertion delay | at most 3.5 ns | **missed**: 3.192 to 3.552 ns routed (own script); sign-off mean 3.211 ns | missed: 3.107 to 3.713 ns |
| pclk skew | at most 0.6 ns | met: 0.360 ns (own script), 0.346 ns (sign-off) | missed: 0.606 ns |
| Line-store macro clocks | within 0.2 ns of their capture registers | met: worst 0.163 ns | met: 0.155 ns |
| Clock-pin slew, port-register spread | sign-off's bars | 129.9 ps at tt, port skew 0.186 ns | 129.6 ps, 0.140 ns |
| Static IR drop per rail | at most 3% | 0.347% (6.25 mV), 152.6 mW | 0.353%, 152.5 mW |
| Global-route overflow | none | **missed**: 167 overflowed tracks on the first global route | none on any global route |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without opens or faults | clean |
| Antenna | clean | clean | clean |
| Slew and capacitance | sign-off's limits | met at every corner | met |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage, lines and branches | 90% each | 99.7%, 98.8% | 99.7%, 99.0% |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gave 36,397 cells (44,988 with plain flops and a multiplexer each), 36,657 with the merge's
frame-end drain of d9b4b47, and 38,040 with the bounded drain and its tail search (c6190ff). The
final layout of rel-33 holds 49,490 placed cells with taps, port and repair buffers, the clock
tree and antenna diodes. The outline was sized for 45% at the earlier count, and the placeable
area was cut by keep-outs over the hot spots to hold 45% (specification, Floorplan).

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

The layout of the present RTL is run rel-33, of commit 544faa6 (runs/rel_28.rst). It is not
signed off: SIGNOFF FAIL with 28 checks passing and slack failing (setup -1.037 ns at ss in
functional mode), and our clock check misses insertion by 0.052 ns; our floorplan and scan checks
pass on it. The last signed-off layout is run rel-26, of commit d9b4b47, whose RTL has the
frame-end step that outlasts the vertical-blanking table. Release 1.4 (tag `release-1.4`, run
rel-24) stays the last release. signoff/pending has no row.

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
- On rel-33, the layout of the present RTL: hold at every corner and mode, setup in shift mode
  and at tt and ff, slew, capacitance, antenna, routing, DRC and LVS, power and IR drop, the
  clock-pin slew and port skew, pclk skew and the line-store macro offsets, the bench and the
  gate-level runs, mutants and coverage; starting utilization 45.3% and the scan targets (our
  floorplan check on its global placement; CI's own check on its placement of the same flow).
- The size target of the specification (35,000 cells, 52,500 allowed): 38,049 synthesized on
  c6190ff.

Open:

- A signed-off layout of the present RTL (runs/rel_28.rst). rel-33 misses setup at ss by
  1.037 ns on the path from the merge's list head compare through the confirmed list's request
  into the candidate table's port 1 arbiter: the round 1 repair estimated +0.102 ns, and the
  reroutes left -0.852 ns after round 1 and -0.985 ns after round 2. Placed from scratch, the
  new netlist had put the confirmation unit's old-list FIFO in the east strip (rel-28: -1.77 ns
  after the global-route repair); rel-33's placement starts from rel-26's registers, and its
  first global route still overflowed 167 tracks.
- pclk insertion on rel-33: 3.192 to 3.552 ns against 3.5 ns, latest the frame sequencer's
  count bank. Skew (0.360 ns) and the line-store macro offsets (0.163 ns) are met. The tree step
  now gives far gate-copy leaves copies of their own (target 3.397 ns on placement estimates
  against rel-26's 3.613 ns).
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
