===================================================================
Run 34: the post-route patch with every net routed again, and trim
===================================================================

Run 34 takes the post-route patch of run 33 (``make top-patch``) on run 32's
post-route database to a clean detailed route by routing every signal net
again in its guides, and then swaps cell flavours on the result with the
post-route stage's script (``make top-trim``, new in this run). The top is
now finished from the trim stage: post-route swaps, patch, trim, finish.
The RTL is that of 37c39be (the freeze).

What changed in the flow
------------------------

* ``flow/patch.tcl`` takes ``patch_reroute`` from ``flow/rohcd.patch.tcl``:
  ``changed`` keeps every wire but those of the changed cells and their
  neighbours (run 33's trials), ``all`` destroys the wire of every signal
  net and keeps the guides. As the detailed router's source reads, its
  first three passes do not rip up a net that has a wire (its incremental
  mode), and it stops with DRT-1231 where a pin that a kept wire touches
  has no access point inside the worker's box. So in run 33 the changed
  nets were routed beside wires that those passes would not move, and the
  stop came at a pin whose access points the router had worked out again
  (which wire touched it there was not traced). With no wire kept, the
  route is the route stage's own from the guides.
* The hold margin of the patch rose from 6 to 10 ps at FF, for the change
  of every net's parasitics that a full route brings.
* ``flow/postroute.tcl`` runs as the stage that ``POSTROUTE_TO`` names
  (``postroute`` by default) with the settings of ``flow/DESIGN.STAGE.tcl``,
  and has three steps that only a level's settings turn on: a macro's own
  clock chain to SLVT while the macro misses hold (``macro_clock_swap``),
  the drivers of clock pins over a slew to SLVT (``clock_slew_swap_limit``),
  and hold swaps at other corners than FF (``hold_swap_scenes``). With the
  top's post-route settings unchanged, the post-route stage wrote a
  database byte for byte equal to the one before the change.
* ``make top-trim`` runs that script on the patched database with
  ``flow/rohcd.trim.tcl``: the post-route settings, hold swaps at SS and
  FF, macro clock chains while a macro's pins miss 3 ps of hold (kept where
  they keep 20 ps of setup), and clock drivers of pins over 56 ps at SS
  (kept where each register on the net keeps its hold floor and 10 ps of
  setup, or what it had).

The patch
---------

