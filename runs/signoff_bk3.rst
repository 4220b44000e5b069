First sign-off pass on a routed layout
======================================

The detailed route of bk-3 (three iterations, 287,659 router violations at its end) was
finished by ``flow/finish.tcl`` (fillers, final database, netlist, GDS) and judged by
``signoff run`` on a scratch configuration that names ``build/bk3/6_final.odb`` and its GDS,
in three parts run side by side: the timing group, the layout group, and the decks. The
function and logic checks had run on the global-routed database of the same run (bk_3).
Nothing here is signed off; the route is far from clean, so the figures show each class of
violation, not a result.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 35,648 timed endpoints, 16 exceptions
   * - slack
     - open
     - setup -5.155 ns at ss_100C_1v60 (529 of 16,444 endpoints), hold -0.360 ns (4 endpoints);
       setup +2.663 ns at tt, +4.167 ns at ff; shift setup -0.579 ns (recovery of prst_n)
   * - clocks
     - open
     - mean pclk arrival 5.53 ns at ss, skew 2.63 ns, port-register skew 1.54 ns against
       0.5 ns, clock-pin slew 1,074 ps at tt against 150 ps (328 pins)
   * - electrical
     - fail
     - 5,315 slew and 83 capacitance misses at ss, mostly in u_input at the lower-left corner
   * - placement, grid, macros
     - pass
     - 52,861 placed cells, 468,521 um2 of cells
   * - routing
     - open
     - 32,828 markers by the sign-off checker (metal spacing 7,966 on met1, 5,327 on met2,
       4,245 on met3; shorts), 4,194,299 um of wire
   * - antenna
     - fail
     - 209 nets
   * - drc
     - fail
     - 17 of 20 rules, all metal and via spacing or width of the route (m1.2 24,318)
   * - lvs
     - fail
     - 1,026 shorts; 83,161 and 1,105 faults where metal touches met1 inside the SRAM outlines
   * - power
     - pass
     - 150.5 mW on the workload, of which 97.8 mW in the macros
   * - ir
     - pass
     - 0.34% (6.1 mV) static drop, with the chip grid at both ends of every met5 strap

The LVS part of the decks run (1,096 s) failed on three items::

    fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 83161 faults at the macro's edge:
         a wire touches its inner met1 at (1156.45, 304.13) ...
    fail macro/sky130_sram_1kbyte_1rw1r_8x1024_8: 1105 faults at the macro's edge
    fail shorts: 1026 shorts: VDD [_03_/VPB (1710.51, 110.16)] with VSS ...

The shorts follow the unfinished route. The macro-edge faults are a separate class: metal
of the layout touches met1 inside the SRAM outlines, at places such as (1156.45, 304.13)
inside the candidate table. Their source (the router, the met1 rails of the grid, or fill)
has not been traced yet; it is the first item to read on the next routed database. The DRC
part (1,306 s) failed 17 of 20 rules, all of them the unfinished route's metal spacing and
width (m1.2 24,318, m2.2 13,661, m3.2 5,484, m1.7 3,863, m2.7 1,887, m4.2 824, ct.2 176 and
smaller counts); the front-end layers raised nothing.

The worst setup path, ``u_input/period_count[0]`` to ``u_input/s1_beat[7]``, lies at the
lower-left corner, where the route detoured around the shorts, and the slew misses cluster
there too. At the typical and fast corners setup is met, so the slow-corner figure follows
the unfinished route rather than the logic depth (placed slack was +0.002 ns at ideal clocks).
The static drop of 0.34% is within the 3% of the specification with wide margin.

What follows
------------

Routing congestion and the clock tree are the two open classes, as recorded in bk_3 and
cts_gate_tiles. The power grid, the IR drop, the constraints and the exception set pass as
they stand.
