Routing margin of the rel-1 floorplan
=====================================

The detailed route of rel-1 converged too slowly, with its violations gathered below the flag
store (u_confirm) and in band 1 above the candidate table. To see how much room the router needs
there, we probed placements with a global route at layer adjustments of 0.45, 0.35, 0.1 and 0.1
on met1 to met4, closer to what the detailed router can use on met1 and met2 than the flow's 0.2,
0.2, 0.1 and 0.1, and five congestion iterations. Each probe ran through detailed placement with
no clock tree, at commit 6326d6a with the settings below given on the make command line.

The global placer reports the least density that it can reach over the free area. At 44.9%
starting utilization it is 0.51, and a requested 0.45 is raised to 0.51 (GPL-0302), so a lower
PLACE_DENSITY does not spread the bands. Only more area, or fewer wires in the two hot spots,
lowers their density.

.. list-table::
   :header-rows: 1

   * - Placement
     - Starting utilization
     - Least density
     - Overflow
     - WNS after placement (ns)
   * - rel-1 (2,422 x 1,730 um)
     - 44.9%
     - 0.51
     - 8,017
     - +0.022
   * - rel-1 with routability-driven placement
     - 44.9%
     - 0.51
     - 6,910
     - +0.118
   * - 2,441.6 x 1,744 um, routability-driven
     - 41.6%
     - 0.47
     - 5,674
     - +0.101
   * - 2,461.2 x 1,758 um, routability-driven
     - 38.8%
     - 0.44
     - 2,843
     - +0.032

In every probe a quarter to two fifths of the overflow stays at the east end of band 2 below the
flag store (x = 1,800 to 2,200 um, y below 400 um: 2,415 tracks at 44.9%, 1,177 at 38.8%), where
the insert-buffer store of u_confirm sits. The rest falls faster with the area. The corner is therefore short of tracks for that unit's
wiring whatever the outline, and needs the unit spread along band 2 (for example by a region
that is wider than the unit's natural cluster), while band 1 above the candidate table needs the
few extra microns of height that a lower utilization gives. None of these placements was routed
in detail.
