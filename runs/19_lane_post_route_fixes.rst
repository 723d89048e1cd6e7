===================================
Run 19: the lane's post-route fixes
===================================

The lane's signoff run 15 left two items open: setup at -32.35 ps at SS, and
one router marker between the current and older SRAMs. The new stage
``flow/postroute.tcl`` takes the eco stage's database and, with the settings
in ``flow/rohcd_lane.postroute.tcl``:

- moves the older SRAM down by 0.192 um, four M4 tracks, into its own halo,
  with its 832 supply vias, and lengthens the 16 M5 straps over it;
- routes every net again from a fresh global route;
- extracts the new route and swaps the cells of every path with less than
  20 ps of setup slack at SS to their SLVT flavour, which has the same
  footprint and pins, so no wire moves. A swap that leaves its cell a hold
  slack under 5 ps at FF is taken back.

Abutting, the current SRAM's lowest pin (``rd_out[0]``, M4) stood 48 nm from
the older SRAM's M4 obstruction, where the kit's spacing table asks 72 nm for
a wide shape. With the gap the router ended without a marker.

Lines from the tool reports::

    postroute: moved u_context.u_older.u_macro by -0.192 um with 832 supply vias and 16 straps
    [INFO DRT-0199]   Number of violations = 14109.      (first pass; 2472, 2069, 91, 13, 12, 12, 0 after it)
    [INFO DRT-0267] cpu time = 13:22:49, elapsed time = 01:51:19
    postroute_routed: worst setup slack -12.8 ps, setup TNS -62.8 ps (ss), worst hold slack 7.2 ps (ff)
    postroute: round 1, 248 paths under 20 ps, 1066 cells to SLVT, 7 taken back for hold, worst setup 6.9 ps
    postroute: round 2, 52 paths under 20 ps, 18 cells to SLVT, 0 taken back for hold, worst setup 6.9 ps
    postroute_swapped: worst setup slack 6.9 ps, setup TNS 0.0 ps (ss), worst hold slack 5.0 ps (ff)

.. list-table::
   :header-rows: 1

   * - Figure (flow's report)
     - Run 14
     - Run 19
   * - Worst setup slack at SS
     - -32.4 ps
     - +6.9 ps
   * - Worst hold slack at FF
     - +7.0 ps
     - +5.0 ps
   * - Router markers
     - 1
     - 0
   * - SLVT share of cells
     - 2.1%
     - 4.8%
   * - Cells, utilization
     - 39,508, 61.0%
     - 39,508, 61.0%

The swaps stopped at +6.9 ps, short of the 20 ps margin. The paths left under
it start at the input ports, whose budget leaves the lane 300 ps, and run
through cells that are already SLVT or have no SLVT flavour. The
``rebuilt_ready`` fan-out is one of them.

Three cheaper forms of the stage failed and were dropped. With the resizer
repairing setup on the routed database, it estimated the nets it changed by
incremental global routing from the stored guides: this stopped on RSZ-0074
after GRT-0304, or on a segmentation fault in ``GlobalRouter::addDirtyNet``
at its first cell swap. Routing only the 139 nets of the moved SRAM, with the
other nets' wires kept and either their old guides or new ones, made the
detailed router route every net again beside its kept wire (over 505,000
violations in its first pass). The stage therefore routes every net, as the
eco stage does, and swaps cells only after the route.

The gap stands in the post-route stage and not yet in the floorplan script
(DR37). The full ``signoff`` run on this database is run 21.
