===========================================================
Run 22: the top routed in detail, and its first signoff run
===========================================================

``make top-route`` and ``make top-final`` at d761ae9, on the run-21 lane
views, and then a full ``signoff run signoff/rohcd.toml -j 10 --record`` at
1f3a2e4. The lane views had changed since run 20, so the top's floorplan ran
again. Its database came out the same, so placement and the clock tree of
run 20 were kept, and their repair had seen the run-14 lane views.

The route stage now reads ``flow/rohcd.route.tcl``: 12 threads, and a last
detailed-route pass of 8. The global route had no overflow and its estimate
read -340.4 ps of setup and -50.2 ps of hold, against -383.5 ps and -168.0 ps
on the older lane views. The detailed route took 2 hours 35 minutes and
converged once its fourth pass changed strategy:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 22,082
     - 4,276
     - 3,412
     - 266
     - 23
     - 17
     - 17
     - 1
     - 1

The one marker left is an M4 spacing between the lower payload SRAM and
``read_data_high[0]`` at (273.58, 123.98) um, where the two payload SRAMs
abut. The lane had the same fault between its own stacked SRAMs (DR37).

Lines from the tool reports::

    route_global: worst setup slack -340.4 ps, setup TNS -21640.6 ps (ss), worst hold slack -50.2 ps (ff)
    [INFO DRT-0199]   Number of violations = 1.
    Total wire length = 900459 um.
    Total number of vias = 452000.
    final: worst setup slack -401.3 ps, setup TNS -31771.5 ps (ss), worst hold slack -47.4 ps (ff)

Faults found by the first signoff run
-------------------------------------

A first ``signoff`` run on the routed top was stopped during DRC, once its
other checks had reported. Four faults were mended before the full run:

- lvs, ``gds/cells``: the three mirrored lanes were off their places in the
  GDS. KLayout looks up a relative LEF path beside the DEF, found no lane
  abstract there and drew a dummy macro, so ``flow/finish.tcl`` now passes
  every LEF by its absolute path.
- crossings: 268 crossings had no entry. The register-ring bridge's Gray
  pointers and write reset are now listed as synchronised, its FIFO words as
  qualified, and the lane outputs that the lane ties constant as static,
  since the lane's timing model gives them no clock.
- structure: 37 constant outputs, the zero bits of the feedback record and
  the reserved bits of ``out_tuser``, are now allowed with their formats as
  the reason.
- slack in mode ``shift``: ``scan_en``, timed against ``clk``, reached the
  ring chain's flops under the 1.25 ns crossing bound and missed it by
  3.42 ns. It is now bounded there by one shift period.

Eleven rows of ``signoff/pending`` had nothing left under them and were
removed (gatesim, equiv, structure, crossings, placement, macros, grid, power,
lvs, corners and parasitics).

Scripts on the final netlist and database
-----------------------------------------

- ``make netlist-scan-top``: all 40 chains shift on the final netlists.
- ``make netlist-bist-top``: all 15 SRAMs pass March C- on the final netlists.
- ``scripts/check_floorplan.py rohcd``: 101 items, every one passed.
- ``scripts/slvt_share.py rohcd``: 1.8% SLVT.

On the clock-tree netlist, the scan bench first failed to link twice with two
C++ build jobs, so netlist benches with a lane block now build one job at a
time (d8431ba).

Repair on the global-route estimate
-----------------------------------

Scratch sessions on 3 threads, beside the route, opened the run-20 clock-tree
database with the run-21 lane views and repeated the route stage's repair.
They wrote nothing into the flow's folders.

The route stage's ``repair_design`` on placement estimates puts its long-wire
buffers on the straight line between pins, which for a net that crosses a
lane lies over the lane. The legalizer then moves them to the nearest free
row. 223 cells moved more than 5 um and 183 more than 20 um, every one of
them a ``wire`` buffer, the most by 101.8 um. ``wire24349``, for example,
went from (101.3, 142.0) over lane 0 to (26.2, 142.0) in the west strip. Such
a net runs out to the strip and back, and on the global-route estimate the
worst path of run 20 has two of them at 62.6 fF with 757 and 983 ps of slew.
On the clock-tree database before that repair the same endpoint has
+297 ps.

