==================================================
Run 13: the top's east column and the payload path
==================================================

Run 10 left the top's global route in overflow. The egress join had no room
in the 12.75 um column east of the payload SRAMs and spilled into the
south-east corner, and the payload mux at the height of the central channel
sent the payload halves through the channel beside the header bus. This run
rebuilt the top's floorplan in four steps, each judged by a global route of
the placement with three rip-up iterations (``build/scratch`` script, the
same routing layers and adjustment as the route stage) and
``scripts/strip_congestion.tcl``. The lane views were those of run 11 in
every step.

Steps
-----

1. East region 80 um (from 50) and north strip 32 um (from 25), so the block
   became 318.33 x 343.17 um. The join's 2,664 registers were placed in the
   new column (x 276.6 to 315.8 um, y 87 to 223 um). The route still
   overflowed by 71,497: the central channel carried 536 wires on 501
   tracks, 176 of them payload nets from the mux to the staging registers.
2. A placement region for the payload mux in the south-west corner (up to
   60 um) and the ``in_*`` pins below 100 um on the west edge. Global
   placement diverged (GPL-0305): it counted every placement blockage of the
   block into the fixed area of the region, whose utilization came out at
   -3.1%. The floorplan now keeps cells out of the channels and SRAM halos
   by cutting the rows alone. The mux then sat at y 53 to 59 um, over lane
   0's south edge, and its nets still crossed lane 0 and the channel
   (75,303). Of the 593 cells put in the region, the 256 held-beat
   registers leave it at the scan stage, which replaces them by new scan
   instances, so 281 cells stay in it after placement.
3. The region up to 38 um, inside the south strip. The mux stayed there, but
   191 payload nets still took the channel (65,233), because the staging
   registers beside the centred SRAM stack were as near by the channel as
   by the south strip.
4. The SRAM stack moved down, with SRAM 0 from the lanes' south edge, so the
   south strip is the shorter way to the staging registers.

.. list-table:: Global route after three iterations
   :header-rows: 1

   * - Step
     - Total overflow
     - Central channel, fullest cut
     - Payload nets in the channel
     - South strip, fullest cut
   * - 1
     - 71,497
     - 536 of 501
     - 176
     - 565 of 1,460
   * - 2
     - 75,303
     - 497 of 501
     - 167
     - 584 of 1,426
   * - 3
     - 65,233
     - 500 of 501
     - 191
     - 661 of 1,436
   * - 4
     - 90,029
     - 399 of 501
     - 69
     - 687 of 1,416

Besides the channel, two sources of overflow remain in every step. The lanes'
header pins stand on the lane edge, and the router counts their vertical
wires into the gcell row inside the lane, where M5 has no track (about 180
wires on 73 to 83 tracks at y 169.29 um over lanes 0 and 2). The vertical
clock channel carries 306 to 313 wires on 249 tracks where it crosses the
central channel.

Step 4 freed the central channel (399 of 501 tracks at its fullest cut, 310
of them the header bus), but the overflow rose: after three iterations the
router still ran 174 payload nets straight over lane 2 and 151 wires over
lane 0, on M2 to M6, where the lanes leave no track, while the south strip
stayed at 48% of its fullest cut. A global route of the same placement with
CUGR (``-use_cugr``) kept the lanes clear (under 500 overflow over each)
but put no wire on M2 and overfilled M4 in the central channel (35,969 in
all), because it leaves the lowest signal layer to pin access. Given M1 as
its lowest layer, CUGR used M2 to M7, left M1 empty and ended with 3,256
wires of overflow, 1,380 of them in the clock channel where it crosses the
central channel. A FastRoute run with 40 iterations was stopped at its 33rd
without a result. The route stage now uses CUGR for the top, with M1 as its
lowest global-routing layer and M2 as the detailed router's.

.. image:: pictures/rohcd_place.png
   :width: 420

The picture is the placed top of step 4 with the supply grid hidden. The
standard cells are too small to show at this size.

