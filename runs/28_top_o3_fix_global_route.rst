=========================================================
Run 28: the top with the egress's O3 fix, to global route
=========================================================

``make top-groute`` in a scratch build of ead4c7c: the RTL of 0ca0845 (the
row bus's within-strip flag and the egress's read decided a write slot
early), the test ports at 0 ps outside in modes ``func`` and ``bist``, and the
run-21 lane views without a pin slew limit. It ran on 2 threads instead of
the flow's 8 and 4, so its placement differs from a build by ``make``. The
run was to measure the fix's paths once placed, which the synthesized top
alone could not (DR58), and to see the top without the scan-port misses.

.. list-table:: Stage estimates at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - Run 25, setup WNS / TNS (ps)
     - Run 28, setup WNS / TNS (ps)
     - Run 28, hold WNS (ps)
   * - synthesis, cells
     - 20,929
     - 21,006
     -
   * - placement
     - -111.0 / -261.5
     - -51.1 / -51.1
     - -3.4
   * - clock tree
     - -158.6 / -1,910.2
     - -17.1 / -30.9
     - +9.0
   * - first global route
     - -172.4 / -2,781.7
     - -213.0 / -11,040.3
     - -94.9
   * - repair on the global route, setup
     - -78.5 / -162.9
     - -0.6 / -0.6
     - -94.9
   * - after hold repair
     - -78.5 / -2,308.0
     - -0.8 / -0.8
     - -36.0

At placement the one miss is ``rebuilt_ready[1]_reg`` (-51.1 ps). The
payload SRAMs' enable, whose worst path DR58 measured at 368 ps on the
synthesized top, keeps 649.5 ps of slack on the final database of the stage
(placement estimate)::

    Startpoint: phase_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_buffer.u_payload1.u_macro
         75.2 1148.7 v u_buffer.u_payload1.u_macro/ce_in (fakeram7_256x256)
                649.5   slack (MET)

Hold repair on the global route stopped short (RSZ-0064) at -36.0 ps after
3,212 cells, and the top has 49,318 cells. The central channel's fullest cut
is at 446 of 493 tracks, the clock channel's at 236 of 243. No stage
overflowed.

The fix costs nothing in timing that the flow can see, and with the test
ports off the functional budget the setup misses of run 25 are gone before
hold repair. The next top build by ``make`` runs this RTL, but on the lane
views with their pin slew limit, which run 27 could not route.

Not done in this run
--------------------

The top was not routed in detail. The run used 2 threads and ead4c7c's 0 ps
test-port budgets, which b3d1d51 replaced with 100 ps.
