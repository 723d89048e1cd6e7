========================================================
Run 33: a post-route patch on run 32's route, as a trial
========================================================

Run 33 reads the three checks that run 32's sign-off left open (slack,
clocks and electrical) on run 32's post-route database, traces each to its
cause, and tries a post-route patch stage that mends all three with new cells
and routes only the nets that it changes (``make top-patch``, f60c1e3:
``flow/patch.tcl``, ``flow/patch_clock.tcl``, ``flow/patch_timing.tcl``,
settings in ``flow/rohcd.patch.tcl``). The stage's detailed route did not end
clean in this session, so the finish stage still reads the post-route
database, and run 32's layout, GDS and sign-off stand unchanged.

Causes read on run 32
---------------------

Each was read in an OpenSTA session of one corner on run 32's database with
the SPEF that ``signoff`` extracted (the flow's own extraction of the same
database is the same file but for one cell name in its header).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Open item
     - Cause
   * - clock-pin slew, 25 pins over 60 ps at TT
     - Eleven clock nets reach some of their sinks over a long wire: the north
       strip's ``row_limit[11]_reg`` sits 106 um from its leaf buffer
       (146.0 ps), the clock gates ``u_row_north.u_strip_gate.u_icg_split12``
       and ``u_row_north.u_mux_gate.u_icg_split1`` 118 and 75 um from the
       repeater that feeds them (170.0 and 128.0 ps at TT), the south strip's
       ``u_icg_split5`` 113 um from ``clkbuf_4_14_0_clk`` (137.4 ps), and
       the two leaf nets below that gate reach 20 registers 54 to 72 um away
       (97.6 to 108.0 ps). The slew at TT is 1.05 to 1.10 times that at SS
       on these pins, so the wire and not the driver sets it.
   * - port skew, 10 of 1,390 port registers over 62.5 ps at SS
     - ``rebuilt_ready[1]_reg`` hangs on a clock net above the leaves (the
       one that feeds the north row gates), and five ``u_egress.digits_hold``
       and four ``read_line`` registers sit on leaves 105 and 73 ps (late
       arrival at SS) before the ports' mean.
   * - slew, 113 pins over 320 ps at SS
     - Long signal wires; the slew at TT is within a few percent of SS, so a
       stronger driver does little and a repeater is needed.
   * - hold, 16 endpoints at FF, 3 at SS
     - Short paths, mostly into scan inputs, that no slower flavour can slow
       further (run 32).

The patch
---------

The stage opens the post-route database, times it on its own extraction, and
in one session:

1. puts a BUFx12 repeater halfway between a clock driver and each group of
   its sinks over 58 ps at SS (groups within 20 um): each half of the wire
   has a quarter of the whole wire's delay, which about pays for the
   repeater's own;
2. delays the clock of each port register whose late arrival at SS is more
   than 50 ps before the mean by a chain of BUFx4 (24 ps each);
3. gives every net that these edits add a pi model and Elmore delays from its
   pins' places (M4/M5 resistance and capacitance per um), because the SPEF
   has no such net and the repeated sinks otherwise read as on ideal wires:
   in a first trial without them, a repeated launch register read 130 ps
   ahead of its capture at FF, and hold -50.8 ps
   (``u_row_south.header_data_n[17]_reg``);
4. runs ``repair_design`` and ``repair_timing -hold`` (6 ps margin at FF,
   15 ps of setup kept at SS) on those parasitics;
5. takes the fill out round each new or resized cell only, legalizes those
   cells with every other cell locked, widening the holes when a cell finds
   no place, and fills the holes again;
6. destroys the wires of every net of the changed cells and of their
   neighbours within 1 um, and routes those nets globally
   (``global_route -start_incremental`` before the edits,
   ``-end_incremental`` after) and in detail with every other wire kept.

.. list-table:: The edits on run 32's route (flow estimate, setup at SS, hold at FF)
   :header-rows: 1

   * - Step
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - start
     - 45,166
     - +17.4
     - -6.9
   * - 11 clock repeaters, 16 port registers delayed by 34 buffers
     - 45,211
     - not reported
     - not reported
   * - 75 slew buffers on 81 nets, 286 hold buffers on 202 endpoints
     - 45,572
     - +17.4
     - +6.0
   * - legalized: 406 cells new, resized or moved; 3,617 nets to route
     - 45,572
     - +17.4
     - +6.0

Detailed routes
---------------

Trial A (clock edits alone, the whole row fill placed again, 45 new cells and
59 nets): 826 violations after pass 0 (32 minutes on 12 threads), 564 after
pass 1, 563 in pass 2, where the router stopped on DRT-1231 (no access point
for ``u_join.landing_line[70]_reg/SI``, a register that the patch had not
touched). 171 M1 and 388 M2 spacing violations stayed through all three
passes. Placing the whole row fill again changed 531 of the route's 158,147
fill cells (the same count, other masters or places), so the stage now takes
fill out only round the changed cells.

Trial B (the full patch of the table, ``make top-patch``): 13,555 violations
after pass 0 (37 minutes on 12 threads), 1,292 after pass 1 (40 minutes),
145 of them M1 spacing and 330 M2 spacing. It was stopped early in pass 2,
since at that rate the stage's limit of 30 passes would not have ended
inside the session.

Trial C ran the same stage in a scratch folder with its detailed route
limited to three passes, and with the router's markers written after each
pass (``-drc_report_iter_step 1``, now in the stage). Its first two passes
repeated trial B's counts exactly (13,555 and 1,292), and in pass 2, at 983
violations, it stopped on DRT-1231 at ``u_join.landing_line[70]_reg/SI``, the
pin of trial A. No patched database was written, so there is no layout
picture of this run.

The markers after pass 1 (trial C's ``patch_drc.rpt-1.rpt``, 1,292 markers):

.. list-table::
   :header-rows: 1

   * - Markers
     - Count
   * - M2 metal spacing, a clock net against VDD or VSS
     - 238
   * - M3 metal spacing, a signal net against VDD or VSS
     - 142
   * - M2 end-of-line keep-out, signal nets
     - 108
   * - M1 metal spacing, a clock net against VDD or VSS
     - 106
   * - M2 metal spacing, a clock net against another net
     - 71
   * - M1 and M2 metal spacing in all
     - 475, 448 of them on one of 158 clock nets

The M1 and M2 spacing markers lie over the whole block (96 of them west of
x = 150 um, where the patch changed one clock net). 281 of the 448 are on
the root nets of the trees (``clknet_0_*``); the database gives 189 nets a
non-default rule of the tree builder (``CTS_NDR_*``), these among them. The route stage's own router
ended with none of them, and ``signoff``'s DRC passes run 32's layout, so
they come from the way a second router session reads the kept clock wires,
not from the patch's edits; the rule at their root is not yet traced. The
next trial destroys the wires of the clock nets that pass 0 marks and of the
net at ``u_join.landing_line[70]_reg/SI`` as well, as for DRT-1231, and lets
the route run past pass 2, the last pass that trials A and C reached.

Not done in this run
--------------------

No patched layout was written, so no ``signoff`` run, flat script or layout
picture was made on one. The patched timing is the flow's estimate before
the route. The route stage's and the patch's routers were not run on the same
database with the same rules to find the rule behind the clock net markers.