.. list-table::
   :header-rows: 1

   * - Step (scratch session)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - The route stage's repair on placement estimates, legalized, one global route
     - -340.4
     - -21,640.6
     - -50.2
   * - Then ``repair_design`` and setup repair on the global-route estimate (336 s)
     - -85.5
     - -311.3
     - -50.3
   * - Then legalized and routed globally again from scratch
     - -400.3
     - -10,951.1
     - -271.3
   * - Instead, setup repair inside an incremental global route
     - -85.5
     - -295.5
     - -50.3
   * - Then hold repair on the global-route estimate (23 min, 1,939 buffers)
     - -85.5
     - -621.7
     - +10.0
   * - Then legalized, and the incremental global route ended
     - -2,439.0
     - -250,640.2
     - -211.8

Repair on the global-route estimate brings the top to -85.5 ps, on a scan
input into lane 3 that mode ``func`` holds still, and to -50.8 ps on its own
registers, with hold met. Every route that follows undoes this. The legalizer
moves the new buffers into the strips, and the router's new detours put the
clock 300 to 700 ps later at some registers (1,365.6 ps at the launch of the
worst path after the incremental route). Taking out the 207 buffers that
``repair_design`` puts over the lanes does not help either. Setup on
placement estimates fell to -10.6 ns without them, and that session was
stopped.

So the top's next route stage must place its repair buffers where the route
can reach them, in the strips and channels along each net's path, and keep
the clock nets' routes fixed while it repairs. Neither is done yet.

The full signoff run
--------------------

The full run at 1f3a2e4 ends in SIGNOFF FAIL only on pending rows with
nothing left under them (rtl, drc, levels and record), which are now
removed, so the same run against the new list is SIGNOFF OPEN. The misses
that stay open:

- slack: -401.3 ps of setup at SS in mode ``func`` (203 of 15,920
  endpoints), on the nets that run round the lanes to displaced repair
  buffers; -48.5 ps of hold at FF (774 endpoints), and -181.8 ps of hold on
  ``scan_en`` in mode ``shift``, from the tree's skew.
- clocks: port registers up to 238.4 ps from their mean at SS, and 32 clock
  pins at up to 140.3 ps of slew at TT against 60 ps.
- electrical: 589 pins over the 320 ps slew limit and 25 over the
  capacitance limit, on the same nets as the setup misses.
- routing: the one M4 spacing marker between the payload SRAMs.
- ir: 34.7% on VSS. The core grid's M5 VSS straps stop at y 38.90 um, short
  of the lanes' halo, so the VSS rail of the south strip's top row (y 39.42
  um) reaches the grid only beyond the lanes, through 200 um of rail. VDD
  drops 1.52%.

Lines from the report::

    PASS  lvs          7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 34.7 % (at most 1.9), 243 mV at wire24430 (219.078, 39.42)
    OPEN  routing      5 of 6 items passed
    figures: ... power_mw=114.4 period_ns=1.25 setup_slack_ns=-0.40134 hold_slack_ns=-0.18179 ...
    SIGNOFF FAIL rohcd (not signed off): 21 passed; failed: rtl, drc, levels, record; open: routing, ir, slack, clocks, electrical

The project's own scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check-timing-flat`` (both levels' netlists and parasitics in one session)
     - func: -401.3 ps setup at SS, -66.2 ps hold at FF (1,274 endpoints); shift: -201.8 ps hold at SS; fails
   * - ``make ir-instances``
     - worst 1.20% at 1.25 times storm power (``u_lane2``, VSS), against 3%; passes
   * - ``make check-clock-flat`` (its one session, func at SS)
     - clk sinks from 426.5 to 858.7 ps (skew 432.2 ps), port registers' mean 661.0 ps, lane pins at 386 to 391 ps; fails
   * - ``make netlist-scan-top``, ``make netlist-bist-top``
     - pass

The flat scripts first failed to read any design: OpenROAD's
``read_verilog`` needs a technology LEF (ORD-2010), so they now run under
OpenSTA alone. Their annotation check then failed on the 2,642 clock-tree
dummy loads, whose outputs drive no net. Drivers with no load are now left
out of it, and the check still fails when one lane net is removed from the
lane's parasitics (4 drivers unannotated, one per lane).

Not done in this run: a post-route timing stage for the top, the fix of the
south strip's VSS rail and the gap between the payload SRAMs.
