Run rel-6: the row-less channels
================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean worktree, uncapped, with the ECO repair on,
eight threads. It started at commit d53a9ce, with the fixes that rel-5's sign-off asked for
(runs/rel_5.rst), and was taken on at 5515d77, 26639c7 and de80eeb as each stop below was
fixed; every stage reran where its inputs' content changed.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - What stopped it, and the fix
   * - d53a9ce
     - legalization
     - Five cells that the placer and the repair had put in the channels between macros, which
       now hold no rows, lay beyond the legalizer's default reach of 100 rows (DPL-0036). Fix
       5515d77: every legalization reaches 1,000 um across and 600 um up and down.
   * - 5515d77
     - global route
     - The antenna repair's own legalization, at the default reach, found no room for a
       flag-store capture register in a one-row strip that a row across the table's top edge
       had left through the column gap (DPL-0036). Fix 26639c7: a channel takes every row whose
       centre line it holds; the global-route antenna repair falls back to the flow's reach
       should it stop; the ECO mends antenna pins with diode rounds of its own.
   * - 26639c7
     - detailed route, stopped by hand at iteration 35
     - 34,170 violations after iteration 0, 3,640 after 3, and between 1,400 and 4,300 from
       iteration 16 to 35, rising every eighth iteration as the router changed its strategy. A
       route of the same database capped at iteration 3 (6 threads) put 1,738 of its 6,703
       violations over the candidate table, shorts of the table's port 1 data nets with the
       routing obstructions. Their guides ended where the repair had first put a buffer, in the
       port 1 channel, although legalization had moved that buffer 435 um down into band 2:
       the global-route repair started its incremental route after legalization, so the nets it
       had changed kept their old guides. Fix de80eeb: the incremental route starts ahead of the
       repair.
   * - de80eeb
     - whole sign-off (below)
     - global route: overflow 87 tracks; setup -2.016 ns after the first global route,
       -1.765 ns after the repair and -1.905 ns after the antenna repair, all on the candidate
       table's port 1 read paths (a half cycle from the falling edge), whose capture registers
       now sit in band 2 below the table, about 1.2 mm of route from the port 1 pins on its
       top. Detailed route: 29,913, 15,194, 13,469, 2,685, 412, 100, 22, 22 and 0 violations
       after iterations 0 to 8, in 17.5 minutes. ECO: setup -2.218 ns routed (686 endpoints);
       the repair resized 824 cells and left 23 endpoints at -2.633 ns by its own estimate.

The ECO of de80eeb did not end: the repair resized 824 cells and cloned 8, and the reroute of
the 974 nets it touched fell from 15,846 violations after iteration 0 to 1,401 after 13 and
stood at 1,928 after iteration 14, at two minutes or more an iteration, when it was stopped by
hand so that a sign-off could still run in the session. rel-6 has therefore no sign-off.

Run rel-6b (debug)
------------------

rel-6's build folder was copied at the end of its detailed route, and ``make signoff
ECO_REPAIR=0 BACKEND_THREADS=7`` ran from the ECO on, in a second worktree of commit de80eeb
whose build link points at the copy: the stages up to the route were taken as they were, by
their stamps. With the repair off the ECO changed no cell; its antenna check found 120 nets, the
first diode round put 450 diodes on them and rerouted them to 0 violations, the second put 36 on
the 12 left, and 7 remained. Then fill, GDS and the whole sign-off.

Sign-off of rel-6b: SIGNOFF FAIL.

- Passed (24): lock, design, size, structure, crossings, equiv, placement, grid, bench,
  coverage, macros, parasitics, corners, gatesim, power (151.8 mW), lvs, ir (0.349%), clocks,
  constrained, exceptions, sdc, rtl, mutants, goals.
- routing and drc: every item passes; they fail only on their pending rows, which rel-5 still
  needed. Both rows are removed.
- record: runs/signoff.csv held rel-4's figures.
- Open: antenna (7 nets into line-store macro pins), slack (setup -2.168 ns in functional mode at
  ss on 701 endpoints; shift mode +1.103 ns; hold +0.036 ns), electrical (1,296 slew and 54
  capacitance misses at ss).

With those rows removed from signoff/pending, ``signoff run signoff/cuckoo_dpc.toml -j 6 --record``
on rel-6b's files (run rel-6b-record, in the same worktree) ended SIGNOFF OPEN: 26 checks pass,
and antenna, slack and electrical are open, each on its pending row. It wrote runs/signoff.csv
from rel-6b's figures.

Our own checks on rel-6b: floorplan and scan targets pass (45.1%, chains of 1,062 to 1,077 pclk
flops and 529 apb_clk flops); the clock check fails by 8 ps on insertion (3.012 to 3.508 ns),
with skew 0.496 ns and every line-store macro within 0.2 ns of its capture registers (worst
0.189 ns).

Figures: 48,090 placed cells, 482,371 um2 of cells, 3.30 m of wire, 382,435 vias; pixels per
clock 4.0000 and latency 16 clocks on the final netlist (gate-level run test=workload).

Run rel-7 (experiment)
----------------------

``make signoff CHANNEL_CUTS=gaps NUM_CORES=7 BACKEND_THREADS=7`` of commit 74c5c7e, which keeps
the port 1 channel's rows and cuts only the column gaps, to see whether the table's port 1
capture registers then sit by their pins. It was stopped during the global route's repair to
free the cores for rel-6b: setup +0.028 ns after detailed placement, overflow 121 tracks, setup
-2.248 ns after the first global route. Its repaired timing was not reached.
