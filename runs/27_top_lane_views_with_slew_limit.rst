===================================================
Run 27: the top on lane views with a pin slew limit
===================================================

``make top-groute`` in a scratch build of da8e0d6 (the RTL of 1a2455c),
with lane views that carry the cells' 320 ps slew limit on every pin
(``flow/views.tcl`` from da8e0d6), run from the floorplan on 2 threads
instead of the flow's 8 and 4. The lane views were written from the run-21
lane database, so their arcs are those of run 25 and only the limit is new.
The run was stopped in its repair on the global route. Its first global
route was then repeated in a probe session that stopped after it, to read
the route guides.

Why
---

``write_timing_model`` writes no slew limit on a block's pins. Read with the
new views, run 25's global route has 934 lane pins over the limit, up to
1,496.6 ps at ``u_lane3/comp_packet_len[6]`` at SS, beside the 106 cell pins
over it that the old views show. Neither the top's repair nor ``signoff``
saw them.

Result
------

.. list-table:: Stage estimates at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - Run 25, setup WNS / TNS (ps)
     - Run 27, setup WNS / TNS (ps)
     - Run 27, hold WNS (ps)
   * - placement
     - -111.0 / -261.5
     - -39.9 / -114.6
     - -3.6
   * - clock tree
     - -158.6 / -1,910.2
     - -264.7 / -5,109.9
     - +9.7
   * - first global route
     - -172.4 / -2,781.7
     - -4,368.1 / -674,997.1
     - -2,227.6

Placement repaired 1,185 nets with 4,560 buffers (997 and 4,120 in run 25),
and the first repair on placement estimates in the groute stage 249 nets with
325 buffers (189 and 234). Through the clock tree the figures stay near run
25's. The first global route then fails, as the design-wide limit of run 24
did::

    u_lane0/comp_data[131] (rohcd_lane)  1737.39 6105.48 -4368.09 (VIOLATED)

The path starts at ``u_ingress.g_slot[0].word_n[131]_reg`` with 2,918.8 ps of
clock network delay and a 4,858.8 ps slew at its clock pin. The route guides
of the probe show why. The net ``comp_data[131]`` (4 pins, a 68.5 um box)
has guides over 987.8 um, spread over M2 to M7, and the slot's gated clock
leaf ``clknet_1_1__leaf_u_ingress.g_slot[0].u_slot_gate.gated_clk_split11``
(11 pins, a 37.3 um box) has 889.8 um. 635 nets have guides over twice their
box and 50 um, against 238 in run 25's global route, where the worst is a
91-pin net at 281.6 um. Global routing reports no overflow, so it has
routed round its congestion rather than through it.

The guides of ``comp_data[131]`` show the detour. In run 25 the net runs on
M4 along the central channel from x = 86 to 181 um. In run 27 its driver
(``_23907_`` at (134.3, 167.8)) and its new buffer (``place12328`` at (133.0,
188.9)) stand in the vertical channel on either side of the crossing, and
the guides leave them up the vertical channel to the north strip, east along
it to the east edge of lane 3 and down to the lane pins at x = 180.4 um, and
down the vertical channel to the south strip. The central channel itself is
not the limit. Its cuts carry fewer nets than in run 25 (317 against 434 at
x = 100 um, 378 against 432 at x = 160 um, over M2 to M6), and no cell stands
in it. The crossing, where the vertical channel's buffers meet the central
channel, is where the nets fail to enter. The vertical channel's rows next to
it hold about 130 more cells on each side than in run 25, and the nets with
guides there grow accordingly:

.. list-table:: Cells and nets with guides near the crossing (fill, decap and taps left out)
   :header-rows: 1

   * - Region (um)
     - Run 25 cells / nets
     - Run 27 cells / nets
   * - vertical channel, y 140 to 166
     - 257 / 430
     - 386 / 543
   * - crossing, x 128 to 138, y 166 to 185
     - 176 / 813
     - 182 / 701
   * - vertical channel, y 185 to 210
     - 266 / 411
     - 394 / 635

The cells come from placement, not from the repair in the groute stage.
A global route straight on each clock-tree database, with no repair before
it, reads -4,265.7 ps of setup on run 27's and -180.9 ps on run 25's. At
the clock tree the windows beside the crossing already hold 381 and 384
cells in run 27 against 215 and 240 in run 25 (same regions as the table),
so the buffers that placement's repair added for the lane pins' slew are the
ones that fill them.

Of the 256 drivers of ``comp_data``, 175 stand in the west strip with the
slot registers, 20 along the central channel over lanes 0 and 1, 47 at the
crossing of the central and vertical channels and 14 at the east edge (run
25: 177, 20, 51 and 8). A driver
at the crossing takes the slot registers' wires along the central channel to
it, beside the header bus that leaves it.

Conclusion
----------

The slew limit cannot go into the top's build on this floorplan. The added
buffers take the global route past a point at which it detours the header
bus and the slots' clock nets by an order of magnitude. The views keep the
limit (da8e0d6), so the next top build needs the crossing relieved first:
placement's slew buffers for the header bus kept out of the vertical
channel's window beside the central channel, and the slot mux held with the
slot registers in the west strip, so that the header bus enters the central
channel from its west end. The pending row
``lane_pin_slew`` stays open.

Not done in this run
--------------------

No congestion map or picture was made from the probe databases, and the
global routes straight on the clock-tree databases ran in probe sessions on
2 threads with the scripts of this run. The run used
2 threads, so its placement differs from a build at the flow's thread count.
The repair on the global route was not run to its end.
