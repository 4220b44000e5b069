Runs rel-14 to rel-17: launch registers at the macro pins, the ECO's estimates and repeaters
============================================================================================

This record covers the runs after release 1.0 (rel-11). Slack is at ss_100C_1v60 unless stated.
Every run and probe here ran at seven threads but the short probes, which are marked.

What rel-11 left
----------------

Reading rel-11's sign-off timing (timing/func/ss_100C_1v60 of its record run) and its final
database:

- The seven setup misses (worst -0.555 ns, ``u_merge/g_counted[0].list_entry[9]`` to
  ``u_merge/list_slots[3]``) ran from the merge in the west of band 2 (x = 605 um) to the
  confirmation unit's read arbiter east of the flag store (x = 2,100 um), back to x = 1,253 um,
  east again and back to the merge: about 4.7 mm of wire, with three chains of wire buffers and
  ``u_merge/rebuffer2800`` at 1.15 ns. The longest nets ran on met1 (``list_grant``: 832 um of
  met1 and 707 um of met2).
- The arbiter's registers stood in the east strip with the registers that drive the table's and
  the static map's inputs: ``table_addr1`` at x = 2,076 um for pins at x = 1,440 um,
  ``table_addr0`` at 2,069 um for pins at 925 um, ``map_addr0`` and ``map_din0`` at 2,187 and
  2,198 um for a macro at x = 81 to 764 um. They sit beside the APB registers and the frame
  sequencer, whose write data and control they take.
- The slew misses at the SRAM pins (table ``addr0[3]`` at 1.60 ns against the 1.0 ns that
  sign-off holds those pins to) were those nets; the capacitance misses at the line-store read
  pins came from routed detours: ``u_bank1_m0`` ``dout0[28]`` had its load 20 um from the pin
  and 590 um of wire.
- The ECO's repair read the extracted parasitics, but judged each net that it created or changed
  by the Liberty's wire-load model (EST-0027), and could not buffer: makeBufferedNet failed 375
  times on 43 drivers in rel-11's first round (RSZ-0075). It estimated +0.176 ns, and the
  rerouted round came to -0.453 ns.

Probes
------

- grt-ra10 and grt-ra30: rel-11's placement and tree, global route with the router's
  resistance-aware layer assignment of the 10% and 30% most critical nets
  (``-resistance_aware -critical_nets_percentage``). Overflow fell from 41 to 9 tracks (30%),
  but setup after the global-route repair came to -0.321 ns (10%) and -0.871 ns (30%), against
  rel-11's -0.041 ns, and -0.935 and -0.899 ns after the antenna repair (rel-11: -0.373 ns).
  Not kept.
