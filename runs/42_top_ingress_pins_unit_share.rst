=====================================================================
Run 42: the top's ingress pins spread and its unit balance in shares
=====================================================================

Run 42 reads why run 41's last incremental global route overflowed at the
ingress's input pins, mends the top's floorplan and clock tree scripts
(d12d19b) and rebuilds the top on run 40's lane views with ``make
top-groute`` and then ``make top-final``. The lane's clock tree stage ran
again on the changed ``flow/cts.tcl`` and wrote a byte-identical database
(sha256 ``fa8379f4...``), so no later lane stage ran.

Why the hold cells crowd the input pins
---------------------------------------

Read on run 41's clock tree database (placement estimates, FF). The input
ports' minimum delay is 0 from the registers' mean clock arrival, which at
FF was 392.6 ps (the reference pin of the SDC's ``at_mean_arrival``). The
ingress's input registers take the ports' data below the ingress's gated
clocks: ``u_ingress_input.skid_data[175]_reg`` captured at 449.2 ps, so the
hold check asked for 462.3 ps at its D pin against about 410 ps that the
input buffer and the wire gave, and the repair put seven BUFx2 on the bit
(``hold22955`` to ``hold17771``). The ingress's nine gated units (skid,
beat and held data, three split gates each) were the latest of the top's
units at SS too, 31.2 to 43.6 ps after the 606.8 ps target, since their
branch of the tree reaches the west edge through four wires of 22.7 to
36.2 ps each at FF; the balance delays early units and cannot speed late
ones. At FF the difference grows: on a trial tree (below), the arrivals
through the early units' delay chains came to about 0.57 of their SS values
and those on the branch to the west edge to about 0.61.

The pins themselves were dense: ``place_pins`` stood 213 of the 307
``in_*`` pins on M4 between 66.8 and 100.0 um, and 94 on M6 between 38.1
and 89.2 um. The 794 tracks of overflow in run 41 were within 7 um of the
west edge there, 96 of the 133 gcells horizontal.

Tried and taken back (not committed)
------------------------------------

Three changes to ``flow/cts.tcl`` that moved the ingress's late units
earlier in the tree were tried on trial copies of the top's clock tree
stage, each from run 41's placement, and none reduced the hold cells at the
pins:

* Hanging each late unit's root one level higher on its branch (on the
  input net of the buffer that drives it) gained 2 to 9 ps at SS.
* Hanging them straight on an earlier net within 40 um gained 1 to 9 ps,
  since the gates loaded that net's long wire.
* Feeding them from an earlier net within 100 um through a BUFx12 of their
  own brought eight of the nine within 25 ps of the target at SS, but the
  tree's hold repair still put 1,565 hold cells within 7 um of the west edge
  between 60 and 105 um (1,361 in run 41), since at FF the input registers
  stayed about as late against the mean. On the spread pins below, the same
  feed made the units later (35.4 to 51.1 ps after the target, from 30.3
  to 40.1 ps) and was dropped.

Changes (d12d19b)
-----------------

* ``flow/rohcd.floorplan.tcl`` places the 307 ingress pins itself, evenly
  from 40 to 100 um (``ingress_pin_bottom`` and ``ingress_pin_top``),
  0.195 um apart and alternating between M4 and M6 on their tracks, in the
  order of their names. Each layer then carries a pin every 0.39 um, against
  one every 0.16 um on M4 before. Placed pins are FIRM, and the scan stage's
  ``place_pins`` keeps them. With the pins placed, their region constraint
  is dropped, since ``place_pins`` then failed with PPL-0107 on a pin of
  ``fb_data``.
* ``flow/cts.tcl``: at the top, each round of the unit balance delays a
  unit by 60% of what it lacks (one buffer at least where it lacks a whole
  18 ps step). With the full count, run 41's 182 units spread from 577.2 to
  705.0 ps against the 606.8 ps target after the first round, up to 98.2 ps
  late, since a chain's buffers took more than the step, and a round only
  adds delay. A partition keeps the full count.

Stage lines
-----------

Setup at SS and hold at FF, as each stage printed them (estimates up to the
global route).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +3.1 / 0
     - +0.9
     - 33,956 cells
   * - tree, units
     -
     -
     - 160 units (83 gates) from 370.1 to 638.9 ps, target 598.8 ps; after three rounds from 575.8 to 634.2 ps, the nine ingress units 25.0 to 35.4 ps late
   * - tree, before repair
     - -438.8 / -5,519.9
     - -94.1
     - 99 registers up to 223.1 ps early given delays, then 74 and 10 more; top's registers at 588.2 ps, lanes' at 589.4 ps
   * - tree, after repair
     - -0.5 / -0.5
     - +8.4
     - hold calls: 7,572 buffers to -34.5 ps, 113 to -1.9 ps, 5 to +10.0 ps; 43,969 cells
   * - first global route
     - -200.9 / -10,246.5
     - -53.3
     - no overflow
   * - setup repair on the global route
     - +0.2 / 0
     - -53.3
     - the second setup repair found nothing to do
   * - hold repair on the global route
     - +0.2 / 0
     - +5.9
     - calls: 2,277 buffers to +4.8 ps, then 9 to +10.0 ps
   * - last incremental global route
     - +0.2 / 0
     - +5.9
     - total overflow 0; 46,826 cells

The top's groute stage writes its database for the first time since run
34. It holds 10,073 hold cells (counted by name), 4,171 of them in the west
strip (x below 28 um). Within 10 um of the west edge they stand between 30
and 110 um, at most 565 in a 10 um band (50 to 60 um), where the feed
trial's tree alone, on the old pins, had put up to 558 in a band (70 to
80 um) beside pins twice as dense.
The strip report (``reports/strip_congestion.txt``) gives the west strip's
fullest horizontal cut as 1,582 of 9,521 tracks at x = 3.99 um, and no
overflow in any strip.

.. figure:: pictures/rohcd_run42_groute.png
   :width: 80%

   Run 42's top after its global route, with the placement density
   (``scripts/layout_picture.tcl`` with ``DENSITY=1``). The ingress's input
   pins are the bar on the west edge from 40 to 100 um; the densest cells,
   at its foot, are hold buffers on the input bits.
