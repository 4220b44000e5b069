Runs rel-19 and rel-20: the last capacitance pin and the routed clock balance
=============================================================================

This record covers the runs after release 1.1 (rel-18). Slack is at ss_100C_1v60 unless stated.
Every run here ran at seven threads; the probes on single stages ran at two to seven threads,
which does not change their results, since each probe ran once.

The last capacitance pin
------------------------

rel-18 left one pin over its limit at ss in both modes: ``u_bank1_m2`` ``dout0[15]`` at 28.1 fF
against the SRAM view's 27.56 fF. We read rel-18's final database and its last extraction in the
flow's timer (probe capprobe)::

    report_check_types -max_capacitance -violators -corner slow     (nothing listed)

    report_check_types -max_capacitance -corner slow -digits 5
    Pin                                       Limit        Cap      Slack
    u_linestore/u_bank1_m2.u_macro/dout0[15]    0.02756    0.02810   -0.00054 (VIOLATED)

``sta::max_capacitance_violation_count`` returned 0 on the same state. The list of violators,
from which the ECO's repeater rounds plan, does not count a capacitance slack of -0.54 fF, while
the report of the worst pin marks it violated. This fits a comparison with zero that treats
anything within 1 fF as equal. The net had also grown in the last reroute: its wire read
23.78 fF on the routed extraction and 24.67 fF on the final one. Eight line-store outputs of
rel-18 carried more than 26 fF, the highest 28.10, 27.55, 27.34 and 27.13 fF.

Fix (e3959fc): the repeater rounds also list every macro output whose load exceeds 90% of its
view's limit, which flow/eco_repeaters.py isolates with a buf_2 at the pin. A fifth repair round
on rel-18's final database (probe captest) listed 8 such outputs, all of them ``dout0`` pins of
``u_bank1_m1`` and ``u_bank1_m2``, planned 8 buffers, and estimated setup at +0.241 ns.

rel-19i is ``make signoff SIGNOFF_FLAGS=--record`` of e3959fc in a build folder copied from
rel-18, so that make restarted at the ECO, whose inputs had changed. Rounds 1 and 2 repeated
rel-18's. Round 3 listed 14 macro outputs over 90% among 45 nets and put in 56 buffers, round 4
no macro output among 4 nets and 5 buffers. Every reroute ended at 0 violations, and setup was
+0.250 ns after round 4 in the flow's timer.

Sign-off of rel-19i: SIGNOFF FAIL, 28 checks passing. Electrical passed 19 of its 20 items and
failed the 20th only because nothing failed under its pending row any longer. Setup +0.243 ns
in functional mode at ss, +0.711 ns in shift mode, +3.398 and +4.163 ns at tt and ff; hold
+0.047 ns; 47,465 placed cells; routing, DRC, LVS and antenna clean. The clock check gave 2.880
to 3.830 ns and 0.950 ns of skew, as before. The pending row for electrical was then removed
(45a94a9).

============================  ===============  ===============
Figure at ss                  rel-18           rel-19i
============================  ===============  ===============
Capacitance misses            1 (28.10 fF)     0
Slew misses                   0                0
Setup, functional mode        +0.234 ns        +0.243 ns
Hold (ff)                     +0.047 ns        +0.047 ns
Placed cells                  47,530           47,465
============================  ===============  ===============

rel-19 is the same ``make signoff SIGNOFF_FLAGS=--record`` of e3959fc from an empty build folder,
16:18 to 18:09 UTC beside other runs. Every stage figure and every sign-off figure equalled
rel-19i's, and so did its verdict (SIGNOFF FAIL on the stale electrical row). rel-19-record is
``signoff run --record`` (six threads) on rel-19's files from a checkout of 45a94a9, whose
pending file has no electrical row and whose bench list has the idle_frame_end run (see below)::

    PASS  electrical   19 of 19 items passed, 774 s
    PASS  slack        45 of 45 items passed, 774 s
    PASS  bench        15 of 15 items passed, 506 s
    SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks on rel-19: floorplan and scan targets pass, the scan shift passes through all
eight chains, and the clock check fails as on rel-18 (2.880 to 3.830 ns, skew 0.950 ns; macros
within 0.159 ns).

Clock balance on routed wires
-----------------------------

