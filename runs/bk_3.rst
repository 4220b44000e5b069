Clock tree and global route on trial-place-3
============================================

Run ``bk-3`` takes the placement of trial-place-3 (commit f875b1e) through the back end's
clock-tree and global-route stages as they stood (``make build/bk3/5_1_grt.odb
BACKEND_DIR=build/bk3 BACKEND_THREADS=6``).

Clock tree
----------

The tree step's latency report at the slow corner, with placement parasitics::

    Clock pclk
      1.364         network latency u_window/w_last$_DFF_P_/CLK
              4.986 network latency u_merge/static_read_data[0]$_DFFE_PP_/CLK
      1.364   4.986 latency
              3.622 skew
    Clock apb_clk
      0.876   2.635 latency
              1.759 skew

The project's own check, ``tests/clock/check_clock_tree.tcl`` on 4_cts.odb, over the 7,514
pclk registers and the macro clock pins::

    pclk sinks 7514: insertion 3.662 to 4.986 ns, skew 1.324 ns
    FAIL insertion delay 4.986 ns over 3.5 ns
    FAIL skew 1.324 ns over 0.6 ns

The six line-store macros are clocked within 0.129 ns of their capture registers, inside the
0.2 ns the half-cycle read needs. Both the insertion delay (at most 3.5 ns) and the skew (at
most 0.6 ns) are missed; the tree report's wider spread above includes the clock gates' own
pins. The
latest sink, ``u_merge/static_read_data``, sits in band 2 beside the pclk pin, so the
latency comes from the depth of the tree and not from distance. The cause recorded for the
earlier trees (cts_stock_tree) still holds: the registers behind each clock gate are spread
over a band, so every gated net gets die-wide levels of its own below its gate.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -0.298
     - -1.813
     - -0.489
   * - setup and hold repair
     - +0.116
     - 0
     - +0.050
   * - global route
     - -8.785
     - -381.284
     - -0.733
   * - repair on global routes
     - +0.043
     - 0
     - -0.226

Global route
------------

With layer adjustments of 0.2, 0.2, 0.1 and 0.1 and five congestion iterations::

    met1            335670        199170           59.34%            10 /  1 / 13360
    met2            293952        190396           64.77%             1 / 10 / 15485
    met3            252854        137166           54.25%             9 /  1 / 6742
    met4            157391         53883           34.24%             1 /  5 / 2668
    Total          1039867        580615           55.84%            21 / 17 / 38255

and 1,121 antenna violations before repair. met4 is a third used while met1 and met2 overflow,
so the lower layers carry the local wiring of the dense units and the vertical crossings
between the bands are not the limit.

What is open
------------

On the global-routed database the sign-off checks size, structure, placement, grid, macros,
crossings, equiv, rtl and gatesim pass (``signoff run --only`` on a scratch configuration that
names it; gatesim ran all twenty runs on the synthesized and the placed netlist in 214 s, equiv
and rtl compared in functional mode). The timing checks, antenna and extraction need routed
wires and stopped with "extraction found no routed net". A
detailed route of this database, capped at two iterations, was started after this record. The clock tree needs a
structure of its own (the plan's trunk up the west channel and along band 1, with each
gate placed at the centre of its registers and its registers kept together), and the
routing needs the lower-left corner and band 2 relieved before detailed routing can be
expected to finish clean.

Detailed route
--------------

The detailed route of this database (``DROUTE_END_ITER=2``, 12 threads) did not converge::

    iteration 0   Number of violations = 270340   (shorts: met1 117,698, met2 59,182, met3 34,924)
    iteration 1   Number of violations = 291189   (shorts: met1 147,143, met2 64,249, met3 25,502)

Iteration 0 took 25 minutes and iteration 1 about as long. Against the first detailed route
(581,008 after iteration 0) the count halved, in line with the global-route overflow
(74,503 to 38,255), and the shorts sit on met1 and met2 where the overflow was. The layout
is far from routable at this density on met1 to met4: the overflow must come down to a few
hundred tracks at global route before detailed routing is worth running, as the flow's own
rule says.
