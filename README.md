# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-4` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey.

## Targets and results

Nothing is signed off, and release 1.0 is not named. Figures come from the runs named in the
last column; runs/index.rst lists every run with its commit. Run `rel-3` is `make signoff` of
commit 861f111 from a clean build folder, uncapped: its detailed route fell to 1,929 violations
by iteration 14 and had not ended when the session did. Run `rel-4` is a debug run of commit
fb34660 on rel-3's placement with the route capped at iteration 8 and the ECO repair left out, so
that every other sign-off check could be read; it ended SIGNOFF FAIL with routing, antenna, DRC,
LVS, slack and electrical open on the unfinished route (runs/rel_3.rst). Each open item is in
signoff/pending with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | setup -0.818 ns on the unfinished route (141 endpoints); met at tt and ff; shift mode met | rel-4 |
| Hold, every corner and mode | no violation | +0.025 ns worst (ff) | rel-4 |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist | bench `workload` (fix1), gate-level `workload` (rel-4) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | bench `workload` (fix1), gate-level `workload` (rel-4) |
| Starting utilization | 45% within one point | 44.8% | rel-3, rel-4 |
| Cells | about 35,000 planned (an estimate) | 44,988 synthesized, 56,041 placed at the end | rel-4 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-4, macro-list |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-4 |
| pclk insertion delay | at most 3.5 ns | missed: 3.242 to 3.815 ns routed (own script); sign-off mean 3.334 ns | rel-4 |
| pclk skew | at most 0.6 ns | 0.572 ns (own script), 0.494 ns (sign-off) | rel-4 |
| Line-store macro clocks | within 0.2 ns of their capture registers | met, worst 0.147 ns | rel-4 |
| Clock-pin slew, port-register spread | sign-off's bars | 129.6 ps at tt, all port registers within their band | rel-4 |
| Static IR drop per rail | at most 3% | 0.290% (5.23 mV), 150.2 mW | rel-4 |
| Routing, DRC, LVS, antenna | clean | open: 5,437 router violations, 2,501 DRC markers, 27 shorts, 2,119 wires inside macro outlines, 115 antenna nets | rel-4 |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20; three survivors proved equivalent, one allowed by the interface | fix1, formal1 |
| Coverage, lines and branches | 90% each | 99.3%, 98.4% | fix1 |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, and with the insert-buffer store split into
four interleaved banks, it gives 44,879 cells: confirmation 11,580, merge 7,461, each lane about
3,712, frame sequencer 3,711, APB registers 2,355, window 1,764, line store 1,671, input 1,045,
output 431. Placement repair, the clock tree and timing repair add about 8,500 cells. The outline
was sized for 45% at that count, and widened for routing with strips and channels that are not
placeable (specification, Floorplan).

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
of its inputs changes. Detailed routing of the present placement does not converge in a session
(runs/rel_3.rst). `DROUTE_END_ITER` caps it and `ECO_REPAIR=0` leaves an unconverged route out of
the ECO repair; both are for debugging and are not part of a sign-off run.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- doc/verification.rst: the testbench, its runs, mutants and coverage.
- runs/: the table of runs and a record of each run that decided something.

## Status

Nothing is signed off. Release 1.0 is not named: the routing class is still open after three
floorplans, and with it DRC, LVS, antenna, electrical and setup; the pclk insertion target is
missed as well. Each open item has a row in signoff/pending with its best figure.

The RTL was frozen at commit cf34491 and changed once since, at f24c36e, for a fault that a new
bench case found (a second short frame-end step after a start of frame in a step's last busy
cycle; specification, Status).

Closed, with their runs:

- Full RTL and bench, the bench figures above, mutants and coverage in CI. Of the four drawn
  mutants that survive, three are proved equivalent by formal proofs in every interface mode
  (tests/formal, run formal1), and the fourth writes a map word that the interface lets be
  written or not. Two of the three untested races and the blanking case have directed tests; the
  third (a frame end latched during an idle transfer) needs traffic that breaks the blanking rules
  and has none (Verification, Known misses).
- The floorplan for routing at 45% (runs/routing_reserve.rst): routing obstructions over every
  macro with windows at its pins, channels sized for the nets that cross them, band 1 at 58% of
  the bands' height, band 2 30 um higher below the map and table, and keep-outs over the hot
  spots. Global-route overflow at the adjustments that the router can fill fell from 10,847 to
  2,050 at global placement and to 3,000 in the flow (rel-3), and the router's violations after
  iteration 3 from 25,013 (rel-1) to 7,601 (rel-3).
- Hand-off views from `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC
  for both modes, netlists with and without supplies, SPEF at three RC corners, GDS), generated
  pin-order tables and the integration notes (doc/interface.rst), and the macro-list proof
  (runs/macro_list.rst).

Open, each in signoff/pending with its figure:

- Routing. The detailed router of rel-3, uncapped, fell to 2,862 violations by iteration 10 and
  to 1,929 by iteration 14, at 6 to 10 minutes an iteration; it did not end in the session
  (runs/rel_3.rst). What is left
  is shorts round u_confirm's insert-buffer store, which the placer puts at the bottom of the
  pocket east of the flag store whatever the keep-outs round it, and in band 1 where the window's
  neighbour bus runs. A region or a fixed array for the store made it worse
  (runs/routing_reserve.rst). DRC, LVS, antenna, electrical and setup follow from the unfinished
  route.
- pclk insertion: 3.242 to 3.815 ns on rel-4's extracted wires against 3.5 ns. Skew (0.572 ns)
  and the line-store macro offsets are met. This tree's trunk stages set about 3.3 ns on global
  routes, and the latest pin is the flag store's port 1 clock (runs/clock_routed.rst).
- Release 1.0: it needs a `make signoff` of the release commit that ends its route, which no run
  has done.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
