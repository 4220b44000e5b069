Runs rel-25 and rel-26: the MAP_ADDR and MISSED_ENTRIES faults in the layout
=============================================================================

Two RTL faults changed the netlist of the signed-off block, so the block was laid out and signed
off again. Slack is at ss_100C_1v60 unless stated; hold is at ff. Both runs ran at seven threads
from an empty build folder on a new machine.

The faults
----------

- ``dpc_regs`` incremented MAP_ADDR on ``map_ack_sync && map_ok``, while the response of the
  same access is PSLVERR unless ``pclk_alive_sync && map_ok``. A pclk reset clears map_ack and
  pclk_alive together, but they cross in separate synchronizer stages, so one apb_clk edge can
  see the acknowledge high and the alive flag already low. The write then completed with
  PSLVERR and moved MAP_ADDR, and the word that software repeats landed one place up. The
  increment now needs ``pclk_alive_sync`` too (421f059). The formal task ``map_addr prove``
  holds on the fixed bank; ``map_addr unqualified``, the same property on the old increment,
  fails at step 11 with PSLVERR and MAP_ADDR moved (run formal2).
- ``dpc_merge`` retired list entries only on valid beats of real rows, so entries of the last
  row that its FIFO had not delivered or retired by the last beat were cleared by the frame-end
  hold without being counted. Both lists now drain against the last real beat from the first
  virtual beat, or from row 0 of an early start of frame, and the frame-end step waits for the
  drain (d89856b). The new bench run tail_missed failed on the old RTL with 28 errors, for
  example::

      frame 'static map, 16 entries in the last four beats': MISSED_ENTRIES 0 + CORRECTED 12
        + UNCORRECTABLE 0 = 12, but the frame reached 16 list entries

  On d89856b it still failed in two frames (478 of 510 and 22 of 40 counted): when the next
  frame's early start set the row 0 exemption, the exemption also took the old frame's row 0
  entries that its drain was still retiring. The drain now latches its own frame's exemption
  (d9b4b47), and all twelve bench runs pass.

Synthesis gives 36,657 cells on d9b4b47 (36,397 before the faults), in sign-off's count.

rel-25
------

rel-25 is ``make signoff SIGNOFF_FLAGS=--record`` of d89856b. It was stopped in its detailed
route once the bench found the second fault of the drain, and gave no result beyond the global
route (51 overflowed tracks, 0 inner clock guides to lift).

rel-26
------

rel-26 is ``make signoff SIGNOFF_FLAGS=--record`` of d9b4b47, 10:36 to ... UTC. Every global
route of the stage, the first, the ones after the clock balance, the repair and the antenna
diodes, ended without overflow, the first time on this floorplan (rel-24: 34 overflowed tracks
on the first route, one gcell edge over after the repair). The route's clock step lifted 54
guides of 8 inner clock nets off met1 and met2 and gave 954 inner clock nets the wide spacing.

On rel-26's routed extraction the first ECO round's balance set its target at 3.508 ns, above
the 3.5 ns insertion limit. Two lane 2 gate copies set it, whose sinks came at 3.48 to 3.51 ns
while every other tap without a chain came at 3.39 ns or earlier. Each copy
(``u_lane2/u_gate.u_cell_115`` and ``u_cell_117``, sdlclkp_4, the largest size) drove three
leaves beside it and one clkbuf_16 leaf 180 and 203 um away, at y = 1,121 um, so its output
carried 0.081 pF and the copy took 0.62 ns::

    0.352  14.579 ^ pclk_branch_9_driver/Y (sky130_fd_sc_hd__clkinv_16)
    0.619  15.198 ^ u_lane2/u_gate.u_cell_115/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    0.330  15.528 ^ u_lane2/gated_clock_115_leaf_3_driver/X (sky130_fd_sc_hd__clkbuf_16)

Every other leaf of a gate copy lies within 101 um of it.

rel-27: a copy for each far leaf
--------------------------------

