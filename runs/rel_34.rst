Run rel-34: the layout of the bounded frame-end drain
=====================================================

rel-34 is the layout of the RTL of c6190ff (the frame-end drain bounded by the vertical-blanking
table, runs/rel_28.rst) after the flow changes below, which answer the two misses of rel-33: setup
at ss on the confirmed list's request into the candidate table's port 1 arbiter, and the pclk
insertion delay. Slack is at ss_100C_1v60 unless stated; hold is at ff. It is ``make signoff
SIGNOFF_FLAGS=--record`` at fourteen threads, 23:08 to 03:18 UTC, from a build folder under
/var/cache that started from rel-33's synthesized netlist and floorplan (their stamps matched).
It started at d6bba33; its checkout moved to 60f38f7 (and the run started again, from the
detailed placement), to 5c730e6 and 435faa1 before the ECO, and to a45e884 and d9a6254 after it,
each before the first stage that the commit changed, so every stage ran with the files of
d9a6254. Beside it ran the probes below, a CI clone and the views.

What rel-33 showed
------------------

- The setup path ran from ``u_merge/beat_valid`` through the list head compare and the confirmed
  list's request to ``u_confirm/table_addr1[5]``. On the final layout the arbiter's pointer
  registers (``old_pointer``, ``list_pointer``, ``last_old``) stood at x = 2,069 to 2,123 um, in
  the east strip beside the old-list compare, while the table's address registers stood at its
  pins at x = 1,516 um and the merge's list logic at x = 712 to 731 um. In rel-26's placement,
  the seed's source, the pointers stood at x = 1,479 to 1,590 um beside the address registers;
  the incremental placement had moved them. With a seed, the registers set by rule (capture,
  launch and pull registers) were set only after that placement, so the address registers went
  back to the pins while their arbiter logic stayed 560 um east of them.
- The clock: on sign-off's extraction five taps ended past 3.5 ns (3.502 to 3.567 ns). A repeat
  of rel-33's first ECO round alone on its routed database (probe, one thread) showed why:

  - tap32 (279 registers of the frame sequencer's count bank) was 0.21 ns early and got a
    clkbuf_4, which the delay table takes as 0.20 ns; behind its branch's 0.44 ns slew it cost
    0.34 ns and took the tap from 3.230 to 3.567 ns. The table is measured on chain cells that
    drive another chain cell, and a clkbuf_4 always ends its chain, so its entry is never
    measured.
  - Of the 167 taps that the routed balance left alone, most moved by 0.01 to 0.03 ns between
    its measurement and sign-off, but the nine register taps of ``pclk_branch_1`` came 0.06 to
    0.16 ns later (tap2 3.385 to 3.539 ns). The balance had rebuilt two macro feeds on that
    branch whole although their new chains began with their old first cells; the branch net
    lost its pins, was routed again, and got six antenna diodes.

Flow changes
------------

- d6bba33, placement (flow/global_place.tcl): with a seed, the capture, launch and
  pull registers are set before the incremental placement and held through it, and SEED_HOLD
  (flow/config.mk) holds the arbiter's registers (``old_pointer``, ``list_pointer``,
  ``last_old``, ``old_slots``, 23 cells) at their seeded places.
- d6bba33, routed balance (flow/clock_eco.tcl, flow/clock_procs.tcl): no tap is planned past
  3.45 ns at its latest sink, a tap past it is brought back, and every rebuilt tap is measured
  again after the change; one that then ends past 3.45 ns, later than before, gets its old
  chain. On the repeat of rel-33's first round this restored four chains, tap32's among them.
- 60f38f7: a rebuilt chain keeps the cells that the new chain begins with alike, so the branch
  net keeps its pins and its wires.
- 5c730e6: the check's variable ``before`` had overwritten the ECO round's own list of cell
  masters, so every cell counted as changed (66,229 against 304 on the repeat); its names are
  now its own.
