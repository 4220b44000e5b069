# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Routed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes and the window, band 2 with the merge, confirmation, input, frame sequencer and registers](doc/layout.png)

The picture is the final layout of run `rel-1` (flow/layout_picture.py): macros dark, lanes
orange, window yellow, line-store control red, merge blue, confirmation green, frame sequencer
purple, APB registers pink, input cyan, clock tree and repair cells grey.

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists every run with its
commit. Run `rel-1` is `make signoff` of commit e63ce60 from a clean build folder, with the
detailed router capped at iteration 3 and the ECO repair left out (runs/rel_1.rst). Nothing is
signed off: sign-off ended with SIGNOFF FAIL, with routing, antenna, DRC, LVS, slack and
electrical open on the unfinished route, and every open item is in signoff/pending with its
figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | setup -0.830 ns on the unfinished route (287 endpoints); met at tt and ff; shift mode met | rel-1 |
| Hold, every corner and mode | no violation | +0.051 ns worst (ff) | rel-1 |
| Pixels per clock, sustained | at least 4 | 4.0000 | bench `workload`, rel-1 |
| Latency beyond one line period | exactly 16 clocks | 16 | bench `workload`, rel-1 |
| Starting utilization | 45% | 44.9% | trial-place-4, rel-1 |
| Planned cells | about 35,000 | 44,879 synthesized, 53,384 placed at the end | rel-1 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | rel-1 |
| Die | 1.4:1, long side east-west | 2,422 x 1,730 um, core 2,399.82 x 1,708.16 um | rel-1 |
| pclk insertion delay | at most 3.5 ns | missed: 3.088 to 3.804 ns routed (own script); sign-off mean 3.253 ns | rel-1 |
| pclk skew | at most 0.6 ns | missed: 0.716 ns (own script), 0.682 ns (sign-off) | rel-1 |
| Clock-pin slew, port-register spread | sign-off's bars | 126.7 ps at tt, all port registers within their band | rel-1 |
| Static IR drop per rail | at most 3% | 0.312% (5.6 mV), 149.6 mW | rel-1 |
| Routing, DRC, LVS, antenna | clean | open: 16,949 router violations, 6,435 DRC markers, 775 shorts, 183 antenna nets | rel-1 |
| Mutants, all and control | 85% and 70% | 26 of 30, 17 of 20 | rel-1 |
| Coverage, lines and branches | 90% each | 98.9%, 98.2% | rel-1 |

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
the four-state reset simulation in Icarus, the flow through global placement with its floorplan
and scan check, and `signoff run --early` on the placed database, and ends with a count line.

`make signoff` builds the block from synthesis to GDS and runs `signoff run signoff/cuckoo_dpc.toml`
and our own checks: the clock tree (tests/clock), the floorplan and scan targets
(tests/floorplan) and a shift through every scan chain of the final netlist (tests/scan). Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make final` and `make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). Every
stage saves a database under `build/flow/` or `build/backend/` and reruns only when the content
of its inputs changes. Detailed routing of the present placement does not converge in a session (runs/rel_1.rst);
`DROUTE_END_ITER` caps it, and `ECO_REPAIR=0` leaves an unconverged route out of the ECO repair.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- doc/verification.rst: the testbench, its runs, mutants and coverage.
- runs/: the table of runs and a record of each run that decided something.

## Status

The RTL is frozen at commit cf34491 (see the specification's Status section).

Closed, with their runs:

- The trial netlist: full RTL and bench, the bench figures above, mutants and coverage in CI.
- Floorplan and placement for routability (trial-place-4): global-route overflow from 38,255
  tracks on bk-3 to 974, at a starting utilization of 44.9%.
- The scripted clock tree: sign-off's clock checks pass (slew and port-register spread in both
  modes at every corner), and the line-store macros are placed on the taps of their capture
  registers.
- A first full pass to GDS and a whole `signoff run` in both modes at ss, tt and ff from
  `make signoff` (rel-1). Passing: lock, design, bench, coverage, mutants, goals, size,
  structure, equiv, rtl, crossings, gatesim, placement, macros, grid, power, IR drop, corners,
  parasitics, sdc, constrained, exceptions and clocks. Our own floorplan, scan and scan-shift
  checks pass on it.
- Hand-off views: `make views` wrote the LEF, a Liberty for each corner from its own session,
  the netlist, the SPEF of both RC corners, the SDC and the GDS of rel-1 in 92 s.

Open, each in signoff/pending with its figure:

- Routing. Detailed routing of the present placement converges too slowly: 70,886 violations
  after iteration 0, 25,013 after 3, 9,768 after 8, at 8 to 17 minutes an iteration. 43% of what
  is left sits below the flag store at the east end of band 2 (u_confirm's insert-buffer store)
  and most of the rest in band 1 above the candidate table. The DRC, LVS, antenna, electrical
  and setup misses follow from that unfinished route. The next step is to spread those two
  places, then route without a cap and run the ECO repair. At 44.9% the placer cannot spread
  the bands below a density of 0.51, and global-route probes fall from 8,017 overflowed tracks
  to 2,843 at 38.8% starting utilization (runs/routing_margin.rst), so the 45% target and a
  clean route on met1 to met4 may not both be reachable at this cell count.
- Clock tree on the routed layout: insertion 3.088 to 3.804 ns and skew 0.716 ns by
  tests/clock/check_clock_tree.tcl (sign-off: skew 0.682 ns), against 3.5 ns and 0.6 ns, and the
  column-1 line-store macros 0.36 ns ahead of their capture registers. The tree was balanced on
  placement estimates (3.018 to 3.377 ns, skew 0.359 ns); it has to be balanced on extracted
  wires. The check itself had read the routed database without parasitics until rel-1, which
  is now fixed (runs/rel_1.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
