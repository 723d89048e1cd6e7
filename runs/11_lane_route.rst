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

Routing. The global route had no overflow before or after repair. Detailed
routing took 1 h 47 min on 8 threads and ended with one violation, an M4
spacing marker at the corner where the current SRAM's pin net
``sram_current[0]`` passes the older SRAM (84.348, 44.496 um). The first
finishing run stopped because the GDS check took the DEF reader's via cells
for cells without layout; ``flow/gds.py`` now requires only that they are
not empty.

Lines from the tool reports::

    [INFO DRT-0199]   Number of violations = 1.
    final: worst setup slack 10.3 ps, setup TNS 0.0 ps (ss), worst hold slack -28.6 ps (ff)
    final: 39189 cells, cell area 5610 um2, utilization 60.8% of the core less macros, SLVT 2.1% of cells
    gds: wrote build/rohcd_lane/final.gds

.. image:: pictures/rohcd_lane_final.png
   :width: 360

With extracted parasitics the lane meets setup at SS by 10.3 ps and misses
hold at FF by 28.6 ps. The worst hold paths end at the static SRAM's data
inputs (from ``buffer_static``), whose clock pin arrives 23 ps after the
target, and at the register node. They are the work of a hold ECO on the
routed database, not yet written.

First full ``signoff`` run on the routed lane (commit 08e12a9, without
``--record``). Equivalence, crossings, LVS, DRC (36 of 143 windows), gate-level
simulation, bench, coverage, mutants, parasitics, corners, power
(17.6 mW) and IR (0.11% VDD, 0.10% VSS against the 0.5% share, an estimate on
the SRAMs' stated power) pass. Its verdict was FAIL only for pending rows
under which nothing failed any more, which are now removed. Open::

    OPEN  slack      setup/func/SS: -0.032921 ns, u_input.next_select[3]_reg/QN to u_context.u_older.u_macro/wd_in[40]; 119 of 12487 endpoints miss
                     hold/shift/SS: -0.028794 ns, scan_en to u_context.state[49]_reg/SE; 20 of 18594 endpoints miss
    OPEN  electrical slew/func/SS: 32 pins over; worst place5013/A 0.3475 ns (at most 0.32)
    OPEN  clocks     port_skew/func/SS/clk: 0.10071 ns (at most 0.0625); 20 of 668 port registers over
    OPEN  routing    rules/Metal_Spacing/M4: 1, u_context.u_older.u_macro and sram_current[0] at 84.360 44.520 um
    OPEN  rtl        registers: 157 of 6407 registers' next states differ from the RTL
    OPEN  structure  40 constant outputs and 1 unread input not listed under [[allow]]

The flow's own report (+10.3 ps setup) and ``signoff`` (-32.9 ps) disagree
by 43 ps at SS. The cause is not yet found. The flow's report reads the flow's
own constraints (``scan_en`` free) and its own extraction, and ``signoff``'s
figure is the one that counts.
