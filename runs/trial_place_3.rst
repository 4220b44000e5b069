Placement for routability
=========================

Run ``trial-place-3`` follows the global-route overflow of the first back-end passes,
recorded in global_route_overflow. We probed each candidate placement with a global route
at layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4, five congestion iterations
and no clock tree, and binned the overflow of the congestion report by 200 um and by unit.

On the placement of trial-place-2 at 32 insert-buffer entries (band-1 share 0.55), the
probe of a copy with band-1 share 0.42 ended at::

    Total          1064901        620197           58.24%            25 / 21 / 55647

with u_confirm's nets in three quarters of the overflowed edges, at the east end of
band 2 beside the flag store (x = 1,800 to 2,200 um, y = 0 to 400 um), and u_input's
in most of the rest, at the lower-left corner. A wider input region (480 um in place of
240 um) moved the input's overflow but did not lower it (55,079).

Changes, each from that diagnosis:

- The insert-buffer store was split into four interleaved banks (commit cf34491), which
  took u_confirm from 15,415 to 11,580 cells and removed the broadcast buses.
- Two free sites beside every cell of u_input and u_confirm (PAD_UNITS, PAD_SITES), so
  the placer spreads their pins over more tracks.
- Each lane's two rows side by side in the line-store word (commit a8fe35b), so lane 0
  sits under column m0 and lanes 2 and 3 in the east.
- The outline sized again for 45% at 44,888 cells: 2,349.2 x 1,678.0 um; band-1 share
  0.45.

.. list-table::
   :header-rows: 1

   * - Placement
     - Global-route overflow
     - u_confirm share
     - WNS after placement (ns)
   * - trial-place-2, band-1 share 0.42
     - 55,647
     - 283k of 410k unit-edges
     - +0.095
   * - banked store (partly), padding, share 0.38
     - 45,786
     - 110k of 229k
     - -0.092
   * - trial-place-3
     - 33,026
     - 46k of 186k
     - +0.002

The placed slow-corner timing of trial-place-3 is +0.002 ns at ideal clocks (electrical
repair -0.946 ns before setup repair), and the floorplan check measures a starting
utilization of 45.1%. The overflow left lies at the lower-left corner (3,511 in the
first 200 um bin), where the pixel inputs, the west channel to band 1 and the static
map's pins meet, and spread thinly over band 1. u_input has a low cell density there
(1,775 cells and 12,082 um2 in the first 250 x 250 um), so the corner is short of
tracks rather than of area. It is the next item for the floorplan.
