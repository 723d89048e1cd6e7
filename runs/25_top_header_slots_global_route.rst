==========================================================
Run 25: the top with two header slots, to its global route
==========================================================

``make top-groute`` from synthesis on the RTL of 1a2455c, with the flow of
run 24 and the run-21 lane views. The ingress drives the lanes from two
header slots, the feedback builder's empty flag and the top node's count
pulses are registered (DR47 to DR57), so that neither a lane's
``comp_ready`` or ``feedback_valid`` nor the ``fb_ready`` port reaches a
clock-gate enable, the status read or a counter's carry chain in the cycle
in which it arrives. The run used a build folder of its own, since run 24's
route used the project's, and its databases were then copied there. The
top was not routed in detail.

Stage figures
-------------

.. list-table:: Stage estimates at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - Run 23 or 24, setup WNS / TNS (ps)
     - Run 25, setup WNS / TNS (ps)
     - Run 25, hold WNS (ps)
   * - synthesis, cells
     - 20,186
     - 20,929
     -
   * - placement
     - -162.3 / -560.4
     - -111.0 / -261.5
     - -3.4
   * - clock tree
     - -125.2 / -1,604.7
     - -158.6 / -1,910.2
     - -93.7
   * - first global route
     - -279.1 / -10,376.8
     - -172.4 / -2,781.7
     - -59.4
   * - repair on the global route, setup
     - -115.8 / -3,960.9
     - -78.5 / -162.9
     - -59.4
   * - after hold repair
     - -115.8 / -4,229.8
     - -78.5 / -2,308.0
     - -3.1

At placement, with ideal clocks, only the scan outputs miss; every internal
path meets. After the clock tree the worst endpoints move to the egress
side: the ``rebuilt_ready[3]`` port register, the join's clock-gate
enables and the egress's ``digits_hold``. The tree left hold at -93.7 ps
between ``u_egress.stored_copy`` and ``u_row_south.mux_data`` (182 ps of
skew at FF), and its hold repair stopped short (RSZ-0064). After setup
repair on the global route only five endpoints miss::

    scan_out[36] (output)                1237.26 1315.79  -78.53 (VIOLATED)
    u_lane3/scan_in[0] (rohcd_lane)      1706.21 1756.31  -50.10 (VIOLATED)
    rebuilt_ready[3]_reg/D               1618.71 1635.67  -16.96 (VIOLATED)
    u_lane3/scan_in[7] (rohcd_lane)      1725.06 1741.21  -16.15 (VIOLATED)
    u_lane3/scan_in[2] (rohcd_lane)      1714.68 1715.84   -1.16 (VIOLATED)

Four of them are scan paths between lane 3, in the north-east corner, and
the scan ports on the south edge, timed in mode func against the scan
ports' 700 ps budgets. The slot gates' clock gates split 15 ways over about
284 um, since the slots' registers lie along the header bus to all four
lanes.

Hold repair on the global route found 1,660 endpoints short (-59.4 ps, TNS
-21.1 ns, the ingress slots' scan inputs first) and added 3,854 cells, which
left -3.1 ps and took the setup endpoints behind the ``fb_ready`` port
(``fb_data``, the feedback builder's ``slot_full``) to about -70 ps; the
setup TNS rose from -162.9 to -2,308.0 ps. The top now has 49,555 cells. The
global route has no overflow, and the central channel's fullest cut is at
437 of 501 tracks (453 in run 24), the clock channel's at 236 of 243.

.. figure:: pictures/rohcd_groute_slots_density.png

   Placement density after the stage (``scripts/layout_picture.tcl`` with
   ``DENSITY=1``).

The setup misses left are port budgets: the scan ports against lane 3 and
``fb_ready`` into the feedback registers, which the hold buffers lengthened.
The next step is to route this database in detail and repair the last
paths by ECO on the routed layout.

Not done in this run
--------------------

The top was not routed in detail, finished or run through ``signoff``. The
lane was not rebuilt, so the top stands on the run-21 views.
