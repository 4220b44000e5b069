Clock tree on routed wires
==========================

The scripted tree of rel-1 met both clock targets on the placement estimates that it was
balanced on, and missed both once routed. tests/clock/check_clock_tree.tcl, slow corner, over
7,514 pclk registers and macro clock pins:

.. list-table::
   :header-rows: 1

   * - rel-1 database and parasitics
     - pclk insertion (ns)
     - Skew (ns)
   * - 4_1_cts, placement estimate (met3 RC for every clock wire)
     - 3.018 to 3.377
     - 0.359
   * - 5_1_grt, its own global routes
     - 2.969 to 3.423
     - 0.454
   * - 5_2_route, extracted (max RC)
     - 3.088 to 3.804
     - 0.716

Cause
-----

We traced every sink of the routed database back to its tap and compared it with the
placement estimate. The routed tree is 0.213 ns later on average, but the difference grows
from west to east: 0.07 ns below x = 800 um, 0.13 ns at x = 1,200 um, 0.25 ns at 1,600 um and
0.35 to 0.37 ns east of x = 2,000 um. The tree above the leaves had been routed mostly on met1
and met2, whose resistance is 5.7 times that of met3 and met4: a fresh global route of the rel-1
tree put 72,000 um of the non-leaf clock nets on met1 and met2 and 27,500 um on met3 and met4.
The trunk net from band 1's first stage, for example, carried 371 um of met1 and 132 um of met2
and added 0.26 ns of wire delay where the estimate had 0.03 ns. The line-store macros of column
1 came out 0.358 ns ahead of their capture registers because their feed nets detoured.

The latest sinks sit at the east end of band 1 and in the east strip: the gate copies of lanes
0, 1 and 2 and of the window. Their path runs through the root buffer, four trunk inverters
(two up the west channel, two along band 1), a branch inverter, a gate copy and a leaf. On the
global routes of the new tree (below) the stages take, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - port driver and root
     - 0.34
   * - trunk, west channel (two stages)
     - 0.27, 0.43
   * - trunk, band 1 (two stages)
     - 0.61, 0.49
   * - branch
     - 0.31
   * - gate copy and leaf
     - 0.71 to 0.90

The band 1 trunk stages are slow because each drives about 1,000 um of wire and three or four
clkinv_16 inputs (0.41 pF extracted). The delay chains do not set the insertion: the latest taps
carry none.

Fix
---

- The global router now routes clock nets that drive other clock cells (trunk, branches, taps,
  gate outputs) on met3 and met4 (``set_routing_layers -clock met3-met4`` in the LAYERS section of
  flow/route.tcl). Nets into register clock pins stay on met1 to met4, so their pin access is
  as before. The same fresh global route then put 22,000 um of those nets on met1 and met2 (pin
  access) and 91,700 um on met3 and met4. Against the placement estimate the sinks moved by
  +0.129 ns on average with a spread (standard deviation) of 0.049 ns, against 0.154 ns for the
  routed rel-1 tree.
- The pclk root cell is a clkinv_8 in place of a clkbuf_16. The tree step's first balance target
  fell from 3.285 to 3.166 ns. A clkinv_16 gave 3.183 ns, since its 38 fF input slows the port's
  buf_4 driver by 0.11 ns.
- flow/clock_balance.tcl measures every tap on the global routes, right after the first global
  route, and rebuilds the delay chains or sizes a trimmed tap cell up, followed by an
  incremental global route of the changed nets. The taps furthest off move first, by 0.7 of
  their error, a change is made only where the coarse chain steps bring the tap nearer, and the
  best of up to nine measured passes is kept. Macros aim at their capture registers. It must be
  sourced in flow/route.tcl's GLOBAL ROUTE section after ``record $summary "global route"``::

      source flow/clock_balance.tcl
      record $summary "clock balance"

  Timing repair stopped with EST-0104 (inconsistent parasitics state) after the incremental
  routes, and a placement estimate ahead of the global-route estimate cleared it, so the script
  ends with both.
- tests/clock/check_clock_tree.tcl read a globally routed database on placement estimates. It now
  uses the global routes when the database holds them, and fails on a clock pin that its net's
  route misses. rel-1's 5_1_grt fails so on ten clock nets, whose stored routes miss a pin.

Results
-------

Run clock-routed is flow/cts.tcl, flow/post_cts.tcl and the global route step with the balance
on a copy of rel-1's detail-placed database, on two to four threads, then a detailed route.

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - pclk insertion (ns)
     - Skew (ns)
     - Worst line-store macro offset (ns)
   * - rel-1, routed, extracted
     - 3.088 to 3.804
     - 0.716
     - -0.358
   * - tree step, placement estimate
     - 2.968 to 3.272
     - 0.303
     - -0.220
   * - global routes before the balance
     - 2.986 to 4.161
     - 1.174
     - 1.028 (any macro)
   * - global routes after the balance (pass 5 kept)
     - 3.132 to 3.463
     - 0.331
     - 0.084 (any macro)
   * - 5_1_grt, after timing and antenna repair, check script
     - 2.721 to 3.463
     - 0.742
     - -0.547
   * - detailed route (4 iterations), extracted (max RC)
     - 2.733 to 3.573 (registers 3.145 to 3.573)
     - 0.840 (registers 0.428)
     - -0.502
   * - 5_1_grt balanced again, global routes, check script
     - 3.052 to 3.382
     - 0.331
     - +0.149

