==========
Run table
==========

Each row is a run that decided something; its record is beside this file.
Slack is at SS (setup) and FF (hold) with 5% OCV and the specification's
uncertainties, before any clock tree unless the stage says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - rohcd_lane
     - b484953
     - placement
     - +0.3
     - 0
     - -2.4
     - not routed
     - not routed
     - 4,774
   * - 02
     - rohcd_lane
     - eb5af80
     - placement
     - +0.5
     - 0
     - -4.2
     - not routed
     - not routed
     - 4,900
   * - 03
     - rohcd
     - eb5af80
     - floorplan (detailed placement failed)
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - 04
     - rohcd_lane
     - e86cd2b
     - placement
     - +0.2
     - 0
     - +1.8
     - not routed
     - not routed
     - 4,904
   * - 05
     - rohcd
     - 462fcc0
     - placement
     - +0.2
     - 0
     - -4.0
     - not routed
     - not routed
     - 4,705 (top's own cells)
   * - 06
     - rohcd_lane
     - 328dafb
     - clock tree (stopped before routing)
     - -72.5
     - -346.8
     - +9.9
     - not routed
     - not routed
     - 5,527
   * - 07
     - rohcd
     - fc7a875
     - placement
     - -12.6
     - -23.6
     - -3.4
     - not routed
     - not routed
     - 4,733 (top's own cells)
   * - 08
     - rohcd_lane
     - 5515197
     - clock tree
     - -0.1
     - -0.1
     - +9.7
     - not routed
     - not routed
     - 5,564
   * - 09
     - rohcd
     - working tree after 5515197
     - clock tree trials on copies of the placement
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - trials only
   * - 10
     - rohcd
     - dc717d7
     - clock tree; global route stopped in overflow iterations
     - -264.4
     - -1,888.6
     - +8.9
     - 59,062 (run-07 placement, 50 iterations)
     - not routed
     - 5,930 (top's own cells)
   * - 11
     - rohcd_lane
     - dc717d7
     - routed, GDS (finish stage, extracted)
     - +10.3
     - 0
     - -28.6
     - 0 (global route)
     - 1 (router)
     - 5,610
   * - 12
     - rohcd
     - 2b346ce
     - placement, from a clean checkout
     - +0.1
     - 0
     - -3.5
     - not routed
     - not routed
     - 4,699 (top's own cells)
   * - 13
     - rohcd
     - working tree after f0bfbee
     - global route of the placement (three iterations) in four floorplan steps
     - -69.7 (placement, ideal clocks)
     - -238.3
     - -9.2
     - 90,029 to 65,233 (three iterations)
     - not routed
     - 4,751 (top's own cells)
   * - 14
     - rohcd_lane
     - 0cf0077
     - ECO and finish (routed again, GDS)
     - -32.4
     - -70.6
     - +7.0
     - 0 (global route)
     - 1 (router)
     - 5,636
   * - 15
     - rohcd_lane
     - f0bfbee
     - full signoff run with --record
     - -32.35 (signoff)
     - -130.1
     - +8.0 (signoff)
     - 0
     - 1 (signoff routing)
     - 5,592
   * - 16
     - rohcd
     - working tree after f0bfbee
     - clock tree on the run-13 placement
     - -104.9
     - -1,153.7
     - +9.8
     - not routed
     - not routed
     - 5,723 (top's own cells)
   * - 17
     - rohcd
     - 2837b57 and the route stage's placement-estimate repair
     - global route, repair and a second global route (stopped on GRT-0076)
     - -102.8 (placement estimate)
     - -789.5
     - +10.0
     - 2,468 (first route), 35,999 (after repair)
     - not routed
     - top's own cells after repair, not written
   * - 18
     - rohcd
     - placements in a scratch checkout after 680f6ee
     - global route of the placement, clock channel kept to a window
     - -17.4 (placement, ideal clocks)
     - -40.0
     - -7.9
     - 0 (FastRoute), 91 (CUGR)
     - not routed
     - 4,692 (top's own cells)
   * - 19
     - rohcd_lane
     - 14a4dfd
     - post-route fixes (SRAM gap, full route, SLVT swaps)
     - +6.9
     - 0
     - +5.0
     - 0 (global route)
     - 0 (router)
     - 5,636
   * - 20
     - rohcd
     - 14a4dfd
     - clock tree and global route; detailed route unfinished
     - -82.6 (after the tree), -383.5 (global-route estimate)
     - -932.3
     - +9.7 (after the tree), -168.0 (estimate)
     - 0
     - not finished (3,375 after the third pass)
     - 5,760 (top's own cells)
   * - 21
     - rohcd_lane
     - working tree after 14a4dfd
     - full signoff run with --record
     - +0.17 (signoff)
     - 0
     - +5.4 (signoff)
     - 0
     - 0 (signoff routing and drc)
     - 5,592
   * - 22
     - rohcd
     - d761ae9 (route), 1f3a2e4 (signoff)
     - routed, full signoff run with --record
     - -401.3 (signoff)
     - -31,460 (signoff)
     - -181.8 (signoff, shift), -48.5 (func at FF)
     - 0
     - 1 router marker; drc passes
     - 5,525 (top's own cells)
   * - 23
     - rohcd
     - d531fc1
     - floorplan to global route, with repair before it
     - -279.1 (global-route estimate)
     - -10,376.8
     - -55.9 (estimate)
     - 0
     - not routed in detail
     - 5,866 (top's own cells)
   * - 24
     - rohcd
     - 3004379
     - global route with a second repair on its estimate; detailed route stopped after its first pass
     - -115.8 (global-route estimate)
     - -4,229.8
     - +0.2 (estimate)
     - 0
     - not routed; 20,713 violations after the first pass
     - 6,183 (top's own cells)
   * - 25
     - rohcd
     - 1a2455c
     - synthesis to global route with the two header slots
     - -78.5 (global-route estimate)
     - -2,308.0
     - -3.1 (estimate)
     - 0
     - not routed in detail
     - 6,312 (top's own cells)
   * - 26
     - rohcd
     - 1a2455c RTL, b7815f1 flow
     - routed, post-route swaps, GDS and a full signoff run (SIGNOFF FAIL)
     - -118.9 (signoff)
     - -858.2
     - -32.8 (signoff)
     - 0
     - 0 routing markers; DRC passes
     - 6,074 (top's own cells, signoff)
   * - 27
     - rohcd
     - da8e0d6
     - floorplan to the first global route, on lane views with a pin slew limit (scratch build, 2 threads), stopped
     - -4,368.1 (global-route estimate)
     - -674,997.1
     - -2,227.6 (estimate)
     - 0
     - not routed in detail
     - 6,127 (top's own cells)
   * - 28
     - rohcd
     - ead4c7c
     - synthesis to global route with the O3 fix and the test ports off the functional budget (scratch build, 2 threads)
     - -0.8 (global-route estimate)
     - -0.8
     - -36.0 (estimate)
     - 0
     - not routed in detail
     - 6,300 (top's own cells)
   * - 29
     - rohcd
     - 4304f80 (84d32db RTL)
     - synthesis to the first global route with the header slots and staging registers in regions, on lane views with a pin slew limit, stopped
     - -2,302.5 (global-route estimate)
     - -640,436.3
     - -531.6 (estimate)
     - 0
     - not routed in detail
     - 6,103 (top's own cells)
   * - 30
     - rohcd
     - c8f16fc (33a7860 RTL)
     - synthesis to the repair on the global route with a 10 um clock channel, stopped
     - -268.1 (global-route estimate, after slew repair)
     - -9,861.4
     - -229.6 (estimate, before hold repair)
     - 0
     - not routed in detail
     - 6,350 (top's own cells)
   * - 31
     - rohcd
     - c8f16fc with 6 um window rows and clipped row area (33a7860 RTL)
     - floorplan to global route; detailed route stopped in its second pass for run 32
     - -95.0 (global-route estimate)
     - -520.2
     - +9.6 (estimate)
     - 0
     - not routed in detail
     - 6,208 (top's own cells)
   * - 32
     - rohcd
     - 37c39be (row mux gate on the ready registers)
     - routed, post-route swaps, GDS and a full signoff run (SIGNOFF OPEN); then slew swaps (e23d022) with a partial signoff run
     - +5.1 (signoff)
     - 0
     - -5.8 (signoff)
     - 0
     - 0 routing markers; DRC passes
     - 5,998 (top's own cells)
   * - 33
     - rohcd
     - f60c1e3 (post-route patch trial on run 32's post-route database)
     - clock repeaters, port clock delays, slew and hold buffers, incremental route; detailed route stopped with markers left
     - +17.4 (flow estimate before the route)
     - 0
     - +6.0 (flow estimate before the route)
     - 0
     - 1,292 routing markers after the second pass (trial B)
     - 6,031 (top's own cells)
   * - 34
     - rohcd
     - 7dfe00d (post-route patch with every net routed again, then trim swaps)
     - patched, routed, trimmed, GDS and a full signoff run (SIGNOFF OPEN)
     - +12.8 (signoff)
     - 0
     - -5.1 (signoff)
     - 0
     - 0 routing markers; DRC passes
     - 6,062 (top's own cells)
   * - 35
     - rohcd
     - 92b27a1 (patch with estimated edits and pin-placed clock edits; taken back in 0309baa)
     - patched, routed, trimmed, GDS and a partial signoff run (slack, clocks, electrical); the slew repair's new lane bus nets detoured round the lanes
     - -612.6 (signoff)
     - -22,140 (signoff)
     - -13.5 (signoff)
     - 0
     - 0 routing markers; DRC not run
     - 6,434 (top's own cells)
   * - 36
     - rohcd_lane
     - 47f5852 RTL (netlist as at 1f43ece), 0e0f6dc flow
     - routed, ECO, post-route swaps, GDS and a full signoff run with --record (SIGNOFF PASS)
     - +4.7 (signoff)
     - 0
     - +4.1 (signoff)
     - 0 (global route)
     - 0 routing markers; DRC passes
     - 5,560
   * - 37
     - rohcd
     - 3f8f0e8 (slew repaired to 240 ps on the global route), run 36's lane views
     - first global route of the groute stage; the session ended during the stage and no database is kept
     - -861.6
     - not read
     - -508.2
     - not read
     - not routed
     - not read
   * - 38
     - rohcd_lane
     - 34fd905 (scan_en's setup bounded at both levels), then the ECO's setup repaired to 15 ps (not committed)
     - routed, ECO, post-route swaps, GDS and ``signoff --only slack`` (SIGNOFF FAIL), twice
     - -8.2 and -9.9 (signoff)
     - -146.2 and -311.5 (signoff)
     - +5.3 and +5.8 (signoff)
     - 0 (global route)
     - 0 routing markers; DRC not run
     - 5,609 and 5,611
   * - 39
     - rohcd
     - 34fd905, run 38's first lane views; groute slew repaired to 320 ps (A) and to 288 ps (B)
     - synthesis to clock tree once, then the groute stage twice from one clock tree; both stopped in the incremental global route after hold repair, no database kept
     - -51.6 (A) and -76.3 (B), after setup repair
     - -89.0 (A) and -146.5 (B)
     - -21.7 (A) and -51.4 (B), after hold repair
     - not read
     - not routed
     - not read
   * - 40
     - rohcd_lane
     - 47f5852 RTL, 67fcf99 flow, from an empty build folder
     - routed, ECO, post-route swaps, GDS, views and a full signoff run with --record (SIGNOFF PASS); every figure as in run 36
     - +4.7 (signoff)
     - 0
     - +4.1 (signoff)
     - 0 (global route)
     - 0 routing markers; DRC passes
     - 5,560
   * - 41
     - rohcd
     - 895d015 (early register delays, repeated hold repair, second setup repair), run 40's lane views
     - synthesis to the groute stage, which repaired setup and hold and then stopped in its last incremental global route with GRT-0232; no database kept
     - +0.5 (estimate, before the last incremental route)
     - 0
     - +10.0 (estimate, before the last incremental route)
     - 794 (133 gcells at the ingress's input pins)
     - not routed
     - not read
   * - 42
     - rohcd
     - d12d19b (ingress pins spread from 40 to 100 um, unit balance in 60% shares), run 40's lane views
     - routed, post-route swaps, patch with a full route, trim, GDS and a full signoff run (SIGNOFF FAIL: hold and slew open, power and IR run again alone and passed)
     - +17.7 (signoff)
     - 0
     - -4.0 (signoff, 2 endpoints)
     - 0 (global route)
     - 0 routing markers; DRC passes
     - 5,947 (signoff), 6,185 (flow)
   * - 43
     - rohcd_lane
     - 0da9c8b RTL (RND = 0 formats), 02f2482 flow (register clock chain and hold swaps after the route)
     - routed, ECO, post-route swaps, GDS, views and a full signoff run with --record (SIGNOFF PASS)
     - +12.1 (signoff)
     - 0
     - +5.6 (signoff)
     - 0 (global route)
     - 0 routing markers; DRC passes
     - 5,720
   * - 44
     - rohcd
     - 02f2482 flow, run 43's lane views
     - synthesis to the groute stage, whose last incremental global route after hold repair ran 95 minutes with congestion at the ingress clock nets and was stopped; no groute database
     - +0.6 (estimate, after setup repair on the global route)
     - 0
     - +6.5 (estimate, after hold repair)
     - not read
     - not routed
     - 5,971 (flow, before hold repair)
   * - 45
     - rohcd
     - 3fab21a flow (delay cells for hold at global route, patch cells placed on their paths), run 43's lane views; from run 44's clock tree
     - global route, routed, post-route swaps, patch with a full route, trim, GDS and a full signoff run (SIGNOFF FAIL: setup at SS, slew and port clock skew open)
     - -9.5 (signoff, 3 endpoints at SS)
     - -15.2 (signoff, SS)
     - met (signoff)
     - 0 (global route)
     - 0 routing markers
     - 6,114 (flow)