The tree step balances pclk on global-route estimates and keeps the best of eight passes. On
rel-18 it kept pass 4, 3.104 to 3.597 ns with a target of 3.436 ns. The routed tree of rel-18,
measured by tap on the ECO's extraction of the routed database (probe taps), spread from 2.857
to 3.836 ns:

- The capture strip's tap ``pclk_tap18`` (37 registers, the launch registers of the candidate
  table's port 1 among them) sat at 2.88 to 2.92 ns. Between the balance passes it had swung
  from 2.29 to 6.09 ns, and the kept pass had it at 3.10 ns.
- The latest taps were gate copies in lanes 0 and 2 with chains of 0.23 to 0.33 ns, at up to
  3.84 ns. The latest taps without a chain, which no larger cell can speed up, set the target on
  the routed wires at 3.634 ns (``u_window`` gate copy 171 and six ``u_lane2`` copies, 3.56 to
  3.62 ns), against 3.436 ns on the global routes.
- The path to ``u_lane2`` gate copy 124 runs through the root's clkinv_8 (0.19 ns), four
  clkinv_16 trunk stages of 0.30 to 0.59 ns, the slowest driving 0.33 and 0.42 pF
  (``pclk_trunk_west_4``, ``pclk_trunk_band1_5``), a branch (0.35 ns), the gate (0.46 ns) and a
  leaf (0.30 ns), on rel-18's final extraction.

So chains alone cannot bring the latest register below about 3.6 ns on this trunk, but they can
bring the early and late taps to the target. From 076b4f0 the first two ECO rounds run one
balance pass on the extraction before their timing repair (flow/clock_eco.tcl): the taps off the
target by more than 0.08 ns get new chains, or a larger tap cell, and the round's repair then
mends the setup and hold paths that moved. The pass is the global-route balance's own, moved into
flow/clock_procs.tcl; rel-20's global route and balance repeated rel-18's line for line.

Probe clktest ran the first round so on rel-18's routed database: 168 taps off, 154 chains
rebuilt or tap cells resized, then the round's repair (130 slew and 13 capacitance violations,
as in rel-18's own first round; 2 hold endpoints against 18). After the reroute the taps spread
from 3.398 to 3.786 ns, skew 0.388 ns, and the flow's timer read setup +0.277 ns and hold
+0.036 ns (rel-18 after its first round: +0.015 and +0.061 ns). The second round's pass found
76 taps off (worst error 0.209 ns, worst macro offset 0.207 ns) and rebuilt 65; its reroute
was not run in the probe.

rel-20 is ``make signoff SIGNOFF_FLAGS=--record`` of 076b4f0 from an empty build folder, 17:08 to
19:10 UTC beside other runs, with a balance pass in both the first and the second ECO round. Its
global route, balance and detailed route repeated rel-18's. Round 1 repeated probe clktest
(+0.277 ns and +0.036 ns after it). Round 2's pass found 76 taps off and rebuilt 65; its repair
estimated hold at +0.053 ns, and once rerouted the flow's timer read +0.018 ns, on a removal
check from the pclk reset synchronizer (tap 3) into ``u_output/valid_early`` (tap 18, whose chain
the pass had lengthened). The repeater rounds listed 15 macro outputs among 52 nets (63 buffers)
and 5 nets (5 buffers). After round 4: setup +0.170 ns, hold +0.014 ns in the flow's timer.

Sign-off of rel-20: SIGNOFF FAIL, 27 checks passing; slack passed (setup +0.165 ns in functional
mode at ss, +0.329 ns in shift mode, +3.348 and +4.124 ns at tt and ff; hold +0.015 ns). Failed
or open:

- antenna: ``u_lane3/net1383`` on met1 at ``eco3_repeater_29/A``, side-area ratio 492.66 against
  400. The flow's own antenna check reports the same figure; the ECO's diode rounds put three
  diodes on the net in each of its two rounds after the reroute, and the met1 rule's required
  ratio did not change with them. rel-17 had the same fault at ``eco3_repeater_25/A``.
- electrical: one slew miss in both modes, ``eco3_repeater_54/A`` at 1.145 ns against 1.0 ns; no
  capacitance miss.

