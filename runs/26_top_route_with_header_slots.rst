=====================================================================
Run 26: the top with two header slots, routed and run through signoff
=====================================================================

``make top-route`` on run 25's global route (the RTL of 1a2455c, the run-21
lane views), then ``make top-final``, which now runs the post-route stage on
the top as well (b7815f1), and a full ``signoff run signoff/rohcd.toml -j 10
--record``. The sign-off ran in a worktree of 89613d7 with the RTL of
1a2455c, since the egress change of 0ca0845 came after the layout, and with
that commit's pending list plus its three ``ir_row`` rows. The test ports'
budgets in modes ``func`` and ``bist`` were 0 ps there (ead4c7c).

Detailed route
--------------

The route took 2 hours 43 minutes on 12 threads and ended clean in its sixth
pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 22,483
     - 38
   * - 1
     - 4,534
     - 58
   * - 2
     - 3,555
     - 34
   * - 3
     - 236
     - 21
   * - 4
     - 42
     - 7
   * - 5
     - 0
     - 5

Run 22's route needed nine passes and left one marker between the payload
SRAMs. That marker is gone with run 23's gap, and ``signoff``'s routing check
now passes.

Post-route swaps
----------------

The top keeps its detailed route whole, so its post-route stage only swaps
flavours, which moves no wire:

.. list-table:: Flow estimates on the extracted layout (setup at SS, hold at FF)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold paths under 0
   * - routed
     - -116.4 / -3,015.7
     - -31.4
     - 203
   * - 192 cells to SLVT (28 taken back for hold)
     - -116.7
     - -31.4
     -
   * - 361 cells to a slower flavour (10 taken back for setup)
     - -116.5 / -796.8
     - -30.2
     - 63

The swaps take most of the setup TNS, but neither worst path moves. The
setup path starts at the ``out_tready`` port (500 ps outside) and ends at
``rebuilt_ready[3]_reg`` beside lane 3, through eleven cells and a 114 ps
wire at the end, and that register's clock arrives 272.6 ps before the port
registers' mean::

    Startpoint: out_tready (input port clocked by clk)
    Endpoint: rebuilt_ready[3]_reg (rising edge-triggered flip-flop clocked by clk)
               345.0  114.4 1648.1 ^ rebuilt_ready[3]_reg/D (SDFHx1_ASAP7_75t_L)
                       369.9 1619.9   clock network delay (propagated)
                             -116.5   slack (VIOLATED)

The worst hold paths are scan paths from ``fb_data[57]_reg`` into
``u_bridge.u_response_fifo.storage``, where the capture clock is 130 ps later
than the launch. Their cells are already RVT, so only delay cells would fix
them, and those need a route.

Sign-off
--------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2394 s
    PASS  lvs          7 of 7 items passed, 785 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  routing      6 of 7 items passed, 1450 s
            fail pending/*: nothing fails under the pending row rohcd:routing: remove the row
    FAIL  ir           2 of 3 items passed, 1025 s
            fail pending/*: nothing fails under the pending row rohcd:ir: remove the row
    OPEN  slack        43 of 54 items passed, 443 s
            fail setup/func/SS: -0.11888 ns (at least 0), out_tready to rebuilt_ready[3]_reg/D; 29 of 16654 endpoints miss, by 0.8582 ns in all
            fail hold/func/FF: -0.032755 ns (at least 0), fb_data[57]_reg/QN to u_bridge.u_response_fifo.storage[0][0]_reg/SI; 122 of 16641 endpoints miss, by 0.8308 ns in all
    FAIL  sdc          26 of 30 items passed, 901 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 37 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    FAIL  gatesim      22 of 24 items passed, 502 s
            fail final/test=ir_row: fails from seed1, seed2, seed3, ones: BENCH FAIL
    SIGNOFF FAIL rohcd (not signed off): 19 passed; failed: gatesim, routing, ir, sdc; open: bench, coverage, mutants, slack, clocks, electrical

.. list-table:: Run 22 against run 26 in ``signoff``
   :header-rows: 1

   * - Item
     - Run 22
     - Run 26
   * - setup, func at SS
     - -401.3 ps, 203 endpoints, TNS -31.5 ns
     - -118.9 ps, 29 endpoints, TNS -858.2 ps
   * - hold, worst mode and corner
     - -181.8 ps (``scan_en``, shift at SS)
     - -32.8 ps (scan paths, FF), 127 endpoints in shift
   * - port registers from their mean
     - 238.4 ps at SS
     - 272.6 ps at SS, 38 of 1,378 over 62.5 ps
   * - clock-pin slew at TT
     - 140.3 ps on 32 pins
     - 115.5 ps on 60 pins
   * - slew and capacitance at SS
     - 589 and 25 pins over
     - 319 and 3 pins over (909.8 ps, 100.1 fF)
   * - IR drop
     - VSS 34.7%, VDD 1.52%
     - VSS 0.90%, VDD 1.55% (against 1.9%)
   * - routing markers
     - 1
     - 0
   * - power
     - 114.4 mW
     - 116.8 mW (estimate)

Two rows of ``signoff/pending`` had nothing left under them, because run 23's
floorplan mended both: the payload SRAMs' gap and the south strip's VSS rail.
They are removed. The sdc check asks for an external delay above 0 on every
budgeted port, so the test ports now get a nominal 100 ps in modes ``func``
and ``bist`` (b3d1d51). With that SDC, ``signoff run --only sdc,slack`` on the
same layout passes sdc (30 of 30) and reads the same slack. The ``ir_row`` failures in bench, coverage, mutants
and gate-level simulation belong to the RTL of 1a2455c, which the layout
carries; 0ca0845 mends them in RTL, and no netlist of it has been built.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-timing-flat``
     - func at SS: -130.7 ps setup at 69 endpoints, -15.1 ps hold at 1;
       func at FF: -40.0 ps hold at 695 endpoints; shift at SS: -15.1 ps
       hold at 1; shift at FF: -42.8 ps hold at 721 endpoints; bist as func;
       fails
   * - ``make check-clock-flat``
     - clk sinks 394.0 to 766.9 ps at SS (skew 372.9 ps), port registers'
       mean 666.7 ps, lane pins at 403.1 to 404.7 ps; fails
   * - ``make netlist-sim``
     - the final netlists shift through all 8 lane chains and all 40 top
       chains, and memory BIST passes on all 15 SRAMs (March C-, 2,688
       cycles); passes
   * - ``make ir-instances``
     - worst 1.21% at 1.25 times storm power (``u_lane2``, VSS), against 3%;
       passes
   * - ``make check-slvt``
     - lane 5.0%, top 1.7%; passes
   * - ``scripts/check_floorplan.py`` on the top
     - 101 items, none failed
   * - ``scripts/check_floorplan.py`` on the lane
     - 61.0% partition utilization; fails (pending row
       ``partition_utilization``)

Picture
-------

.. figure:: pictures/rohcd_final.png

   The routed top, supply grid hidden (``scripts/layout_picture.tcl``).

Next
----

The setup miss is the egress's ready path to lane 3 against an early clock,
and the hold misses are scan paths with 130 ps of skew, so both come from the
clock tree and would move with the rebuild that 0ca0845, ead4c7c and
b3d1d51 need. That rebuild must first solve run 27's crossing, since the
lane views now carry their slew limit.

Not done in this run
--------------------

No ECO with delay cells or clock buffers was tried on the routed top, so the
hold misses and the early clock of ``rebuilt_ready[3]_reg`` stand. The layout carries the RTL of 1a2455c, so
no netlist of the O3 fix has been simulated or signed off.
