Floorplan for routability
=========================

Run ``trial-place-4`` follows bk-3, whose detailed route did not converge on 38,255 overflowed
global-route tracks. Each candidate below was placed through detailed placement and probed with
a global route at layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4, five congestion
iterations and no clock tree. We drew the congestion report's boxes over the layout for each
probe and listed the nets in the worst boxes.

Diagnosis
---------

The SRAM macros block met1 to met4 over their whole outline. A net can therefore run east-west
only inside a band or a strip, and cross between the bands only in the west channel, the two
channels between columns and the east strip. On trial-place-3 three causes stood out.

- The input region held u_input inside 240 um at the corner, where the placer packed it into a
  cluster. u_input's own nets made 94% of the overflow entries there, at a cell density of about
  20%. Probed at global placement, dropping the region took the overflow from 77,057 to 16,047
  tracks. Wider regions made it worse (58,243 at 480 um, 93,354 at 740 um), because they hold
  the unit away from the frame sequencer that it talks to.
- The north strip had rows and no blockage, so the placer used it. Nets to those cells crossed
  bank 0, where no track exists.
- Both bands were short of east-west tracks. At the middle of column 1, 433 nets with all pins in
  band 1 cross one vertical cut, and at x = 1,900 um 531 nets cross band 2, against roughly 470
  and 590 horizontal tracks.

Changes
-------

- No input region (``INPUT_REGION_WIDTH = 0``). u_input is now placed beside the frame
  sequencer in band 2. The s_axis paths still meet timing at placement.
- A soft blockage over the north strip, which holds only the tie cells of bank 0's port 1.
- Strips of 20 um kept free of logic along each macro face of the bands (``PIN_STRIP``). They
  add free met1 and met3 tracks for the nets along the band and for the macro pins.
- West channel 80 um and channels between columns 90 um, for the nets between the bands.
- Die 2,422 x 1,730 um (1.4:1) and band-1 share 0.50, chosen with ``make outline``.
  Placement density 0.50.

The strips and channels are not placeable, so the starting utilization stays at 44.9% by the
floorplan check. Two other ideas were tried and dropped. Turning the channels into hard
blockages after the tie cells were placed made legalization fail (DPL-0036 on 927, then 242
instances that repair had put over the macros). Routability-driven placement halved band 2's
overflow but doubled band 1's, for the same total (8,830 against 8,793).

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after detailed placement
     - WNS after placement (ns)
   * - trial-place-3 (input region 240 um, die 2,349.2 x 1,678.0 um)
     - 33,026
     - +0.002
   * - no input region
     - 17,194
     - +0.124
   * - and north strip blocked, density 0.50, die 2,353.4 x 1,681.0 um
     - 8,793
     - +0.041
   * - trial-place-4: and pin strips, wider channels, die 2,422 x 1,730 um
     - 660
     - +0.022

With twenty congestion iterations in place of five, the probe of the no-region placement rose
from 17,194 to 58,309. Where the demand exceeds the tracks, the router's detours only add to it.
The 660 left in trial-place-4 lie mostly at the lower-right corner of band 2, in u_confirm,
below the flag store.
