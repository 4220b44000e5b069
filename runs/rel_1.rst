First full pass to GDS and sign-off
===================================

Run ``rel-1`` is ``make signoff`` of commit e63ce60 in a clean checkout, on eight threads up to
global routing and seven after it. It takes the trial-place-4 floorplan (identical placement,
WNS +0.022 ns, 660 overflowed tracks in the probe) through the scripted clock tree, timing repair,
global and detailed routing, the ECO stage, fill, GDS and a whole ``signoff run`` with
``--record``.

Clock tree and global route
---------------------------

The clock-tree check on the tree-built database (placement parasitics, slow corner) gives pclk
insertion 3.018 to 3.377 ns and skew 0.359 ns over 7,514 sinks, with the line-store macros within
0.170 ns of their capture registers (record cts_trunk).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -6.308
     - -459.843
     - +0.008
   * - setup and hold repair
     - +0.088
     - 0
     - +0.056
   * - global route
     - -1.357
     - -136.867
     - -0.036
   * - repair on global routes
     - +0.072
     - 0
     - +0.052
   * - antenna repair
     - -0.024
     - -0.024
     - +0.053

The -6.308 ns after the tree comes from clock-gate enables that now drive every copy of their
gate, which setup repair buffers. Global routing left 974 overflowed tracks (met1 340, met2 313,
met3 268, met4 53).

Detailed route
--------------

The first attempt of this run routed without a cap. Its violations fell as in bk-4 and then
slowed::

    iteration   0      1      2      3      4      5      6      7      8      9
    violations  70886  57300  54744  25013  16043  12760  11506  10480  9768   ...

Each iteration took 8 to 17 minutes, and from iteration 5 on most threads sat idle, since the
violations were in a few places. At that rate the route would not have finished within the
session, so we capped the router at iteration 3 (``DROUTE_END_ITER=3``), took the result to GDS
and left the ECO's repair out (``ECO_REPAIR=0``), because repair on a route with 25,013
violations would only chase detours. The capped route ended with::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         20      0      3      0      6      0      2      0
    Metal Spacing        0   5303      0   1195      0    515      0     18
    Short                0  13666      1   3105      0    857      0    318

The router's report (17,067 markers) puts 43% of them in 200 x 200 um at the lower-right end of
band 2, below the flag store, where u_confirm's insert-buffer store sits at its densest, and most
of the rest in band 1 above the candidate table (window and lanes 0 and 1). One net crosses the
candidate table vertically, where global routing had overflowed. The timing of the routed
database, extracted in the ECO stage with the sign-off rules, was WNS -0.830 ns (TNS -94.656 ns)
and hold +0.016 ns.

Sign-off
--------

``signoff run`` (whole, both modes, ss, tt and ff) ended with::

    SIGNOFF FAIL cuckoo_dpc (not signed off): 22 passed; failed: clocks; open: routing, antenna,
    drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The one failing item of ``clocks`` is its pending row, under which nothing failed any more, so
the row is removed: every clock-pin slew at tt is within 150 ps (worst 126.7 ps) and every
register on a port path is within its band of the mean arrival in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - 4.0 pixels per clock, latency 16, lines 98.9%, branches 98.2%, mutants 26 of 30 and 17 of 20
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass
     - 44,879 synthesized cells; the gate copies prove equal to the synthesized netlist
   * - placement, macros, grid, power, ir
     - pass
     - 53,384 placed cells, 477,820 um2; 149.6 mW (97.7 mW in the macros); drop 0.312% (5.6 mV)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 36,159 timed endpoints, 16 exceptions
   * - clocks
     - pass on its items
     - mean pclk arrival 3.253 ns at ss, skew 0.682 ns, port skew 0.484 ns, clock slew 126.7 ps
   * - slack
     - open
     - setup -0.830 ns at ss in func (287 endpoints); hold +0.051 ns worst, at ff; shift mode met
   * - electrical
     - open
     - 1,533 slew and 33 capacitance misses at ss
   * - routing
     - open
     - 16,949 router violations in the database; met1 spacing 5,087, met3 area 1,310, met2 spacing 1,139
   * - antenna
     - open
     - 183 nets
   * - drc
     - open
     - 6,435 markers in 16 of 19 rules, all on routed metal
   * - lvs
     - open
     - 775 shorts; 465 and 198 places where a wire touches metal inside an SRAM outline

The LVS faults inside the SRAM outlines fell from 84,266 on bk-3 to 663, and they lie where
global routing had put wires over the candidate table and the flag store. They follow the
overflow, not the power grid, which keeps met1 out of the outlines.

The figures are in runs/signoff.csv, which this run wrote (``make signoff SIGNOFF_FLAGS=--record``).

Our own checks, run by ``make signoff`` after sign-off: the floorplan and scan check passed
(starting utilization 44.9%, eight chains holding all 8,031 scan flops) and the scan shift
simulation passed on the final netlist (8,031 flops in 8 chains, no error, no unknown). The
clock-tree check failed, with routed arrivals a nanosecond earlier than sign-off's::

    pclk sinks 7514: insertion 1.258 to 2.459 ns, skew 1.202 ns

In its session, with one corner loaded, the extraction had annotated no net at all
(``report_parasitic_annotation``: 49,822 unannotated drivers), so the clock wires counted as
nothing. The script now writes the extraction to a SPEF file and reads it back, and fails when a
clock net is left without parasitics; with the read-back step taken out it fails so. Run again
on the rel-1 database::

    parasitics: extracted from the routed wires (max RC), 1305 clock nets annotated
    pclk sinks 7514: insertion 3.088 to 3.804 ns, skew 0.716 ns
    FAIL insertion delay 3.804 ns over 3.5 ns
    FAIL skew 0.716 ns over 0.6 ns
    FAIL u_linestore/u_bank0_m1.u_macro/clk0 at 3.266 ns, 32 capture registers, worst offset -0.358 ns

This agrees with sign-off's mean arrival (3.253 ns) and skew (0.682 ns). Routed, the tree is
0.3 to 0.4 ns later than on the placement estimates it was balanced on (3.018 to 3.377 ns), and
its spread grew from 0.359 to 0.716 ns: the line-store macros of column 1 now lead their capture
registers by 0.36 ns. The balance has to be done, or checked and corrected, on extracted wires.

What follows
------------

- The two hot spots need fewer wires for their area, not router settings: spread u_confirm's
  store (placement padding that the global placer sees, or a lower density there) and band 1
  above the candidate table, then route again without a cap.
- With a converged route, the ECO stage's repair round (extraction at both RC corners, repair,
  reroute of the changed nets) closes the remaining slack.