- eco-est (four threads): rel-11's routed database through one ECO round whose repair
  estimates the nets it changes from placement (Steiner trees at the layer RC) and then reads
  the extraction over every net that the SPEF holds. No EST-0027 and no RSZ-0075; +0.288 ns
  estimated, -0.188 ns once rerouted and extracted (rel-11's first round: -0.453 ns). Slew
  misses at ss, counted by the flow's timer on the extracted parasitics: 504 pins, 12 of them
  SRAM pins over 1.0 ns, and 13 capacitance misses (rel-11's routed database: 1,128, 15 and 29).
  A first form that estimated from the global routes (``estimate_parasitics -global_routing``)
  stopped in repair_design with RSZ-0074 (a net whose guides reached 47 of its 49 pins).
- detour (six threads): rel-14's final ECO database; the 37 nets with a slew or capacitance
  miss lost their wires and were routed again alone, with new global routes. 196 slew misses
  before (cells), 193 after; the router took the same ways round the flag store.
- r3test: rel-14's final ECO database through a first version of the repeater round (below),
  which found 37 nets over a limit and planned 34 buffers. Slew misses at ss (flow's timer):
  205 to 36 pins (29 on cells, 7 SRAM pins over 1.0 ns), capacitance misses 6 to 0; setup
  +0.234 to +0.235 ns. That version joined wire points only at path ends, so nets whose wire
  branched off the middle of a segment were skipped; 8704180 joins them.
- r4test: rel-17's final ECO database through a fourth round with the repeater code of
  8704180, at seven threads, while rel-18 ran. The flow's timer listed 5 nets, and 6 buffers
  went in; 27 nets were routed again and one diode round put 6 diodes on 2 nets, after which the
  flow's antenna check found no violation (rel-17's two nets among them). Afterwards the flow's
  timer listed no slew or capacitance miss, and setup stood at +0.241 ns. It reads 28.1 fF on
  the net of ``u_bank1_m2`` ``dout0[15]`` too, as sign-off does for rel-17, but does not list
  the pin, so no round buffers it.

Flow changes
------------

- Launch registers (flow/global_place.tcl, LAUNCH_MACROS, 2aa798f): the registers that drive a
  macro's input pins straight stand beside those pins, below the macro for a pin on its lower
  half and above it for one on its upper half, fixed through the second global placement like
  the capture registers. On the table 48 registers, on the static map 35; the rest of their pins
  are tied or driven by logic.
- ECO estimates (flow/eco.tcl, 19e764a): the repair session estimates placement parasitics,
  then reads the extraction again, so the resizer estimates what it changes and can buffer.
- ECO repeater rounds (flow/eco.tcl, flow/eco_repeaters.py, 8704180): rounds 3 and 4 run no
  resizer. The timer lists the pins over a slew or capacitance limit on the extracted
  parasitics; flow/eco_repeaters.py walks each such net's routed wire from its driver, cuts the
  path to its furthest load into parts of at most 900 um, and puts a buf_12 at each cut on a
  placement row (the row point nearest the cut within half a part, else anywhere between 5% and
  95% of the path), taking the loads beyond it. An SRAM output over its capacitance limit gets a
  buf_2 at its pin, and a net under 200 um a buf_6 beside its driver. The script stopped with
  exit status 1 on a report that named a cell missing from the database.
- Tried and reverted: 20% slew and capacitance margins on the global-route repair (rel-15).

Run rel-14 (experiment)
-----------------------

rel-11's synthesis and floorplan (the same content) with 2aa798f's placement, rel-11's route
script, and the ECO of 19e764a, ``make signoff`` from the placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - placement, electrical repair
     - -1.548
     - -40.3
     - rel-11: -1.954 ns, -216.9 ns
   * - detailed placement
     - -0.037
     - -0.037
     - placement estimates
   * - clock tree, after its repair
     - -0.005
     - -0.005
     - hold +0.056 ns
   * - first global route
     - -1.051
     - -456.8
     - rel-11: -1.924 ns, -1,165.2 ns
   * - clock balance
     - -1.054
     - -437.1
     - pass 4 of 8 kept: pclk 3.104 to 3.597 ns, skew 0.494 ns; target 3.436 ns
   * - global-route repair (margin 0.3 ns)
     - +0.204
     - 0
     - rel-11: -0.041 ns
   * - antenna repair
     - +0.087
     - 0
     - rel-11: -0.373 ns
   * - detailed route, extracted
     - -0.185
     - -0.339
     - 28,949, 15,389, 13,403, 2,914, 389, 108, 21, 9, 9 and 0 violations in 20.6 minutes
   * - ECO round 1
     - +0.015
     - 0
     - 136 cells changed (repair_design 11 buffers and 91 resized, repair_timing 8 buffers
       and 17 resized, 10 hold buffers), 294 nets added by the conflict list, 718 nets routed
       again; 1,000 diodes on 91 nets, then 39 on 7 and
       3 on 1; +0.310 ns estimated
   * - ECO round 2
     - +0.234
     - 0
     - 23 cells, 113 nets routed again; 9 diodes on 1 net; +0.311 ns estimated

The worst path on the global routes after the antenna repair now runs from ``u_merge/beat_row``
through the merge's list compare, one wire buffer and the arbiter into
``u_confirm/list_pointer`` (+0.087 ns); the arbiter's pointers moved next to the table's port 1
launch registers (x = 1,488 to 1,589 um).

Sign-off of rel-14 (SIGNOFF FAIL, 27 passing): slack failed only on its pending row, under which
nothing failed: setup +0.227 ns and hold +0.047 ns over both modes and all three corners.
record failed on the old runs/signoff.csv (setup -0.555 recorded). electrical stayed open: 205
slew misses at ss (29 at tt, 24 at ff), worst ``u_merge/_8798_/B`` at 2.54 ns, and 6 capacitance
misses on line-store read pins, worst ``u_bank1_m2`` ``dout0[11]`` at 63.9 fF against 27.56 fF.
The net of ``u_merge/_8798_`` runs 3.3 mm of wire, 1.7 mm of it on met1, from a buf_12 east of
the flag store round the macro to loads 0.8 mm away; the ECO's repair left it, since its Steiner
estimate is 0.8 mm. Power 150.9 mW.

Our own checks on rel-14: floorplan and scan targets pass; the scan shift passes on all eight
chains (8,032 flops); the clock check fails: pclk insertion 2.862 to 3.830 ns and skew 0.968 ns
(rel-11: 3.178 to 3.633 ns, 0.455 ns), while every line-store macro is within 0.2 ns of its
capture registers (worst 0.160 ns). 3,522 of 7,515 pclk sinks are later than 3.5 ns, mostly on
the lanes' and the window's gate copies; the earliest are on tap18, with the table's port 1
capture and launch registers. The balance's target rose to 3.436 ns (rel-11: 3.325 ns), set by
the confirmation store's gate copies, which carry no chain, and the routed tree came out up to
0.23 ns later than the balanced global routes.

Run rel-15 (experiment)
-----------------------

rel-14's placement and tree (copied) with 19e764a: 20% slew and capacitance margins on the
global-route repair. Setup after that repair +0.001 ns, after the antenna repair -0.071 ns; the
detailed route ended at 0 violations in 9 iterations. On the extracted route setup stood at
-0.381 ns (rel-14: -0.185 ns), while the routed database had 214 slew misses on cells, none on
SRAM pins, and 5 capacitance misses (rel-14's routed database: 737, 7 and 13). The first ECO
round estimated +0.328 ns and came to -0.783 ns once rerouted; the second stopped in its repair
with RSZ-0074 (a net whose global route reached 2 of its 10 pins). The margins were reverted
(3b1c4fd).

Run rel-16
----------

``make signoff SIGNOFF_FLAGS=--record`` of commit 3b1c4fd from an empty build folder, seven
threads: the flow of rel-14 as committed. Every stage repeated rel-14's figures exactly: the
placement and tree summaries, the global route (-1.051 ns), the routed database (-0.185 ns) and
both ECO rounds (+0.015 ns, +0.234 ns). Sign-off: SIGNOFF OPEN, 28 checks passing, electrical
open on its pending row (205 slew misses at ss, 29 at tt, 24 at ff; 6, 3 and 2 capacitance
misses); setup +0.227 ns and hold +0.047 ns. Own checks as on rel-14: floorplan and scan shift
pass, the clock check fails (2.862 to 3.830 ns, skew 0.968 ns).

Run rel-17
----------

``make signoff SIGNOFF_FLAGS=--record`` of commit 8704180 from an empty build folder, seven
threads, with the first repeater round (round 3) after the two repair rounds; make called no
fourth round, although flow/eco.tcl handles one. Every stage up to the second ECO round repeated
rel-14's and rel-16's figures. Round 3 found 37 nets over a limit and planned 48 buffers;
flow/eco_conflicts.py added 94 nets, 179 nets were routed again to 0 violations, and its diode
rounds put 57 diodes on 12 nets, 35 on 3 and 43 on 2. Setup +0.232 ns after it (flow's
extraction), and the flow's timer counted 19 pins over the slew limit (worst 1.09 ns at
``wire2266/A``) and none over capacitance.

Sign-off of rel-17: SIGNOFF FAIL, 27 checks passing. slack passes (setup +0.225 ns in
functional mode at ss, +0.720 ns in shift mode; hold +0.047 ns). Failed or open:

- antenna: 2 nets, ``u_lane3/net1364`` on met1 at ``eco3_repeater_25/A`` (side-area ratio 492
  against 400) and ``net1771`` on met2 at ``u_window/look_flag0[3]`` (2,295 against 400). The
  ECO's diode rounds had put diodes beside both pins three times, and the flow's own antenna
  report named the same two nets; it allows the met1 piece of the first net 400, the ratio
  without a diode, while its met2 piece is allowed 4,165.
- electrical: 19 slew misses at ss (worst 1.088 ns) and one capacitance miss,
  ``u_bank1_m2`` ``dout0[15]`` at 28.1 fF against 27.56 fF; none at tt or ff. The flow's timer
  reads the same 28.1 fF on that net but does not list the pin, so the repeater round left it.

Our own checks on rel-17 as on rel-16 but the clock figures: 2.875 to 3.830 ns, skew 0.954 ns.
Sign-off's clock figures: mean pclk arrival 3.352 ns, skew 0.917 ns, clock-pin slew 131.9 ps.

Run rel-18: the release run of release 1.1
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit b64912f from an empty build folder, seven
threads, 13:59 to 15:47 UTC: the flow of rel-17 with make calling the fourth ECO round. Every
stage up to the third ECO round repeated rel-17's figures; the detailed route again ended at 0
violations after 9 iterations (28,949, 15,389, 13,403, 2,914, 389, 108, 21, 9, 9, 0). The fourth
round, as in probe r4test: 5 nets over a limit, 6 buffers, 16 nets added by the conflict list, 27
nets routed again to 0 violations, one diode round of 6 diodes on 2 nets, and no antenna
violation left in the flow's check. Setup +0.241 ns after it (flow's extraction).

Sign-off of rel-18: SIGNOFF OPEN, 28 checks passing, electrical open on its pending row. record
wrote runs/signoff.csv. Figures:

- setup +0.234 ns in functional mode at ss, +0.714 ns in shift mode, +3.398 ns at tt, +4.163 ns
  at ff; hold +0.047 ns (ff, both modes);
- electrical: one capacitance miss at ss in both modes, ``u_bank1_m2`` ``dout0[15]`` at 28.1 fF
  against 27.56 fF; no slew miss at any corner; nothing at tt or ff;
- antenna, routing, DRC and LVS clean; 47,530 placed cells, 480,098 um2; power 150.9 mW (97.6 mW
  in the macros, 17.4 mW in the clock network); static IR drop 0.343% (6.17 mV) on VDD and
  0.339% (6.10 mV) on VSS;
- sign-off's clock figures: mean pclk arrival 3.353 ns at ss, skew 0.911 ns, clock-pin slew
  131.9 ps at tt, port skew 0.216 ns.

Our own checks on rel-18: floorplan and scan targets pass (45.1%); the scan shift passes through
all eight chains (1,079, 1,072, 1,072, 1,072, 1,072, 1,073 and 1,063 pclk flops, 529 apb_clk
flops); the clock check fails on insertion (2.882 to 3.830 ns) and skew (0.947 ns), with every
line-store macro within 0.2 ns of its capture registers (worst 0.159 ns).

``make views`` in rel-18's checkout wrote the twelve views in 2 min 16 s; the LEF's pins match
the layout's. flow/liberty_ranges.py on its Liberty views: ``s_axis_*`` setup at most 2.42 ns and
hold at most 1.74 ns at ss, ``m_axis_*`` clock to output 4.31 to 4.81 ns at the smallest load.
The layout picture doc/layout.png is rel-18's final database.

The last capacitance miss is a read pin whose net the flow's own timer reads at 28.1 fF but does
not list as over the limit; the ECO's repeater rounds plan from that list only. Listing macro
outputs within a margin of their limit would give that pin its buffer; it was not tried.

rel-18-record: ``signoff run`` (no --record, six threads) on rel-18's files with the pending rows
of the release commit and rel-18's runs/signoff.csv: SIGNOFF OPEN, 29 checks passing (record
among them), electrical open on its row.
