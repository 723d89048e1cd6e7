==============================================
Run 10: the top's clock tree and global route
==============================================

The top was built by ``make top-cts LANE_VIEW_STAGE=cts`` on the lane's
clock-tree views of run 11 (commit dc717d7). The lane's abstract from that
stage already covers M1 to M6 in full, as the routed one does, and its timing
views carry the lane's own insertion (272.7 ps at SS, with no driving cell on
``clk``). The placement was not repeated with these views, since the place
stage's key does not hash them.

Lines from the tool reports::

    place: worst setup slack 0.1 ps, setup TNS 0.0 ps (ss), worst hold slack -3.5 ps (ff)
    cts: u_buffer.u_high_gate.u_icg split in 13 for 265 registers over 248 um       (one of 16)
    cts: 234 units (144 gates), from 404.3 to 729.0 ps, target 686.5 ps at ss
    cts: 234 units (144 gates), from 669.5 to 798.0 ps, target 686.5 ps at ss
    cts: round 1, top's registers at 664.6 ps, lanes' at 698.8 ps, target 664.2 ps
    cts_tree: worst setup slack -520.8 ps, setup TNS -32595.6 ps (ss), worst hold slack -189.5 ps (ff)
    [INFO RSZ-0032] Inserted 5597 hold buffers.
    cts: worst setup slack -264.4 ps, setup TNS -1888.6 ps (ss), worst hold slack 8.9 ps (ff)
    cts: 46397 cells, cell area 5930 um2, utilization 16.1% of the core less macros, SLVT 1.1% of cells

.. image:: pictures/rohcd_cts.png
   :width: 420

The worst setup paths end at ``rebuilt_ready[3]`` and ``rebuilt_ready[1]``
(-264 and -222 ps), which the top computes from the lanes' ``rebuilt_*``
outputs, then at the register node's ``fb_records`` (-75 ps) and at
``scan_out`` (-72 ps). The lanes' clock pins see 120.7 ps of slew at SS,
because one BUFx12 at the centre drives all four pins (22.4 fF each in the
lane's view): each pin needs a buffer of its own.

Global route. ``make top-route`` was stopped after 20 minutes in the
router's overflow iterations. A route limited to 10 iterations on the same
database, with ``scripts/strip_congestion.tcl``, gives the congestion of each
strip and channel below (GLOBAL_ROUTE_RESULT). A route of the run-07
placement with the scan enable buffered, with 50 iterations, ended at 59,062
overflow, three quarters of it over the lanes:

.. list-table:: Run-07 placement, 50 iterations
   :header-rows: 1

   * - Region
     - Horizontal fullest cut
     - Vertical fullest cut
     - Overflow
   * - west strip
     - 554 of 9,765
     - 458 of 1,131
     - 0
   * - east region
     - 2,345 of 4,450
     - 1,222 of 1,151
     - 11,637
   * - south strip
     - 791 of 1,278 (62%)
     - 3,102 of 10,692
     - 183
   * - north strip
     - 770 of 874 (88%)
     - 2,891 of 11,586
     - 205
   * - central channel
     - 469 of 484 (97%)
     - 1,191 of 1,023
     - 954
   * - clock channel
     - 6,128 of 10,108
     - 267 of 256
     - 1,407
   * - over the lanes
     -
     -
     - 44,292

Diagnosis. The payload mux sits in the west strip and the payload staging
registers east of the SRAMs, so the 256-bit payload has no path shorter than
the central channel and spreads over it, the north strip, the clock channel
and the lanes. The egress join (2,664 cells) lands in the south-east corner,
below the ``out_*`` pins, so 1,387 nets climb through the east region between
the payload SRAM and the tag FIFO. The south strip that the review feared
(DR10) is at 62%. Moving the mux and its repair buffers by script brought the
central channel from 85% to 58% of its horizontal tracks but moved the
overflow to the east region.

Fix for the next run, not yet made: place the egress join and output
registers in the east column beside the SRAM pin edge at the height of the
``out_*`` pins, and the payload mux where the halves run along the south
strip, by placement regions; give each lane clock pin a buffer of its own.
The top is not routed, and no GDS of it exists.
