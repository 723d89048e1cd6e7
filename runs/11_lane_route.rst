=====================================
Run 11: the lane's tree and its route
=====================================

The lane was rebuilt from placement by ``make lane-route`` with the clock
tree step of commit dc717d7: ICGx4 gates split per 20 um of their registers
(23 gates split into 71), the tree built with ``-no_insertion_delay`` and
balanced by measurement, and each SRAM clock pin on a buffer of its own.

Lines from the tool reports::

    cts: 19 nets above clock gates had registers moved to a buffer of their own
    cts: 151 units (71 gates), from 256.7 to 397.8 ps, target 363.8 ps at ss
    cts: 151 units (71 gates), from 345.9 to 400.3 ps, target 363.8 ps at ss
    cts: u_context.u_current.u_macro/clk at 358.5 ps, registers at 363.8 ps
    cts: u_context.u_older.u_macro/clk at 345.9 ps, registers at 363.8 ps
    cts: u_context.u_static.u_macro/clk at 387.2 ps, registers at 363.8 ps
    cts_tree: worst setup slack -116.6 ps, setup TNS -14650.6 ps (ss), worst hold slack -60.9 ps (ff)
    [INFO RSZ-0032] Inserted 4442 hold buffers.
    cts: worst setup slack -36.2 ps, setup TNS -374.5 ps (ss), worst hold slack 9.8 ps (ff)
    cts: 39059 cells, cell area 5598 um2, utilization 60.6% of the core less macros, SLVT 1.4% of cells

.. list-table::
   :header-rows: 1

   * - Figure (lane)
     - Run 08
     - Run 11
   * - Registers' late arrival at SS
     - about 381 ps, gated groups within 30 ps
     - 343 to 400 ps by unit
   * - Worst setup slack at SS, before repair
     - -78.1 ps
     - -116.6 ps
   * - Worst setup slack at SS, after repair
     - -0.1 ps
     - -36.2 ps
   * - Worst hold slack at FF
     - +9.7 ps
     - +9.8 ps
   * - Cells after the tree
     - 38,989
     - 39,059

The lane's tree is shorter than in run 08 (the gated groups no longer trail
a weak gate), but setup is worse after repair. Some registers still hang
high in a gated subtree: ``divider_busy[4]`` captures at 224 ps (early
arrival) against launches at 371 ps, because units are balanced by their
mean and an outlier inside a unit is not moved. After repair the worst
paths end at the rebuilt queue's count and read pointer behind
``rebuilt_ready`` (-36 ps), registers of the same kind that sit early in
their unit, and at the input pin register (-15 ps).

Routing was still in detailed routing when this record was written
(2,465 violations in its third pass); its result follows below once known.
