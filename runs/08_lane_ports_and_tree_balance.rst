=====================================================
Run 08: lane ports off the clock gates, tree balanced
=====================================================

Run 06 missed setup by 72.5 ps at clock-gate enables fed from the lane's
ready and valid ports. The RTL was changed so that no lane port reaches a
clock-gate enable: the output queues gate their port register on a waiting
record and let ``out_ready`` select its load, the credit counters take a
registered take, and the input pin register loads every cycle (commit
9f3e91d). The lane then synthesizes to 30,060 cells (29,016 before), and
the function checks of both levels pass again.

The clock tree step was rewritten in the same round (commit 5515197):

* The flow's constraints leave ``scan_en`` free, with its setup left to mode
  shift, so that the enable's tree is buffered and the shift paths get hold
  repair. Before, case analysis hid the net from repair (the top's global
  route met a 6,978-pin scan enable net).
* The tree builder puts the clock gates on a tree of their own and balances
  the gated branches coarsely. The step now measures every gate's registers
  against the free registers and puts one or two clock buffers ahead of each
  gate that is more than 10 ps early (14 gates, 10 to 30 ps early).
* Each SRAM clock pin gets a buffer of its own, fed from the tree net that
  brings it nearest the registers' mean, chosen again once with the error of
  the first estimate. In run 06 the SRAMs hung on the nearest leaf and
  arrived between 156 and 417 ps.

Lines from the tool reports::

    place: worst setup slack 0.1 ps, setup TNS 0.0 ps (ss), worst hold slack 2.7 ps (ff)
    place: 32860 cells, cell area 4981 um2, utilization 53.9% of the core less macros, SLVT 0.1% of cells
    cts: 1184 free registers at 380.9 ps mean at ss, 28 clock gates
    cts: u_context.u_current.u_macro/clk at 390.4 ps
    cts: u_context.u_older.u_macro/clk at 371.1 ps
    cts: u_context.u_static.u_macro/clk at 394.0 ps
    cts_tree: worst setup slack -78.1 ps, setup TNS -7830.0 ps (ss), worst hold slack -32.2 ps (ff)
    [INFO RSZ-0032] Inserted 4669 hold buffers.
    cts: worst setup slack -0.1 ps, setup TNS -0.1 ps (ss), worst hold slack 9.7 ps (ff)
    cts: 38989 cells, cell area 5564 um2, utilization 60.3% of the core less macros, SLVT 0.7% of cells

The die follows the synthesized area and grew to 102.168 x 129.6 um.

.. list-table::
   :header-rows: 1

   * - Figure (lane)
     - Run 06
     - Run 08
   * - Worst setup slack at SS, before repair
     - -134.5 ps
     - -78.1 ps
   * - Setup TNS at SS, before repair
     - -18,812 ps
     - -7,830 ps
   * - Worst setup slack at SS, after repair
     - -72.5 ps
     - -0.1 ps
   * - Worst hold slack at FF, after repair
     - +9.9 ps
     - +9.7 ps
   * - SRAM clock pins (late arrival, SS)
     - 156 to 417 ps
     - 371 to 394 ps
   * - Cells after the tree
     - 38,594
     - 38,989
   * - Utilization (plan's definition)
     - 60.9%
     - 60.3%

Hold repair is still heavy, and the cell count grew by about 4,700 in it. Of
the 1,183 endpoints below 0 ps of hold slack before it, 662 are scan inputs
(shift paths, timed now that ``scan_en`` is free) and 365 belong to the input
pin register, whose ports have a 0 ps minimum delay. The
registers sit at 381 ps (late arrival at SS), against the plan's 300 ps.
Routing follows in run 09.
