Cuckoo-DPC design review
========================

Rows R1 to R14 come from the review findings on the plan, which work concrete cases through it
by hand without simulation, and rows S1 to S5 from the findings on the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Configuration crossed to pclk only at a frame end, and finding the frame end needed the new
       frame height. Written after reset, it never arrived, and the halves never swapped. A frame
       with one row too many or too few never ended cleanly.
     - serious
     - Until the first frame after reset the pclk domain transfers the configuration every 256
       cycles. Rows beyond the height are dropped and counted, and the last row is still output
       in full. An early start of frame ends the old frame as a short frame.
     - bench run config
   * - R2
     - The frame end refilled two of the three prefetch FIFOs. With the static-map FIFO left
       behind, no factory defect was flagged from frame 1 on. With the old-list FIFO left behind,
       every candidate was dropped.
     - serious
     - All three FIFOs are refilled at every frame end.
     - bench run workload
   * - R3
     - Static-map entries 4, 4 and 3 in three consecutive beats are within the burst limit, but an
       8-entry FIFO delivered two entries of the third beat late, and they were counted missed.
       The candidate table failed at 4, 4 and 1.
     - serious
     - 12-entry FIFOs, refilled while occupancy plus reads in flight is below 12. The burst limits
       stay 8 + k and 8 + floor(k/2).
     - bench runs limits_map and limits_table
   * - R4
     - A reset of one domain while a map-load toggle was in flight cleared the held pair after
       the other side had seen the toggle, so pclk wrote a cleared word and then saw a second
       toggle.
     - serious
     - Four-phase handshakes. The receiver acts only on a rising request, the held data has no
       reset, and a map write that ends in PSLVERR is safe to repeat.
     - bench run reset_sweep
   * - R5
     - Software cleared the map enable, loaded the map and set the enable again within one frame.
       The pclk copy never changed, so the words were either written under the merge's reads or
       refused with an OKAY response.
     - serious
     - Each word is checked against the pclk copy of the enable and refused with PSLVERR while it
       is set. The copy is readable as STATUS.MAP_IN_USE.
     - bench run config
   * - R6
     - Configuration and counts were sampled on a pclk strobe while APB could change them.
       thresh_hot moving from 0x7FF to 0x800 at the capture edge could be taken as 0x000 for a
       whole frame, and a count read during its capture was torn.
     - serious
     - The configuration crosses through a shadow that APB writes and the APB reset leave alone.
       The counts are copied into APB registers on a request from pclk.
     - bench run frame_end
   * - R7
     - At the centre of a 3x3 static cluster all eight neighbours are flagged, and the median was
       taken over an empty set.
     - serious
     - Nothing is detected with fewer than two unflagged neighbours. A flagged pixel with none
       passes unchanged and is counted as uncorrectable. The specification states the limitation.
     - bench run limits_map
   * - R8
     - 3 x 683.1 + 2 x 60 = 2,169 um of a 2,200 um width left 31 um for the west pins of the
       first macro column, the clock trunk and the port 1 tie-off strips.
     - serious
     - A west channel of at least 60 um and north and east strips of at least 14 um, giving a
       first outline of about 2,270 x 1,620 um.
     - floorplan check in CI (west channel, strips, pin sides); placement runs trial-place-1 to
       trial-place-4; the west channel is 80 um since trial-place-4, and its overflow is gone
       from the global-route probe (trial_place_4)
   * - R9
     - One idle cycle inside every line delayed every later pixel to line period + 17, and g gap
       cycles left 56 - g cycles of blanking, too few to drain 48 entries for g of 9 or more.
     - serious
     - TVALID stays high within a row. A gap is counted as a framing error, and the row is still
       processed and output late by the gap. The latency figure holds for rows without gaps.
     - bench run gap
   * - R10
     - The placeable area of 0.9 mm2 included 0.29 mm2 of routing channels. Over the bands alone
       utilization was about 51% before taps, clock tree and repair.
     - minor
     - Utilization is measured over the bands and pockets only, and the outline grows to about
       2,270 x 1,620 um.
     - floorplan check in CI, which measures utilization by this definition (44.9% in
       trial-place-4, with the pin strips and the north strip counted as channels)
   * - R11
     - The flag-store read pins are over 600 um from band 1, with 27.6 fF of output load, so
       the half-cycle read could not be captured there with nothing but the bank select in the
       path.
     - minor
     - Repeaters are allowed on the path. The estimate closes at about 2.3 of 6.2 ns.
     - placement run trial-place-1: flag-store read through ten repeaters with 3.806 ns of slack
       at the slow corner
   * - R12
     - The throughput figure reached 4 pixels per clock only when counted over whole frames.
     - minor
     - The workload streams whole frames with two line periods of vertical blanking and prints
       its figures after the last row is output.
     - bench run workload
   * - R13
     - The wrappers tied off port 1, which the flag store reads through.
     - minor
     - The wrappers expose both ports. Only the line-store and static-map instances tie port 1
       off.
     - RTL structure, in which the wrappers expose both ports and the line-store and
       static-map instances tie off port 1, and the design check of ``signoff``
   * - R14
     - Mirrored borders counted one outlier twice at an edge and four times at a corner.
     - minor
     - Neighbours outside the frame are left out of the rank order as if flagged.
     - bench run borders
   * - S1
     - One stored flag cannot tell a static defect from a promoted candidate. Skipping every
       flagged detection dropped each promoted candidate in the frame it was first flagged, so the
       defect was corrected in only one frame out of every N + 1.
     - serious
     - An entry matched under a set flag is carried if its counter has reached N and dropped
       otherwise. An unmatched detection under a set flag is not entered.
     - bench runs limits_table and workload
   * - S2
     - New detections high in the frame filled the new half, so promoted defects lower down were
       dropped as table-full and lost their correction.
     - serious
     - A new entry is accepted only while the entries accepted this frame plus the old entries not
       yet retired are below 256.
     - bench run limits_table
   * - S3
     - Nothing marked the end of the static map, so the merge read stale words beyond the loaded
       ones and flagged pixels that no factory test had listed.
     - serious
     - MAP_COUNT gives the number of map entries, and the merge reads no further.
     - bench runs config and limits_map
   * - S4
     - An APB reset spanning a frame end left the configuration request unanswered. The APB side
       answered it after the reset, with reset values, in the middle of the next frame.
     - serious
     - The transfer is skipped while the APB domain is seen in reset. A request not answered
       within 64 pclk cycles is withdrawn and a later answer is ignored.
     - bench run frame_end
   * - S5
     - An asynchronous pclk reset could change the static map's address, csb0 or web0 between
       clock edges, so the macro could write a corrupted word.
     - serious
     - The whole merge, which holds the static-map access registers, resets synchronously on a
       copy of ``prst_n`` taken through two pclk flops with no asynchronous clear.
     - bench run resets (the map is used intact after each pclk reset; the SRAM model latches
       a clean address, so it cannot show the hazard itself), and the structural check
       ``tests/reset/check_map_reset.tcl`` in CI, which finds no register with an
       asynchronous clear or set behind any input of the static map (it fails on the line
       store, whose access registers have one)