- 435faa1, second ECO round: every tap past 3.45 ns on the first round's rerouted extraction
  tries candidate chains, those that keep the longest part of its present chain first, each
  measured after the change, until it ends within 0.30 ns below the cap. A repeat of this round
  on rel-33's final database brought 15 of its 18 taps past the cap within that window (tap2
  3.535 to 3.197 ns); three kept chains past it, since every candidate ended them too early.
- a45e884 and d9a6254, last-violation stage (flow/backend.mk, ``make fix``): three more rounds
  on the ECO's result in build/backend/fix and fix2, where the result before each stands as the
  routed database. Rounds 0 and 0.5 repeat the first round's steps with the second round's clock
  step (extraction, taps past the cap, setup and hold repair, reroute), round 9 a repeater
  round's. The final database is read from it. a45e884 had round 0 and round 9 alone;
  d9a6254 added round 0.5 after that first try (below).

Probes
------

- Repeats of rel-33's first and second ECO rounds on its routed and final databases (one thread,
  in scratch folders, each with the flow change it tested), whose figures are quoted above and
  in the commit messages of d6bba33, 5c730e6 and 435faa1.
- p5: the placement of rel-34 without SEED_HOLD (anchors before the placement only), at four
  threads beside rel-34, as a fallback in case rel-34's held registers did harm. It was stopped
  in its tree step once rel-34's global route had come to -0.217 ns, and gave no figure.

Stages
------

- Global placement: seeded, 8,051 cells at rel-26's places, 23 held; converged after 1,310
  iterations at 2.10 m of the placer's HPWL (rel-33: 2.08 m).
- Detailed placement: +0.104 ns on placement estimates, 2,362 buffers from the electrical repair
  (rel-33: +0.067 ns, 2,359).
- Tree: target 3.365 ns on placement estimates (rel-33: 3.397 ns), 250 pclk taps and 198 gate
  copies. After the post-tree repair: +0.102 ns, worst path from ``u_output/det_beat`` into the
  confirmation unit's old-list store.
- Global route: 227 overflowed tracks on the first route (rel-33: 167), 4.50 m of wire. The
  balance on the global routes ended at 3.607 to 3.867 ns, skew 0.260 ns; its target was set by
  the frame sequencer's bank clock copies, 0.53 ns later than on rel-33's global routes
  (median over its nine taps). The stage took 23 minutes::

      global route           WNS   -5.628 ns  TNS  -3094.433 ns  hold WNS  -0.149 ns
      clock balance          WNS   -5.029 ns  TNS  -3350.655 ns  hold WNS  -0.015 ns
      global route repair    WNS   -0.152 ns  TNS     -9.001 ns  hold WNS  -0.054 ns
      antenna repair         WNS   -0.217 ns  TNS    -20.238 ns  hold WNS  -0.093 ns

  (rel-33 after the antenna repair: -0.747 ns.)
- Detailed route: 0 violations after six iterations (0th to 5th) in 30 minutes (rel-33: ten,
  0th to 9th, in 28 minutes).
- ECO, six rounds::

      routed                 WNS   -0.590 ns  TNS    -68.290 ns  hold WNS  -0.410 ns
      round 1 repaired, estimated WNS    0.301 ns  TNS      0.000 ns  hold WNS   0.055 ns
      after round 1          WNS    0.038 ns  TNS      0.000 ns  hold WNS   0.055 ns
      round 2 repaired, estimated WNS    0.301 ns  TNS      0.000 ns  hold WNS   0.058 ns
      after round 2          WNS   -0.055 ns  TNS     -0.490 ns  hold WNS   0.049 ns
      after round 3          WNS   -0.136 ns  TNS     -0.568 ns  hold WNS   0.053 ns
      after round 6          WNS   -0.147 ns  TNS     -0.682 ns  hold WNS   0.054 ns

  The arbiter path of rel-33 no longer appears. The first round measured the taps at 2.977 to
  3.794 ns on the routed extraction (target 3.298 ns, 248 taps off) and rebuilt 247 chains; the
  check restored one, tap32's, which a clkbuf_4 took from 3.146 to 3.465 ns. The second round
  found 51 taps past the cap on the first round's rerouted extraction (up to 3.694 ns) and
  brought each within the window on its first candidate (3.189 to 3.433 ns). On the second
  round's rerouted extraction (probe, flow/clock_procs.tcl on the ECO's own SPEF) the taps ended
  at 2.985 to 3.478 ns. The worst setup path after the second reroute ran from
  ``u_frame/drain_stop`` in the east strip to the confirmed-list FIFO's load enable in the merge
  at the west end of band 2, with its capture tap 0.39 ns earlier than its launch tap; the
  repeater rounds do not mend setup.
