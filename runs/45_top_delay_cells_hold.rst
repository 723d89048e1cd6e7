===========================================================================
Run 45: the top on run 43's lane, with delay cells for hold at global route
===========================================================================

Run 45 continues run 44's top (the lane of run 43, the RND = 0 formats) from
its clock tree database, with the flow of 3fab21a. Synthesis, floorplan,
placement and the clock tree are run 44's.

Why the global route did not end
--------------------------------

Run 44's hold repair on the global route added 1,955 BUFx2 cells, and its
incremental global route did not end. The same repair was run again with a
full global route in place of the incremental one. That route ended in a
few minutes with no overflow, but it detoured the nets at the west edge:
the worst setup path was -1,276.9 ps, from ``u_ingress.held_data_n[159]_reg``
through a net of 100.8 fF with 1,101 ps of wire delay, and the held clock
reached that register 928.3 ps after the edge at SS. Hold was -169.5 ps.

Of the 2,525 cells added in that database after the clock tree, 1,064 stood
within 20 um of the west edge between y = 40 and 100 um, in front of the
ingress's input pins: BUFx2 hold cells in chains, 920 of them driving the
next buffer of a chain (counted from the database with a script kept outside
the tree). The input ports' hold is timed from the registers' mean clock
arrival, and the ingress's gated clocks arrive later than the mean, so each
input bit needs about 40 ps more at FF on the global route, about three more
BUFx2 (13 ps each at FF into a register's pin).

The change
----------

``flow/rohcd.route.tcl`` gives the top's hold repair on the global route the
kit's HB delay cells (``hold_delay_cells``), which the list of cells not to
use otherwise bars; they are barred again after the repair. HB4xp67 gives
about 35 ps at FF into a register's pin, for 1.4 times the area of a BUFx2.
The repair added 942 cells (940 of them HB4xp67), and 368 of the stage's
1,508 new cells stand in the same band at the west edge. The incremental
global route after it ended with no overflow and no GRT-0273 message, and
the stage took 26 minutes.

The patch (``flow/patch.tcl`` and ``patch_timing.tcl``) now places its new
cells as the global route stage does: with every net routed again, it takes
the fill out of every row, moves each new cell onto its net's path round the
lanes with ``channel_snap``, legalizes it there with the other cells held,
and gives the new nets pi models from their placed pins. Its slew repair is
called up to three times on those estimates. Tried on run 42's post-route
database (without its detailed route), the slew repair added 83, 4 and 4
buffers in its three calls and the estimate then showed no pin over the slew
limit; the hold repair added 640 cells at the 10 ps margin. At a 20 ps
margin with the delay cells, the same trial put in 5,119 delay cells and
ended at +12.4 ps, so the margin stays at 10 ps.

Stage lines
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 44 (setup / hold, ps)
     - Run 45 (setup / hold, ps)
   * - setup repair on the global route
     - +0.6 / -41.4
     - +0.6 / -41.4 (the same database and script)
   * - hold repair on the global route
     - +0.6 / +6.5 (1,955 BUFx2, estimate); the incremental route did not end
     - -18.4 / +8.0 (942 cells, after the incremental route); 45,620 cells
   * - detailed route
     - not run
     - 0 violations after the eighth pass, 54 minutes on 14 threads, 27.2 GB at its peak
   * - post-route, on the routed SPEF
     - not run
     - -61.1 / -2.3; 264 cells to SLVT for setup (+10.4 ps), 155 drivers to SLVT for slew (320 pins over the limit at SS, then 175), 6 cells slower for hold (+0.5 ps)
   * - patch, on its estimates before its route
     - not run
     - -2.4 / +10.0; 14 clock repeaters, no port register delayed (185 more than 50 ps after the mean at SS), slew repair of 88, 9 and 7 cells, 351 hold cells; 469 cells new, resized or moved
   * - patch, routed (every signal net again)
     - not run
     - 0 violations after its eighth pass, 70 minutes on 12 threads, 27.4 GB at its peak
   * - trim, on the routed SPEF
     - not run
     - +12.5 / +0.1; 142 pins over the slew limit at SS, 41 drivers to SLVT, 113 left; 47 cells slower for hold; 46,089 cells, SLVT 2.0% of cells

In the patch, ``channel_snap`` moved 97 of the first 102 new cells onto their
paths (the clock repeaters and the first slew buffers) and 283 of the 351
hold cells, with no cell carried more than 20 um by the legalizer.

Sign-off
--------

``signoff run signoff/rohcd.toml -j 12`` on the final database ends in
SIGNOFF FAIL. Excerpts of its log:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 113 pins over; worst wire26253/A 0.5916 ns (at most 0.32), place15326/A 0.5429 ns
           fail slew/func/TT: 92 pins over; worst wire26253/A 0.5462 ns
           fail slew/func/FF: 91 pins over; worst wire26253/A 0.5212 ns
   OPEN  slack        52 of 54 items passed
           fail setup/func/SS: -0.009539 ns (at least 0), in_tkeep[4] to u_ingress_input.skid_count[1]_reg/D; 3 of 16614 endpoints miss, by 0.01519 ns in all
           fail setup/bist/SS: the same
   FAIL  clocks       20 of 24 items passed
           fail port_skew/func/SS/clk: 0.062952 ns (at most 0.0625), rebuilt_ready[1]_reg/CLK at 0.6504, mean 0.5875; 1 of 1388 port registers over
           fail port_skew/func/FF/clk: 0.062724 ns (at most 0.0625), beat_data[108]_reg/CLK at 0.4559, mean 0.3932; 7 of 1388 port registers over
   PASS  drc          3 of 3 items passed, 1417 s
   PASS  ir           drop/VDD 1.5156 % (at most 1.9), drop/VSS 0.93857 %
   PASS  lvs, routing, equiv, rtl, gatesim, power, sdc, exceptions, crossings, coverage, mutants, macros, record
   SIGNOFF FAIL rohcd (not signed off): 27 passed; failed: clocks; open: slack, electrical

Hold is met in every mode and corner (+2.3 ps at FF), where run 42 missed
it by 4.0 ps on two scan hops. Power is 116.75 mW (estimate). The setup miss is on input port paths into the ingress at
SS, which the trim read at +12.5 ps on its own estimate. The slew misses are
more than run 42's 78. The worst pins are the inputs of buffers from
placement and the global route (``place15326``, ``place15302``), on nets
that were routed before the patch; the post-route swaps left 175 pins over,
and the patch's slew repair, with its buffers now on their paths round the
lanes, left 142 after its route. Why its repair leaves those inputs over
the limit was not read. The port registers' skew misses the window by
0.45 ps at SS on one late register; the patch delays early port registers
only, and found 185 more than 50 ps after the mean at SS. The mutant run
reports one survivor at the top, ``start`` stuck at 0 in ``u_top_bist``'s
``running`` (``rtl/top/rohcd_top_bist.sv`` line 87), which has no test yet.

.. figure:: pictures/rohcd_run45_final.png
   :width: 80%

   Run 45's top, routed (``scripts/layout_picture.tcl``, width 900).

What was not run: the project's flat timing and clock scripts on this
layout, and a further patch for the slew, setup and skew misses above.