rel-27 ran the flow of 30fdb9e on a copy of rel-26's build folder up to the detailed route: a new
stage (flow/probe/clock_split.tcl, then wired in after the detailed route) gave each leaf over
150 um from its gate copy a copy of its own beside it, on the same clock, enable and test-enable
nets, and routed the changed nets again (0 violations, 11 minutes). The first ECO round's
balance then set its target at 3.351 ns. With the target 0.157 ns lower, 248 of 254 taps were off
by more than the tolerance and 245 chains were rebuilt at once, and after round 1's reroute our
clock check read insertion 3.126 to 3.690 ns and skew 0.565 ns (latest a store register of the
insert buffer's bank 3), against 3.508 ns and 1.33 ns of spread before the round. The
rebuilt chains are sized from table delays, and so many of them moved together that the
reroute did not keep what the balance estimated. The run was stopped there for time, and 30fdb9e
was reverted; the script stays in flow/probe for the next attempt, which should move the target
in steps or rebalance after the reroute.

rel-26 results
--------------

The detailed route ended at 0 violations after nine iterations in 54 minutes, from 35,006 after
the first (rel-24: 34,766, ten iterations). The first ECO round rebuilt 61 chains; the repeater
rounds 3 and 4 placed 101 and 8 buffers, and rounds 5 and 6 found nothing to mend. After round 2
the flow's timer read setup +0.304 ns and hold +0.061 ns. The ECO's reroutes took 44, 13, 23 and
10 minutes, so the whole run took about 3 h 50 min beside other runs (rel-24: 2 h 22 min), twice rel-24's.

Sign-off of rel-26: ``SIGNOFF PASS cuckoo_dpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Setup +0.308 ns in functional mode at ss, +0.867 ns in shift mode, +3.398 and +4.413 ns at tt and ff; hold +0.061 ns; no slew, capacitance or antenna miss; routing, DRC and LVS clean; 47,560 placed cells, 485,588 um2; 152.5 mW (macros 97.6 mW, clock 18.5 mW); IR drop 0.353% (6.35 mV). Sign-off's clock figures: mean pclk arrival 3.387 ns at ss, skew 0.520 ns, clock-pin slew 129.6 ps, port skew 0.140 ns. It notes that every path touching the SRAM macros is an estimate, their timing views being typical only. The size check counts 34,919 cells against 52,500 allowed. The gate-level runs pass all twelve bench runs on the synthesized and the final netlist.

Our checks on rel-26: the clock check fails, insertion 3.107 to 3.713 ns and skew 0.606 ns
(limits 3.5 and 0.6 ns), with every line-store macro within 0.155 ns of its capture registers.
The latest sink is ``u_lane3/u_rank.stage3_keys[61]``, the earliest the static map's unused
port 1 clock pin. After round 2 the check had read 3.083 to 3.712 ns. The floorplan and scan
targets pass (45.2%, 8,058 scan flops in eight chains), and the scan shift passed through
all eight chains.

The half-cycle SRAM reads at ss on the routed extraction (flow/sram_margin.tcl, our
extraction and timer, typical SRAM view with the 10% derate)::

    group                        slack     clk-out  zero-slack     Liberty  endpoint
    line store, port 0           2.223       0.439       2.662       2.420  u_linestore/s3_pix2[35]$_DFF_P_/D
    flag store, port 1           4.791       0.444       5.235       4.759  u_linestore/s3_flag2[2]$_DFF_P_/D
    static map, port 0           3.145       0.439       3.585       3.259  u_merge/static_read_data[22]$_DFFE_PP_/D
    candidate table, port 1      3.358       0.498       3.856       3.505  u_confirm/list_word[2]$_DFFE_PP_/D

``make views`` in rel-26's checkout wrote the twelve views in 226 s on four threads.
flow/liberty_ranges.py on them: ``s_axis_*`` setup at most 2.84 ns and hold at most 1.95 ns at
ss, ``m_axis_*`` clock to output 4.17 to 4.80 ns at the smallest load.

==================================  ============  ============
Figure (ss unless stated)           rel-24        rel-26
==================================  ============  ============
Synthesized cells                   36,397        36,657
Global-route overflow, first route  34            0
pclk insertion, own check (ns)      3.210-3.475   3.107-3.713
pclk skew, own check (ns)           0.265         0.606
Worst macro offset (ns)             0.133         0.155
Setup, functional mode (ns)         +0.324        +0.308
Hold, ff (ns)                       +0.045        +0.061
Placed cells                        47,427        47,560
Power (mW)                          151.0         152.5
==================================  ============  ============

CI
--

A clean clone of 5461edd passed ``.ci/run`` with an empty HOME (ci: 6 passed, 0 failed), but in
25 minutes, over the 20 allowed: the function group builds the bench three times, for the bench,
coverage and the mutants, about 7 minutes of C++ each since tail_missed joined the bench, and at
4 jobs the three builds ran one after the other. With 12 jobs for the function group and 4 for the
flow the same clone passed in 8 minutes 22 seconds, the three builds side by side; tests/ci.sh
now takes those defaults.
