=============================
Run 14: the lane's timing ECO
=============================

The lane's first full ``signoff`` run (run 11) left setup at -32.9 ps at SS,
hold at -28.8 ps in mode ``shift`` from ``scan_en``, 20 port registers up to
100.7 ps early against their mean, and 32 pins over the slew limit. The new
stage ``flow/eco.tcl`` takes the routed database, extracts it and times it
from the written SPEF, and then:

- delays the clock of each port register that arrives more than 40 ps before
  the port registers' mean, by BUFx4 clock buffers ahead of its own pin;
- repairs slew and load, then setup, then hold with ``scan_en`` timed as mode
  ``shift`` times it;
- legalizes only the new and resized cells, fills the rows again and routes
  every signal net again from a fresh global route.

Lines from the tool reports::

    eco_start: worst setup slack -32.9 ps, setup TNS -1264.9 ps (ss), worst hold slack -24.1 ps (ff)
    eco: round 0, 663 port registers at 330.5 ps mean (ss), 20 delayed so far, 0 more than 40 ps late
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0051] Resized 20 instances: 8 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 240 hold buffers.
    eco_repaired: worst setup slack 0.3 ps, setup TNS 0.0 ps (ss), worst hold slack 10.0 ps (ff)
    [INFO DRT-0267] cpu time = 13:34:18, elapsed time = 01:50:09 (8 threads)
    final: worst setup slack -32.4 ps, setup TNS -70.6 ps (ss), worst hold slack 7.0 ps (ff)

The first version of the stage kept the wires of the nets that the repair
had not touched and destroyed only the others. The detailed router then
routed every net again beside the wires it kept, 498,305 violations at 30% of
its first pass, and was stopped. The stage now destroys every signal wire and
routes from a fresh global route, which took 1 h 50 min at 8 threads and
ended on the one marker of run 11 (M4 spacing at the older SRAM's corner,
net ``sram_current[0]``). That route still ran with the fill of the route
stage put back beside the new fill, which doubled 37,649 fill cells. The
doubled cells were removed from the routed database afterwards by a script
(fill has no wires), and the stage no longer puts the old fill back, so a
rebuild from the checkout fills the rows once before routing.

.. list-table::
   :header-rows: 1

   * - Figure (flow's report, SS setup, FF hold)
     - Run 11
     - Run 14
   * - Worst setup slack
     - -32.9 ps
     - -32.4 ps (13 endpoints, TNS -70.6 ps)
   * - Worst hold slack
     - -24.1 ps
     - +7.0 ps
   * - Cells
     - 39,189
     - 39,508
   * - Utilization
     - 60.8%
     - 61.0%

The repair met setup against the routed parasitics, and the new route took
it back to -32.4 ps at ``u_front.crc_back[0]`` and at ten ``u_input.in_word``
registers. A second round would need another full detailed route.

.. image:: pictures/rohcd_lane_final.png
   :width: 420

The picture is the lane finished from the ECO, with the supply grid hidden.
It replaces the run-11 picture of the same name.
