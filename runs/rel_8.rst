Runs rel-6c to rel-12: the port 1 capture strip, anchored registers, the ECO's reroute and release 1.0
======================================================================================================

This record covers the runs after rel-7. Slack is at ss_100C_1v60 unless stated;
thread counts are pinned per run (rel-8a 8, rel-8b, rel-8c and rel-6c 7).

What rel-6b left
----------------

Reading rel-6b's sign-off timing (timing/func/ss_100C_1v60 of its record run) by startpoint and
endpoint, its 701 setup misses fell into three classes:

- 669 from ``u_output/det_valid`` to the confirmation unit (old-list FIFO, its compare, the C2
  registers), worst -2.142 ns. det_valid sat at (2,365, 906) um in the east strip with the rest
  of the output unit, and its path ran 2.9 ns through three wire buffers (one driving 501 fF)
  into the compare in band 2.
- 22 from the candidate table's port 1 read (``dout1``, a half cycle from the falling edge) to
  its capture registers ``list_word``, worst -2.168 ns: the registers sat below the table in band
  2 at y = 174 to 180 um, the pins are on the table's top edge at y = 608 um, and the route ran
  round the table through 16 wire buffers (4.8 ns).
- 9 from ``u_merge/hold`` to the static map's prefetch pointer, worst -1.521 ns: that pointer
  logic sat in the pocket east of the flag store (x = 2,150 to 2,200 um), far from the merge in
  the west of band 2.

Flow changes (commits 7601d5c to 76f305e)
-----------------------------------------

- Capture strip (flow/macros.tcl, PORT1_CAPTURE_ROWS = 6): rows stay at the foot of the port 1
  channel over the table and the flag store, under a soft blockage, so that no other logic is
  placed there.
- Anchored registers (flow/global_place.tcl): after a first global placement, the registers
  that take a macro's ``dout1`` directly (CAPTURE_MACROS: the table's 28 and the flag store's 8)
  are set over their pins, and det_valid at the centre of the 253 registers that it reaches in
  the confirmation unit within eight logic levels (PULL_REGISTERS); both are held fixed through a
  second global placement and legalized with the rest. The first version pulled det_valid to its
  direct loads in the unit, which are a single inverter beside it, and stopped on det_row, whose
  loads carry other names (07d18f1 fixed both).
- Clock tree (flow/cts.tcl, flow/clock_balance.tcl): a macro clock pin ``clkN`` follows the
  capture registers of port N only. In rel-8a's first attempt the table's port 0 clock was fed
  from the strip's tap, about 1.2 mm of wire round the table.
