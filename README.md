# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-34`, the signed-off layout of the present RTL
(flow/layout_picture.py; rel-33's is runs/rel_33_layout.png): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows, but for a strip of six rows at the foot of the port 1 channel over the
candidate table and the flag store, where their port 1 capture registers stand.

## Targets and results

The figures below come from run `rel-34` (runs/rel_34.rst): `make signoff
SIGNOFF_FLAGS=--record` at fourteen threads, from c6190ff's synthesized netlist. It started at
commit d6bba33, and its checkout moved to each later commit before the first stage that the
commit changed, so every stage ran with the files of d9a6254. It ends `SIGNOFF PASS
cuckoo_dpc: 29 passed`, and our clock, floorplan and scan checks and the scan shift through every
chain pass on it. rel-34 is release 1.5 (tag `release-1.5`); runs/signoff.csv is its record. Its
RTL is that of c6190ff, whose frame-end drain is bounded by the vertical-blanking table (runs/rel_28.rst).

- Release 1.4 (tag `release-1.4`, run rel-24) met every target of the table too, but its RTL has
  three faults mended since: a MAP_DATA write that ended in PSLVERR could still advance
  MAP_ADDR, list entries that the last row passed without retiring were left out of
  MISSED_ENTRIES, and (in the mend of the latter, d89856b) the frame-end step outlasted the
  vertical-blanking table. rel-26 (d9b4b47) was signed off but missed our clock targets; rel-33,
  the first layout of c6190ff, missed setup by 1.037 ns and insertion by 0.052 ns.
- Releases 1.0 to 1.3 (tags `release-1.0` to `release-1.3`, runs rel-11, rel-18, rel-19,
  rel-23) are described in runs/rel_22.rst, runs/rel_19.rst, runs/rel_14.rst and runs/rel_8.rst.
- Setup at ss and hold at ff on the paths through the SRAM macros rest on the release's only
  Liberty view of each shape, typical at 1.8 V and 25 C, with a 10% derate on the macros, so
  they are estimates. On rel-34 the half-cycle reads keep +2.960 ns (line store), +4.597 ns
  (flag store port 1), +3.658 ns (candidate table port 1) and +3.715 ns (static map) at ss, so
  the macro's clock to output after the falling edge could grow from about 0.47 ns to 3.43 ns
  (as timed) before the first of them reaches zero (`make sram-margin`; specification,
  Half-cycle line-store read).

| Target | Specification | rel-34 |
|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | met: setup +0.206 ns in functional mode, +0.707 ns in shift mode; +3.303 ns at tt and +4.614 ns at ff |
| Hold, every corner and mode | no violation | +0.043 ns worst (ff) |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist (bench and gate-level `workload`) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist |
| Starting utilization | 45% within one point | 45.3% (floorplan check) |
| Cells | about 35,000 planned; sign-off's size check allows 52,500 | 38,040 synthesized (sign-off's count), 49,193 placed at the end |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um |
| pclk insertion delay | at most 3.5 ns | met: 3.004 to 3.459 ns routed (own script); sign-off mean 3.173 ns |
| pclk skew | at most 0.6 ns | met: 0.455 ns (own script), 0.445 ns (sign-off) |
| Line-store macro clocks | within 0.2 ns of their capture registers | met: worst 0.199 ns |
| Clock-pin slew, port-register spread | sign-off's bars | 144.9 ps at tt, port skew 0.305 ns |
| Static IR drop per rail | at most 3% | 0.345% (6.22 mV), 152.9 mW |
| Global-route overflow | none | **missed**: 227 overflowed tracks on the first global route; the detailed route converged to 0 violations |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without opens or faults |
| Antenna | clean | clean |
| Slew and capacitance | sign-off's limits | met at every corner |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20 |
| Coverage, lines and branches | 90% each | 99.7%, 98.8% |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gave 36,397 cells (44,988 with plain flops and a multiplexer each), 36,657 with the merge's
frame-end drain of d9b4b47, and 38,040 with the bounded drain and its tail search (c6190ff). The
final layout of rel-34 holds 49,193 placed cells with taps, port and repair buffers, the clock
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
`make fix`, `make final` and `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). Every
stage saves a database under `build/flow/` or `build/backend/` and reruns only when the content
of its inputs changes. After the global route, the inner clock nets' guides on met1 and met2 move
up to met3 and met4, and those nets get twice the minimum spacing there (flow/clock_guides.py).
The detailed route runs uncapped and converges (rel-34: 0 violations after six iterations in
30 minutes at fourteen threads). The ECO then runs six rounds.
The first balances pclk again on the routed extraction and the second shortens the chains of the
taps that the first reroute left past 3.45 ns (flow/clock_eco.tcl); the first two each
repair timing and electrical limits on the extracted parasitics, list the nets whose wires lie
under the cells they moved (flow/eco_conflicts.py), route those nets and the ones they changed
again, and add diodes where the antenna check asks. The last four put repeaters on the routes
of the nets still over a slew or capacitance limit or over an antenna ratio after the diodes,
and a buffer at every macro output loaded above 90% of its limit (flow/eco_repeaters.py), and
route them again; a round with nothing to mend changes nothing. A last-violation stage (`make
fix`, build/backend/fix and fix2) then runs two more repair rounds and a repeater round on the
ECO's result, and the final database is read from it.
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

The layout of the present RTL is run rel-34 (runs/rel_34.rst), signed off: SIGNOFF PASS with 29
checks passing, and our clock, floorplan and scan checks and the scan shift pass on it. It is
release 1.5. signoff/pending has no row.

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
  16 and 4.0 pixels a clock (run func2, runs/rel_28.rst, and rel-34's sign-off).
- On rel-34, the layout of the present RTL: setup and hold at ss, tt and ff in both modes, with
  the SRAM paths as estimates on the typical view; slew, capacitance, antenna, routing, DRC and
  LVS; power, IR drop, the clock-pin slew and port skew; pclk insertion and skew and the
  line-store macro offsets (our clock check); starting utilization 45.3% and the scan targets
  (our floorplan check on its global placement; CI's own check on its placement of the same
  flow); the scan shift through all eight chains of the final netlist; hand-off views from
  `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC for both modes,
  netlists with and without supplies, SPEF at three RC corners, GDS), the pin-order tables and
  the integration notes (doc/interface.rst); the macro-list proof (runs/macro_list.rst).
