=========================================================================
Run 45: the top on run 43's lane, with delay cells for hold at global route
=========================================================================

Run 45 continues run 44's top (the lane of run 43, the RND = 0 formats) from
its clock tree database, with the flow of 062c70a. Synthesis, floorplan,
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

In the patch, ``channel_snap`` moved 97 of the first 102 new cells onto their
paths (the clock repeaters and the first slew buffers) and 283 of the 351
hold cells, with no cell carried more than 20 um by the legalizer.

The patch's detailed route, the trim, the GDS and ``signoff`` of this top
were still running when this part of the record was written.
