Clock gates cloned by tile
==========================

Runs ``clone-400`` and ``clone-250`` tried one idea on the placement of bk-3: each clock
gate copied once for every tile of 400 um (or 250 um) that holds its registers, every copy
at the centre of its own registers and sharing the enable and test enable, so that each
gated net stays local and the tree reaches the copies from the root. The script was a
scratch variant of ``flow/cts.tcl``; the stock builder's settings were unchanged. Figures
from ``tests/clock/check_clock_tree.tcl`` at ss_100C_1v60 on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate copies
     - pclk insertion (ns)
     - Skew (ns)
   * - bk-3 (one gate each)
     - 0
     - 3.662 to 4.986
     - 1.324
   * - clone-400
     - 39
     - 4.046 to 5.267
     - 1.221
   * - clone-250
     - 58
     - 4.117 to 5.965
     - 1.848

Both came out later than the tree without copies. The earliest register is already 3.7 ns
from the pin in every run, because the builder delays the near branches to meet the far
ones, and the far ones (lanes 2 and 3 and the east strip, about 3.4 mm of Manhattan
distance from the lower-left pin) need that long through the stock buffer levels. More,
smaller gated nets only added branch levels. The cloning was not kept. What the targets
need is a faster path to the far corner: a trunk of our own up the west channel and along
band 1 on met3 and met4 with wide, spaced wires and large buffers at measured spacing, with
the gated nets hung on its taps, which the plan draws and which is not built yet.
