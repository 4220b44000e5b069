Runs rel-22i to rel-24: the routed clock balance carried, and the clock tree's wires
====================================================================================

This record covers the runs after release 1.2 (rel-19). Slack is at ss_100C_1v60 unless stated;
hold is at ff. Every run here ran at seven threads; the probes ran at one to four threads,
and each probe ran once.

The repeater rounds after the routed balance
--------------------------------------------

rel-20 and rel-21 balanced pclk on the routed wires in the first ECO round and met our skew
target, but sign-off failed on two pins at inputs of repeaters that the third ECO round had put
in (runs/rel_19.rst). We read rel-21's final database (probe netwire) and the plan of its fourth
round:

- The antenna net ``u_lane3/net1383`` runs from ``u_lane3/wire1391`` (825.7, 1251.2 um) up 455 um
  of met2 and then 718 um of met1 along y = 1701.5 um to ``eco3_repeater_28/A`` (a buf_12) at
  x = 1535 um. That stretch lies on the edge of a row that is cut away there, 1.2 um from the
  next row. The 18 diodes of the two rounds stood beside the pin, but the router joined each of
  them to the net on met2, so the met1 piece's side-area ratio stayed at 492.66 against 400
  (the flow's report gave a required ratio of 400 on met1 and 6,799 on met2).
- The slew pin ``eco3_repeater_53/A`` (1.17 ns in the fourth round's list of violators) was
  listed, but the plan had no line for it: its 1,816 um route from ``eco3_repeater_54`` runs
  through a channel at y = 628 um and down x = 817.7 um, and no sample of it stood on a row,
  which the plan then required.

Fix (c4e6e07): the repeater rounds (flow/eco_repeaters.py) take the row point nearest to a route
sample when it lies within 10 um, and failing that within 150 um; the gate pins that the last
reroute's diode rounds left over an antenna ratio are planned like slew violators, their
routes cut into three parts at least; and the ECO runs to a sixth round, each planning from the
state the last reroute left. On rel-21's final database the plan now covers both pins (two
repeaters on the 1.8 mm route, at 979 and 1582 um; two on ``net1383``, at 839 and 1156 um, so
that the met1 stretch before the pin is 377 um). The same commit brings the routed balance back
in the first ECO round (it reverts 2c18e8c).

rel-22i is ``make signoff SIGNOFF_FLAGS=--record`` of c4e6e07 in a build folder holding
rel-21's files up to its routed database, so that make restarted at the ECO, 21:14 to 22:28
UTC. Rounds 1 and 2 repeated rel-21's (+0.277 and +0.226 ns after them in the flow's timer).
Round 3 planned 62 buffers for 51 nets, as rel-21's did, now partly on snapped row points;
its diode rounds left no antenna pin. Round 4 planned 5 buffers for 3 nets, round 5 one
buffer, and round 6 found nothing. After round 6 the flow's timer read setup +0.294 ns and
hold +0.052 ns.

Sign-off of rel-22i: ``SIGNOFF PASS cuckoo_dpc: 29 passed``. Setup +0.291 ns in functional
mode at ss, +0.372 ns in shift mode, +3.364 and +4.134 ns at tt and ff; hold +0.046 ns; no
slew, capacitance or antenna miss; routing, DRC and LVS clean; 47,507 placed cells; 151.3 mW;
IR drop 0.344%. Our clock check: 3.398 to 3.788 ns, skew 0.390 ns, every line-store macro
within 0.105 ns of its capture registers; it fails on insertion alone. Floorplan, scan targets
and the scan shift through all eight chains pass.

The clock trunk on met1 and met2
--------------------------------

On rel-21's final extraction the path to the latest unchained taps (``u_lane2`` gate copies in
band 1) spent 0.195 ns in the wire from ``pclk_trunk_west_3`` to the next trunk inverter, 0.126
and 0.081 ns in the next two trunk wires (probe cpath). The routed net ``pclk_trunk_west_3`` held
909 um of met2, although the flow gives clock nets that drive clock cells the layer range met3
to met4. Its global-route guides in rel-21's 5_1_grt.odb held 959 um on met2 (probe guides):