- Global-route repair (flow/route.tcl): the repair runs on the global routes' parasitics, its
  cells are legalized, and the whole design is routed globally again. The incremental route round
  the repair stopped rel-8a twice: GRT-0232 (congestion) in repair_design, and with congestion
  allowed, GRT-0229 (an edge usage of 65,535 above the flag store's capture registers) in
  repair_timing.
- ECO in three sessions (flow/eco.tcl, flow/eco_conflicts.py): repair, a list of nets whose met1
  wires or vias lie under a new or moved cell, and a reroute in which those nets lose their
  wires too. flow/eco_conflicts.py stopped with exit status 1 on a cell list that named a cell
  missing from the database (a list of 800 existing cells and one invented name, on rel-6's
  routed database).
- RTL (76f305e, after the freeze): the static map's unused port 1 has its clock tied off, as the
  specification's floorplan section says; it was a clock sink with no capture register, which
  the tree hung on the nearest tap (4.142 ns on rel-8a's first balance pass). The bench's ten
  runs pass on it, with latency 16 and 4 pixels per clock (signoff run --only bench).

Run rel-6c (ECO test)
---------------------

rel-6's routed database (commit de80eeb's route, the one whose ECO did not converge), with its
extracted parasitics, through the three-session ECO of commit 91c284d at seven threads. The
repair changed the same 835 cells; flow/eco_conflicts.py added 1,474 nets, so 1,990 nets lost
their wires (974 in rel-6). The reroute's violations after each iteration were 9,236, 1,761,
1,280, 223, 63, 33, 33 and 0 (rel-6: 15,846, 6,563, 5,847 and, after iteration 14, 1,928), about
1.5 minutes an iteration. The diode rounds then routed clean too. Setup after the ECO: -2.676 ns
(TNS -288.8 ns), on the table's port 1 read, which no repair can mend with the capture registers
where rel-6 placed them.

Run rel-8a
----------

``make`` of the back end in a worktree, eight threads, taken on from 7601d5c to f391fc5 as each
stop was fixed (the placement stages reran only where their inputs' content changed).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - detailed placement
     - +0.027
     - 0
     - placement estimates
   * - clock tree, after its repair
     - +0.084
     - 0
     -
   * - first global route
     - -1.924
     - -1,165.2
     - overflow 37 tracks (rel-6: 87)
   * - global-route repair
     - -0.105
     - -0.264
     - rel-6: -1.765 ns, -376.0 ns
   * - antenna repair
     - -0.158
     - -2.568
     - 1,178 diodes, 27 jumpers

On the first global route (before the balance and the repair), read with flow-side timing on
4_cts.odb (estimate_parasitics -global_routing), the capture paths of the table and the flag
store no longer missed. The worst classes were ``u_merge/beat_index`` to
``u_confirm/old_pointer`` (-1.924 ns, 8 endpoints; old_pointer had moved into the pocket east of
the flag store), det_valid to the old-list compare and FIFO (-1.797 ns, about 600 endpoints,
det_valid now at (991, 87) um) and ``u_confirm/lane_bank`` to the insert-buffer store (-1.225 ns,
859 endpoints). The repair on the global routes mended them all but 0.105 ns.

The clock balance on the global routes did not settle: the table's port 1 clock came out 2.1 ns
late on the first pass (its feed had been balanced on placement estimates with a 3.3 ns chain),
the passes swung between skews of 0.41 and 1.50 ns, and the pass kept gave pclk insertion 2.851
to 3.698 ns and skew 0.847 ns, against 3.5 and 0.6 ns. rel-6 had balanced at its first pass
(3.019 to 3.469 ns).

Experiments stopped
-------------------

- rel-8b: rel-8a's commit with GPL_TIMING_DRIVEN=1, seven threads. Timing-driven global placement
  stalled in its first reweighting round, in the resizer's repair of 37,049 nets, for over eight
  minutes with no net repaired, both when it kept the resizer's changes (7601d5c) and when it
  kept none (f391fc5, -keep_resize_below_overflow 0). Stopped both times.
- rel-8c: commit 699f253 with BAND2_UNITS="u_merge u_confirm", which holds both units in band 2
  during global placement. The placer diverged (GPL-0307): the region's overflow stood at 1.44,
  so band 2 cannot hold both units at the placement density. The option stays in the flow, off.

rel-8a from the global route on (``make signoff`` at f391fc5, eight threads): detailed route 28,204,
13,329 and 13,158 violations after iterations 0 to 2, then down to 17 and 0. The ECO (three
sessions, one round, repair margin 0.05 ns) started at -0.635 ns (TNS -11.6 ns) on the extracted
route, changed 169 cells (26 buffers, 127 resized, 6 hold buffers), and flow/eco_conflicts.py
added 381 nets, so 873 nets were routed again, to 0 violations; its diode rounds put 384 and then
27 diodes. Setup after the ECO: -0.406 ns (its estimate after the repair: -0.035 ns).

Sign-off of rel-8a (no record): lock, design, size, structure, crossings, placement, equiv,
bench, grid, corners, coverage, power, macros, ir, exceptions, constrained, clocks, sdc, gatesim,
rtl and mutants pass. Open or failed:

- routing, parasitics and lvs: 32 nets open, all made by the ECO's repair (net2882 to net2913,
  hold buffers among them): they had no wire and no guide. The reroute session had started the
  incremental global route and stepped each new cell aside and back, which gave nets made in
  the earlier session no guides. Fix 949b76a: the incremental route runs round the repair in
  the repair session, and the reroute stops on any net of two or more pins without a wire (on
  rel-8a's final database that test counts exactly the 32).
- antenna: 1 net, a standard-cell input on met1 (ratio 528 against 400), down from 7 into macro
  pins in rel-6b.
- slack: setup -0.420 ns on 4 endpoints (u_merge/beat_index to u_merge/list_slots), hold
  -0.0013 ns at ff on s_axis_tdata[16] into the input register.
- electrical: 418 slew misses at ss (worst 2.86 ns on a net that the reroute lengthened, with
  six antenna diodes), 16 capacitance misses on line-store read pins (up to 173 fF against the
  SRAM view's 27.56 fF).

Run rel-9 (stopped)
-------------------

``make signoff`` of 76f305e (the static map's port 1 clock tied off) at seven threads. The new
netlist placed differently: after the global-route repair setup stood at -1.058 ns and after the
antenna repair at -1.248 ns (TNS -120.8 ns), on det_valid through the old-list compare into the
merge's list_slots, a path of 23 stages; rel-8a's placement of the frozen RTL had reached
-0.158 ns there. The tree balanced to 3.380 to 3.800 ns. rel-9 was stopped in its detailed
route, and 949b76a returns to the frozen RTL.

Run rel-8d (ECO test)
---------------------

rel-8a's routed database and extracted parasitics through the ECO of commits 949b76a and
2363cbc, by hand at six threads, to try the fixes above before the release candidate reached its
ECO. Round 1 (setup margin 0.15 ns): 185 cells changed, 386 nets added by the conflict list, 981
nets routed again (5,657, 806, 499, 29, 7, 7 and 0 violations), then 1,512 diodes on 107 nets and
34 on 3 in its diode rounds, each routed to 0 violations, and no net without a wire. Setup:
+0.105 ns estimated after the repair, -0.436 ns (TNS -0.748 ns) once rerouted and extracted.
Round 2: 30 cells changed, 148 nets routed again to 0 violations; +0.114 ns estimated, -0.441 ns
after it. Its diode round first stopped on a diode name that round 1 had used (fixed in
2363cbc). Round 3 stopped in its repair with RSZ-0074 (a net's global route reached 1 of its 10
pins), so the flow keeps two rounds (8482a69).

The path that stays at -0.44 ns runs from the merge's beat_row through the merge's and the
confirmation unit's logic and back into the merge's list_slots (about 35 cells). Its longest net, from
the confirmation unit's _08028_ (a clkinv_16 driving 0.373 pF) to a buffer in the merge, takes
1.19 ns; the repair's estimate of the nets that it changes, from their global routes, came out
about 0.55 ns better than their extraction in both rounds.

Run rel-10 (stopped)
--------------------

``make signoff SIGNOFF_FLAGS=--record`` of 949b76a at eight threads, the first candidate with
every fix above; its ECO ran the eco.tcl of 2363cbc (the worktree was moved before the ECO
started, with make's recipe of 949b76a: two rounds). Its placement, tree and global route
repeated rel-8a's exactly (the same netlist and flow; -1.924 ns and -1,165.2 ns on the first
global route). The global-route repair at its 0.3 ns margin reached -0.019 ns, -0.230 ns after
the antenna repair; the detailed route ended at 0 violations; the ECO's first round started at
-0.663 ns (TNS -2.297 ns) and estimated +0.145 ns. It was stopped in that round's reroute to free
its cores for rel-12, since rel-11 (below) repeats it with the balance fix.

Run rel-12 (experiment, stopped)
--------------------------------

rel-11's placement and tree (copied) with GRT_REPAIR_AFTER_ANTENNA=1 (commit b5ad2c2): a second
repair on the global routes after the antenna repair, then a second whole global route. Setup
stood at -0.393 ns after it (-0.373 ns before), and hold fell to -0.586 ns. Its paths were not
read; the second whole global route also routes anew the clock nets that the balance had
measured, which is one possible cause. Stopped in its detailed route; the option was reverted
(91d8ecc), so the flow is again that of rel-11.

Run rel-11: the release run
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 8482a69 at seven threads, in a checkout whose
build folder held rel-10's synthesis, floorplan and placement (the same content for those
stages, by their stamps); the clock tree and every later stage ran anew. Its flow files are
those of every later commit up to the release (b5ad2c2 was reverted by 91d8ecc).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - first global route
     - -1.924
     - -1,165.2
     - overflow 37 tracks
   * - clock balance
     - -1.852
     - -1,267.9
     - pass 3 of 8 kept: pclk 3.058 to 3.589 ns, skew 0.531 ns
   * - global-route repair (margin 0.3 ns)
     - -0.041
     - -0.041
     -
   * - antenna repair
     - -0.373
     - -0.918
     - hold +0.013 ns
   * - detailed route, extracted
     - -0.555
     - -4.297
     - 28,434, 13,684, 12,939, 2,445, 325, 48, 1, 1 and 0 violations in 20 minutes
   * - ECO round 1
     - -0.453
     - -0.941
     - 217 cells (35 buffers, 115 resized, 11 hold buffers), 1,087 nets routed again to 0
       violations; 1,121 diodes on 96 nets, then 56 on 8; +0.176 ns estimated
   * - ECO round 2
     - -0.551
     - -2.197
     - 21 cells, 117 nets routed again to 0 violations; 6 diodes on 2 nets; +0.308 ns
       estimated

Sign-off of rel-11: SIGNOFF FAIL with 26 checks passing, among them routing (no open), DRC,
LVS, parasitics, antenna's every net, power (152.0 mW) and IR drop (0.344%). antenna failed
only on its pending row, under which nothing failed any more; slack and electrical are open on
theirs:

- setup -0.555 ns at ss in functional mode on 7 of 19,539 endpoints (TNS -2.199 ns), from
  u_merge's list entries and beat registers into u_merge/list_slots; shift mode +1.912 ns, tt
  +3.511 ns, ff +4.263 ns; hold +0.010 ns (ff, both modes);
- 436 slew and 16 capacitance misses at ss (70 and 7 at tt).

Our own checks on rel-11: floorplan and scan targets pass (45.1%; chains of 1,070 to 1,073 pclk
flops and 529 apb_clk flops, the scan shift through all eight passes); the clock check fails:
insertion 3.178 to 3.633 ns (3.5 ns allowed), skew 0.455 ns (met), and two line-store macros
off their capture registers by more than 0.2 ns (bank0_m2 +0.273 ns, bank1_m0 -0.201 ns).

Figures: 47,626 placed cells, 482,032 um2 of cells, 3.20 m of wire, 373,242 vias; 4.0000 pixels
per clock and latency 16 on the RTL and on the final netlist (sign-off's gate-level run
test=workload, seed1: FIGURE pixels_per_clock 4.0000, FIGURE latency_clocks 16); every
gate-level run of the synthesized and the final netlist passes.

With the pending rows renewed from rel-11 (719ddbc: the antenna row removed),
``signoff run signoff/cuckoo_dpc.toml -j 8 --record`` on rel-11's files (run rel-11-record, in
the same worktree) ended SIGNOFF OPEN: 27 checks pass, and slack and electrical are open on
their pending rows. It wrote runs/signoff.csv from rel-11's figures. ``make views`` then wrote
the twelve views from rel-11's final database, and the LEF's pins matched the layout's.

Run rel-13 (experiment, stopped)
--------------------------------

rel-11's route (copied with its stamps) through the ECO of c7b2a53, which raised the repair's
margins: setup 0.8 ns, slew and capacitance 30%. The first round found 1,852 slew and 59
capacitance misses at those margins and 626 setup endpoints, resized 1,579 cells and added 242
buffers and 11 hold buffers: 1,903 cells, and with the 2,486 nets under them 7,493 nets lost
their wires. Its estimate after the repair was +0.106 ns. The reroute stood at 34,237, 10,019,
8,651, 4,435, 3,251, 2,855, 2,700, 2,427, 2,380, 2,291 and 1,986 violations after iterations 0
to 10, at about two minutes an iteration, and was stopped so that the release could land; the
margins went back to rel-11's (0.3 ns setup, none on slew and capacitance).