- Last-violation stage (a45e884, d9a6254, ``make fix``): the run stopped at its final step once
  a45e884 had moved the final database's input to the stage, and ``make signoff
  SIGNOFF_FLAGS=--record`` went on from the ECO's result with d9a6254 (the ECO's stamp held, so it
  did not run again). The first try of the stage had round 0 and round 9 alone; round 0 repeated
  exactly in the second::

      routed                 WNS   -0.147 ns  TNS     -0.682 ns  hold WNS   0.054 ns
      round 0 repaired, estimated WNS    0.362 ns  TNS      0.000 ns  hold WNS   0.054 ns
      after round 0          WNS   -0.027 ns  TNS     -0.027 ns  hold WNS   0.054 ns
      round 0.5 repaired, estimated WNS    0.353 ns  TNS      0.000 ns  hold WNS   0.054 ns
      after round 0.5        WNS    0.212 ns  TNS      0.000 ns  hold WNS   0.054 ns
      after round 9          WNS    0.212 ns  TNS      0.000 ns  hold WNS   0.054 ns

  Round 0's clock step rebuilt six chains of the seven taps past 3.45 ns (3.004 to 3.481 ns on
  the ECO's last extraction); round 0.5 found 3.003 to 3.459 ns and changed none (the tap at
  3.459 ns, a lane 1 gate copy, has no chain). Round 0 left one endpoint at -0.027 ns,
  ``u_merge/list_slots[3]``, on a path from ``u_frame/drain_stop`` in the east strip through the
  merge, the table's port 1 arbiter and back to the merge, whose capture tap was 0.50 ns earlier
  than its launch tap with the 5% derate; round 0.5 resized one cell on it
  (``u_merge/_05848_``).

Sign-off
--------

``signoff run`` of the final database, 02:47 to 03:14 UTC, ends ``SIGNOFF PASS cuckoo_dpc: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. Its figures:

- Setup at ss: +0.206 ns in functional mode, on ``u_frame/drain_stop`` to
  ``u_merge/list_slots[3]`` (the next endpoints, the confirmed-list FIFO's load enables, at
  +0.291 ns), and +0.707 ns in shift mode; at tt +3.303 ns, at ff +4.614 ns. Hold +0.043 ns at ff,
  on ``u_lane0/u_correct.stage1_pix[7]`` to ``stage2_pix[7]``. Paths through the SRAMs are
  estimates on their typical view.
- Clocks: mean pclk arrival 3.173 ns at ss (1.796 ns at tt, 1.207 ns at ff), apb_clk 1.984 ns;
  skew 0.445 ns, port skew 0.305 ns, clock-pin slew 144.9 ps.
- Power 152.9 mW in functional mode at tt on the workload run (97.6 mW in the SRAMs, 18.1 mW in
  the clock network), static IR drop 0.345% (6.22 mV).
- 49,193 placed cells, 503,201 um2 of cells, 3.48 m of wire, 0 router violations and 0 DRC
  markers; LVS, antenna, electrical limits at every corner, the bench (twelve runs), gate-level
  runs, mutants (28 of 30, 18 of 20, the survivors 19, 20, 92 and 96 of before) and coverage
  (99.7% of lines, 98.8% of branches) pass.

