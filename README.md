# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-6b` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey. The channels between
the macros hold no rows.

## Targets and results

Nothing is signed off, and release 1.0 is not named. Figures come from the runs named in the
last column; runs/index.rst lists every run with its commit. The flow files of the last commit
differ from those of de80eeb, where rel-6 and rel-6b ran, only by the CHANNEL_CUTS setting (whose
default keeps de80eeb's floorplan), the probe script that reads it and flow/liberty_ranges.py.

- `rel-6` is `make signoff` of commit de80eeb (started at d53a9ce and taken on as each stop was
  fixed, runs/rel_6.rst): uncapped, its detailed route ended at 0 violations after 8 iterations
  in 17.5 minutes. Its ECO repair then upsized 824 cells, and the reroute of the 974 nets it
  touched had not converged (1,928 violations after iteration 14) when it was stopped by hand,
  so that a sign-off could still run in the session.
- `rel-6b` is a debug run: rel-6's converged route through the ECO with `ECO_REPAIR=0` (no
  timing or electrical repair; its antenna diode rounds ran), then the whole sign-off, in a copy
  of rel-6's build folder at the same commit, on seven threads. It ended SIGNOFF FAIL with 24
  checks passing, routing and DRC passing though their pending rows were still in place, and
  record failing on the old runs/signoff.csv; antenna, slack and electrical are open. With those
  two rows removed, `signoff run --record` on the same files ended SIGNOFF OPEN: 26 checks pass,
  and antenna, slack and electrical are open on their pending rows (run rel-6b-record, which
  renewed runs/signoff.csv).

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | missed: setup -2.168 ns in functional mode (701 endpoints, the candidate table's port 1 read paths) with the ECO repair off; shift mode +1.103 ns; met at tt and ff | rel-6b |
| Hold, every corner and mode | no violation | +0.036 ns worst (ff, functional) | rel-6b |
| Pixels per clock, sustained | at least 4 | 4.0000 on the RTL and on the final netlist | bench `workload` (fix1), gate-level `workload` (rel-6b) |
| Latency beyond one line period | exactly 16 clocks | 16 on the RTL and on the final netlist | bench `workload` (fix1), gate-level `workload` (rel-6b) |
| Starting utilization | 45% within one point | 45.1% | rel-6 |
| Cells | about 35,000 planned (an estimate) | 36,397 synthesized, 48,090 placed at the end | rel-6b |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-6b, macro-list |
| Die | 1.4:1, at most 4,190,100 um2 | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-6b |
| pclk insertion delay | at most 3.5 ns | missed by 8 ps: 3.012 to 3.508 ns routed (own script); sign-off mean 3.107 ns | rel-6b |
| pclk skew | at most 0.6 ns | 0.496 ns (own script), 0.446 ns (sign-off) | rel-6b |
| Line-store macro clocks | within 0.2 ns of their capture registers | met, worst 0.189 ns | rel-6b |
| Clock-pin slew, port-register spread | sign-off's bars | 128.7 ps at tt, port skew 0.150 ns | rel-6b |
| Static IR drop per rail | at most 3% | 0.349% (6.29 mV), 151.8 mW | rel-6b |
| Routing, DRC, LVS | clean | clean: 0 router violations, 0 DRC markers, LVS without shorts, opens or wires inside macros | rel-6b |
| Antenna | clean | open: 7 nets into line-store macro pins | rel-6b |
| Slew and capacitance | sign-off's limits | open with the ECO repair off: 1,296 slew and 54 capacitance misses at ss | rel-6b |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20; three survivors proved equivalent, one allowed by the interface | fix1, formal1 |
| Coverage, lines and branches | 90% each | 99.3%, 98.4% | fix1, rel-6b |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros. At 32 entries, the smallest accepted depth, with the insert-buffer store split into four
interleaved banks, and with every register that has a load enable on the kit's enable scan flop,
it gives 36,397 cells (44,988 with plain flops and a multiplexer each). The final layout holds
48,090 placed cells with taps, port and repair buffers, the clock tree and antenna diodes. The outline was sized for 45% at the earlier
count, and the placeable area was cut by keep-outs over the hot spots to hold 45% (specification,
Floorplan).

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
of its inputs changes. The main detailed route converges uncapped (runs/rel_6.rst); the ECO's reroute after a large repair did not, in rel-6. `DROUTE_END_ITER`
caps it and `ECO_REPAIR=0` leaves the ECO's timing and electrical repair out; both are for
debugging and are not part of a sign-off run.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- doc/verification.rst: the testbench, its runs, mutants and coverage.
- runs/: the table of runs and a record of each run that decided something.

## Status

Nothing is signed off. Release 1.0 is not named: no `make signoff` of one commit has yet ended
with the ECO repair on a converged route, and slack, electrical, antenna and the pclk insertion
target are open. Each open item has a row in signoff/pending with its best figure.

The RTL was frozen at commit cf34491 and changed once since, at f24c36e, for a fault that a new
bench case found (specification, Status). Since commit 96c3cb5, synthesis maps registers with a
load enable to the kit's enable flop; the RTL is unchanged by it.

Closed, with their runs:

- Full RTL and bench, the bench figures above, mutants and coverage in CI, and the formal proofs
  of the three equivalent survivors in CI (tests/formal). The fourth survivor writes a map word
  that the interface lets be written or not. Two of the three untested races and the blanking
  case have directed tests; the third (a frame end latched during an idle transfer) needs
  traffic that breaks the blanking rules and has none (Verification, Known misses).
- Routing. Three causes were found and fixed: the insert-buffer store's hold multiplexers
  (registers now on the kit's enable scan flop), met4 straps that closed tracks at a third of
  the pitch the drop needs, and repair buffers legalized into the channels between macros
  (those channels hold no rows now). Global-route overflow fell from 10,486 on the rel-1
  floorplan to 87, and the detailed route of rel-5 and of rel-6 ended at 0 violations in 15 and
  17.5 minutes, uncapped (runs/routing_capacity.rst, runs/rel_5.rst, runs/rel_6.rst). On rel-6b
  sign-off's routing, DRC and LVS checks pass.
- Hand-off views from `make views` (LEF, Liberty at ss, tt and ff each from its own session, SDC
  for both modes, netlists with and without supplies, SPEF at three RC corners, GDS), written
  from rel-6b; generated pin-order tables and the integration notes (doc/interface.rst); the
  macro-list proof (runs/macro_list.rst).

Open, each in signoff/pending with its figure:

- Setup and electrical. The candidate table's port 1 read is a half-cycle path from the falling
  edge, and its pins face the port 1 channel, which holds no rows since rel-6: the capture
  registers sit in band 2, about 1.2 mm of route round the table, behind a chain of small
  repeaters. rel-6b misses setup by 2.168 ns on 701 endpoints with the ECO repair off. rel-6's
  repair brought its own estimate to -2.633 ns on 23 endpoints, and its reroute did not converge.
  An experiment that keeps the port 1 channel's rows (CHANNEL_CUTS=gaps, run rel-7, stopped at
  global route) overflowed 121 tracks; its timing was not reached.
- Antenna: 7 nets into line-store macro pins after two diode rounds.
- pclk insertion: 3.508 ns against 3.5 ns on rel-6b's extracted wires; skew 0.496 ns and the
  line-store macro offsets are met.
- Release 1.0, which needs a `make signoff` of the release commit that ends its ECO and its
  sign-off with every class closed or pending after three attempts.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
