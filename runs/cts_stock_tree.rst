Clock tree attempts on the first placements
===========================================

We built the pclk and apb_clk trees on the front end's detailed placements and measured
insertion and skew at ss_100C_1v60, with the SDC's derates and placement parasitics,
using ``tests/clock/check_clock_tree.tcl``. The targets are 3.5 ns of insertion and
0.6 ns of skew over every pclk register and macro clock pin, and 0.2 ns between each
line-store macro and its capture registers.

Stock builder, first build
--------------------------

Stock settings with a buffer every 150 um gave::

    [INFO CTS-0011]  Clock net "pclk" for macros has 19 sinks.
    [INFO CTS-0011]  Clock net "pclk_regs" for registers has 2792 sinks.
    [INFO CTS-0036]  inserted 98 delay buffers
    9.168 source latency u_confirm/c4_total[1]$_DFF_PN0_/CLK ^
   -3.216 target latency u_confirm/u_store_gate.u_cell/CLK ^

The paths showed three causes. The pclk port drove 0.38 pF straight to buffers at the
die centre (1.2 ns at the port). The wire buffering put more than twenty clkbuf_16 in a
row, each 0.25 to 0.45 ns at the slow corner. The clock gates sat where placement left
them, at the east end of the bands, while their registers are spread over both bands,
the pockets and the east strip (u_lane3 from x = 70 to 2350 um), so every gated branch
ran from the east end to the centre of the die and back.

Changes kept in ``flow/cts.tcl``:

- a clkbuf_16 beside each clock pin takes the port's load;
- each clock gate is placed at the centre of its registers' bounding box;
- the macro clock pins are taken off before the tree is built and hung on the
  register tree after it, each by a clkbuf_8 on the parent net of the leaf that clocks
  most of its capture registers;
- no forced buffer distance, leaf clusters of up to 30 sinks within 100 um.

Own tree builder
----------------

We then wrote a builder of our own: recursive bisection into leaves of 20 sinks within
70 um, upper levels of a few buffers each, one tree per gated net and one for the
ungated sinks, padded to equal stage counts from a hub buffer. Its paths showed that
at the slow corner a clkbuf_16 stage costs about 0.25 ns plus 1.2 ns per pF, so every
level that spans the die (0.3 to 0.9 pF of wire) costs 0.6 to 1.2 ns, and each of the
eight gated nets needs its own die-wide levels, because its registers are spread over
the whole die. Three versions came out later than the stock builder.

Last, we tried balancing the stock tree by a delay cell ahead of each early leaf: the
arrivals inside one leaf net spread by under 0.1 ns, while whole branches differ by up
to 1.2 ns. The passes did not converge, since cells put ahead of sinks that hang on
upper levels delayed whole branches (a clkdlybuf4s50_1 driving 8 flops at 0.16 pF gave
2.26 ns), and we stopped there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Tree
     - Insertion (ns)
     - Skew (ns)
     - Macro against capture (ns)
   * - 06:51
     - stock, 150 um buffer distance
     - 3.2 to 9.2
     - 6.0
     - not measured
   * - 06:51
     - stock, gates beside the pclk pin
     - 5.33 to 7.31
     - 2.0
     - not measured
   * - 06:51
     - stock with the changes above
     - 3.78 to 5.35
     - 1.57
     - not measured
   * - 06:51
     - as above, 20 sinks in 60 um
     - 4.00 to 5.54
     - 1.54
     - -0.50 to +0.38
   * - 06:51
     - as above, each gate cloned per region of a 4 x 3 grid
     - 5.87 to 7.42
     - 1.55
     - -0.61 to +0.95
   * - 07:32
     - stock with the changes above (kept)
     - 3.59 to 4.85
     - 1.26
     - -0.18 to +0.49
   * - 07:32
     - own builder, six levels of 20/6/5/4
     - 3.68 to 5.60
     - 1.92
     - -0.11 to +0.38
   * - 07:32
     - own builder, binary upper levels
     - 4.96 to 6.66
     - 1.69
     - -0.22 to +0.71
   * - 07:32
     - stock with delay cells at early leaves
     - 6.07 to 7.26
     - 1.20
     - -0.59 to +0.45

The kept tree misses all three targets. Its latest sinks are the lane 0 registers
(4.7 to 4.85 ns, nine stages of 0.4 to 0.6 ns), its earliest a few sinks that the
builder hangs on upper levels (3.6 to 3.9 ns). With eight gated nets that each span
the die, we estimate the floor of a tree at the slow corner near 3.8 ns; the target
needs the gated registers grouped in the placement, or gates cloned per region under
one shared tree, which our builder does not do yet.
