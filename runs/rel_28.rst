Runs rel-28 to rel-33: the bounded frame-end drain in the layout
=================================================================

The frame-end drain of d9b4b47 made the frame-end step outlast the vertical-blanking table, and
rel-26, its layout, missed the pclk insertion and skew targets. Both were mended for one new
layout. Slack is at ss_100C_1v60 unless stated; hold is at ff. All runs ran on the machine of the
session before, from build folders under /var/cache that started from the synthesized netlist of
c6190ff (``make signoff SIGNOFF_FLAGS=--record``, seven threads unless stated).

The fault and the RTL change
----------------------------

The drain read the entries left after the last real beat one a cycle, and both frame-end steps
waited for it. With the specification's case A (two rows of 128 beats at L = 248, 508 static-map
entries in the last row) the count capture came about T + 500 in place of the table's V + 69 =
T + 317, so a start of frame at T + 512, the least the interface allows, was counted short and
its row 0 lost its merge flags. Case B (three rows of 16 beats, 500 entries of row 1 beyond the
width) did the same.

c6190ff bounds the drain by the table:

- after any real beat both lists retire against it in every cycle without a beat, which is what
  the next beat would retire, counted earlier in the same frame;
- at a virtual beat the static fetch stops and two interleaved binary searches of the sorted map
  on port 0 (four cycles a probe, ten probes for 512 entries) count its tail at once;
- the frame-end step stops the drain after the 62nd cycle of its normal wait and the 21st of
  its short one, the normal wait ends by its 63rd cycle, and the short step starts 24 cycles
  after its start of frame again.

The bench's tail_missed run now ends with the cases A and B at the least blanking (test
drain_bound, three frames each): 30 errors on d9b4b47's RTL, for example::

    ERROR cycle 57980: frame 'case A frame 1, 512 entries, 508 of them in the last row'
      SHORT_FRAMES: expected 0 got 1

and it passes on c6190ff, case A with every entry counted (MISSED_ENTRIES 496, CORRECTED 16). Sign-off
takes twelve bench runs at most, so drain_bound runs inside tail_missed (``design`` had failed
with 13 runs). The function group (``signoff run --only lock,design,bench,mutants,coverage
-j 4``, run ``func2``) passed: mutants 28 of 30 and 18 of 20 with the same four survivors as
before, coverage 99.7% of lines and 98.8% of branches, latency 16 and 4.0 pixels a clock.

Synthesis gives 38,049 cells (36,666 on d9b4b47): the merge grew from 5,725 to 7,051 cells.

rel-28: placement from scratch
------------------------------

rel-28 is ``make route`` of c6190ff at eleven threads, stopped after the global route and
restarted at seven. The new netlist placed differently: the confirmation unit's old-list FIFO
moved from band 2 (x 771 to 1,116 um on rel-26) into the east strip (x 2,114 to 2,396 um, y 566
to 756 um), with its compare beside it, while the detection registers that feed it stayed in
band 1. The first global route overflowed 1,336 tracks (rel-26: none), and the global-route
stage took 56 minutes (15 on rel-26)::

    global route           WNS   -3.804 ns  TNS  -2347.208 ns  hold WNS  -0.239 ns
    global route repair    WNS   -1.460 ns  TNS    -36.930 ns  hold WNS  -0.384 ns
    antenna repair         WNS   -1.765 ns  TNS    -49.137 ns  hold WNS  -0.498 ns

The worst path ran from ``u_output/det_beat[4]`` through the old-list compare into the FIFO's
load enable, whose net carried 0.606 pF, and one buffer on it took 1.98 ns. rel-28 was stopped
in its detailed route.

The tree of rel-28 had four gate-copy leaves 128 to 215 um from their copies. On rel-26's routed
wires such copies had set the routed balance's target at 3.508 ns. ae6e16e gives such a leaf a
copy of its own at the tree step (flow/cts.tcl, over 120 um).

- rel-29: ae6e16e on rel-28's placement. The tree step's target fell from 3.430 to 3.299 ns on
  placement estimates, and the global-route balance ended at 3.523 to 3.811 ns, skew 0.288 ns
  (rel-26: 3.562 to 4.010 ns, 0.448 ns). Setup after the global-route repair was -0.984 ns on
  the same placement. Stopped in its detailed route.
- p1: BAND2_UNITS=u_confirm on rel-28's netlist. The placer's band 2 group stalled at an
  overflow of 1.67, as rel-8c had with two units, and the legalizer's repair added 5,826
  buffers. Stopped.

Starting utilization
--------------------

A clean-clone CI run of d4f54e9 failed its floorplan check: starting utilization 46.4% against
45% within one point, from the merge's new cells. 0c5937a keeps 45% of band 2's rows free under
the insert-buffer store in place of half, which gives 45.3% (probe of the floorplan alone:
852,401 to 872,273 um2 placeable).

Placement seed
--------------

The placement of rel-26 met every target, so the new netlist's placement starts from it
(PLACE_SEED, flow/place_seed.py, flow/place_seed_rel26.txt).

