Run rel-5: the first uncapped route that ends
=============================================

``make signoff`` in a clean worktree, started at commit 96c3cb5 (runs/routing_capacity.rst) and
taken on at d5189cd, ac8746d and d9008aa as each stop below was fixed. Every stage reran only
where its inputs' content changed, so each stage's database is that of the commit it names. No
debug setting was given: the route was uncapped and the ECO repair on. Eight threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Result
   * - synthesis to global placement
     - 96c3cb5
     - 36,397 cells; starting utilization 45.1%
   * - legalization
     - 96c3cb5
     - stopped: 109 store registers unplaced (DPL-0036) with u_confirm padded by two sites a side
   * - legalization to global route
     - d5189cd
     - setup +0.018 ns after detailed placement, +0.117 ns after the tree's repair; global-route
       overflow 87 tracks, 46 after the repair's incremental route; setup -1.019 ns after the
       antenna repair
   * - detailed route
     - d5189cd
     - violations 28,831, 14,362, 12,825, 2,064, 272, 12 and 0 after iterations 0 to 6;
       15 minutes (rel-3: 44,623 after iteration 0 and 1,688 after 16, not ended)
   * - ECO
     - d5189cd
     - stopped: the router refused 54 nets of the routed database (DRT-1010, "unsupported
       non-orthogonal wire")
   * - ECO
     - ac8746d
     - stopped again on the same 54 nets. The commit's message blames buffers that the repair
       removed; that was wrong, since these nets were not touched by the repair. Its change
       (a net whose pins changed is routed again) stays as a safeguard
   * - ECO
     - d9008aa
     - ran: 203 new or resized cells, 623 nets rerouted, the router at 0 violations after
       iteration 7; setup -3.049 ns routed and -2.938 ns after the ECO
   * - sign-off
     - d9008aa
     - SIGNOFF FAIL: 23 checks pass, LVS passes but for its stale pending row, record fails
       (runs/signoff.csv was rel-4's); routing, antenna, DRC, slack and electrical open

What stopped the ECO
--------------------

The router's message named wires such as scan_out[0] from (42.55, 0.34) to (42.09, 0.51) um.
Decoded from the routed database, that net has a met2 segment ending at (42.55, 0.34) with an
extension and a new path from (42.09, 0.34): nothing diagonal. A detailed route straight on the
routed database ran clean; the same with one ``extract_parasitics`` ahead of it stopped on the
same 54 nets. The extractor rewrites the order of the routed wires, and the router cannot read
them back. The ECO now extracts the routed database in a session of its own (ECO_STEP=extract)
and reads its SPEF.

Sign-off of rel-5 (report of the run, slow corner unless named)
----------------------------------------------------------------

- routing: 1,469 met3 minimum-area markers (and DRC m3.6, the same 1,469). The ECO wrote its
  database after its closing extraction, which drops the router's patches. Fixed in d53a9ce: the
  database is written first.
- DRC: also 4 nwell.2a markers at x = 800.17 um, where band 2's keep-out stripes of two shares
  meet: a row cut up to 800 um and a row resuming there left a notch in the merged nwell. Fixed in
  d53a9ce: stripes of one row merge where they touch and leave two sites at each end.
- antenna: 6 nets into the west-face address pins of u_bank0_m0 and u_bank1_m0, met3
  side-area ratio up to 8,195 against 5,225 to 7,138 allowed. repair_antennas left them, since
  each had a diode (GRT-0243). d53a9ce gives each pin still named three more diodes.
- setup: -2.938 ns in functional mode (84 of 19,545 endpoints), -0.696 ns in shift mode
  (13 endpoints, prst_n to u_frame's register-bank gate). Every functional miss passes a repair
  buffer that legalization put in a channel between macros (the port 1 channel or a column gap):
  the worst path's buffer at (1,178, 617) um in the port 1 channel drove a route of 4,967 um to
  a buffer 1,135 um away. d53a9ce removes the rows under those channels.
- electrical: 728 slew misses (worst 4.483 ns at the input of the buffer above) and 9
  capacitance misses at ss.
- LVS: no short, no open, no wire inside a macro.
- Passed: lock, design, size, structure, equiv, crossings, bench, grid, placement,
  parasitics, corners, macros, coverage, constrained, clocks, exceptions, sdc, gatesim, power
  (153.6 mW), IR (0.353%), rtl, mutants, goals.

Our own checks on rel-5: floorplan and scan targets pass (45.1%, eight chains); the clock check
fails with pclk insertion 3.247 to 3.991 ns and skew 0.745 ns; u_bank0_m1's clock pin is 0.543 ns
ahead of its capture registers.

Figures: 47,760 placed cells, 485,307 um2 of cells, 3.32 m of wire.
