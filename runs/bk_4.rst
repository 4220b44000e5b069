Detailed route on trial-place-4
===============================

Run ``bk-4`` took the placement of trial-place-4 (commit 9e68d9e) through the stock clock tree
of commit 9e68d9e, timing repair, global route and detailed route, to learn whether the router
converges on the new floorplan before the scripted tree was ready.

Global route, with layer adjustments of 0.2, 0.2, 0.1 and 0.1 and five congestion iterations::

    met1            394118        167516           42.50%            10 /  1 / 322
    met2            346130        139318           40.25%             0 /  5 / 242
    met3            294807        105815           35.89%             4 /  0 / 251
    met4            183760         32138           17.49%             0 /  3 / 50

865 overflowed tracks against 38,255 on bk-3, left at the lower-right corner of band 2 (u_confirm
below the flag store) and in band 1 above the candidate table. Slack after repair on the global
routes was +0.037 ns with hold +0.005 ns.

The detailed router's counts after each iteration, on eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - met1 shorts
     - Minutes
   * - 0
     - 71,206
     - 39,633
     - 8.5
   * - 1
     - 55,506
     - 37,112
     - 9.0
   * - 2
     - 53,056
     - 35,660
     - 8.8
   * - 3
     - 24,462
     - 13,592
     - 18.0
   * - 4
     - 15,352
     - 8,224
     - 11.5

Against bk-3 (270,340 after iteration 0, rising to 291,189 after iteration 1) the route now
converges, most of the work being met1 shorts between neighbouring nets in the dense parts of the
bands. We stopped the run after iteration 4 to give its threads to the run with the scripted
tree (rel-1), which has the same placement; its route shows the rest of the curve. With layer
adjustments of 0.45 and 0.35 on met1 and met2, a probe of the same placement left 8,017
overflowed tracks, so the lower layers are close to full in band 1 and in the corner of band 2,
and the router's first iterations spend their time there.