- rel-30 (16f3dcb, 615888e): every cell of rel-26's global placement as a start in the placer's
  incremental mode. The placer moved the seeded cells by a median of 50 to 540 um a unit (lane
  0 into lane 3's place); the first global route overflowed 528 tracks in band 1, setup was
  -3.774 ns after the balance, and the balance on the global routes ended at a skew of 1.53 ns.
  Stopped.
- rel-31 (0c5937a): the same with the keep-out change; -4.945 ns after the balance, 467
  overflowed tracks. Stopped.
- rel-32 (779b5fb, ab22740): the seeded cells held fixed. Placed among them by the placer, the
  new cells spread over the bands (5.8 m of HPWL); set at the centre of their placed neighbours,
  they left 5.3 m of HPWL (2.3 m on rel-26) and the repair added 6,145 buffers. The cause:
  synthesis numbers the cells that have no RTL name across the whole design, so the change in
  the merge renamed cells of every unit, and the seed put them at other cells' places. Only
  registers and clock gates keep their names. Seeding those alone, held fixed (3b1a4d9), the
  placer stalled at an overflow of 0.33 after 5,000 iterations. Stopped.
- p3: the registers and clock gates as a start in the incremental mode. The placer converged
  in 1,303 iterations at 2.08 m of its HPWL (rel-26: 2.07 m), the old-list FIFO stood in band 2
  at x 992 to 1,290 um, and the net HPWL came to 2.38 m (rel-26: 2.33 m). This is 544faa6.

rel-33
------

rel-33 is ``make signoff SIGNOFF_FLAGS=--record`` of 544faa6 from c6190ff's synthesized netlist
and the floorplan of 0c5937a, at fourteen threads (no other run beside it), 19:16 to about 22:30
UTC. Our floorplan check passes on its placement (starting utilization 45.3%, 8 chains).

- Detailed placement: +0.067 ns on placement estimates (rel-26: +0.051 ns), 2,359 buffers from
  the electrical repair (rel-26: 2,303).
- Tree step: target 3.397 ns on placement estimates (rel-26: 3.613 ns), 240 taps and 192 gate
  copies, every gate-copy leaf within 114 um of its copy.
- Global route: 167 overflowed tracks on the first route (rel-26: none), 4.27 m of wire (4.05 m);
  balance on the global routes 3.186 to 3.625 ns, skew 0.439 ns (rel-26: 3.562 to 4.010 ns,
  0.448 ns). The stage took 29 minutes::

      global route           WNS   -2.464 ns  TNS   -883.768 ns  hold WNS   0.015 ns
      clock balance          WNS   -2.690 ns  TNS   -960.621 ns  hold WNS   0.014 ns
      global route repair    WNS   -0.342 ns  TNS     -1.788 ns  hold WNS  -0.275 ns
      antenna repair         WNS   -0.747 ns  TNS     -7.340 ns  hold WNS  -0.221 ns

- Detailed route: 0 violations after nine iterations in 28 minutes.
- ECO: the routed balance aimed at 3.373 ns (arrivals 3.001 to 3.463 ns before it, 46 chains
  rebuilt). Each reroute lost what the repair had estimated on one path::

      routed                 WNS   -1.442 ns  TNS    -24.456 ns  hold WNS   0.050 ns
      round 1 repaired, estimated WNS    0.102 ns  TNS      0.000 ns  hold WNS   0.052 ns
      after round 1          WNS   -0.852 ns  TNS     -9.570 ns  hold WNS  -0.017 ns
      round 2 repaired, estimated WNS   -0.189 ns  TNS     -0.410 ns  hold WNS   0.050 ns
      after round 2          WNS   -0.985 ns  TNS    -12.499 ns  hold WNS   0.051 ns
      after round 5          WNS   -1.031 ns  TNS    -13.763 ns  hold WNS   0.050 ns

  The path runs from ``u_merge/beat_valid`` through the list head compare and the confirmed
  list's request into the candidate table's port 1 arbiter in the confirmation unit and on to
  ``u_confirm/table_addr1[5]``, the table's address register at its pins. On the routed wires
  it crosses band 2 twice: repeaters at x = 826, 1,223 and 1,616 um from the merge to the
  arbiter at x = 1,862 um, then out to x = 2,122 um, up to y = 623 um and back to the register
  at x = 1,792 um. The same path was the last to close in rel-11 to rel-14.
- Clock after round 3 (our check on a copy of the ECO database): insertion 3.191 to 3.550 ns
  (latest ``u_frame/counter[123]``), skew 0.359 ns, every line-store macro within 0.163 ns.

Sign-off of rel-33 ends ``SIGNOFF FAIL cuckoo_dpc (not signed off): 28 passed; failed: slack``::

    fail setup/func/ss_100C_1v60: -1.0367 ns (at least 0), u_merge/beat_valid$_SDFF_PN0_/Q to
      u_confirm/table_addr1[5]$_DFFE_PN0P_/D; 32 of 19868 endpoints miss, by 14.37 ns in all

Setup in shift mode at ss is +1.547 ns, at tt +3.187 ns and at ff +4.501 ns; hold +0.035 ns (ff).
Routing, DRC, LVS, antenna, electrical (no slew or capacitance pin over at any corner), power
(152.6 mW), IR drop (0.347%, 6.25 mV), clocks (mean pclk arrival 3.211 ns at ss, skew 0.346 ns,
clock-pin slew 129.9 ps, port skew 0.186 ns), the bench, the gate-level runs, mutants and coverage
pass; 49,490 placed cells, 500,903 um2, 38,040 cells in sign-off's synthesis count. Our checks on
the final layout: the clock check fails on insertion (3.192 to 3.552 ns against 3.5 ns; skew
0.360 ns and every line-store macro within 0.163 ns meet their targets), the floorplan and scan
targets pass, and the scan shift through all eight chains of the final netlist passes. runs/signoff.csv is rel-33's record.
runs/rel_33_layout.png is its final layout (flow/layout_picture.py).

Next: the list-fetch path wants a shorter route between the merge and the table's port 1
arbiter, or a register on the confirmed list's request; the tree wants its latest taps (the
frame sequencer's count bank, at 3.55 ns) earlier by about 0.05 ns.