====================================================  ============================================
Global route of                                       ``pclk_trunk_west_3`` guides (um, by layer)
====================================================  ============================================
rel-21's tree placement, first route of a session     met4 1,320, met3 656, met2 18, met1 18
the same, second full route in the same session       met2 940, met3 432, met1 208, met4 103
the same, layer ranges set again before it            met2 940, met3 432, met1 208, met4 103
repaired placement, fresh session (1 and 4 threads)   met2 953, met3 613, met4 364, met1 50
repaired placement, rel-22's own session              met2 959, met3 621, met4 366, met1 55
====================================================  ============================================

Where the route was verbose, the global router reported 1,384 clock nets on the tree placement
and 1,403 on the repaired one. So it does not
hold the clock range on the repaired placement, whether in a second route or in a session of its
own. rel-22 (fb5adcb, the final global route in a session of its own) was stopped in its
detailed route once its global route had given rel-21's guides line for line; d449e3a reverts
that change.

Fix (1ed1079): flow/clock_guides.py runs after the global route. On every clock net whose loads
are all clock cells or clock gates, each wire guide on met1 or met2 of three global-routing
cells or more moves to met3 (across) or met4 (up), with a via stack from its old layer to the
new one wherever it ended or met another guide of its net. On rel-22's global route it lifted
82 guides of 18 nets, 973 um from met1 and 3,498 um from met2.

rel-23 is ``make signoff SIGNOFF_FLAGS=--record`` of 1ed1079 from an empty build folder, 21:45
to 23:35 UTC beside other runs. Its global route, clock balance and repair equal rel-21's (global route -1.051 ns,
antenna repair +0.087 ns; insertion 3.104 to 3.597 ns on the global routes). The lift moved the
same 82 guides. The detailed route ended at 0 violations after nine iterations (rel-21: ten), from
29,045 after the first (rel-21: 28,949).

On rel-23's routed extraction the same trunk wires took 0.049, 0.070 and 0.077 ns, and the
routed taps without a chain came 0.14 ns earlier than rel-21's (``u_window`` gate copy 171:
3.522 against 3.662 ns; ``u_lane2`` gate copy 124: 3.476 against 3.617 ns). The latest tap
without a chain is now a confirmation-store gate copy fed along band 2 (3.535 ns), whose path
has no wire over 0.07 ns: four clkinv_16 stages of 0.32 to 0.56 ns each driving 0.34 to
0.44 pF, a clkinv_2 that gives the gate a true clock (0.19 ns), the gate with four leaves
(0.59 ns) and a leaf (0.41 ns).

