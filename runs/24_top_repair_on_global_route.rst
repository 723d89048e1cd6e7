================================================
Run 24: the top's repair on its own global route
================================================

``make top-groute`` from run 23's clock-tree database (3004379), then
``make top-route``, on the run-21 lane views. The global-route stage now
repairs the top a second time, on the estimate of its own global route. The
floorplan, grid, placement and tree are run 23's.

Repair on the global route
--------------------------

The stage first repairs on placement estimates as in run 23 and routes
globally, which reproduces run 23's figures exactly. It then repairs again on
that route's estimate in three steps (slew and capacitance, setup, hold).
Each repair runs outside any incremental route, since every repair_timing
inside one stopped with GRT-0228 or GRT-0229 in run 23. An incremental route
is opened only around ``channel_snap``'s moves and the legalizer, and the
cells of the first repair are held with the rest. The stage took 64 minutes
at 4 threads.

.. list-table:: Stage estimates at SS (setup) and FF (hold)
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - first global route (run 23's result)
     - -279.1
     - -10,376.8
     - -55.9
     - 44,691
   * - repair_design
     - -209.3
     - -12,022.9
     - -55.9
     - 44,880
   * - repair_timing -setup
     - -115.8
     - -3,960.9
     - -55.9
     - 44,919
   * - repair_timing -hold
     - -115.8
     - -4,229.8
     - +0.2
     - 48,441

Hold repair on the route's estimate found 1,505 endpoints short (TNS
-20.5 ns, the row buses' ``mux_data`` registers first) and added 3,522
cells; the tool's own count says 195 buffers, but the cell count and the
``channel_snap`` check both show 3,522 new cells. ``channel_snap`` moved 317
of the second repair's cells onto their paths (59 by more than 20 um) and
405 of the first's. Global routing has no overflow, and the strips and
channels are as full as in run 23 (``reports/strip_congestion.txt``):

.. list-table:: Fullest cut
   :header-rows: 1

   * - Region
     - Run 23
     - Run 24
   * - central channel, horizontal
     - 450 of 501
     - 453 of 501
   * - clock channel, vertical
     - 246 of 249
     - 247 of 249
   * - south strip, horizontal
     - 410 of 692
     - 412 of 692

The 20 worst endpoints at the stage's estimate::

    u_lane3/scan_in[4] (rohcd_lane)                              -115.81
    u_top_node.fb_records[15]_reg/D                              -111.24
    u_ingress.u_header_gate.u_icg_split1/ENA (and 9 more splits) -109.43 to -87.63
    u_ingress_input.u_beat_gate.u_icg_split2/ENA                  -81.32
    u_top_node.pending_data[13]_reg/D (and 6, 0, 8)               -78.85 to -74.09

Three families remain. ``scan_in[36]`` reaches lane 3's ``scan_in[4]`` over
373 um from the south edge to the lane's north edge with 891 ps of slew. The
lane's ``comp_ready`` reaches the ingress clock gates' enables through eight
levels of top logic. ``fb_ready``, which arrives at 680 ps, reaches the
``fb_records`` counter through its ripple carry of nine OR3 cells.

.. figure:: pictures/rohcd_groute_density.png

   Placement density after the stage (``scripts/layout_picture.tcl`` with
   ``DENSITY=1``). The lanes and SRAMs read full; the central channel has no
   rows.

A slew limit on the lanes' pins
-------------------------------

The lane's timing model carries no slew limit on its pins, so repair leaves
the nets into the lanes alone, and ``signoff`` does not judge them either
(none of run 22's 589 slew misses lies in a lane). Two tries gave every pin
the cells' own 320 ps limit with ``set_max_transition``. In the repair on
placement estimates it buffered 545 nets with 966 cells, and on the global
route that followed, clock insertion reached 1.29 ns and setup -4.0 ns. In
the repair on the global route alone it buffered 463 nets with 843 cells, and
setup read -3,546.6 ps after the incremental route, with 211.8 fF and
2.8 ns of wire on one net of the top node. Both tries were stopped and the
limit is not set. The slew at the lanes' pins reaches the lanes' own timing
only in ``scripts/timing_flat.tcl``, and the views are to carry the limit
(``flow/views.tcl``), which reruns the top from its floorplan.

Detailed route
--------------

``flow/route.tcl`` stopped a clean lane build with DRT-0509:
``detailed_route`` no longer takes ``-bottom_routing_layer`` or
``-top_routing_layer``. The stage now sets its layers with
``set_routing_layers`` (ca3678b). The same lane build then routed with one
marker after 1 h 45 min, the known SRAM spacing marker that the lane's
post-route stage removes, and its ECO repair reached +0.9 ps of setup before
the build was stopped.

The top's detailed route ran its first pass in the new guides in 48 min at
12 threads and left 20,713 violations (run 20's first pass left 21,827, at
8 threads). It was then stopped, to give the cores to a placement of the
changed top RTL, so the top has no routed database from this run::

    [INFO DRT-0199]   Number of violations = 20713.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1484     55    734     27    411     80    749     35    419     15     51
    eolKeepOut           0   4512      0    807      0    851      0    125      0     30      0      3

Not done in this run
--------------------

The top was not routed to the end, finished, extracted or run through
``signoff``, so IR on the run-23 grid, the payload SRAM gap and the routed
timing are still not measured. The clean lane build was stopped in its ECO
stage, so its post-route fixes, finish and views were not rebuilt.
