Global route overflow on the first placement
============================================

The first global route of the tree-built database (4_cts.odb, 56,474 nets) with layer
adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 did not converge: its overflow
iterations took over a minute each and the count did not fall. A probe with five
iterations and ``-allow_congestion`` ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            233488        282826          121.13%            14 /  2 / 101491
    met2            238601        301443          126.34%             2 / 18 / 104728
    met3            264984        233453           88.10%            13 /  2 / 46039
    met4            164305        152532           92.83%             2 / 10 / 40452
    Total           901378        970254          107.64%            31 / 32 / 292710
    [INFO GRT-0018] Total wirelength: 8560360 um

The demand is larger than the whole supply of met1 to met4, so no setting of the router
removes it. Binning the overflow markers by 100 um shows where it lies:

- the east strip and the east end of band 1 (x = 2100 to 2300 um, y = 1000 to 1300 um),
  up to 1,040 overflowed tracks a bin;
- band 2 from x = 1000 to 2000 um (y = 0 to 300 um), up to 1,040 a bin;
- met4 over the east macros, which carries the nets between the bands.

The cell density there is 50 to 80% of each 100 um bin, and the east strip, planned at
14 um, is 120 um wide and holds 30 to 67% cells over its whole height. The nets between
the bands can only cross through the west channel, the two macro channels and the east
strip, since the SRAMs block met1 to met3.

The cause is in the floorplan and placement (cell spread into the east strip, the
density of band 2's east half, and the few crossings between the bands), not in the
router settings. For the first pass to sign-off we route with adjustments of 0.2, 0.2,
0.1 and 0.1, five overflow iterations and ``-allow_congestion``, and let detailed
routing show what remains as violations.

Second placement
----------------

The front end's placement of 07:32 halved the demand. With the adjustments above it
ended at 74,503 overflowed tracks (62% usage), and at 32,155 with no adjustment at all,
so it still does not fit::

    met1            351801        229383           65.20%            18 /  2 / 24481
    met2            308680        223669           72.46%             2 / 17 / 32608
    Total          1089770        674448           61.89%            32 / 27 / 74503

The overflow now sits in two places: the east end of band 2 beside the flag store
(x = 1800 to 2300 um, y = 0 to 300 um, up to 3,200 a bin) and the lower-left corner
where the pixel inputs and pclk enter (x = 100 to 200 um, y = 0 to 200 um, up to 2,200).
Global-route parasitics took the slow corner from -0.07 ns after the tree to -10.6 ns,
on nets detoured around those two places. Both need the floorplan's attention (room or
lower density at the east end of band 2, and spread of the input registers at the
corner); detailed routing of this pass shows what remains.
