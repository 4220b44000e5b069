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
clock-tree check failed::

    pclk sinks 7514: insertion 1.258 to 2.459 ns, skew 1.202 ns
    FAIL skew 1.202 ns over 0.6 ns
    FAIL u_linestore/u_bank0_m1.u_macro/clk0 at 1.770 ns, 32 capture registers, worst offset -0.525 ns

Its routed arrivals disagree with sign-off's (mean 3.253 ns at ss) by more than a nanosecond.
Run on the same final database with placement estimates instead of the extraction, the script
gives 3.031 to 3.404 ns and a skew of 0.373 ns, in line with sign-off's mean, so the fault is in
the script's extraction step. In a session like the script's, ``report_net`` gives the trunk net
pclk_trunk_band2_0 no wire capacitance (pin capacitance 0.07 pF alone), where sign-off loads it
with 313 fF, although the net is routed in the final database. Why the extraction leaves the
clock trunk without wire capacitance is not yet traced. Sign-off's own skew figure, 0.682
ns, is also above the 0.6 ns target, so the target is missed either way. The tree was balanced
on placement estimates with met3 RC for every clock wire.

What follows
------------

- The two hot spots need fewer wires for their area, not router settings: spread u_confirm's
  store (placement padding that the global placer sees, or a lower density there) and band 1
  above the candidate table, then route again without a cap.
- With a converged route, the ECO stage's repair round (extraction at both RC corners, repair,
  reroute of the changed nets) closes the remaining slack.
