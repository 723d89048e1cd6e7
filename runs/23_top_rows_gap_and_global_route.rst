==================================================================
Run 23: the top's row cut, SRAM gap and repair before global route
==================================================================

``make top-cts`` and ``make top-groute`` from the top's floorplan, on the
run-21 lane views, with three changes from run 22: the rows beside the
lanes' strip edges cut, the payload SRAMs four M4 tracks apart, and the
route stage split into a global-route stage that repairs and a detailed-route
stage. The top was not routed in detail, finished or signed off in this run.

Rows beside the lanes
---------------------

pdngen ends the core grid's M5 straps of each net at its last rail outside
the lanes' halo (0.54 um). The halo's south edge, at y 39.42 um, lay on a VSS
rail, so that rail reached the grid only beyond the lanes, and run 22 read
34.7% of VSS drop on it. The floorplan now cuts the halo rows and the row
beyond them on both sides of the lane array (``strip_cut``, 0.81 um). In the
new ``pdn.odb`` every outermost rail is reached by its own straps:

.. list-table::
   :header-rows: 1

   * - Edge
     - Outermost rails (um)
     - Strap ends (um)
   * - south, run 22
     - VSS 39.42, VDD 39.15
     - VSS 38.903, VDD 39.173
   * - south, run 23
     - VDD 39.15, VSS 38.88
     - VSS 38.903, VDD 39.173
   * - north, run 22
     - VSS 311.58, VDD 311.85
     - VDD from 311.827, VSS from 312.097
   * - north, run 23
     - VDD 311.85, VSS 312.12
     - VDD from 311.827, VSS from 312.097

Run 22's north rail at 311.58 um had the same fault but read only 8.2 mV,
since it runs the whole width and reaches straps at both ends. IR was not
analysed on the new grid; it needs a routed top.

Payload SRAM 1 now stands at (240.354, 124.176), 0.192 um above SRAM 0, which
moves the spacing fault of run 22's one routing marker apart in the
floorplan, as DR37 did for the lane.

Placement and tree on the new floorplan::

    place: worst setup slack -162.3 ps, setup TNS -560.4 ps (ss), worst hold slack -6.7 ps (ff)
    cts: worst setup slack -125.2 ps, setup TNS -1604.7 ps (ss), worst hold slack 9.4 ps (ff)
    cts: 44299 cells, cell area 5766 um2, utilization 11.8% of the core less macros, SLVT 1.8% of cells

M7 over the lanes
-----------------

The top's global route left M7 closed over the lanes. In run 22's routed
DEF only 3,080 of 65,509 um of M7 lay over them, and ``reg_data[20]`` (lane 0
to lane 1, pins 271 um apart) took 422 um round through the west strip.
FastRoute's ``extendObstructions`` blocks the top routing layer over a macro
whose obstructions reach the layer below it, and the lane's abstract
obstructs M1 to M6. Given M8 as well at no capacity, FastRoute left 432 M7
tracks per cut over lane 0 instead of 15, and no net used M8. The ceiling is
not used yet (DR43), because no repair flow with it reached a detailed route
in this run, and its global-route estimates were no better:

.. list-table::
   :header-rows: 1

   * - Global route of the run-23 tree, before repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - M7 closed over the lanes
     - -169.5
     - -15,794.9
     - -53.1
   * - M7 open (M8 at no capacity)
     - -191.7
     - -17,957.2
     - -56.9

Both rows are with the tree's non-default rules dropped; with them kept the
closed route read -177.1 ps. With the final repair stage below, a scratch
copy with the ceiling read -360.0 ps of setup, TNS -10,524.4 ps and
-98.6 ps of hold, against -279.1 ps, -10,376.8 ps and -55.9 ps without it,
so opening M7 this way does not pay at the global route yet.

Repair before the global route
------------------------------

Repair on the global-route estimate inside an incremental route, which the
run-22 scratch sessions had reached -85.5 ps with, stopped with an edge
usage of 65535 (GRT-0228 or GRT-0229) in every form tried here: with the
new cells moved inside the open route, with a fresh incremental route per
repair step, and with one incremental route and no moves until its end, with
and without the ceiling and the clock's non-default rules. All eight
sessions stopped in ``repair_timing -setup``, after the first global route.
A ninth, on the stage's final database with nothing moved and the
non-default rules kept, stopped the same way, while the same repair with no
incremental route opened ran through (below), so the opened route is what
fails.

``flow/groute.tcl`` therefore repairs the top on placement estimates, as
before, but after each step (slew and capacitance, setup, hold)
``flow/channel_snap.tcl`` moves every new cell that is off the rows, or off
the shortest path round the lanes, to a row site on that path, and the
legalizer runs with every unchanged cell locked. The top is then routed
globally once.

.. list-table::
   :header-rows: 1

   * - Global-route estimate after the route stage's repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Run 22: repair, legalizer alone
     - -340.4
     - -21,640.6
     - -50.2
   * - Run 23, first stage: moved cells kept out of bins over 85% full
     - -460.4
     - -12,871.5
     - -39.7
   * - Run 23: a cell may also stay at its own spot while its bin has room
     - -279.1
     - -10,376.8
     - -55.9

