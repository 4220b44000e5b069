Trial placement at 32 insert-buffer entries
===========================================

Run ``trial-place-2`` repeats ``make place`` after the insert buffer went from 40 to 32
entries and the outline was sized again for 45% (``make outline``).

Synthesis gave 48,286 cells with the nine macros, 7,953 of them flip-flops, against 50,263
at 40 entries. The confirmation fell from 17,331 to 15,415 cells, about 240 cells an entry.
Other units are unchanged. The outline went from 2,371.6 x 1,694.0 um, which would have given
43.3%, to 2,360.4 x 1,686.0 um, and the floorplan check measured a starting utilization of
45.3% on the global placement. The power sources of the sign-off configuration were printed
again from the new floorplan by ``flow/power_sources.tcl``.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - global placement, before repair
     - -69.060
     - -63,042.1
     - 0.040
   * - electrical repair
     - -1.168
     - -13.261
     - 0.092
   * - setup repair and legalization
     - +0.074
     - 0
     - 0.088

The worst path is still the frame-end test into ``u_input/frame_state[0]``, now from
``u_frame/cfg_frame_height[0]``, with 0.074 ns to spare at ideal clocks. The smaller outline
shortened the band-1 and band-2 wires, which is where the electrical repair gained.
