====================================================
Run 20: the top's clock tree and route on the window
====================================================

``make top-route`` from the floorplan on, with the clock channel's rows kept
to the window of run 18 and FastRoute as the global router, on the lane views
of run 14. The flow's placement at 8 threads matched the scratch placement of
run 18 exactly (-17.4 ps, 32,874 cells).

The tree now lands later. The clock enters at the south end of the channel,
and with no rows there the trunk and the arms to the strips run unbuffered up
to the window. The top's registers sit at 649.3 ps mean against 572.2 ps in
run 16, the lanes' registers at 666.4 ps, and the clock units from 451.1 to
718.4 ps, all late of the 500 to 600 ps that the plan asks. Setup after the
tree is better than in run 16, and the global route has no overflow in any
strip or channel. Its estimate still reads -383.5 ps of setup on the payload
staging registers (``u_buffer.low_data_n``) and -168.0 ps of hold, which the
top's repair on placement estimates did not see.

Lines from the tool reports::

    cts: round 1, top's registers at 649.3 ps, lanes' at 666.4 ps, target 646.0 ps
    [INFO RSZ-0032] Inserted 7623 hold buffers.
    cts: worst setup slack -82.6 ps, setup TNS -932.3 ps (ss), worst hold slack 9.7 ps (ff)
    route_global: worst setup slack -383.5 ps, setup TNS -21573.5 ps (ss), worst hold slack -168.0 ps (ff)
    Total overflow: 0
    [INFO DRT-0199]   Number of violations = 21827.      (first pass)

.. list-table::
   :header-rows: 1

   * - Figure (flow's report)
     - Run 16 and 17
     - Run 20
   * - Top's cells after the tree
     - 45,153
     - 43,184
   * - Hold buffers
     - 7,970
     - 7,623
   * - Top's registers, mean insertion at SS
     - 572.2 ps
     - 649.3 ps
   * - Setup after the tree
     - -104.9 ps
     - -82.6 ps
   * - Global-route overflow
     - 2,637 (CUGR)
     - 0 (FastRoute)
   * - Setup, hold on the global-route estimate
     - -2,241.8 ps, -1,432.5 ps
     - -383.5 ps, -168.0 ps
   * - Central channel, fullest cut
     - 399 of 501 tracks (run 13)
     - 454 of 501 tracks
   * - Detailed route, violations after the first pass
     - 25,201
     - 21,827

The detailed route left 4,228 violations after its second pass and 3,375
after its third, and had not ended when this record was written, so the top
has no routed database, GDS or ``signoff`` run yet. The central channel at 91% of
its tracks is over the 75% that a strip may use, and the late tree misses
the insertion window. Both stay open.
