Routing capacity: the store's multiplexers and the met4 grid
============================================================

After the reserve moved into the bands (routing_reserve), run rel-4 still left 5,437 router
violations, and 2,784 of its 3,635 detailed-route markers after iteration 8 lay in one box, x 1,800
to 2,300 um and y 0 to 300 um: band 2 below and east of the flag store. The global route there
overflowed 795 tracks vertically and 534 horizontally. This record gives what was read, the two
causes found, the changes, and the probes that judged them.

What the corner holds
---------------------

flow/probe/corner_census.tcl counted the cells of rel-4's global-route database (5_1_grt.odb)
in that box, by unit and by their relation to the insert-buffer store's registers (a reader has a
store register at most five cell levels upstream, a writer one at most four levels downstream):

.. list-table::
   :header-rows: 1

   * - Cells in x 1,800 to 2,300 um, y 10 to 300 um
     - Count
   * - store registers (u_confirm g_bank)
     - 701 of the store's 1,008
   * - u_confirm, reader and writer (a register's hold multiplexer and the write path)
     - 1,615
   * - u_confirm, reader only (the read multiplexers)
     - 1,395
   * - u_confirm, writer only (the write decode)
     - 579
   * - u_confirm, other
     - 240
   * - u_regs
     - 348
   * - buffers and diodes of the top level, and the rest
     - 675

About 4,300 of the 5,600 logic cells there are the store and its multiplexing. The store's
registers have a load enable (a word is written only when its index is selected), and the
set-up barred the kit's enable flops, so synthesis gave each of the 1,008 registers a plain flop
and a hold multiplexer of one or two gates, whose output, feedback and select wires all run in the
corner. The kit's enable scan flop (sky130_fd_sc_hd__sedfxtp) holds that multiplexer inside the
cell. The RTL stays as frozen: the change is the synthesis library's cell choice.

The second cause is the core grid. Its met4 straps stood at a pitch of 27.14 um, each pair 4.9 um
wide with via stacks down to the met1 rails at every row, so about a fifth of met4 and a part of
met2 and met3 under the straps carried no signal, while the static drop was 0.29% of the 3%
allowed (rel-4).

Changes (commit 96c3cb5)
------------------------

- flow/setup.tcl no longer bars sky130_fd_sc_hd__edfxtp. Every register with a load enable maps to
  it, and flow/scan.tcl replaces it with sedfxtp. The scripts that find scan flops by name (scan
  stitching, the clock tree and its balance, the floorplan, clock and scan checks) take sedf* too.
  Synthesis now gives 36,397 cells (44,988 before) and 2,897 enable flops; cell area after scan
  replacement is 383,572 um2 (391,239 before), counted from the synthesized netlist and the slow
  Liberty.
- The met4 straps stand at 81.42 um (MET4_PITCH in flow/config.mk). Every row still has a VDD
  strap over it except the first and the last, as at 27.14 um.
- Band 2 keeps half of its rows free at x 800 to 1,550 um and 1,850 to 2,320 um (0.40 and 0.35
  before), which holds starting utilization at 45.1% with the smaller cell area.
- The flow's global route runs 30 congestion iterations in place of 5.
- u_confirm is no longer padded in legalization (commit d5189cd). With two free sites a side its
  109 widest store registers found no place beside the keep-outs (DPL-0036); without the padding
  every cell is placed and setup is met after detailed placement (+0.018 ns at ss).

Probes
------

Each probe is flow/probe/run.sh: the flow's floorplan and global placement at the settings given,
then a global route at the flow's layer adjustments (0.45, 0.35, 0.10, 0.10) with the nets of over
300 pins left out. The first five used rel-4's synthesis (the frozen RTL, 44,988 cells), the
others the enable-flop synthesis of commit 96c3cb5. They ran at four to six threads, before the
scripts were moved into flow/probe; the settings are those of the table.

.. list-table::
   :header-rows: 1

   * - Probe
     - Netlist and settings
     - Starting utilization
     - Overflow, 5 iterations
     - Overflow, 30 iterations
     - Wire usage (tracks)
   * - m27
     - rel-4 netlist, the rel-4 floorplan (met4 pitch 27.14 um)
     - 44.8%
     - 2,050
     - -
     - 453,998
   * - m54
     - met4 pitch 54.28 um
     - 44.8%
     - 1,343
     - -
     - 447,935
   * - m81
     - met4 pitch 81.42 um
     - 44.8%
     - 1,092
     - 1,280
     - 448,172
   * - ef81
     - enable flops, met4 pitch 81.42 um
     - 44.0%
     - 1,147
     - 348
     - 381,036
   * - ef81k
     - ef81 with band 2 keep-outs at half
     - 45.1%
     - 635
     - 303
     - 395,572

At 30 iterations the old netlist's global route got worse, the enable-flop netlist's much
better. In ef81k the store spreads over x 1,549 to 2,289 um of band 2 (1,940 to 2,370 um before),
and 9 overflowed tracks are left in band 2. Of the 303 that remain (ef81k at 30 iterations), 194
lie over the flag store's upper part and the channel above it, where 51 nets of the flag store's read port and the head
window's beat compare (u_linestore/second_beat[4], s3_beat[4], u_linestore/push and others) cross
its outline from the pocket to the channel west of it, and 80 lie above the middle macro row
(band 1, the east strip and the channels there).

Not checked here: timing, which the probes do not report, and whether the detailed router
finishes; both are the business of the run that follows (rel-5).