- The size target of the specification (35,000 cells, 52,500 allowed): 38,040 synthesized on
  c6190ff.

Open:

- Global-route overflow: rel-34's first global route overflowed 227 tracks (rel-33: 167, rel-26:
  none). The detailed route converged to 0 violations and sign-off's routing check passes, but
  the target of no overflow is missed. Half of it lies one cell over the top edges of bank 1 and
  the band 2 macros, a third in band 2's corner beside the flag store, where more of the
  insert-buffer store's read logic sits than on rel-26; 100 congestion iterations leave 178 of a
  repeat's 207, so a cure lies in placement and needs a new layout run (runs/rel_34.rst).
- Setup at ss and hold at ff through the SRAM macros rest on the typical SRAM view with a 10%
  derate; no slow or fast view of the installed shapes exists, so these stay estimates.
- Margins on rel-34 are thin: setup +0.206 ns at ss, hold +0.043 ns at ff, insertion 0.041 ns
  under its limit and the worst line-store macro offset 0.001 ns under its limit (0.199 ns of
  0.2 ns). The last two setup misses were mended by the last-violation stage's resizer rounds,
  whose reroutes lost 0.39 ns of each round's estimate (runs/rel_34.rst).
- The routed balance's delay table takes a chain's last cell from cells that drive another
  chain cell, so it misjudges that cell by up to a factor of three; the ECO's tap check and the
  second round's measured candidates stand in for a better table (runs/rel_34.rst).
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
