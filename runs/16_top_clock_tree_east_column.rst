=========================================================
Run 16: the top's clock tree on the east-column floorplan
=========================================================

``make top-cts`` on the step-4 placement of run 13, with the lane views of
run 14 (the lane's own insertion is 260.0 ps at SS). Each lane clock pin now
has a BUFx12 of its own beside it, fed from the lanes' root buffer, in place
of one buffer for all four pins. Hold repair may use 40% of the top's cells
as buffers; the tool's 20% (7,436) stopped it with RSZ-0060 and 4,359
endpoints still failing.

Lines from the tool reports::

    cts: 248 units (126 gates), from 438.9 to 677.6 ps, target 572.8 ps at ss
    cts: 248 units (126 gates), from 555.8 to 673.9 ps, target 572.8 ps at ss
    cts: round 1, top's registers at 572.2 ps, lanes' at 585.6 ps, target 575.0 ps
    cts_tree: worst setup slack -723.9 ps, setup TNS -27587.5 ps (ss), worst hold slack -127.6 ps (ff)
    [INFO RSZ-0032] Inserted 7970 hold buffers.
    cts: worst setup slack -104.9 ps, setup TNS -1153.7 ps (ss), worst hold slack 9.8 ps (ff)
    cts: 45153 cells, cell area 5723 um2, utilization 11.7% of the core less macros, SLVT 1.1% of cells

.. list-table::
   :header-rows: 1

   * - Figure at SS (flow's estimate)
     - Run 10
     - Run 16
   * - Top's registers, mean
     - 664.6 ps
     - 572.2 ps
   * - Clock units
     - 669.5 to 798.0 ps
     - 555.8 to 673.9 ps
   * - Lanes' registers (pin plus own insertion)
     - 698.8 ps
     - 585.6 ps
   * - Worst setup slack after repair
     - -264.4 ps
     - -104.9 ps
   * - Hold buffers
     - 5,597
     - 7,970

With the join and the staging registers beside the SRAMs, the gated units
are short, and the tree lands inside the 500 to 600 ps window on average.
Units up to 673.9 ps remain, among them the header registers behind
``u_ingress.u_header_gate`` (759 ps at ``comp_data_n[110]`` in the skew
report). Most hold buffers sit on the ``in_*`` skid registers and on the
scan inputs of the header registers, whose clocks arrive 90 to 130 ps after
the data. The route is not yet made.
