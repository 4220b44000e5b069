# Cuckoo-DPC

Cuckoo-DPC is the defect-pixel and cluster correction engine of an industrial sensor companion
chip. It takes four 12-bit monochrome pixels per clock on an AXI4-Stream video port at 81 MHz,
flags pixels listed in a factory map or confirmed over several frames, detects new outliers in a
3x3 window, and replaces every flagged pixel with the median of its unflagged neighbours. The line
store uses six 512x32 SRAM macros of the installed sky130 release, banked by beat address, beside
a 1024x8 flag store, a 512x32 static map and a 512x32 candidate table. The block is hardened flat
as `cuckoo_dpc` on sky130_fd_sc_hd cells.

![Placed cuckoo_dpc: nine SRAM macros, band 1 with the four lanes (orange) and the window, band 2 with the input, merge and confirmation](doc/layout.png)

The picture is the detailed placement of run `trial-place-3` (flow/layout_picture.py): macros
dark, lanes orange, window yellow, line-store control red, merge blue, confirmation green, frame
sequencer purple, APB registers pink, input cyan.

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists every run with its
commit. Nothing is signed off yet: the block has not been through a whole `signoff run` at
routed level, and the open items are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| pclk period, ss_100C_1v60, 5% OCV | 12.35 ns | WNS +0.002 ns after placement, ideal clock | trial-place-3 |
| Pixels per clock, sustained | at least 4 | 4.0000 | bench `workload` |
| Latency beyond one line period | exactly 16 clocks | 16 | bench `workload` |
| Starting utilization | 45% | 45.1% | trial-place-3 |
| Planned cells | about 35,000 | 44,888 synthesized (see below) | trial-place-3 |
| Macros | nine, release shapes only | 8 x 32x512, 1 x 8x1024 | synthesis |
| Die | 1.4:1, long side east-west | 2,349.2 x 1,678.0 um | trial-place-3 |
| pclk insertion delay and skew | at most 3.5 ns and 0.6 ns | 3.66 to 4.99 ns, skew 1.32 ns (missed; own script, placement parasitics) | bk-3 |
| Setup and hold on the routed layout | no violation | setup -5.155 ns, hold -0.360 ns at ss (unfinished route) | bk-3 routed |
| Static IR drop per rail | at most 3% | 0.34% (on an unfinished route) | bk-3 routed |
| Mutants, all and control | 85% and 70% | 26 of 30, 17 of 20 | CI run of fcf3bf7 |
| Coverage, lines and branches | 90% each | 98.9%, 98.1% | CI run of fcf3bf7 |

The first synthesis, at the planned 40 insert-buffer entries, gave 50,263 cells with nine
macros: confirmation 17,331 (most of it the insert buffer), merge 7,235, each lane about 3,720,
frame sequencer 3,711, APB registers 2,164, window 1,770, line store 1,671, input 1,046, output
431. We set the insert buffer to 32 entries, its smallest accepted depth and the nearest the
design comes to the planned 35,000 cells without cutting function. That gave 48,286 cells
(confirmation 15,415). Global routing then showed the insert-buffer store as the main source of
overflow, so its store was split into four interleaved banks, which gave 44,888 cells
(confirmation 11,580); the outline was sized again for 45%.

## Using it

The tools come with the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and is required.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, mutants and coverage through `signoff run --only lock,design,bench,mutants,coverage`,
the four-state reset simulation in Icarus, the flow through global placement with its floorplan
and scan check, and `signoff run --early` on the placed database, and ends with a count line.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make views` and `make signoff`. Every stage saves a database under
`build/flow/` or `build/backend/` and reruns only when the content of its inputs changes.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking, sizes and margins.
- doc/interface.rst: ports, registers and what is seen at them, with integration notes.
- doc/design_review.rst: the plan review table and the runs that cover each finding.
- runs/: the table of runs and a record of each run that decided something.

## Status

The RTL is frozen at commit cf34491 (see the specification's Status section). Closed: the trial
netlist, with the full RTL and bench, the figures above, mutants and coverage in CI, and placement
at 12.35 ns within the period at the slow corner. Open, with their figures in runs/:

- Clock tree. The tree of run bk-3 gives pclk insertion delays of 3.66 to 4.99 ns and a skew
  of 1.32 ns over all registers, against 3.5 ns and 0.6 ns (tests/clock/check_clock_tree.tcl,
  placement parasitics); the line-store macros are within 0.13 ns of their capture registers.
  The gated branches of each lane, the window and the insert buffer spread over a band, so each
  needs die-wide levels of its own (records cts_stock_tree and bk_3).
- Routing. Global route of the tree-built trial-place-3 ends with 38,255 overflowed tracks,
  most of them on met1 and met2 at the lower-left corner and in band 2 (run bk-3). Detailed
  routing of that placement ended at 287,659 router violations after three iterations; its
  GDS was judged by `signoff run` in parts (record signoff_bk3): constraints, exceptions,
  power (150.5 mW) and IR drop (0.34%) pass, while routing, antenna, slack, clocks,
  electrical, DRC and LVS fail on the unfinished route. Nothing is signed off.
  signoff/pending lists the open items with their figures. On the global-routed database of
  bk-3 the sign-off checks size, structure, placement, grid, macros, crossings, equiv,
  rtl and gatesim pass.

Flat timing across a hierarchy does not apply: the block is hardened flat as one level.
