# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-11` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows, but for a strip of six rows at the foot of the port 1 channel over the
candidate table and the flag store, where their port 1 capture registers stand.

## Targets and results

Release 1.0 is the commit tagged `release-1.0`, and its figures come from run `rel-11`. **The block is not signed off**: setup at the slow corner misses by 0.555 ns on 7
endpoints, 436 slew and 16 capacitance limits are missed, and our own clock check misses its
insertion and macro-offset targets. Each of these classes stays open after three attempts, in
signoff/pending with its figure and what limits it. Everything else that sign-off checks passes
on rel-11: routing, DRC, LVS, antenna, parasitics, power, IR drop, hold, structure, crossings,
equivalence, the bench, the gate-level runs, mutants and coverage.

- `rel-11` is `make signoff SIGNOFF_FLAGS=--record` of commit 8482a69, uncapped, with the ECO's
  two repair and reroute rounds, at seven threads. Its build folder started with rel-10's
  synthesis, floorplan and placement (the same commit content for those stages, by their
  stamps; rel-10 was a clean checkout of 949b76a), and every stage from the clock tree on ran
  anew. The flow files of the release commit are those of 8482a69: the commits after it change
  documents, records and pending rows, and two flow changes that were tried and reverted (a
  second repair after the antenna diodes, rel-12; larger ECO margins, rel-13).
- `rel-11-record` is `signoff run --record` on rel-11's files with the pending rows renewed from
  rel-11; it ended SIGNOFF OPEN, with 27 checks passing and slack and electrical open on their
  pending rows, and renewed runs/signoff.csv.
- runs/rel_8.rst holds the runs after rel-7: what rel-6b left, the fixes, and rel-6c, rel-8a to
  rel-8d, rel-9, rel-10, rel-11, rel-12 and rel-13.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | missed: setup -0.555 ns in functional mode on 7 endpoints into the merge's list_slots (TNS -2.199 ns); shift mode +1.912 ns; met at tt (+3.511 ns) and ff (+4.263 ns) | rel-11 |
| Hold, every corner and mode | no violation | +0.010 ns worst (ff, both modes) | rel-11 |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-11) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | bench `workload`, gate-level `workload` (rel-11) |
| Starting utilization | 45% within one point | 45.1% | rel-11 (floorplan check) |
| Cells | about 35,000 planned (an estimate) | 36,397 synthesized, 47,626 placed at the end | rel-11 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-11, macro-list |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-11 |
| pclk insertion delay | at most 3.5 ns | missed: 3.178 to 3.633 ns routed (own script); sign-off mean 3.235 ns | rel-11 |
| pclk skew | at most 0.6 ns | 0.455 ns (own script), 0.426 ns (sign-off) | rel-11 |
| Line-store macro clocks | within 0.2 ns of their capture registers | missed on two: bank0_m2 +0.273 ns, bank1_m0 -0.201 ns | rel-11 |
| Clock-pin slew, port-register spread | sign-off's bars | 128.6 ps at tt, port skew 0.194 ns | rel-11 |
| Static IR drop per rail | at most 3% | 0.344% (6.20 mV), 152.0 mW | rel-11 |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without shorts, opens or wires inside macros | rel-11 |
| Antenna | clean | clean | rel-11 |
| Slew and capacitance | sign-off's limits | missed: 436 slew and 16 capacitance limits at ss (70 and 7 at tt) | rel-11 |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20; three survivors proved equivalent, one allowed by the interface | rel-11, formal1 |
| Coverage, lines and branches | 90% each | 99.3%, 98.4% | rel-11 |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gives 36,397 cells (44,988 with plain flops and a multiplexer each). The final layout holds
47,626 placed cells with taps, port and repair buffers, the clock tree and antenna diodes. The
outline was sized for 45% at the earlier count, and the placeable area was cut by keep-outs over
the hot spots to hold 45% (specification, Floorplan).

## Using it

