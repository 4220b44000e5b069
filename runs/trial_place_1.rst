Trial placement at 12.35 ns
===========================

Run ``trial-place-1``: the full RTL at 40 insert-buffer entries through synthesis,
floorplan, scan replacement and stitching, global and detailed placement (``make place``),
at ss_100C_1v60 with 5% OCV, 3% setup uncertainty and ideal clocks.

Size
----

The first synthesis gave 50,263 cells with the nine macros and 8,177 flip-flops, all of
them replaced by scan flops and stitched into eight chains (seven of about 1,093 flops on
pclk, one of 529 on apb_clk). By unit: confirmation 17,331, merge 7,235, lanes 3,745 and
3 x 3,712, frame sequencer 3,711, APB registers 2,164, window 1,770, line store 1,671,
input 1,046, output 431. The insert buffer's store and its four write ports are most of the
confirmation. The plan counted on 35,000 cells, so the die grew from the plan's first
estimate of 2,270 x 1,620 um to 2,371.6 x 1,694.0 um (``make outline``), which gives a
starting utilization of 45.1% over the placeable area of 944,277 um2.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - global placement, before repair
     - -68.512
     - -67,635.6
     - 0.040
   * - electrical repair
     - -2.294
     - -50.181
     - 0.092
   * - setup repair and legalization
     - -0.055
     - -0.055
     - 0.081

Before setup repair the worst paths ran from the list-head compare in ``u_merge``
through the port-1 round robin into ``u_confirm/list_pointer`` and ``old_pointer``
(-2.26 ns, about 30 gate levels), then ``u_merge/list_slots`` (-2.15 ns) and
``u_confirm/table_addr1``. Repair closed them. The one endpoint left is::

    Startpoint: u_input/row[0]$_DFFE_PN0P_
    Endpoint: u_input/frame_state[0]$_DFFE_PN1P_
                                        -0.055   slack (VIOLATED)

a 20-level frame-end test on the row counter. The half-cycle macro reads hold with
margin: the flag-store read, about 600 um through ten repeaters, has 3.806 ns of slack,
and the line-store read 3.6 ns.

What follows
------------

The placed slow-corner WNS is within 0.5% of the period, so the trial netlist meets its
aim. Timing-driven global placement was left off, because it stalled for over ten minutes
in its own repair step. The insert buffer was then set to 32 entries (the nearest the
design comes to the planned size), and the clock tree, which is the next open item, is
recorded separately.