In the first stage the bin limit sent repair buffers from the clock
channel's window, which was full, 110 um into the west strip, and the worst
path ran through them. A cell may now stay beside its own spot whenever its
bin has room at all. The stage moved 405 new cells, 18 of them by more than
70 um, and the legalizer then moved none of them more than 10.9 um. No
region overflows, and the central channel is still at 450 of 501 tracks at
its fullest cut.

The stage's script was then tidied (its two procs inlined), and a scratch
run of the committed script on the same clock-tree database gave the same
figures to the tenth of a picosecond. That run's database is the stage's
cached result.

Lines from the stage's log::

    route_global: worst setup slack -279.1 ps, setup TNS -10376.8 ps (ss), worst hold slack -55.9 ps (ff)
    route_global: 44691 cells, cell area 5866 um2, utilization 12.0% of the core less macros, SLVT 1.9% of cells
    channel_snap: 305 new cells checked, 305 moved onto their paths, 36134 unchanged cells held
    channel_snap: 16 new cells checked, 16 moved onto their paths, 36092 unchanged cells held
    channel_snap: 91 new cells checked, 84 moved onto their paths, 36092 unchanged cells held

The worst path
--------------

The worst path now starts at lane 2's ``feedback_valid`` pin on the south
strip (launched at 889.5 ps, of which 475.0 ps is the lane's own
clock-to-output) and ends at ``u_top_node.pending_data[0]_reg`` in the west
strip. On the way it goes north through the clock channel's window to an OR
tree in the north strip at (142, 315) um, back south to the window and west
to the top node. Three of its nets carry 251 to 727 ps of slew. The top
node's 212 named cells lie in five regions (91 north, 23 south, 23 west, 15
east and 60 in the window), pulled between the lanes' feedback pins, which
face the south strip on lanes 0 and 2 and the north strip on lanes 1 and 3.
With M7 closed over the lanes every north-to-south leg goes through the
clock channel, whose vertical tracks are at 246 of 249 at their fullest cut.
The next step is to keep the feedback gathering and the top node together
(a region at the window, or M7 open over the lanes), ahead of any detailed
route.

The worst path is not alone. The 20 worst endpoints, all 100 to 280 ps
short, are the top node's ``pending_data``, the register ring's
``reg_data``, the BIST start, the payload staging registers, the ingress
index and seed registers, ``in_tready``, an ingress clock-gate enable and a
scan input of lane 3.

Two scratch sessions on the stage's database, at 4 threads, show where the
remaining loss sits. ``repair_design`` and ``repair_timing -setup`` on its
global-route estimate, with no incremental route opened by the script, did
not stop (unlike the eight tries above) and took the estimate to -115.8 ps
and a TNS of -996.0 ps in 22 minutes, the worst endpoint then being
``u_lane3/scan_in[4]``, which mode func holds still. Moving that repair's
219 new cells onto their paths and routing globally again from scratch gave
most of it back:

.. list-table::
   :header-rows: 1

   * - Scratch session on the run-23 stage database
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Its global route, as the stage left it
     - -279.1
     - -10,376.8
     - -55.9
   * - Repair on that estimate
     - -115.8
     - -996.0
     - -55.9
   * - New cells moved, legalized, routed again from scratch
     - -246.4
     - -15,991.1
     - -63.8

The same endpoint groups come back after the new route, whose paths differ
from the ones the repair was made for, as in run 22's scratch sessions. A
repair on the global-route estimate therefore only pays if the route after
it changes only the nets that the repair touched. ORFS gets that by
repairing outside any incremental route and opening one only around the
legalizer. A last scratch session did so, with the new cells moved onto
their paths inside the opened route, and nothing stopped:

.. list-table::
   :header-rows: 1

   * - Scratch session, ORFS order, on the run-23 stage database
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``repair_design`` on the estimate
     - -212.2
     - -5,154.9
     - -55.9
   * - its 77 moved cells legalized, incremental route ended
     - -216.5
     - -11,979.3
     - -55.9
   * - ``repair_timing -setup`` on the new estimate
     - -115.8
     - -3,173.6
     - -55.9
   * - its 7 moved cells legalized, incremental route ended
     - -115.8
     - -4,909.8
     - -55.9

The two steps took 18 minutes at 4 threads. Hold was not repaired in that
session. This order is the next form of the stage.

The stage's own checks were each seen to fail on a scratch repair of the
run-22 database: with every bin closed (959 new cells found no free row
site) and with no carry allowed (958 cells carried by the legalizer).

Also in this run
----------------

- ``flow/gds.py`` fails on a placed cell that no LEF defines. On the lane's
  final DEF with one SRAM LEF left out it stopped with ``cells that no LEF
  defines: fakeram_256x64``, and with every LEF it wrote the GDS.
- ``scripts/flat_load.tcl`` looks an unannotated driver up as a pin or a
  port and fails if it is neither, where it crashed on a port before.
- The stage gives ``scan_en`` a hold input delay from the registers' mean
  clock arrival, as mode shift does, so that hold repair covers the
  -181.8 ps that run 22 missed in shift. Its effect is not measured yet.
- The lane goes through the new global-route stage when it is next built,
  with its own repair unchanged, so its route, finish and sign-off (run 21)
  will run again.

Not done: the detailed route, finish and sign-off of the top, IR on the new
grid, and the flat scripts.
