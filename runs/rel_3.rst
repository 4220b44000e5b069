Closure runs on the new floorplan
=================================

Three runs took the floorplan of runs/routing_reserve.rst through the back end.

- ``rel-2`` is ``make signoff`` of commit 003630c on eight threads, with the keep-outs as hard
  blockages. It was stopped in detailed routing after iteration 3, when CI on the same commit
  showed that sign-off's placement check fails on the rows that the blockages leave without taps
  (11.3% of the rows over 15 um from a tap).
- ``rel-3`` is ``make signoff`` of commit 861f111 on eight threads, uncapped and with the ECO
  repair on, from a clean build folder. Its floorplan cuts the rows under the keep-outs away.
- ``rel-4`` takes rel-3's placement (the same synthesis and placement databases, copied) into the
  clock tree of commit fb34660, with the tree's nets on met3 and met4 and the balance on the global
  routes. It is a debug run: ``make signoff DROUTE_END_ITER=8 ECO_REPAIR=0`` on seven threads, so
  that sign-off's other checks could be read in the session.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step (slow corner)
     - rel-1
     - rel-3
   * - starting utilization
     - 44.9%
     - 44.8% (45,102 cells, 392,185 um2 over 874,549 um2)
   * - WNS after detailed placement (ns)
     - +0.022
     - +0.110 after the tree's repair
   * - global-route overflow, flow adjustments
     - 974 at 0.2/0.2/0.1/0.1
     - 3,000 at 0.45/0.35/0.1/0.1
   * - WNS after global-route repair and antennas (ns)
     - -0.177
     - -0.126 (TNS -0.539)

runs/rel_3_global_route.png is rel-3's first global route over its tree-built database
(flow/congestion_picture.py). What overflow is left sits in two places: 1,300 tracks round the
insert-buffer store, which the placer again put at the bottom of the pocket east of the flag store,
and about 800 in band 1 between x = 800 and 1,650 um, where the window's neighbour bus runs.

Detailed routing
----------------

Violations after each iteration of the detailed router:

.. list-table::
   :header-rows: 1

   * - Iteration
     - rel-1
     - rel-2
     - rel-3
   * - 0
     - 70,886
     - 47,281
     - 44,623
   * - 1
     - 57,300
     - 27,635
     - 24,597
   * - 2
     - 54,744
     - 24,691
     - 22,866
   * - 3
     - 25,013
     - 9,979
     - 7,601
   * - 4
     - 16,043
     - stopped
     - 4,212
   * - 5 to 7
     - 12,760 to 10,480
     -
     - 3,564, 3,283, 3,142
   * - 8 to 10
     - 9,768, 9,260, -
     -
     - 3,008, 2,882, 2,862

From iteration 5 on rel-3 gains little: at iteration 9 the 2,882 violations were 2,481 shorts
(790 on met1, 1,079 on met2, 548 on met3) and 398 spacing faults, and each iteration spent most of
its time in a few regions. The router's default of 64 iterations at five to eight minutes each
does not end in this session, so rel-3 gave no routed database and no sign-off figures here.