The ECO's first round balanced pclk on the routed extraction against a target of 3.535 ns
(rel-21's: 3.634 ns). Rounds 3 to 5 planned 56, 3 and 1 buffers; the diode rounds after
each reroute left no antenna pin, and round 6 found nothing to mend. After round 6 the flow's
timer read setup +0.263 ns and hold +0.060 ns. The run, with sign-off and our own checks, ended at 23:35 UTC.

Sign-off of rel-23: ``SIGNOFF PASS cuckoo_dpc: 29 passed``. Setup +0.252 ns in functional mode
at ss, +0.468 ns in shift mode, +3.309 and +4.102 ns at tt and ff; hold +0.045 ns; no slew,
capacitance or antenna miss; routing, DRC and LVS clean; 47,453 placed cells, 479,930 um2;
151.1 mW (macros 97.6 mW, clock 17.6 mW); IR drop 0.344% (6.19 mV). Sign-off's clock figures:
mean pclk arrival 3.309 ns at ss, skew 0.318 ns, clock-pin slew 133.1 ps, port skew 0.155 ns.

Our clock check on rel-23: 3.311 to 3.636 ns, skew 0.325 ns, every line-store macro within
0.101 ns of its capture registers; it fails on insertion alone, 0.136 ns over. The floorplan
and scan targets pass, and the scan shift passes through all eight chains (1,079, 1,072 four
times, 1,073, 1,063 and 529 flops).

==================================  ============  ============  ============  ============
Figure (ss unless stated)           rel-19        rel-21        rel-22i       rel-23
==================================  ============  ============  ============  ============
pclk insertion, own check (ns)      2.880-3.830   3.398-3.787   3.398-3.788   3.311-3.636
pclk skew, own check (ns)           0.950         0.390         0.390         0.325
Worst macro offset (ns)             0.159         0.125         0.105         0.101
Setup, functional mode (ns)         +0.243        +0.307        +0.291        +0.252
Hold, ff (ns)                       +0.047        +0.046        +0.046        +0.045
Antenna nets                        0             1             0             0
Slew misses                         0             1             0             0
Sign-off                            PASS          FAIL          PASS          PASS
==================================  ============  ============  ============  ============

Gate copies with two leaves (probe ctsA)
----------------------------------------

A gate copy with four leaves took 0.59 to 0.63 ns on rel-23's routed wires, against about
0.5 ns with two. Probe ctsA built the tree of 1ed1079 with each gate copy's registers kept
within one leaf span (180 um) instead of 1.5, so that no copy drives more than two leaves: 231
gate copies instead of 189, and the balance target on the global routes rose from 3.436 to
3.491 to 3.515 ns, since the branches carry the extra copies. It was stopped at the global
route and is not carried.

Release 1.3
-----------

Release 1.3 is named on rel-23. Its release commit has 1ed1079's flow files. ``make views`` in
rel-23's checkout wrote the twelve views in about two minutes on four threads, and the LEF's
pins match the layout's. flow/liberty_ranges.py on its Liberty views: ``s_axis_*`` setup at most
2.41 ns and hold at most 1.79 ns at ss, ``m_axis_*`` clock to output 4.20 to 4.79 ns at the
smallest load. The layout picture doc/layout.png is rel-23's final database.

rel-23-final is ``signoff run --record`` (eight threads) on rel-23's files from a checkout of
f00006c, the release documents commit, whose sign-off configuration is the release commit's. It
wrote runs/signoff.csv::

    PASS  antenna      1 of 1 items passed, 318 s
    PASS  electrical   19 of 19 items passed, 845 s
    PASS  slack        45 of 45 items passed, 846 s
    SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Branch buffers for the gate copies (probe ctsB)
-----------------------------------------------

Where a branch arrives inverted, each gate copy on it takes a clkinv_2 (0.16 to 0.19 ns on
rel-23's routed wires) so that the gate sees a true clock. Probe ctsB built such branches with
a clkbuf_16 instead of a clkinv_16, so that their gate copies need no inverter. The balance
target on the global routes rose from 3.436 to 3.540 ns: the buffer is slower than the inverter
and the clkinv_2 together. Not carried.

A global route with the grid origin 0.8 um higher, to move the gcell edge over bank 1 at
x = 973 um, gave the first route's figures unchanged (34 overflowed tracks); it was not pursued.

Clock wires at twice the spacing (rel-24)
-----------------------------------------

On rel-23's routed extraction, coupling to neighbouring wires made 40 to 65% of the trunk and
branch wires' capacitance (``pclk_trunk_west_3``: 0.221 of 0.354 pF; ``pclk_branch_9``: 0.136 of
0.296 pF), and each trunk stage's delay follows its load. From 0c33367 flow/clock_guides.py also
gives the inner clock nets a non-default rule with twice the minimum spacing on met3 and met4,
after the global route, which had stripped such a rule before (runs/clock_routed.rst); other
layers keep the default rule. It took 798 nets. A probe ran an incremental global route over
such a database, with one branch cell moved, without a fault.

rel-24 is ``make signoff SIGNOFF_FLAGS=--record`` of 0c33367 (flow files identical to 7b36c37 on
main) from an empty build folder, 23:41 to 02:03 UTC beside other runs. Its global route and the
lift equal rel-23's. The detailed route ended at 0 violations after ten iterations, from 34,766
after the first (rel-23: 29,045). On the routed extraction the latest tap without a chain came
at 3.367 ns (rel-23: 3.535 ns), and the first ECO round rebuilt 58 chains (rel-23: 86). Rounds 3
to 5 planned 68, 6 and 2 buffers; the diode rounds after each reroute left no antenna pin, and
round 6 found nothing to mend. After round 6 the flow's timer read setup +0.331 ns and hold
+0.060 ns.

Sign-off of rel-24: ``SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Setup +0.324 ns in functional mode at ss, +0.566 ns in shift mode,
+3.322 and +4.108 ns at tt and ff; hold +0.045 ns; no slew, capacitance or antenna miss;
routing, DRC and LVS clean; 47,427 placed cells, 480,142 um2; 151.0 mW (macros 97.6 mW, clock
17.5 mW); IR drop 0.342% (6.16 mV). Sign-off's clock figures: mean pclk arrival 3.173 ns at ss,
skew 0.258 ns, clock-pin slew 130.8 ps, port skew 0.131 ns.

Our clock check on rel-24: 3.210 to 3.475 ns, skew 0.265 ns, every line-store macro within 0.133
ns of its capture registers; the check passes (CLOCK TREE PASS), with insertion 0.025 ns inside
its limit. The floorplan and scan targets pass, and the scan shift passes through all eight
chains (the chain lengths of rel-23). ``make views`` in rel-24's checkout wrote the twelve views
in about two minutes on four threads, and the LEF's pins match the layout's;
flow/liberty_ranges.py on them: ``s_axis_*`` setup at most 2.60 ns and hold at most 1.73 ns at
ss, ``m_axis_*`` clock to output 3.98 to 4.67 ns at the smallest load.

==================================  ============  ============  ============
Figure (ss unless stated)           rel-19        rel-23        rel-24
==================================  ============  ============  ============
pclk insertion, own check (ns)      2.880-3.830   3.311-3.636   3.210-3.475
pclk skew, own check (ns)           0.950         0.325         0.265
Worst macro offset (ns)             0.159         0.101         0.133
Setup, functional mode (ns)         +0.243        +0.252        +0.324
Hold, ff (ns)                       +0.047        +0.045        +0.045
Placed cells                        47,465        47,453        47,427
Power (mW)                          150.9         151.1         151.0
==================================  ============  ============  ============

Release 1.4
-----------

Release 1.4 is named on rel-24. Its release commit has 0c33367's flow files. rel-24-final is
``signoff run --record`` (eight threads) on rel-24's files from a checkout of fc2a361, the
release documents commit, whose sign-off configuration is the release commit's (no pending
row). It wrote runs/signoff.csv::

    PASS  antenna      1 of 1 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 745 s
    PASS  slack        45 of 45 items passed, 747 s
    SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A clean clone of 69ef3d3 (fc2a361 with the record's title mended) passed ``.ci/run`` with an
empty HOME and reduced cores (ci: 6 passed, 0 failed).

What limits the insertion delay (rel-23)
----------------------------------------

On rel-23 the latest taps without a chain reach 3.42 to 3.54 ns on the routed wires. Their
paths have no slow wire left; they spend about 2.0 ns in four clkinv_16 trunk and branch stages,
each driving 0.3 to 0.44 pF, and their wires, 0.5 to 0.63 ns in the gate copy and 0.33 to 0.41 ns in a leaf.
The routed balance aims at the latest of them, and the registers of a tap spread about it, so
the latest register sits about 0.1 ns above the target (rel-23: 3.636 ns against 3.535 ns).
The two changes to the tree tried here (ctsA, ctsB) made the target later. Lighter trunk
stages (more of them, or split loads) are the next step and are not tried.
