Runs
====

One row for each run that decided something. Slack is at the SS corner with
5% OCV derates and the SDC's 40 ps setup uncertainty, on ideal clocks until
the clock tree exists. Overflow is the global placer's routing estimate
unless the row says global route.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - f948690
     - rtx_slice
     - synthesis
     -
     -
     -
     -
     -
     - 8,678 at WINDOW 512
     - trial_synthesis.rst
   * - placement 1
     - f948690
     - rtx_slice
     - detailed placement
     - +4.3
     - 0
     - +22.1
     - 1.1% of tiles (gpl estimate)
     - not routed
     - 131.76 x 131.76 die, 54.2% used
     - placement_1.rst
   * - placement 1
     - f948690
     - kindia_rtx
     - detailed placement
     - +142.8
     - 0
     - +12.4
     - 0.36% of tiles (gpl estimate)
     - not routed
     - 315.68 x 277.83 die, spine 29.7% used
     - placement_1.rst
   * - placement 2
     - ff3c8e4
     - rtx_slice
     - detailed placement
     - +4.8
     - 0
     - +22.0
     - not read
     - not routed
     - 132.84 x 132.84 die, 54.7% used
     - placement_2.rst
   * - placement 2
     - ff3c8e4
     - kindia_rtx
     - detailed placement
     - +104.6
     - 0
     - +13.5
     - not read
     - not routed
     - 317.84 x 279.99 die, spine 33.3% used
     - placement_2.rst
   * - slice route 1
     - 59dd67f
     - rtx_slice
     - GDS
     - -124.6
     - -4,416
     - -2.4
     - 0 (global route)
     - 0 router markers
     - 5,554 um2 cells, 40,807 cells
     - route_1.rst
   * - slice route 2
     - 548721f
     - rtx_slice
     - GDS, whole sign-off run
     - -5.5
     - -5.5
     - +4.2
     - 0 (global route)
     - 0 router markers, signoff drc and lvs pass
     - 5,542 um2 cells, 40,614 cells
     - route_2.rst
   * - top route 1
     - eef01fe
     - kindia_rtx
     - GDS, whole sign-off run
     - +10.5 (flow), -5.2 (sign-off)
     - 0 (flow)
     - +19.0
     - 0 (global route)
     - 0 router markers; signoff drc fails M7.W.3 (434)
     - 3,791 um2 cells, 27,811 cells
     - top_route_1.rst
   * - slice route 3
     - 9f7370d
     - rtx_slice
     - GDS from the routed database (ECO stopped), whole sign-off run
     - -2.1 (sign-off)
     - -2.1 (sign-off)
     - -1.1 at FF (sign-off)
     - 0 (global route)
     - 0 (sign-off routing); drc passes
     - 5,502 um2 cells, 39,993 cells
     - route_3.rst
   * - top route 2
     - 9f7370d
     - kindia_rtx
     - clock tree, failed twice (RSZ-0060)
     -
     -
     - -104 before repair, 6,799 endpoints
     -
     -
     -
     - route_3.rst
   * - top route 3
     - 23a72aa
     - kindia_rtx
     - GDS, whole sign-off run
     - +14.5 (flow), +9.3 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0 (global route)
     - 0 router markers; signoff drc passes
     - 3,404 um2 cells, 22,413 cells
     - route_3.rst
   * - slice route 4
     - 873d098
     - rtx_slice
     - ECO round 3, stopped by hand (the same 108 markers each round)
     -
     -
     -
     - 0 (global route)
     - 108 router markers in the ECO
     -
     - route_4.rst
   * - top trial E
     - 8f051c0
     - kindia_rtx
     - GDS from the first ECO round, whole sign-off run, on the slice route 3 views
     - +15.5 (flow), -22.9 (sign-off)
     - 
     - met at FF (sign-off)
     - 0 (global route)
     - 0 router markers; signoff drc passes
     - 22,846 cells
     - route_4.rst
   * - release run, first attempt
     - 7122c73
     - rtx_slice
     - GDS from the routed database (ECO left 111 markers), whole sign-off run
     - +0.3 (sign-off)
     - 0
     - -3.0 at FF (sign-off)
     - 0 (global route)
     - 0; signoff drc passes
     - 5,534 um2 cells, 40,337 cells
     - release_1_0.rst
   * - release run, first attempt
     - 7122c73
     - kindia_rtx
     - GDS from the first ECO round, whole sign-off run
     - +10.0 (flow), +9.3 (sign-off)
     - 0
     - -14.0 at FF (sign-off)
     - 0 (global route)
     - 0; signoff drc passes
     - 3,500 um2 cells, 23,689 cells
     - release_1_0.rst
   * - release run (clean, one make signoff)
     - 9446229
     - both
     - GDS, views, whole sign-off runs, own checks; same final databases as the first attempt
     - +0.3 slice, +9.3 top (sign-off)
     - 0
     - -3.0 slice, -14.0 top at FF (sign-off)
     - 0 (global route)
     - 0; signoff drc passes
     - as the first attempt
     - release_1_0.rst
   * - route 5
     - bc12415
     - rtx_slice
     - GDS from the ECO (21 hold buffers, routed clean in one round), whole sign-off run
     - +10.4 (sign-off)
     - 0
     - +0.5 at FF (sign-off)
     - 0 (global route)
     - 0; signoff drc passes (40 of 196 windows)
     - 40,987 cells
     - route_5.rst
   * - route 5
     - bc12415
     - kindia_rtx
     - GDS from the ECO, whole sign-off run, on route 5's slice views
     - +6.8 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - 0 (global route)
     - 0; signoff drc passes
     - 22,147 cells
     - route_5.rst
   * - route 6
     - 38f8923
     - rtx_slice
     - stopped in the ECO: DRT-1231 on one scan-enable pin in every round, 176 markers after a full reroute
     - -10.1 (routed, before the ECO)
     -
     - -4.9 at FF (routed)
     - 0 (global route)
     - 176 router markers in the ECO
     -
     - route_5.rst
   * - route 6
     - 38f8923
     - kindia_rtx
     - GDS from the ECO, whole sign-off run, on route 5's slice views
     - +9.4 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0 (global route)
     - 348 M4.W.3 markers (slice copies)
     - 22,625 cells
     - route_5.rst
   * - route 7
     - a8ef993 (tree stage), on route 5's scan database
     - rtx_slice
     - GDS from the ECO (15 hold buffers, routed clean), sign-off clocks, slack and electrical
     - +9.8 (sign-off)
     - 0
     - +5.1 at FF (sign-off)
     - 0 (global route)
     - 0 router markers; drc not run
     - 40,926 cells
     - route_7.rst
   * - route 7
     - 9f6c39c (two ECO rounds, the first may split), on route 6's scan database and route 5's slice views
     - kindia_rtx
     - GDS from two ECO rounds, sign-off clocks, slack and electrical, flat timing
     - +16.2 (sign-off)
     - 0
     - +5.3 at FF (sign-off); flat +0.2
     - 0 (global route)
     - 0 router markers; drc not run
     - 23,319 cells
     - route_7.rst
   * - closure run 1
     - 9f6c39c, clean clone, ``make NUM_THREADS=8 signoff``
     - rtx_slice
     - whole sign-off: SIGNOFF PASS
     - +8.5 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,930 cells
     - closure_run.rst
   * - closure run 1
     - 9f6c39c, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF FAIL (ir 2.06% VDD, data slew 435 ps at the slice clock-pin buffers, record)
     - +24.6 (sign-off)
     - 0
     - +4.8 at FF (sign-off); flat -8.3
     - 0 (global route)
     - pass
     - 23,156 cells
     - closure_run.rst
   * - closure run 2
     - 6ccf6a3, clean clone
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as run 1)
     - +8.5 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,930 cells
     - closure_run.rst
   * - closure run 2
     - 6ccf6a3, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF FAIL (rebuilt, record only)
     - +28.6 (sign-off)
     - 0
     - +5.2 at FF (sign-off); flat -0.7
     - 0 (global route)
     - pass
     - 23,261 cells
     - closure_run.rst
   * - slice SRAM clock trial
     - 83c466a, on closure run 2's scan database, 6 threads
     - rtx_slice
     - GDS, sign-off clocks, slack and electrical, own clock skew at SS
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - 0 router markers; drc not run
     - 587 hold buffers at global route (745)
     - closure_run.rst
   * - top skew trials A and B
     - 83c466a with every register balanced, in the tree stage (A) or the ECO (B)
     - kindia_rtx
     - A: tree stage; B: second ECO round, both stopped
     - A: +3.7 (tree stage)
     - 0
     - B: -91.5 after round 1 (extracted)
     - 0 (global route)
     - B: 80 router markers left in round 2
     - A: 2,418 hold buffers (1,356)
     - closure_run.rst
   * - closure run 3
     - 6458e45, clean clone
     - rtx_slice
     - whole sign-off: SIGNOFF PASS; own clock skew passes
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 3
     - 6458e45, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF FAIL (electrical: 328 ps at the slices' clock branch buffer)
     - +12.3 (sign-off)
     - 0
     - +11.0 at FF (sign-off); flat -1.3
     - 0 (global route)
     - pass
     - 3,626 um2 of cells
     - closure_run.rst
   * - closure run 4
     - f7eac62, in a copy of run 3's build folder
     - kindia_rtx
     - signoff run --only placement, routing, power, slack, electrical: pass; the whole run was lost with the machine
     - +10.7 (sign-off)
     - 0
     - +12.9 at FF (sign-off)
     - 0 (global route)
     - not run
     - 3,752 um2 of cells
     - closure_run.rst
   * - closure run 5
     - 86a1e55, clean clone
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as run 3, byte for byte)
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 5
     - 86a1e55, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF FAIL (clocks: 123 ps of clock slew at TT on 3 pins); own clock skew fails (457 registers at SS)
     - +10.7 (sign-off)
     - 0
     - +12.9 at FF (sign-off); flat timing passes
     - 0 (global route)
     - pass
     - 3,752 um2 of cells, 25,162 cells
     - closure_run.rst
   * - top gate-branch trial
     - 1cb8f83 at a 35 ps target, one pass, on run 5's placement (6 threads)
     - kindia_rtx
     - ECO: stopped, 311 router markers left in the spine after every net was routed again
     - +11.9 (global route)
     - 0
     - +5.5 before the ECO (extracted)
     - 0 (global route)
     - 311 markers after the ECO
     - 1,852 ECO hold buffers (run 5: 1,588)
     - closure_run.rst
   * - closure run 6
     - 1cb8f83 with a7b88db, clean clone
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as runs 3 and 5, byte for byte)
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 6
     - 1cb8f83 with a7b88db, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF OPEN (goals: transmit rate); own checks pass except flat timing (-1.5 ps setup at SS); our skew bound passes
     - +7.8 (sign-off)
     - 0
     - +17.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 3,711 um2 of cells, 24,489 cells
     - closure_run.rst
   * - top trial (ECO hold repair keeps setup)
     - bd7188a, copy of closure run 6's build folder
     - kindia_rtx
     - hand-off; ``signoff run --only slack`` and flat timing on the flow's final layout: flat setup -2.0 ps at SS, the ECO's second round having read -16.9 ps and mended to its 10 ps margin only
     - +8.7 (sign-off, --only slack)
     - 0
     - +17.7 at FF (sign-off)
     - 0 (global route)
     - 0 router markers
     - 3,711 um2 of cells
     - closure_run.rst
   * - closure run 7
     - bd7188a, then 13aa3ed and 08c2299, clean clone
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as runs 3, 5 and 6, byte for byte)
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 7
     - bd7188a, then 13aa3ed and 08c2299, clean clone
     - kindia_rtx
     - whole sign-off: SIGNOFF OPEN (goals: transmit rate); every own check passes (flat setup +9.6 ps at SS)
     - +20.3 (sign-off)
     - 0
     - +17.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 3,711 um2 of cells, 24,493 cells
     - closure_run.rst
   * - closure run 8
     - 08c2299, clean clone, one make signoff
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as run 7, byte for byte)
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 8
     - 08c2299, clean clone, one make signoff
     - kindia_rtx
     - whole sign-off: SIGNOFF OPEN (goals: transmit rate); every own check passes (as run 7, byte for byte)
     - +20.3 (sign-off)
     - 0
     - +17.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 3,711 um2 of cells, 24,493 cells
     - closure_run.rst
   * - closure run 9
     - 94e1737, clean clone, one make signoff
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (as run 8, byte for byte)
     - +9.0 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 40,433 cells
     - closure_run.rst
   * - closure run 9
     - 94e1737, clean clone, one make signoff
     - kindia_rtx
     - whole sign-off: SIGNOFF OPEN (goals: transmit rate); every own check passes, the clock-tree slew check with figures only (as run 8, byte for byte)
     - +20.3 (sign-off)
     - 0
     - +17.7 at FF (sign-off)
     - 0 (global route)
     - pass
     - 3,711 um2 of cells, 24,493 cells
     - closure_run.rst
   * - rate probe
     - 840b09e (release 1.0 RTL) and ecdad8e
     - both, testbench
     - workload seeds 1 to 12, lost cycles by cause: 798.1 to 799.8 Mpps, then 800.0 on every seed
     -
     -
     -
     -
     -
     -
     - release_1_1.rst
   * - release 1.1 trial
     - ecdad8e, clean clone, make gds handoff
     - rtx_slice
     - whole sign-off: SIGNOFF PASS (lock not applicable outside the project folder)
     - +6.9 (sign-off)
     - 0
     - +4.8 at FF (sign-off)
     - 0 (global route)
     - pass
     - 5,518 um2 of cells, 40,336 cells
     - release_1_1.rst
   * - release 1.1 trial
     - ecdad8e, clean clone, make gds handoff
     - kindia_rtx
     - ECO: 323 router markers after two rounds and a full route, stopped
     - +10.3 (global route)
     - 0
     - -12.3 at FF (routed, before the ECO)
     - 0 (global route)
     - 323 markers
     -
     - release_1_1.rst
   * - release 1.1 trial, ECO padding
     - ecdad8e with 016d130's ECO padding, same clone and build
     - kindia_rtx
     - whole sign-off: 28 passed, goals failed only on the clone's stale pending row (lock not applicable)
     - +18.0 (sign-off)
     - 0
     - +16.5 at FF (sign-off)
     - 0 (global route)
     - pass
     - 3,749 um2 of cells, 25,083 cells
     - release_1_1.rst
   * - release 1.1 trial, ECO margin 30 ps
     - the same build, ECO rounds again with the top's 30 ps setup margin
     - kindia_rtx
     - signoff run --only placement, routing, power, slack, clocks, electrical, rebuilt: pass; flat timing pass (+8.5 ps setup)
     - +29.2 (sign-off)
     - 0
     - +16.6 at FF (sign-off)
     - 0 (global route)
     - not run
     - 3,749 um2 of cells, 25,081 cells
     - release_1_1.rst
   * - shared-rows probe
     - 672e981 (RTL of ecdad8e)
     - both, testbench
     - workload with each destination row given to one slice, seeds 1 to 12: 774.3 to 793.8 Mpps with a sample on every feedback message; the bench's own rows 800.0
     -
     -
     -
     -
     -
     -
     - release_1_1.rst
   * - release 1.1 release run
     - 5452375, clean clone, one make signoff
     - both
     - whole sign-off: SIGNOFF PASS at both levels, ``--release`` SIGNOFF PASS at both; every own check passes
     - +6.9 slice, +29.2 top (sign-off)
     - 0
     - +4.8 slice, +16.6 top at FF (sign-off)
     - 0 (global route)
     - pass
     - 5,518 and 3,749 um2 of cells, 40,336 and 25,081 cells
     - release_1_1.rst
   * - release 1.2 trial 1
     - flow of a0fe9b0, clean build
     - rtx_slice
     - GDS; ECO routed clean; flow's final report -14.0 ps hold at FF (ECO clock chain); clock-slew check FAIL, 18 pins over 85 ps
     - +11.5 (flow's final report)
     - 0
     - -14.0 at FF (flow's final report)
     - 0 (global route)
     - not run
     - 5,399 um2 of cells, 38,490 cells, 3,011 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 1
     - flow of a0fe9b0, clean build
     - kindia_rtx
     - first ECO round stopped in detailed routing (DRT-0206, a new hold buffer's net); routed database read for slew and latency
     - +2.2 (global route)
     - 0
     - +15.0 (global route)
     - 0 (global route)
     - not run
     - 22,639 cells after global route, 4,110 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 2
     - flow of 6deaa69, clean build
     - rtx_slice
     - GDS and views; ECO routed clean; clock-slew check FAIL, 2 pins over 85 ps at SS (88.3, one net)
     - +1.4 (flow's final report)
     - 0
     - +5.1 at FF (flow's final report)
     - 0 (global route)
     - not run
     - 5,386 um2 of cells, 38,333 cells, 2,860 hold buffers
     - release_1_2.rst
   * - release 1.2 first release run
     - c667737, clean clone, empty build folder
     - rtx_slice
     - stopped in the ECO's route: DRT-1231 in round 1, 151 markers in round 2 and after routing every net again; nothing signed off
     - +5.9 before the ECO (flow)
     - 0
     - -0.9 before the ECO (flow)
     - 0 (global route)
     - not run
     - 2,590 hold buffers after the tree stage
     - release_1_2.rst
   * - release 1.2 trial 3
     - db3fb78 then dd0cf81, the first release run's build folder resumed
     - rtx_slice
     - GDS and views; ECO routed every net again in a session of its own (0 markers); signoff FAIL on slack, electrical, ir (0.606% VDD against 0.5%), record (25 passed)
     - -25.8 (signoff)
     - 0
     - +3.9 at FF (flow's final report)
     - 0 (global route)
     - pass (signoff drc)
     - 5,419 um2 of cells, 38,652 cells, 3,140 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 3
     - db3fb78 then dd0cf81, the first release run's build folder resumed
     - kindia_rtx
     - stopped in detailed route: the tree stage left the top's registers 36.8 ps after the slices' and 29 tree pins over 65 ps
     - +13.9 after global route (flow)
     - 0
     - +12.0 after global route (flow)
     - 0
     - not run
     - 25,294 placed cells, 5,506 hold buffers after global route
     - release_1_2.rst
   * - release 1.2 trial 4
     - 8496637, trial 3's placed slice from the tree stage on
     - rtx_slice
     - GDS and views; both ECO rounds routed clean; signoff FAIL on slack alone (28 passed, ir among them)
     - -3.3 (signoff)
     - -3.3
     - +5.1 at FF (flow's final report)
     - 0 (global route)
     - pass (signoff drc)
     - 5,418 um2 of cells, 38,597 cells, 3,071 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 5
     - 95d08d5, 64275e1 and cf44a0a, stage tests on trial 3's and trial 4's databases
     - both
     - the top's tree stage under the M5 estimate with one late group a net a round: every tree pin within 65 ps, registers within -29.5 and +30.8 ps of the mean, +0.6 ps from the slices'; the slice's setup miss traced to an ECO pin swap
     - +6.8 after the top's tree stage (flow)
     - 0
     - +4.9 after the top's tree stage (flow)
     - not run
     - not run
     - top 3,872 hold buffers after the tree stage; slice 2,470
     - release_1_2.rst
   * - release 1.2 trial 6
     - cf44a0a, clean clone, empty build folder, make signoff
     - both
     - slice SIGNOFF PASS (29 passed) and --release PASS; top FAIL on rebuilt alone (30 passed), --release PASS once its models were committed (3d27dc4); own checks: flat timing FAIL (hold -9.6 ps at FF), clock skew FAIL (235 top registers beyond 62.5 ps at SS), the rest PASS, clock-slew worst 84.7 ps against 85
     - slice +13.3, top +28.9 (signoff); flat +15.5
     - 0
     - slice +5.1, top +5.7 at FF (signoff); flat -9.6 at FF
     - 0 (signoff routing)
     - pass (signoff drc, both levels)
     - slice 38,596 cells, 3,068 hold buffers; top 24,822 cells, 6,269 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 8
     - 21819d0 layouts (clean clone, empty build folder), make signoff on 863646c
     - both
     - GDS, hand-off, sign-off, own checks
     - slice +13.9, top +17.8 (signoff); flat +13.9
     - 0
     - slice +5.0, top +6.9 at FF (signoff); flat +3.1 at FF
     - 0 (signoff routing)
     - pass (signoff drc, both levels)
     - slice 38,900 cells, 3,065 hold buffers; top 24,029 cells, 5,445 hold buffers
     - release_1_2.rst
   * - release 1.2 trial 9
     - edfdaaf layouts on trial 8's build folder (the top's ECO rounds run again), sign-off on a6d2d84
     - both
     - GDS, hand-off, sign-off, own checks
     - slice +13.9, top +23.3 (signoff); flat +13.9
     - 0
     - slice +5.0, top +6.2 at FF (signoff); flat +2.4 at FF
     - 0 (signoff routing)
     - pass (signoff drc, both levels)
     - slice 38,900 cells, 3,065 hold buffers; top 24,010 cells, 5,423 hold buffers
     - release_1_2.rst
   * - release 1.2 release run
     - 064d14a, clean clone, empty build folder, make signoff, then signoff run --release
     - both
     - GDS, hand-off, sign-off (slice 29 passed, top 31 passed), own checks, --release SIGNOFF PASS at both levels; every database equal to trial 9's
     - slice +13.9, top +23.3 (signoff); flat +13.9
     - 0
     - slice +5.0, top +6.2 at FF (signoff); flat +2.4 at FF
     - 0 (signoff routing)
     - pass (signoff drc, both levels)
     - slice 38,900 cells, 3,065 hold buffers; top 24,010 cells, 5,423 hold buffers
     - release_1_2.rst
