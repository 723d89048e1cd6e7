===================================================
Run 18: the top's clock channel kept for the clock
===================================================

The global route of run 17 took long detours, and its estimate read
-2,241.8 ps of setup and -1,432.5 ps of hold. A scratch session repeated that
route on the run-16 clock tree (2,637 wires of overflow, as in attempt 3) and
compared each net's guides with the span of its pins. The worst nets ran
through the vertical channel between the lane columns. A two-pin net from
(132.7, 124.9) to (279.0, 125.1) um, for example, was guided from x 14.8 to
311.8 and from y 3.4 to 175.0 um, and the strip clock of the south row was
guided over 893 um for a span of 194 um.

The channel had rows along its whole length, and placement had filled them.
On that database it held 1,317 cells besides the clock tree's 64: 324 logic
cells, 907 repair buffers and 86 hold buffers. Their nets need
vertical tracks in a 6 um channel whose M3 was 85% used, so the router went
round the lanes, which leave the top no horizontal layer.

The floorplan now cuts the channel's rows except within 24 um of the central
channel (``clock_channel_window``), where the lanes' clock pin buffers and the
header repeaters sit. The change was judged on placements, in a separate
checkout with 4 threads, before it went into the flow. The cells of the
channel moved into the strips, and the top's own cell count fell by 1,959.

Lines from the tool reports::

    place: worst setup slack -69.7 ps, setup TNS -238.3 ps (ss), worst hold slack -9.2 ps (ff)   (run 13)
    place: worst setup slack -17.4 ps, setup TNS -40.0 ps (ss), worst hold slack -7.9 ps (ff)    (window)
    Total wire overflow:   1838      (CUGR, run-13 placement)
    Total wire overflow:   91        (CUGR, window)
    Total overflow: 0                (FastRoute, window)

.. list-table::
   :header-rows: 1

   * - Placement, global route without a clock tree
     - Run 13
     - Window
   * - Top's own cells
     - 34,833
     - 32,874
   * - Setup at placement (ideal clocks)
     - -69.7 ps
     - -17.4 ps
   * - FastRoute overflow
     - 90,029 (three iterations)
     - 0
   * - CUGR overflow
     - 1,838
     - 91
   * - Worst setup on the route estimate
     - -2,119.5 ps (CUGR)
     - -272.4 ps (FastRoute)
   * - Central channel, fullest cut
     - 399 of 501 tracks (FastRoute, three iterations)
     - 447 of 501 tracks
   * - Clock channel, fullest vertical cut
     - 156 of 113 tracks on M3 (CUGR, run-16 tree)
     - 234 of 249 tracks

CUGR still took detours on the window placement (up to 763 um beyond a net's
span, and -1,622.5 ps on its estimate), where FastRoute took none longer than
260 um. The route stage therefore returns to FastRoute for the top. The
clock tree and the route of the new floorplan are run 20. The placement
figures here come from the scratch checkout at 4 threads; the flow's own
placement at 8 threads is in run 20.