Its clock, by our own check: 3.433 to 3.759 ns, skew 0.326 ns (met), insertion missed, and two
line-store macros 0.212 and 0.202 ns from their capture registers (``u_bank0_m2``,
``u_bank1_m2``), against 0.2 ns. Sign-off's figures: mean pclk arrival 3.440 ns, skew 0.306 ns,
clock-pin slew 134.6 ps, port skew 0.160 ns. From 86a3c8d only the first round balances, so that
the second round's repair reads routed chains.

rel-21 is ``make signoff SIGNOFF_FLAGS=--record`` of b118aff (flow files of 86a3c8d) from an
empty build folder, 18:30 to 20:20 UTC, with the balance pass in the first ECO round only. Its
global route, detailed route and first round repeated rel-20's. The second round's repair found
4 hold endpoints, and after its reroute the flow's timer read setup +0.226 ns and hold
+0.053 ns. The repeater rounds listed 15 macro outputs among 51 nets (62 buffers) and 4 nets.
After round 4: setup +0.314 ns, hold +0.052 ns; the flow's antenna check still named
``u_lane3/net1383`` at ``eco3_repeater_28/A`` after the diode rounds.

Sign-off of rel-21: SIGNOFF FAIL, 27 checks passing; slack passed (setup +0.307 ns in functional
mode at ss, +0.360 ns in shift mode, +3.350 and +4.126 ns at tt and ff; hold +0.046 ns). Failed:

- antenna: ``u_lane3/net1383`` on met1 at ``eco3_repeater_28/A``, side-area ratio 492.66 against
  400, the net and figure of rel-20;
- electrical: one slew miss in both modes, ``eco3_repeater_53/A`` at 1.152 ns against 1.0 ns.

Our clock check on rel-21 missed only insertion: 3.398 to 3.787 ns, skew 0.390 ns, every
line-store macro within 0.2 ns of its capture registers (worst 0.125 ns). Sign-off's figures:
mean pclk arrival 3.422 ns, skew 0.371 ns, clock-pin slew 131.9 ps, port skew 0.194 ns.

==================================  ============  ============  ============
Figure (ss unless stated)           rel-19        rel-20        rel-21
==================================  ============  ============  ============
pclk insertion, own check (ns)      2.880-3.830   3.433-3.759   3.398-3.787
pclk skew, own check (ns)           0.950         0.326         0.390
Worst macro offset (ns)             0.159         0.212         0.125
Setup, functional mode (ns)         +0.243        +0.165        +0.307
Hold, ff (ns)                       +0.047        +0.015        +0.046
Antenna nets                        0             1             1
Slew misses                         0             1             1
==================================  ============  ============  ============

Both failures sit at inputs of repeaters that the third ECO round put on routes of the changed
netlist. The met1 piece at ``eco3_repeater_28/A`` kept a required ratio of 400 in the flow's
report after each diode round, and the fourth round plans only from the timer's slew and
capacitance list, on the wires before its own reroute. On rel-19's netlist the same rounds left
neither. The release therefore keeps e3959fc's flow (2c18e8c reverts the balance pass). Not
tried for lack of time: a repeater round that plans on the antenna report too, and a last
slew check after the fourth reroute.

Release 1.2
-----------

Release 1.2 is named on rel-19. Its release commit has e3959fc's flow files, the bench list with
the idle_frame_end run, and pending rows without the electrical row. ``make views`` in rel-19's
checkout wrote the twelve views in about two minutes on four threads, and the LEF's pins match
the layout's. flow/liberty_ranges.py on its Liberty views: ``s_axis_*`` setup at most 2.41 ns and
hold at most 1.74 ns at ss, ``m_axis_*`` clock to output 4.31 to 4.81 ns at the smallest load.
The layout picture doc/layout.png is rel-19's final database.

rel-19-final is ``signoff run --record`` (eight threads) on rel-19's files from a checkout of
8346a1f, the release documents commit, whose sign-off configuration is the release commit's. It
wrote runs/signoff.csv::

    PASS  antenna      1 of 1 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 487 s
    PASS  slack        45 of 45 items passed, 487 s
    SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A clean clone of 8346a1f passed ``.ci/run`` with an empty HOME and reduced cores (ci: 6 passed,
0 failed, about 11 minutes).