Our checks, run by the same ``make signoff``:

- Clock tree (tests/clock on the final database, extracted at max RC): pclk insertion 3.004 to
  3.459 ns over 7,638 sinks (latest ``u_lane1/u_correct.stage1_pix[3]``), skew 0.455 ns, every
  line-store macro within 0.2 ns of its capture registers (worst u_bank0_m1 at +0.199 ns):
  ``CLOCK TREE PASS``.
- Floorplan and scan targets on the global placement: starting utilization 45.3%, 8,155 scan
  flops in eight chains: ``FLOORPLAN CHECK PASSED``.
- Scan shift through all eight chains of the final netlist (1,090, 1,091, 1,090, 1,092, 1,093,
  1,092 and 1,078 flops on pclk, 529 on apb_clk): ``SCAN PASS``.

Beside sign-off: ``make views`` at four threads wrote the twelve hand-off views in about 4
minutes, and its pin tables of the DEF and the LEF agree; flow/sram_margin.tcl (the script of
``make sram-margin``, run directly at one thread) finds that the half-cycle reads keep +2.960 ns (line store), +4.597 ns (flag store port 1), +3.658 ns
(candidate table port 1) and +3.715 ns (static map) at ss, and the first reaches zero at a
clock to output of 3.426 ns after the falling edge (0.466 ns as timed).
runs/signoff.csv is rel-34's record, doc/layout.png its final layout (flow/layout_picture.py).

What stays thin: setup +0.206 ns, hold +0.043 ns, insertion 0.041 ns and the worst macro offset
0.001 ns under their limits. The first global route overflowed 227 tracks.

Global-route overflow, read after sign-off
------------------------------------------

flow/probe/grt_probe.tcl of 5ebcfdc (``PROBE_FLOW_NETS=1``, four threads) repeated the first
global route on rel-34's tree database (4_cts.odb) with the flow's layer adjustments, and
flow/probe/overflow_bins.py read its congestion report::

    congestion iterations    overflowed tracks    wire       runtime
    30 (the flow's)          207                  4.52 m     6 min
    100                      178                  4.56 m     15 min

(The stage itself, at fourteen threads: 227 and 4.50 m; the router's result depends on the
thread count.) More iterations leave most of it, so the count is not the cure. Read by place,
as the overflow of the congestion report's global-route cells (181 in the stage's report, 188
and 147 in the probes'):

- 54 in the cell row over the top edge of line-store bank 1 (y = 1,090 um), where its pins
  face band 1, and 38 in the row over the top edge of the band 2 macros (y = 607 um), where
  their port 1 pins face the channel: one track over on edges that the macro leaves 0 to 3
  tracks, spread along each row; 53 of these 90 cells carry a macro pin net;
- 67 in the corner of band 2 west of and below the flag store (x = 1,530 to 1,760 um, y = 0
  to 310 um), up to 4 tracks on one edge;
- 22 elsewhere, most in band 1 at x = 1,600 to 1,700 um.

flow/probe/corner_census.tcl on the tree databases finds the same cell area in that corner as
rel-26 had (21,419 against 21,333 um²), but more of it is the insert-buffer store and its read
multiplexers, the wiring-dense mix of design review C2: 306 store registers and 590 store
readers against rel-26's 229 and 326. flow/probe/hpwl_units.py finds 2.72 m of half-perimeter
wire against rel-26's 2.66 m (the merge unit's nets 373 mm against 278 mm, for its 1,400 more
nets), while the first global route's wire grew from 4.05 m to 4.50 m: the routes detour more.

Nothing in the flow changed for this. Curing it needs a placement that keeps the store's read
logic out of that corner and fewer nets over the macro edges, judged at global route and then
taken through a new layout run; none was run.