The flow's estimate on run 32's post-route database, in the patch session
(setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - start
     - setup +17.4 ps, hold -6.9 ps
   * - clock edits
     - 11 repeaters (BUFx12), 16 port registers delayed by 34 BUFx4
   * - ``repair_design``
     - 75 buffers on 81 nets with slew misses
   * - ``repair_timing -hold`` (10 ps margin, 15 ps of setup kept)
     - 715 hold buffers on 621 endpoints; setup +17.4 ps, hold +10.0 ps
   * - legalization
     - 835 cells new, resized or moved; 4 um of clearance left a cell
       without a place (DPL-0036), 12 um and 8 rows (38,055 fill cells
       taken out) served
   * - route
     - 39,687 nets, 38,828 wires destroyed

The detailed route on 12 threads ended clean in 2 h 15 min (peak 26.9 GB),
pass for pass within a few percent of the route stage's own in run 32:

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
   * - Run 34 patch
     - 22,098
     - 4,376
     - 3,220
     - 193
     - 6
     - 1
     - 1
     - 0
   * - Run 32 route stage
     - 21,216
     - 4,305
     - 3,172
     - 225
     - 16
     - 1
     - 1
     - 0

Finished straight from the patch, the layout read in ``signoff run --only
slack,clocks,electrical`` (its own folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 32 (signoff)
     - Patch alone
     - Patch and trim
   * - setup at SS
     - +5.1 ps
     - -16.6 ps on 6 endpoints (``out_tready`` to the
       ``u_join.u_high_gate`` clock gates' enables)
     - +12.8 ps
   * - hold at FF
     - -5.8 ps on 16 endpoints
     - -19.3 ps on 208 (196 on the two payload SRAMs' inputs)
     - -5.1 ps on 11
   * - hold at TT and SS
     - -2.1 ps at SS on 3
     - -9.2 ps at TT on 40, -0.5 ps at SS on 1
     - met
   * - port registers within 62.5 ps of their mean at SS
     - 10 of 1,390 outside, up to 157.6 ps
     - all
     - all
   * - clock-pin slew at TT, 60 ps
     - 25 pins over, up to 146.0 ps
     - 9 over, up to 63.2 ps
     - 8 over, up to 61.9 ps (``row_excess[6]_reg/CLK``)
   * - pins over the 320 ps slew limit, SS / TT / FF
     - 113 / 55 / 71
     - 116 / 52 / 59, up to 771.3 ps at ``wire24411/A``
     - 73 / 50 / 57, up to 748.9 ps at ``wire24411/A``

What the numbers say
--------------------

* The clock edits did what they were for: every port register is inside
  the window, and the clock pins over the slew limit fell from 25 to 8,
  the worst from 146.0 to 61.9 ps.
* The full route moved the timing against the patch's estimate by up to
  34 ps (setup +17.4 estimated, -9.9 ps in the flow's report of the
  finished layout; hold +10.0 against -23.6 ps). The estimate kept run 32's
  SPEF for every net that the patch did not touch, and the full route
  changed all of them.
* The payload SRAMs' hold misses come from two of the patch's clock
  repeaters. Both SRAMs' clock pins read 64 ps of slew at SS, over the
  patch's 58 ps, so each got a BUFx12 between its clock delay chain and its
  pin. The patch places a repeater halfway to its loads' places, and takes
  a load's place as its instance's centre: for an SRAM that is far from its
  clock pin on the west edge. At FF the wire from the repeater to
  ``u_buffer.u_payload0.u_macro/clk`` carries 30 fF and 21.7 ps (against
  25 fF and 3.4 ps for the whole net before), and the SRAM's clock arrives
  27 ps later (434.6 against 407.4 ps); its pin's slew rose from 31.7 to
  50.9 ps. The trim's SLVT swaps on the SRAMs' clock chains (11 buffers)
  took back 8.7 and 6.0 ps of it.
* ``wire24411/A`` was the worst slew pin of run 32 (422.5 ps) and is worse
  after the full route (748.9 ps); the slew misses are on long wires that a
  flavour swap cannot mend (50 drivers to SLVT took 116 pins to 73).
* The trim ran out of cells to slow: after its second hold round, 56 paths
  under 0 ps at FF in the flow's estimate had no cell that the swap could
  slow (each at the slowest flavour already, or its slower flavour under
  the setup floor of 20 ps). Of the 11 endpoints that sign-off reads short
  at FF, the five that its report lists are two scan hops between
  ``u_buffer.low_data_n`` registers (-5.1 and -1.4 ps) and three of
  ``u_buffer.u_payload0.u_macro``'s ``wd_in`` pins driven from those
  registers (-1.7 to -0.7 ps).

The full sign-off run
---------------------

``signoff run signoff/rohcd.toml -j 14 --record`` on the layout finished
from the trim (``runs/signoff.csv`` takes its figures) ends in SIGNOFF OPEN:
26 checks pass, and slack, clocks and electrical stay open under their rows
in ``signoff/pending`` with the figures of the table above, the same as the
partial run on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC
     - passes: 258 rules on 231 of the die's 1,155 windows, 0 violations;
       the GDS holds every wire, via, pin and cell of the database
   * - LVS, routing
     - pass: 0 of 39,687 signal nets open, 0 shorts, 0 router violations
   * - IR drop
     - passes: VDD 1.49%, VSS 0.93% (at most 1.9%), worst at
       ``u_tag_fifo.u_rf.u_macro``
   * - power
     - 116.9 mW (run 32: 116.7 mW)
   * - cell area
     - 5,824.0 um2 in ``signoff`` (run 32: 5,760.2 um2); 46,001 cells and
       6,062 um2 in the flow's own report
   * - wire length
     - 895,789 um (run 32: 894,530 um)
   * - setup, hold
     - +12.8 ps at SS; -5.1 ps at FF on 11 endpoints in each mode
   * - the other 20 that apply (among them gate-level simulation,
       equivalence, crossings, SDC, exceptions, corners, parasitics, bench,
       coverage, mutants, grid and macros)
     - pass

The open checks' first lines in the run's output::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 73 pins over; worst wire24411/A 0.7489 ns (at most 0.32)
    OPEN  slack        51 of 54 items passed
            fail hold/func/FF: -0.005065 ns (at least 0), u_buffer.low_data_n[47]_reg/QN
                 to u_buffer.low_data_n[44]_reg/SI; 11 of 16605 endpoints miss
    OPEN  clocks       21 of 24 items passed
            fail slew/func/TT: 61.887 ps (at most 60), row_excess[6]_reg/CLK; 8 of 7327 pins over
    SIGNOFF OPEN rohcd (not signed off): 26 passed; open: slack, clocks, electrical

The project's own checks on the same layouts
--------------------------------------------

Each was run by its make target on the layouts and netlists that the full
run judged (the lane's are run 19's).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-timing-flat``
     - fails: func and bist hold -26.0 ps at FF on 533 endpoints (the scan
       inputs; -35.6 ps on 535 in run 32) and -19.7 ps at SS on 1
       (``in_tkeep[23]`` into ``u_ingress_input.skid_count[0]_reg``; -8.4 ps
       in run 32); shift setup -99.7 ps at SS on 106 endpoints (``scan_en``
       into ``u_lane3``, DR88; -81.0 ps in run 32), whose chain the patch
       routed again
   * - ``check-clock-flat``
     - fails: clk sinks 409.5 to 681.7 ps at SS, skew 272.2 ps, port
       registers' mean 599.7 ps, the lanes' own sinks 141.5 to 280.0 ps
       after their pins (run 32: 408.9 to 674.6 ps, 265.8 ps, 599.6 ps)
   * - ``check-slvt``
     - passes: lane 5.0%, top 2.1%
   * - ``check-floorplan``
     - fails on the lane's partition utilization (61.0%, run 19), passes
       all 114 items of the top. The target's recipe stopped at the lane's
       failure and left the top unchecked; it now runs both levels to
       their verdicts and fails if either failed.
   * - ``check-xcheck``
     - passes: 37 control signals known over 624 cycles
   * - ``netlist-sim``
     - passes: all 8 lane chains and all 40 top chains shift, and all 15
       SRAMs pass March C- (2,688 cycles) on the final netlists
   * - ``bumps-check``
     - passes: 171 items, and both planted points of its self-test fail
   * - ``ir-instances``
     - passes: worst 1.18% at 1.25 times storm power, ``u_lane2`` VDD,
       against 3%

The macro clock step first read the worst hold over all of a macro's pins;
daf29e5 makes it mend the inputs' hold and take back a swap that cuts the
outputs' paths under the hold floor. Run again on the patched layout, the
trim wrote the same database byte for byte (the payload SRAMs' output paths
keep 134.8 and 145.4 ps of hold), so this record stands for that commit.

A second trim with the hold swaps' setup floor at 10 ps instead of 20 wrote
a database byte for byte equal to the first, so the floor is not what
leaves the 56 paths unswapped; the setting was taken back.

.. figure:: pictures/rohcd_run34_final.png
   :width: 100%

   Run 34 finished from the trim stage, supply grid hidden
   (``scripts/layout_picture.tcl``).

Next
----

* The patch places a clock repeater at a load's clock pin and not at its
  instance's centre, and gives the new nets their pi models from the pins;
  for a macro the two places are far apart.
* A second patch on this layout, for the 11 hold endpoints (delay cells)
  and the slew misses (repeaters), routed with the other wires kept: the
  nets of every cell whose pin access the router works out again are
  destroyed too, so that no kept wire meets a pin away from its access
  points (DRT-1231, run 33).
* ``scan_en``'s setup bound in the flow's constraints (DR88) waits for the
  next build of the top from its floorplan.

Not done in this run
--------------------

The patch's estimate was not compared endpoint by endpoint with the
finished layout's timing; the 34 ps is the worst path's change. The
incremental route of run 33 was not tried again with the access-point
nets destroyed.
