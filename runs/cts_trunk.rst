Clock trunk by script
=====================

The stock tree builder missed both clock targets on every placement so far: on bk-3 pclk
insertion ran from 3.662 to 4.986 ns and the skew was 1.324 ns, against 3.5 ns and 0.6 ns.
The builder gives each gated net levels of its own below its gate, and the registers behind one
gate spread over a band, so those levels span the die. Cloning the gates by tile and letting the
builder balance them made it worse (cts_gate_tiles). A first trial of our own trunk with the
builder below each tap still cost 1.35 ns from tap to register, because each clkbuf level costs
0.3 to 0.45 ns at the slow corner.

Method
------

flow/cts.tcl now builds both trees itself, finding every object by query.

- The free core is cut at every macro edge into regions of at most 250 um, so each region lies
  wholly in a band, channel, strip or pocket.
- A clkinv_16 trunk runs along the plan's spines: band 2 from the root beside the pclk pin, up the
  west channel, along band 1, and along the east strip, with a stage every 1,000 um. At the slow
  corner a clkbuf_16 stage costs about 0.4 ns against 0.2 ns for the inverter. Each region joins
  the spine with the shortest route clear of the macros, through branch inverters of at most 24
  loads.
- Ungated registers hang on a tap cell with clkbuf_16 leaves of at most 24 registers within
  180 um. Each clock gate is copied by region, about one sdlclkp_4 for 32 registers, on the same
  enable and test-enable nets, and drives its own leaves.
- Each line-store macro's clock pin is fed beside the tap that clocks its capture registers.
- Taps, gate copies and macro feeds are balanced by chains of delay cells, or by sizing their own
  cell down one step, over twelve passes measured at the slow corner. The best pass is kept.
- apb_clk gets the same construction without a trunk.

Results
-------

tests/clock/check_clock_tree.tcl, placement parasitics, ss_100C_1v60, over all pclk registers
and macro clock pins:

.. list-table::
   :header-rows: 1

   * - Placement and tree
     - pclk insertion (ns)
     - Skew (ns)
     - Line-store macro offset (ns)
   * - trial-place-3, stock tree (bk-3)
     - 3.662 to 4.986
     - 1.324
     - within 0.129
   * - trial-place-3, own tree
     - 3.031 to 3.349
     - 0.318
     - within 0.142
   * - trial-place-4, own tree
     - 3.018 to 3.377
     - 0.359
     - within 0.170

On trial-place-3 apb_clk insertion was 1.678 to 1.903 ns (skew 0.225 ns), the highest clock-pin
slew at the typical corner 127 ps against sign-off's 150 ps, and every register on a port path
within 0.253 ns of its clock's mean arrival at ss, tt and ff. Those three figures were measured
with OpenSTA in a scratch session and not yet by sign-off. The tree adds about 25,300 um2 of
clock cells: 614 leaves, about 360 delay cells and 211 gate copies.

What is open
------------

- All figures above rest on placement estimates (met3 RC for clock wires). On the routed
  layout of rel-1 the tree came out at 3.088 to 3.804 ns with a skew of 0.716 ns, so the
  balance has to be made on extracted wires. Sign-off's clock checks passed there, with the
  highest clock-pin slew at tt 126.7 ps.
- The balance stops at about 0.15 to 0.2 ns per tap, the smallest step of a delay chain.
- The gate copies leave one enable net driving up to 16 gates, which setup repair buffers
  after the tree (WNS -6.67 ns before repair, +0.091 ns after on trial-place-3).