Closure findings
----------------

Rows C1 to C8 come from a reading of run rel-1 (its records, layout picture, flow and reports;
nothing was run for it). Each names the run or test that covers it; where a finding is still
open, signoff/pending holds its row and best figure.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Finding
     - State
     - Fix, or what limits it
     - Test or run
   * - C1
     - The routing reserve lay in channels and strips, not in the bands where the global route
       overflowed.
     - open on the present RTL (rel-33, rel-34)
     - Channels sized for their counted nets, the rest moved into the bands (band heights, pin
       strips, keep-out stripes); met4 straps at three times the pitch; the channels between
       macros hold no rows but for the port 1 capture strip. Global-route overflow 10,486 on the
       rel-1 floorplan (probe base), 87 in rel-5 and rel-6, 37 in rel-8a and rel-11, 34 in
       rel-14 to rel-24 (one gcell edge over bank 1 after the repair), and none on rel-26, whose
       every global route ends without overflow; the detailed route ends at 0 violations. The
       netlist of c6190ff (about 1,300 cells more in the merge) overflowed 167 tracks on rel-33's
       first global route and 227 on rel-34's; both detailed routes converged to 0 violations.
       On rel-34's, half lies one cell over the top edges of bank 1 and the band 2 macros and a
       third in band 2's corner beside the flag store, which holds more of the insert-buffer
       store's read logic than on rel-26; 100 congestion iterations left 178 of the probe's 207.
     - probes in runs/routing_reserve.rst and runs/routing_capacity.rst; runs rel-5, rel-6,
       rel-11 (runs/rel_8.rst), rel-18 (runs/rel_14.rst), rel-26 (runs/rel_25.rst), rel-33
       (runs/rel_28.rst), rel-34 and probes grt-34-30 and grt-34-100 (runs/rel_34.rst)
   * - C2
     - u_confirm's insert-buffer store clustered below the flag store and held 43% of the
       router violations.
     - fixed
     - The census of that corner (flow/probe/corner_census.tcl) showed the store's registers
       and their hold multiplexers. Registers with a load enable now map to the kit's enable
       scan flop, which holds the multiplexer: 8,591 fewer cells, and the store spreads along
       band 2. No RTL change.
     - runs/routing_capacity.rst (census, probes ef81, ef81k); run rel-5
   * - C3
     - Routed wires inside SRAM outlines are LVS faults.
     - fixed
     - Routing obstructions over every macro on met1 to met4, windows at the pins.
     - runs rel-5, rel-6b and rel-11: sign-off LVS with no short, open or wire inside a macro
   * - C4
     - Detailed routing must start from zero overflow and run uncapped to zero violations; the
       ECO repair must run on the converged route.
     - fixed
     - rel-18's detailed route ended at 0 violations after 9 iterations in about 20 minutes,
       from 34 overflowed tracks (rel-11: 8 iterations from 37); DROUTE_END_ITER is set by no
       make default. Its ECO ran on that route in four rounds, two repairs and two repeater
       rounds, and each reroute ended at 0 violations: the nets whose wires lie under the cells
       a round moves lose their wires too (rel-6's reroute had not converged; rel-6c, the same
       route with that ECO, ended at 0). rel-23's detailed route, with the clock guides lifted,
       ended at 0 violations after nine iterations, and every ECO reroute at 0 (the sixth round
       had nothing to reroute). rel-26 started its detailed route from zero overflow and ended
       at 0 violations after nine iterations, and every ECO reroute at 0. rel-34's detailed
       route ended at 0 violations after six iterations, and every reroute of its ECO and
       last-violation stage at 0 (the sixth round and round 9 had nothing to reroute).
     - runs rel-6c, rel-8d, rel-11 (runs/rel_8.rst), rel-18 (runs/rel_14.rst), rel-23
       (runs/rel_22.rst), rel-26 (runs/rel_25.rst), rel-34 (runs/rel_34.rst)
   * - C5
     - The pclk tree was balanced on placement estimates and grew on routed wires.
     - closed on the present RTL (rel-34)
     - Clock nets that drive clock cells route on met3 and met4; the taps are balanced again on
       the global routes, and a tap whose error changes sign there halves its correction; a
       macro clock pin follows the capture registers of its own port. The global router left
       959 um of a trunk net on met2 after the repair (0.195 ns of wire at ss on rel-21), so the
       inner clock nets' guides are now lifted to met3 and met4 before the detailed route; the
       trunk wires then took 0.049 to 0.077 ns. The first ECO round balances the taps again on
       the routed extraction, and the repeater rounds after it left no antenna or slew miss in
       rel-22i and rel-23. Skew and the macro offsets are met: rel-23 0.325 ns, every line-store
       macro within 0.101 ns (rel-19: 0.950 ns, 0.159 ns). Insertion is missed: rel-23 3.311 to
       3.636 ns against 3.5 ns. The balance aims at the latest taps without a chain (3.42 to
       3.54 ns routed), behind four clkinv_16 stages that each drive 0.3 to 0.44 pF, a gate copy
       and a leaf; gate copies with two leaves (probe ctsA) and buffered branches (probe ctsB)
       made that target later. Coupling made 40 to 65% of the trunk and branch wires'
       capacitance, so from rel-24 the inner clock nets get twice the minimum spacing on met3
       and met4, set after the global route (which had stripped such a rule): rel-24 3.210 to
       3.475 ns, skew 0.265 ns, macros within 0.133 ns, all three met (insertion by 0.025 ns).
       On rel-26, the layout of d9b4b47, two lane 2 gate copies that each drive one leaf
       about 200 um away set the routed balance's aim at 3.508 ns, and the reroute did not keep
       what it estimated: 3.107 to 3.713 ns, skew 0.606 ns, macros within 0.155 ns,
       so insertion and skew are missed. Copies of their own for those leaves (rel-27) lowered
       the aim to 3.351 ns but left 3.126 to 3.690 ns after 245 chains were rebuilt at once.
       Such leaves now get copies of their own at the tree step; on rel-33, the first layout
       of the present RTL, the routed balance aimed at 3.373 ns and the final tree read 3.192 to
       3.552 ns, skew 0.360 ns, macros within 0.163 ns: insertion missed by 0.052 ns, from a
       clkbuf_4 that the delay table took as 0.20 ns and that cost 0.34 ns, and from a branch
       rerouted after two of its chains were rebuilt whole. The routed balance now plans no tap
       past 3.45 ns, measures every rebuilt tap again and restores any that then ends past it,
       keeps the part of a chain that the new one begins with, and the ECO's second round and
       the last-violation stage's repair rounds shorten the chains of the taps past 3.45 ns,
       each candidate measured. rel-34: 3.004 to 3.459 ns, skew 0.455 ns, macros within
       0.199 ns, all three met (runs/rel_34.rst).
     - tests/clock/check_clock_tree.tcl on runs rel-4, rel-5, rel-6b, rel-8a, rel-11, rel-14,
       rel-18 to rel-21, rel-22i, rel-23, rel-24, rel-26, rel-27, rel-33 and rel-34
       (runs/clock_routed.rst, runs/rel_6.rst, runs/rel_8.rst, runs/rel_14.rst, runs/rel_19.rst,
       runs/rel_22.rst, runs/rel_25.rst, runs/rel_28.rst, runs/rel_34.rst)
   * - C6
     - Setup and hold at ss after C1 to C5.
     - closed on the present RTL (rel-34)
     - Met at ss, tt and ff in both modes on rel-14, rel-16 to rel-21, rel-22i, rel-23, rel-24
       and rel-26 (rel-26, the layout of d9b4b47: setup +0.308 ns in functional mode at ss, hold
       +0.061 ns; through the SRAM macros an estimate on their typical view). On rel-33, the
       first layout of the present RTL, setup at ss in functional mode missed by 1.037 ns on the
       confirmed list's request into the table's port 1 arbiter, whose registers the seeded
       placement had moved 560 um from the table's address registers (runs/rel_28.rst). With
       the anchored and arbiter registers held through that placement, rel-34 meets setup and
       hold at ss, tt and ff in both modes: +0.206 ns functional at ss, after the last-violation
       stage mended -0.147 ns on the path from the frame sequencer's drain_stop into the merge;
       hold +0.043 ns at ff (runs/rel_34.rst). rel-6b's misses went with the
       port 1 capture strip and det_valid's place; rel-11's last misses (-0.555 ns into the
       merge's list_slots) ran round the table's read arbiter, whose registers stood in the east
       strip with the table's and the static map's launch registers. Those registers now stand
       at the macros' pins (global route -1.051 ns against -1.924 ns), and the ECO's repair
       estimates what it changes from placement instead of the wire-load model, so a rerouted
       round keeps its gain (rel-14: -0.185, +0.015, +0.234 ns). No register was added.
     - runs rel-6b, rel-8a, rel-8d, rel-11 (runs/rel_8.rst); probes eco-est, grt-ra10,
       grt-ra30; runs rel-14, rel-16, rel-18 (runs/rel_14.rst); rel-19 (runs/rel_19.rst);
       rel-22i, rel-23, rel-24 (runs/rel_22.rst); rel-26 (runs/rel_25.rst); rel-33
       (runs/rel_28.rst); rel-34 (runs/rel_34.rst)
   * - C7
     - Antenna, electrical, DRC and LVS shorts followed the unfinished route.
     - fixed
     - On rel-19, rel-22i, rel-23, rel-24, rel-26 and rel-34: DRC clean, LVS clean, no antenna net, no slew or
       capacitance miss at any corner. After the routed balance (rel-20, rel-21) the repeater
       rounds had left a met1 antenna pin whose diodes the router joined on met2, and a
       repeater input on a route through a channel without rows that the plan had skipped
       (1.15 ns slew); the rounds now place a repeater on the nearest row point, cut the routes
       of pins that the diodes leave over a ratio, and run to a sixth round. rel-18's last miss (u_bank1_m2 dout0[15], 28.1 fF against 27.56 fF) was left out
       of the flow's list of violators, which does not count a capacitance miss under 1 fF;
       the repeater rounds now also buffer every macro output loaded above 90% of its limit.
       Fixes along the way: the ECO writes
       its database before extracting (m3.6), stripes of one row merge and leave two sites
       (nwell.2a), the ECO extracts in a session of its own (DRT-1010), its own diode rounds
       replace repair_antennas and size each pin's diodes from its ratio, the repair's new nets
       get guides (rel-8a's 32 opens), the launch registers stand at the SRAM pins, the repair
       can buffer, and two rounds put repeaters on the routes that the resizer judged by their
       Steiner trees (rel-14: 205 slew and 6 capacitance misses; rel-17, one such round: 19
       and 1).
     - runs/rel_5.rst, runs/rel_6.rst, runs/rel_8.rst, runs/rel_14.rst, runs/rel_19.rst
       (probes capprobe and captest, rel-19i, rel-19, rel-19-record), runs/rel_22.rst
       (rel-22i, rel-23, rel-24)
   * - C8
     - Surviving mutants and three untested races.
     - fixed but for one mutant allowed by the interface
     - Three survivors proved equivalent (tests/formal, in CI), one allowed by the interface;
       races (a) and (b) and the blanking case have directed tests. Race (c) is reachable only
       by traffic that breaks the blanking rules; the idle_frame_end run drives such traffic,
       reaches both latches of the frame sequencer and checks the rule that the specification
       now gives for it. A frame end and a short start of frame held in one transfer are not
       tested.
     - bench runs reset_sweep, frame_end, insert and idle_frame_end (run idle1); tests/formal;
       Verification, Known misses
