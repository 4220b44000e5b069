Macro list: the floorplan stops on a withdrawn shape
====================================================

Run ``macro-list`` takes the synthesis netlist of rel-1, renames the master of one line-store
macro (``u_linestore/u_bank0_m0.u_macro``) to a 1024x32 shape that the new SRAM release withdrew,
and runs the flow's floorplan stage on it with the settings of flow/config.mk. The check passes
only if the stage stops with the link error or the macro check's error naming that shape, and
writes no database. The runs used the working tree of commit 9b56f04 on four threads::

    MACRO_WORK=build/handoff/macros bash tests/macros/run.sh build/handoff/rel1/1_synth.v
    MACRO_WORK=build/handoff/macros_1rw bash tests/macros/run.sh build/handoff/rel1/1_synth.v \
      sky130_sram_4kbyte_1rw_32x1024_8

Both stop at the link, 3 s in, because the flow reads the LEF files of the installed release's
shapes alone::

    [WARNING STA-0198] build/handoff/macros/1_synth.v line 206566, module sky130_sram_4kbyte_1rw1r_32x1024_8 not found. Creating black box for \u_bank0_m0.u_macro .
    [ERROR ORD-2013] instance u_linestore/u_bank0_m0.u_macro LEF master sky130_sram_4kbyte_1rw1r_32x1024_8 not found.
    MACROS PASS

    [ERROR ORD-2013] instance u_linestore/u_bank0_m0.u_macro LEF master sky130_sram_4kbyte_1rw_32x1024_8 not found.
    MACROS PASS

To see the check fail, we gave it the shape that the macro already has, so the netlist stays as
synthesized. The floorplan then ran to its end in 12 s and wrote its database, and the check
reported ``the floorplan did not stop on sky130_sram_2kbyte_1rw1r_32x512_8`` and ``MACROS FAIL``.

.. list-table::
   :header-rows: 1

   * - Shape named for u_bank0_m0
     - Floorplan
     - Check
   * - sky130_sram_4kbyte_1rw1r_32x1024_8 (withdrawn)
     - stopped at the link, ORD-2013
     - pass
   * - sky130_sram_4kbyte_1rw_32x1024_8 (withdrawn)
     - stopped at the link, ORD-2013
     - pass
   * - sky130_sram_2kbyte_1rw1r_32x512_8 (in the release)
     - completed, database written
     - fail, as intended

The macro check in flow/macros.tcl is not reached by these netlists. It guards two other cases:
a database that brings the LEF of an unlisted shape, which the flow's own stages never make, and
a listed shape that has no place in the floorplan. No run here covers either case.
