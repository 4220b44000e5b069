Runs
====

One row for each run that reached a stage, newest last. Slack figures are at the slow corner
(ss_100C_1v60, 5% OCV, 3% setup uncertainty) unless the record says otherwise; hold is at the
fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-place-1
     - fcf3bf7
     - detailed placement
     - -0.055
     - -0.055
     - 0.081 (slow corner)
     - -
     - -
     - 424,500 after scan
     - trial_place_1
   * - trial-place-2
     - 929a240
     - detailed placement
     - +0.074
     - 0
     - 0.088 (slow corner)
     - -
     - -
     - 409,195 after scan
     - trial_place_2
   * - backend-1 (placement of 06:51)
     - 4f9f374 (RTL; flow scripts not yet committed)
     - global route, stopped
     - +0.095 after the tree
     - 0
     - +0.049 (both corners)
     - 292,710
     - -
     - -
     - cts_stock_tree, global_route_overflow
   * - backend-2 (placement of 07:32)
     - 4f9f374 (RTL; flow scripts not yet committed)
     - global route and antenna repair
     - -5.566
     - -73.940
     - -0.385 (both corners)
     - 74,503
     - -
     - 514,100
     - global_route_overflow
   * - trial-place-3
     - (this commit)
     - detailed placement, global-route probe
     - +0.002
     - 0
     - 0.079 (slow corner)
     - 33,026
     - -
     - 390,512 after scan
     - trial_place_3
   * - bk-3
     - f875b1e
     - clock tree, global route and repair
     - +0.043
     - 0
     - -0.226 (both corners)
     - 38,255
     - -
     - -
     - bk_3
   * - backend-3 (placement of 07:32)
     - 4f9f374 (RTL; flow scripts not yet committed)
     - detailed route, iteration 0, stopped
     - -
     - -
     - -
     - 74,503
     - 581,008
     - 514,100
     - detailed_route_first_pass
   * - clone-400, clone-250
     - ebecc2f
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - cts_gate_tiles
   * - bk-3 routed
     - f875b1e
     - detailed route (3 iterations), GDS, sign-off in parts
     - -5.155
     - -329.9
     - -0.360 (ss)
     - 38,255
     - 287,659 (router), 32,828 (sign-off)
     - 468,521
     - signoff_bk3
   * - trial-place-4
     - 9e68d9e
     - detailed placement, global-route probe
     - +0.022
     - 0
     - 0.052 (slow corner)
     - 660
     - -
     - 390,512 after scan
     - trial_place_4
   * - bk-4
     - 9e68d9e
     - detailed route, iteration 4, stopped
     - +0.037 after global-route repair
     - 0
     - +0.005 (both corners)
     - 865
     - 15,352 (router)
     - -
     - bk_4
   * - rel-1
     - e63ce60
     - GDS (route capped at iteration 3), whole sign-off
     - -0.830
     - -94.66
     - +0.051 (ff)
     - 974
     - 16,949 (router), 6,435 (DRC deck)
     - 477,820 final
     - rel_1
   * - routing-margin probes
     - 6326d6a
     - detailed placement, global-route probes at 0.45/0.35/0.1/0.1
     - +0.022 to +0.118
     - 0
     - -
     - 8,017 to 2,843
     - -
     - 390,512 after scan
     - routing_margin
   * - macro-list
     - 9b56f04 (working tree)
     - floorplan, stopped at the link on a withdrawn 1024x32 shape, as intended
     - -
     - -
     - -
     - -
     - -
     - -
     - macro_list
   * - clock-routed
     - 9b56f04 (working tree)
     - global route with the clock balance, detailed route capped at iteration 3
     - +0.005 after global-route repair
     - 0
     - +0.045 (both corners)
     - 11,410
     - 19,105 (router)
     - -
     - clock_routed
   * - routing-reserve probes
     - 003630c, 861f111
     - global placement, global-route probes at 0.45/0.35/0.1/0.1
     - -
     - -
     - -
     - 10,847 to 2,050
     - -
     - 392,200 after scan
     - routing_reserve
   * - rel-2
     - 003630c
     - detailed route, iteration 3, stopped
     - +0.104 after the tree's repair
     - 0
     - +0.050
     - 3,950
     - 9,979 (router)
     - -
     - rel_3
   * - rel-3
     - 861f111
     - detailed route uncapped, iteration 14 when the session ended
     - -0.126 after global-route antennas
     - -0.539
     - +0.031
     - 3,000
     - 1,929 (router)
     - 392,185 after scan
     - rel_3
   * - rel-4 (debug)
     - fb34660
     - GDS (route capped at iteration 8, ECO repair off), whole sign-off
     - -0.818
     - -21.54
     - +0.025 (ff)
     - 3,136
     - 5,437 (router), 2,501 (DRC deck)
     - 485,773 final
     - rel_3
   * - probes m27 to ef81k
     - 96c3cb5
     - global placement and global route
     - -
     - -
     - -
     - 2,050 to 303
     - -
     - 383,572 after scan (synthesis)
     - routing_capacity
   * - rel-5
     - 96c3cb5 to d9008aa
     - GDS, uncapped route ended at 0 violations, ECO repair on, whole sign-off
     - -2.938
     - -53.41
     - +0.036 (ff)
     - 87
     - 0 (router), 1,473 (DRC deck)
     - 485,307 final
     - rel_5
   * - rel-6
     - d53a9ce to de80eeb
     - ECO reroute, not ended (1,928 violations after iteration 14); detailed route ended at 0
     - -2.218 routed
     - -868.6
     - +0.035
     - 87
     - 0 (router)
     - -
     - rel_6
   * - rel-6b (debug)
     - de80eeb
     - GDS (rel-6's route, ECO repair off), whole sign-off
     - -2.168
     - -877.9
     - +0.036 (ff)
     - 87
     - 0 (router), 0 (DRC deck)
     - 482,371 final
     - rel_6
   * - rel-7 (experiment)
     - 74c5c7e, CHANNEL_CUTS=gaps
     - global route, stopped in its repair
     - -2.248 before repair
     - -843.6
     - -
     - 121
     - -
     - -
     - rel_6
   * - rel-6b-record
     - de80eeb files, pending rows of b42f9f6
     - sign-off only, on rel-6b's files, with --record
     - -2.168
     - -877.9
     - +0.036 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 482,371 final
     - rel_6
   * - rel-6c (ECO test)
     - de80eeb's route, ECO of 91c284d
     - rel-6's routed database through the three-session ECO
     - -2.676 after the ECO
     - -288.8
     - +0.037 (ECO estimate)
     - -
     - 0 (router)
     - -
     - rel_8
   * - rel-8a
     - 7601d5c to f391fc5
     - whole sign-off
     - -0.420
     - -0.880
     - -0.001 (ff, input)
     - 37
     - 0 (router), 0 (DRC deck); 32 opens
     - 479,058 final
     - rel_8
   * - rel-8b (experiment)
     - 7601d5c and f391fc5, GPL_TIMING_DRIVEN=1
     - global placement, stopped (stalled)
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_8
   * - rel-8c (experiment)
     - 699f253, BAND2_UNITS set
     - global placement, diverged (GPL-0307)
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_8
   * - rel-8d (ECO test)
     - rel-8a's route, ECO of 949b76a and 2363cbc
     - two ECO rounds; the third stopped (RSZ-0074)
     - -0.441 after round 2
     - -0.737
     - +0.056 (ECO estimate)
     - -
     - 0 (router)
     - -
     - rel_8
   * - rel-9 (stopped)
     - 76f305e
     - detailed route, stopped
     - -1.248 at global route
     - -120.8
     - -
     - -
     - -
     - -
     - rel_8
   * - rel-10 (stopped)
     - 949b76a (flow files of 2363cbc from its ECO)
     - ECO round 1, stopped for rel-12
     - -0.663 routed
     - -2.297
     - +0.016
     - 37
     - 0 (router)
     - -
     - rel_8
   * - rel-11 (release 1.0)
     - 8482a69 (flow files of release-1.0)
     - whole sign-off
     - -0.555
     - -2.199
     - +0.010 (ff)
     - 37
     - 0 (router), 0 (DRC deck)
     - 482,032 final
     - rel_8
   * - rel-11-record
     - rel-11's files, pending rows of 719ddbc
     - sign-off only, on rel-11's files, with --record
     - -0.555
     - -2.199
     - +0.010 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 482,032 final
     - rel_8
   * - rel-12 (experiment)
     - b5ad2c2, GRT_REPAIR_AFTER_ANTENNA=1 (reverted)
     - global route, stopped in the detailed route
     - -0.393 at global route
     - -0.951
     - -0.586 (global route)
     - 37
     - -
     - -
     - rel_8
   * - rel-13 (experiment)
     - c7b2a53 (ECO margins, reverted), rel-11's route
     - ECO round 1 reroute, stopped at 1,986 violations
     - +0.106 (ECO estimate)
     - -
     - -
     - -
     - 1,986 (router, iteration 10)
     - -
     - rel_8
   * - grt-ra10, grt-ra30 (probes)
     - 1d3897e with GRT_ARGS (not kept), rel-11's placement and tree
     - global route, antenna repair
     - -0.935 and -0.899 after the antenna repair
     - -3.794, -5.788
     - +0.035, +0.027 (global route)
     - 41 (rel-11), 9
     - -
     - -
     - rel_14
   * - eco-est (probe)
     - 19e764a's eco.tcl on rel-11's routed database
     - one ECO round
     - -0.188 (rel-11's round: -0.453)
     - -0.272
     - +0.052
     - -
     - 0 (router)
     - -
     - rel_14
   * - rel-14 (experiment)
     - 2aa798f with 19e764a's eco.tcl
     - whole sign-off
     - +0.227
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 478,763 final
     - rel_14
   * - rel-15 (experiment)
     - 19e764a (route margins, reverted), rel-14's placement and tree
     - ECO round 2, stopped (RSZ-0074)
     - -0.783 after ECO round 1
     - -0.821
     - +0.052
     - 34
     - 0 (router)
     - -
     - rel_14
   * - rel-16
     - 3b1c4fd
     - whole sign-off, with --record
     - +0.227
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 478,763 final
     - rel_14
   * - rel-17
     - 8704180
     - whole sign-off, with --record
     - +0.225
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 479,963 final
     - rel_14
   * - detour, r3test, r4test (probes)
     - rel-14's and rel-17's final ECO databases
     - reroute alone; repeater rounds
     - +0.229, +0.235, +0.241
     - 0
     - +0.061
     - -
     - 0 (router)
     - -
     - rel_14
   * - rel-18 (release 1.1)
     - b64912f (flow files of release-1.1)
     - whole sign-off, with --record
     - +0.234
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 480,098 final
     - rel_14
   * - rel-18-record
     - rel-18's files, pending rows of the release commit
     - sign-off only, on rel-18's files
     - +0.234
     - 0
     - +0.047 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 480,098 final
     - rel_14
   * - capprobe, captest (probes)
     - rel-18's final ECO database; e3959fc's repeater round
     - timer reports; one repair round
     - +0.241 (captest, estimated)
     - 0
     - +0.061
     - -
     - -
     - -
     - rel_19
   * - rel-19i
     - e3959fc, from rel-18's routed database
     - whole sign-off, with --record
     - +0.243
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 479,938 final
     - rel_19
   * - rel-19 (release 1.2)
     - e3959fc (flow files of release-1.2)
     - whole sign-off, with --record
     - +0.243
     - 0
     - +0.047 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 479,938 final
     - rel_19
   * - rel-19-record
     - rel-19's files, configuration of 45a94a9
     - sign-off only, with --record
     - +0.243
     - 0
     - +0.047 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 479,938 final
     - rel_19
   * - clktest (probe)
     - rel-18's routed database; 076b4f0's first ECO round
     - one ECO round with its reroute
     - +0.277
     - 0
     - +0.036
     - -
     - 0 (router)
     - -
     - rel_19
   * - rel-20
     - 076b4f0
     - whole sign-off, with --record
     - +0.165
     - 0
     - +0.015 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 480,690 final
     - rel_19
   * - rel-21
     - b118aff (flow files of 86a3c8d)
     - whole sign-off, with --record
     - +0.307
     - 0
     - +0.046 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 480,447 final
     - rel_19
   * - rel-19-final
     - rel-19's files, configuration of 8346a1f
     - sign-off only, with --record
     - +0.243
     - 0
     - +0.047 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 479,938 final
     - rel_19
   * - rel-22i
     - c4e6e07, restarted at the ECO in a copy of rel-21's build folder
     - whole sign-off, with --record
     - +0.291
     - 0
     - +0.046 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 480,482 final
     - rel_22
   * - guides, grtp, g1, g4 (probes)
     - rel-21's and rel-22's tree and repaired databases
     - global route alone
     - -
     - -
     - -
     - 34
     - -
     - -
     - rel_22
   * - rel-22 (stopped)
     - fb5adcb
     - global route; stopped in the detailed route
     - +0.087
     - 0
     - +0.041
     - 34
     - -
     - -
     - rel_22
   * - rel-23
     - 1ed1079
     - whole sign-off, with --record
     - +0.252
     - 0
     - +0.045 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 479,930 final
     - rel_22
   * - ctsA, ctsB (probes)
     - 1ed1079 with a changed tree step
     - global route with the clock balance
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_22
   * - rel-23-final
     - rel-23's files, configuration of f00006c
     - sign-off only, with --record
     - +0.252
     - 0
     - +0.045 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 479,930 final
     - rel_22
   * - rel-24
     - 0c33367 (flow files of 7b36c37)
     - whole sign-off, with --record
     - +0.324
     - 0
     - +0.045 (ff)
     - 34
     - 0 (router), 0 (DRC deck)
     - 480,142 final
     - rel_22
   * - rel-24-final
     - rel-24's files, configuration of fc2a361
     - sign-off only, with --record
     - +0.324
     - 0
     - +0.045 (ff)
     - -
     - 0 (router), 0 (DRC deck)
     - 480,142 final
     - rel_22
   * - rel-25
     - d89856b
     - detailed route (stopped)
     - -
     - -
     - -
     - 51
     - -
     - -
     - rel_25
   * - rel-26
     - d9b4b47
     - whole sign-off, with --record
     - +0.308
     - 0
     - +0.061 (ff)
     - 0
     - 0 (router), 0 (DRC deck)
     - 485,588 final
     - rel_25
   * - rel-27
     - 30fdb9e on rel-26's route
     - first ECO round (stopped)
     - +0.056
     - 0
     - +0.025 (ff)
     - -
     - -
     - -
     - rel_25
   * - rel-28
     - c6190ff
     - global route; detailed route stopped
     - -1.765 (after antenna repair, global routes)
     - -49.137
     - -0.498 (global routes)
     - 1,336
     - -
     - -
     - rel_28
   * - rel-29
     - ae6e16e on rel-28's placement
     - global route; detailed route stopped
     - -0.984 (after the global-route repair)
     - -181.836
     - -0.146 (global routes)
     - 1,460
     - -
     - -
     - rel_28
   * - p1 (probe)
     - c6190ff, BAND2_UNITS=u_confirm
     - global placement, stalled (overflow 1.67)
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_28
   * - rel-30
     - 16f3dcb, 615888e
     - global route, stopped
     - -3.774 (after the balance, global routes)
     - -1133.771
     - -0.078 (global routes)
     - 528
     - -
     - -
     - rel_28
   * - rel-31
     - 0c5937a
     - global route, stopped
     - -4.945 (after the balance, global routes)
     - -1769.616
     - +0.050 (global routes)
     - 467
     - -
     - -
     - rel_28
   * - rel-32
     - 779b5fb, ab22740, 3b1a4d9
     - placement, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_28
   * - p3 (probe)
     - 3b1a4d9 with the seed as a start
     - global placement
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_28
   * - rel-33
     - 544faa6
     - whole sign-off, with --record (SIGNOFF FAIL, slack)
     - -1.037
     - -14.37
     - +0.035 (ff)
     - 167 (first global route)
     - 0 (router), 0 (DRC deck)
     - 500,903 final
     - rel_28
   * - p5 (probe)
     - 5c730e6 with SEED_HOLD empty
     - detailed placement, stopped in the tree step
     - -
     - -
     - -
     - -
     - -
     - -
     - rel_34
   * - rel-34
     - 60f38f7 to d9a6254 (runs/rel_34.rst)
     - whole sign-off, with --record (SIGNOFF PASS)
     - +0.206
     - 0
     - +0.043 (ff)
     - 227 (first global route)
     - 0 (router), 0 (DRC deck)
     - 503,201 final
     - rel_34
   * - grt-34-30, grt-34-100 (probes)
     - flow/probe/grt_probe.tcl of 5ebcfdc on rel-34's tree database
     - first global route, 30 and 100 congestion iterations
     - -
     - -
     - -
     - 207, 178
     - -
     - -
     - rel_34
