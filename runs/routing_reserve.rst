Routing reserve where the demand is
===================================

Run rel-1 routed with 974 overflowed tracks at the flow's layer adjustments of 0.2, 0.2, 0.1 and
0.1 on met1 to met4, yet the detailed router still had 9,260 violations after ten iterations. At
adjustments of 0.45, 0.35, 0.1 and 0.1, which the router can fill, the same placement overflows
10,486 tracks. We therefore judged the floorplan with global-route probes at those adjustments:
the flow's floorplan and global placement at the settings below, then a global route with five
congestion iterations, with the ten nets of over 300 pins (clock roots, resets, scan enable) left
out, since they get trees later. The flow's own global route now uses the same adjustments. Every
probe started from the synthesis of commit e63ce60 and ran at three or four threads; the scripts
are those of commit 003630c with the settings given on the command line.

Findings
--------

- The macros' LEF views leave gaps in their met3 and met4 obstructions (the 512x32 view covers
  275,175 of 284,534 um2 on met3), and the global route used them. The overflow map showed long
  runs of nets across bank 0 and bank 1 of column 1, the candidate table and the flag store, where
  the router has no real tracks: nets pushed out of full bands. These are rel-1's 663 routed wires
  inside SRAM outlines. Each macro is now covered on met1 to met4 by routing obstructions, with
  windows 1 um either side of every signal pin in a 1.5 um band along the edge (the pins reach
  1.06 um inside). With them the global route still forced 1 to 60 nets a macro through an outline
  (probe obs), all where the bands beside it were full; at h10 that fell to 1 to 5.
- The overflow sits in three places. In band 2 it is u_confirm: 929 tracks at x 830 to 1,250 um and
  1,488 in the corner below the flag store, where the insert-buffer store packed (6,156 and 8,569
  net entries of u_confirm in the congestion report). In band 1 it is the window's 384-bit
  neighbour bus to the four lanes over x 800 to 1,650 um. The rest is nets pushed over the table,
  the flag store and bank 0 of column 1.
- Nets crossing each channel, from the global route of probe h10: west channel 148 (70 um), the
  column gaps 56 to 167 (80 um), the port 1 channel 335 (66 um high, mostly vertical entries to the
  pins), the north strip 63. A vertical channel gives about 2.2 tracks per um (met2 at 0.65 of 2.17
  tracks per um, met4 at 0.9 of 1.09 less the straps), so 70 um holds 154 tracks and 80 um 176.
  The west channel and the busiest gap keep 4% and 5% in hand, and neither overflowed in the
  probes. The port 1 channel is held at 66 um by the 60 um macro spacing, not by its nets.

Changes
-------

- Reserve moved into the bands: the west channel from 80 to 70 um and the column gaps from 90 to
  80 um, which widens the east strip from 90 to 120 um; pin strips from 20 to 10 um; band 1 from
  50% to 58% of the spare height (170 to 191 um).
- The static map and candidate table now stand with their tops level with the flag store's top,
  so band 2 is 181 um high below them (151 um below the flag store), where the merge and u_confirm
  meet the table's write port. Before, their bottoms were level and the port 1 channel above them
  was 96 um high.
- Keep-outs over the hot spots (KEEP_OUTS in flow/config.mk): stripes of two rows across band 2 at
  x 600 to 800 um (2 rows in 7), 800 to 1,550 um (2 in 5) and 1,850 to 2,320 um (2 in 6), and across
  band 1 at x 400 to 2,320 um (2 in 7). The rows under them are cut away after the macros' halos,
  so the stripes hold neither cells nor taps. Starting utilization counts them out of the placeable
  area and stays at 44.8%.

Probes
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Settings beyond the one before
     - Starting utilization
     - Overflow
   * - base
     - rel-1 floorplan
     - 44.9%
     - 10,486
   * - obs
     - routing obstructions over the macros
     - 44.9%
     - 10,847
   * - rd
     - obs with routability-driven placement
     - 44.9%
     - 12,255
   * - h3
     - keep-outs of upright stripes, band 1 at 53%, channels 70 and 80 um, pin strips 10 um
     - 45.0%
     - 6,766
   * - h3, 30 iterations
     - the same placement routed with 30 congestion iterations (6 min 41 s)
     - 45.0%
     - 5,238
   * - h5
     - h3 with an input region 250 um wide at the lower-left corner
     - 45.0%
     - 31,088
   * - h7
     - h3 with map and table raised, band 1 at 56%, keep-out of 2 in 5 at band 2 x 800 to 1,550 um
     - 43.4%
     - 2,856
   * - h9
     - h7 with more keep-outs for utilization, band 1 at 58%
     - 45.1%
     - 3,553
   * - h10
     - h9 with stripes of two rows in place of upright stripes
     - 44.8%
     - 2,790
   * - h11
     - h10 with the flag store 40 um east
     - 45.6%
     - 9,845
   * - h13
     - h12 (h10 with keep-outs shifted) with 90 um column gaps
     - 46.8%
     - 9,722
   * - h14
     - h10 with a keep-out in the pocket east of the flag store
     - 46.2%
     - 14,287
   * - s1
     - h10 with the store's 1,008 flops fixed in a bit-sliced array at band 2 x 1,250 to 1,850 um
     - 43.8%
     - 33,713
   * - cut1
     - h10 with the rows under the keep-outs cut away in place of blockages, on the synthesis of
       commit f24c36e
     - 44.8%
     - 2,050

Upright stripes of eight sites left gaps of 8.6 um, narrower than a scan flop with its padding,
and detailed placement failed on 434 cells; stripes of whole rows legalize. As hard blockages the
stripes first left their rows in place, and the taps in them overlapped the blockages, so the
detailed placement check failed. With those taps removed, sign-off's early placement check found
11.3% of the rows over 15 um from a tap (CI on commit 003630c). Cutting the rows away passes it
(probe cut1). A region for the
insert-buffer store (INCLUSIVE or EXCLUSIVE, x 1,250 to 1,750 um in band 2) made the global placer
diverge (GPL-0305) at every step limit we tried, and the fixed bit-sliced array of probe s1 left
the store's multiplexers strewn round it, which tripled the overflow. The store is therefore
placed by the placer, with the band 2 keep-outs round its natural cluster, and it still sits at
the bottom of the pocket east of the flag store.

Placement padding does not reach the global placer: probes pad2 and pad8 (the cut1 settings with
PAD_SITES of 2 and 8 on u_input and u_confirm) gave the same global placement to the last cell,
with the store at x 1,940 to 2,370 um and y 41 to 275 um in both, so padding spreads the store
only in legalization.

The placer's result moves a great deal with small changes: h11 and h13 changed one distance each
and overflowed three times as much as h10, with u_confirm's store cluster at another place. h10 is
the best of the settings tried, not a setting shown to be robust.

Pictures: runs/routing_reserve_before.png (probe obs) and runs/routing_reserve_after.png (probe
h10), written by flow/congestion_picture.py; black marks an overflowed global-route cell, red one
short of three or more tracks. Not checked here: timing, which the probes did not report.