The tools come with the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and is required.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, mutants and coverage through `signoff run --only lock,design,bench,mutants,coverage`,
the four-state reset simulation in Icarus, the ten formal proof tasks of tests/formal (four of
them must fail on a broken copy), the flow through global placement with its floorplan
and scan check, and `signoff run --early` on the placed database, and ends with a count line.

`make signoff` builds the block from synthesis to GDS and runs `signoff run signoff/cuckoo_dpc.toml`
and our own checks: the clock tree (tests/clock), the floorplan and scan targets
(tests/floorplan) and a shift through every scan chain of the final netlist (tests/scan). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make final` and `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). Every
stage saves a database under `build/flow/` or `build/backend/` and reruns only when the content
of its inputs changes. The detailed route runs uncapped and converges (rel-11: 0 violations
after 8 iterations in 20 minutes). The ECO then runs two rounds, each a repair, a list of the
nets whose wires lie under the cells it moved (flow/eco_conflicts.py) and a reroute of those
nets and the ones it changed, and adds diodes where the antenna check asks. `DROUTE_END_ITER`
caps the routers and `ECO_REPAIR=0` leaves the ECO's timing and electrical repair out; both are
for debugging and are not part of a sign-off run.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- doc/verification.rst: the testbench, its runs, mutants and coverage.
- runs/: the table of runs and a record of each run that decided something.

## Status

Release 1.0 is named (tag `release-1.0`) on run rel-11, and the block is **not signed off**:
three classes stay open after three attempts each, with their rows in signoff/pending.

The RTL was frozen at commit cf34491 and changed once since, at f24c36e, for a fault that a new
bench case found (specification, Status). A later change (76f305e, the static
map's unused port 1 clock tied off) was reverted at 949b76a: its new netlist placed worse
(run rel-9), and the release keeps the frozen RTL. Since commit 96c3cb5, synthesis maps
registers with a load enable to the kit's enable flop; the RTL is unchanged by it.

Closed, with their runs:

- Full RTL and bench, the bench figures above, mutants and coverage in CI, and the formal proofs
  of the three equivalent survivors in CI (tests/formal). The fourth survivor writes a map word
  that the interface lets be written or not. Two of the three untested races and the blanking
  case have directed tests; the third (a frame end latched during an idle transfer) needs
  traffic that breaks the blanking rules and has none (Verification, Known misses).
- Routing, DRC, LVS and antenna on rel-11: the detailed route and both ECO rounds end at 0
  violations, sign-off's routing, DRC and LVS pass without an open or short, and no net breaks an
  antenna rule (rel-6b: 7). The port 1 reads of the candidate table and flag store are captured
  in a strip of rows over their pins, which removed rel-6b's 2.168 ns miss on that half-cycle
  path; the ECO's reroute converges since the nets under the cells it moves lose their wires too
  (rel-6's did not).
- Hold at every corner in both modes, power, IR drop, port budgets and the clock-pin slew.
- Hand-off views from `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC
  for both modes, netlists with and without supplies, SPEF at three RC corners, GDS), written
  from rel-11; generated pin-order tables and the integration notes (doc/interface.rst); the
  macro-list proof (runs/macro_list.rst).

Open, each in signoff/pending with its figure, after three attempts:

- Setup: -0.555 ns on 7 endpoints, all into the merge's list_slots through the merge's and the
  confirmation unit's logic and back. Each ECO reroute gave back 0.37 to 0.86 ns of what its
  repair had estimated on that path (rel-8a, rel-8d, rel-11); attempts: rel-6, rel-8a, rel-11.
- Electrical: 436 slew and 16 capacitance misses at ss. The ECO's repair runs before its
  reroute and its diode rounds, which add wire and load again; on rel-8a the worst misses were
  on nets with antenna diodes, and one line-store read net ran 850 um of wire to a load 44 um
  from its pin. Attempts: rel-6, rel-8a, rel-11.
- Our clock check: pclk insertion 3.633 ns against 3.5 ns, and two line-store macros 0.273 and
  0.201 ns off their capture registers; skew (0.455 ns) is met.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