The balance log::

    BALANCE pclk pass 0: 246 taps, target 3.329 ns, arrival 2.986 to 4.161 ns, skew 1.174 ns, worst tap error 0.898 ns, worst macro offset 1.028 ns, 11 taps off
    BALANCE pclk pass 4: 246 taps, target 3.329 ns, arrival 3.132 to 3.455 ns, skew 0.323 ns, worst tap error 0.152 ns, worst macro offset 0.186 ns, 62 taps off
    BALANCE pclk pass 5: 246 taps, target 3.329 ns, arrival 3.132 to 3.464 ns, skew 0.331 ns, worst tap error 0.128 ns, worst macro offset 0.084 ns, 133 taps off
    BALANCE pclk: pass 5 kept, 53 chains or cells restored
    BALANCE pclk on global routes: insertion 3.132 to 3.463 ns, skew 0.331 ns

Timing after the global route step was WNS +0.005 ns, TNS 0 and hold WNS +0.045 ns. Global
routing left 11,410 overflowed tracks. For the rel-1 tree at the same settings it left 11,379
with the clocks on met1 to met4 and 11,336 with them on met3 and met4.

Between the balance and the saved database, timing repair and antenna repair rerouted some
clock nets. The feed of u_bank0_m1 (clknet_macro_3_feed), which the first global route had
detoured to 4.161 ns and whose chain the balance therefore removed, came back on a short route
at 2.762 ns, 0.547 ns ahead of its capture registers; the static map's port 1 clock moved the
same way. Long feed nets through the channels between macros do not keep their global route.

The detailed route (``DROUTE_END_ITER=3``, four iterations, 58 minutes on four threads) ended
with 19,105 violations, against 25,013 for rel-1 after the same four iterations. The check on
its extraction::

    parasitics: extracted from the routed wires (max RC), 1299 clock nets annotated
    pclk sinks 7514: insertion 2.733 to 3.573 ns, skew 0.840 ns
      earliest u_merge/u_map.u_macro/clk1
      latest   u_output/start_late[1]$_DFF_PN0_/CLK
    FAIL insertion delay 3.573 ns over 3.5 ns
    FAIL skew 0.840 ns over 0.6 ns
    FAIL u_linestore/u_bank0_m1.u_macro/clk0 at 2.907 ns, 32 capture registers, worst offset -0.502 ns (u_linestore/s3_pix2[33]$_DFF_P_/CLK)
    FAIL u_linestore/u_bank1_m1.u_macro/clk0 at 3.189 ns, 32 capture registers, worst offset -0.220 ns (u_linestore/s3_pix2[33]$_DFF_P_/CLK)

Over the registers alone the routed skew is 0.428 ns. The skew over all sinks comes from the two
macro clocks that moved after the balance (static map port 1 at 2.733 ns, u_bank0_m1 at
2.907 ns).

The global routes now predict the routed tree. Sink by sink, routed less global-route estimate:

.. list-table::
   :header-rows: 1

   * - Run, estimate
     - Mean (ns)
     - Standard deviation (ns)
     - Range (ns)
   * - rel-1, placement estimate
     - +0.213
     - 0.154
     - -0.050 to +0.529
   * - rel-1, its own global routes (clocks on met1 to met4)
     - +0.209
     - 0.125
     - -0.048 to +0.473
   * - clock-routed, its global routes (clocks on met3 and met4)
     - +0.085
     - 0.076
     - -0.091 to +0.235

The remaining mean offset is mostly wire capacitance: max-corner extraction reads 7 to 21% more
than the flow's layer values on rel-1's trunk, branch and tap nets.

Sourcing the balance once more on the saved 5_1_grt, in a session of its own outside the flow,
brought the macros back (last row of the table): the line-store macros within 0.149 ns
of their capture registers. Setup on the global routes went from +0.007 to -0.101 ns, hold from
+0.045 to +0.050 ns, so a second balance needs a timing repair after it. That database was not
routed in detail.

Other trees tried
-----------------

Each was built by the tree step on the same placement and measured on a fresh global route
with met3 and met4 for the clock. The figure is the latest tap less its removable chain, the
least insertion that a balance can reach.

.. list-table::
   :header-rows: 1

   * - Tree
     - Least insertion on global routes (ns)
   * - kept: trunk stage every 1,000 um, clkinv_8 root
     - 3.33 to 3.39
   * - trunk stage every 750 um
     - 3.82
   * - trunk stage every 1,400 um
     - 3.48
   * - clkbuf_16 branch cells, to unload the trunk
     - 3.45
   * - gate copies driving up to 16 registers with no leaf, clkbuf_16 tap cells
     - 3.38

Non-default rule
----------------

A rule of double width and spacing on met3 and met4 was tried on the trunk and root nets alone
(11 nets) in a global route of the rel-1 tree. The global router removed it again from 8 of them
to relieve congestion (GRT-0273), net by net over 38 extra iterations against 6 without it, and
the overflow rose from 11,336 to 14,115. With the branches and feeds as well (38 nets) the
route had not ended after 15 minutes. Halving the resistance of a met3 trunk wire saves under
10 ps a stage, since the stage delay is the driver's, so the flow assigns no rule on this
placement.

What is open
------------

- Insertion misses the specification's 3.5 ns on the routed layout (3.573 ns) and the aim of
  3.15 ns everywhere: the least that the present tree reaches on global routes is about 3.3 ns,
  set by the trunk and branch stages, and the routed tree comes out 0.085 ns later on average.
  A faster trunk needs another structure than those in the table above.
- The macro feeds need the balance again after timing repair, followed by its own repair, or
  routes that do not move. The line to add for that was not tried in the flow.
- The route was capped at four iterations with 19,105 violations, so the routed figures rest on
  an unfinished route.
- The apb_clk tree is left as the tree step built it. Sign-off's clock checks (clock-pin slew,
  port-register spread) were not run on this run, and the fast corner was not looked at.
- The saved global routes miss pins of four clock nets in clock-routed and ten in rel-1, which
  the check now reports as failures.
