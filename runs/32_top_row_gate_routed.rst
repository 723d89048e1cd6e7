=====================================================================
Run 32: the top with the row mux gate on the ready registers, routed
=====================================================================

Run 32 is ``make top-groute`` from synthesis with the RTL of 37c39be, in
which the row mux register's clock gate opens on either ready register
instead of the take (DR80), and the mended regions script and
``channel_snap`` of the same commit. It was built in a worktree of its own
at nice 19 beside run 31's detailed route, which was stopped in its second
pass once run 32's groute stage had ended. Its databases were then copied
into ``build`` (every stage key checked against 37c39be), and ``make
top-route``, ``make top-final`` and a full ``signoff run signoff/rohcd.toml
-j 14 --record`` followed. The lane views are the slew-limited ones of
run 31. The post-route stage then gained slew swaps (e23d022), and ``make
top-final`` and a second full sign-off ran on that layout.

Global route
------------

Run 31's worst path after its tree and at the end of its groute stage ran
from ``rebuilt_ready[3]_reg`` in the south strip up to the take in the north
strip, back down to the order FIFO's inverter in the south strip and up again
to the north row mux's clock gates::

    _19053_      INVx11    236.8   38.6    after rebuilt_ready[3]_reg
    _19055_      AOI22x1   170.3  334.5    the take
    _19056_      INVx4     248.8   26.7    beside u_row_north.u_order
    u_icg_split8 ICGx4     217.0  311.9    north row mux gate
                           -95.0   slack (VIOLATED)

With the gate on the ready registers the take drives only the order FIFO and
the valid flag:

.. list-table:: Stage estimates at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - Run 31, setup WNS / TNS (ps)
     - Run 32, setup WNS / TNS (ps)
   * - placement
     - -50.3 / -95.0
     - -51.8 / -51.8
   * - clock tree
     - -596.9 / -5,534.2
     - -77.4 / -77.9
   * - first global route
     - -191.8 / -10,419.5
     - -313.3 / -17,425.0
   * - repair on the global route, setup
     - -95.0 / -419.1
     - +5.0 / 0
   * - end of the stage, after hold repair
     - -95.0 / -520.2, hold +9.6
     - -5.0 / -5.0, hold +5.6
   * - cells, cell area
     - 47,915, 6,208 um2
     - 45,166, 5,998 um2

Run 32's worst path after the tree runs from lane 1's ``rebuilt_valid`` to
``rebuilt_ready[1]_reg`` (-77.4 ps), and at the end of the stage
``in_tready_reg`` is 5.0 ps short. No strip or channel overflows. The
central channel's fullest cut is 494 of 500 horizontal tracks at x = 47.3 um
(468 in run 31), and the clock channel's crossing 348 of 419 vertical tracks.

Detailed route
--------------

The route took 2 hours 31 minutes on 12 threads and ended clean in its
eighth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 21,216
     - 39
   * - 1
     - 4,305
     - 53
   * - 2
     - 3,172
     - 28
   * - 3
     - 225
     - 20
   * - 4
     - 16
     - 6
   * - 5, 6
     - 1, 1
     - 3
   * - 7
     - 0
     - 2

Post-route swaps
----------------

.. list-table:: Flow estimates on the extracted layout (setup at SS, hold at FF)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - routed
     - -29.8 / -65.5
     - -20.5
   * - 62 cells to SLVT (6 taken back for hold)
     - +17.4 / 0
     - -20.5
   * - 70 cells to a slower flavour in three rounds
     - +17.4 / 0
     - -6.9 on 7 paths

The seven hold paths left have no cell that a slower flavour could slow
further.

Post-route slew swaps
---------------------

The sign-off below found 240 pins over the 320 ps slew limit at SS, which
the flow's own count on its extraction matched exactly. Repair on the global
route had met the limit, and the routed wires' extra resistance and
capacitance took these pins over it, by up to 36%. The post-route stage now
swaps the driver of every such pin to the SLVT cell of the same footprint
(e23d022), which moves no wire. On run 32's route it swapped 133 drivers,
took none back for hold, and left setup at +17.4 ps and hold at -6.9 ps in
the flow's estimate. ``make top-final`` was run again with it, and
``signoff run --only electrical,slack,clocks`` (in a folder of its own) read:

.. list-table:: Slew misses in ``signoff`` before and after the swaps
   :header-rows: 1

   * - Corner
     - Pins over, 37c39be flow
     - Pins over, e23d022 flow
   * - SS
     - 240 (436.1 ps at ``_28325_/A1``)
     - 113 (422.5 ps at ``wire24411/A``)
   * - TT
     - 73
     - 55
   * - FF
     - 87
     - 71

A second full ``signoff run signoff/rohcd.toml -j 12 --record`` on the
swapped layout ends as the first did, in SIGNOFF OPEN with 26 checks passed
(DRC, LVS and routing included) and slack, clocks and electrical open, now
with the 113 pins. ``runs/signoff.csv`` holds this run's figures.

Slack and the clock checks read the same as before the swaps. Of the 113
pins, 15 are lane pins (``u_lane3/comp_valid`` at 417.2 ps). Their drivers are
SLVT already, so the rest need stronger drivers or repeaters, which move
wires.

Sign-off
--------

.. code-block:: text

    OPEN  electrical   10 of 19 items passed, 330 s
            fail slew/func/SS: 240 pins over; worst _28325_/A1 0.436 ns (at most 0.32), _28318_/A1 0.4275 ns (at most 0.32)
            fail slew/func/TT: 73 pins over; worst u_lane3/comp_valid 0.4166 ns (at most 0.32), wire24411/A 0.3958 ns (at most 0.32)
    OPEN  slack        48 of 54 items passed, 339 s
            fail hold/func/SS: -0.002089 ns (at least 0), u_row_north.mux_data[91]_reg/QN to u_row_north.header_data_n[91]_reg/D; 3 of 16605 endpoints miss, by 0.004476 ns in all
            fail hold/func/FF: -0.005781 ns (at least 0), u_bridge.u_response_fifo.reset_tail[1]_reg/QN to u_bridge.u_response_fifo.reset_tail[2]_reg/D; 16 of 16605 endpoints miss, by 0.03089 ns in all
    OPEN  clocks       15 of 24 items passed, 831 s
            fail port_skew/func/SS/clk: 0.15759 ns (at most 0.0625), rebuilt_ready[1]_reg/CLK at 0.4468, mean 0.6044; 10 of 1390 port registers over
            fail slew/func/TT: 146.01 ps (at most 60), row_limit[11]_reg/CLK; 25 of 7327 pins over
    PASS  sdc          30 of 30 items passed, 838 s
    PASS  lvs          7 of 7 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  gatesim      24 of 24 items passed, 531 s

Setup is met in every mode and corner: +5.1 ps at SS in ``func``, from the
``in_tkeep[1]`` port into ``u_ingress_input.skid_count[0]_reg``. The
``sdc`` check, which failed on the scan inputs' budgets in run 26, and
``gatesim``, which failed on ``ir_row``, pass.

.. list-table:: Run 26 against run 32 in ``signoff``
   :header-rows: 1

   * - Item
     - Run 26
     - Run 32
   * - setup, func at SS
     - -118.9 ps, 29 endpoints
     - +5.1 ps
   * - hold, worst mode and corner
     - -32.8 ps at FF, 122 endpoints in func
     - -5.8 ps at FF, 16 endpoints; -2.1 ps at SS, 3 endpoints
   * - port registers from their mean
     - 272.6 ps at SS, 38 of 1,378 over 62.5 ps
     - 157.6 ps at SS, 10 of 1,390
   * - clock-pin slew at TT
     - 115.5 ps on 60 pins
     - 146.0 ps on 25 pins
   * - slew and capacitance at SS
     - 319 and 3 pins over (909.8 ps), on lane views without a pin limit
     - 240 and 0 pins over (436.1 ps), on the slew-limited views

.. figure:: pictures/rohcd_run32_final.png
   :width: 90%

   Run 32 routed, supply grid hidden (``scripts/layout_picture.tcl``).

Project checks
--------------

On the same layouts (before the slew swaps unless noted):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/timing_flat.tcl``
     - FAIL: func setup met at SS; hold -8.4 ps at SS (4 endpoints) and
       -35.6 ps at FF (535, from the ``scan_in`` ports into the top's
       registers); shift -81.0 ps setup at SS on 106 endpoints, from
       ``scan_en`` into ``u_lane3`` (DR88)
   * - ``scripts/clock_flat.tcl``
     - FAIL: clk sinks 408.9 to 674.6 ps at SS (mean 561.3 ps, skew
       265.8 ps), port registers' mean 599.6 ps, lanes' sinks 141.8 to
       280.1 ps after their pins
   * - ``make ir-instances``
     - PASS: at most 1.18% at 1.25 times storm power (``u_lane2``, VDD)
   * - ``scripts/check_floorplan.py rohcd``
     - PASS, 114 items, the regions included
   * - ``scripts/slvt_share.py rohcd``
     - PASS, 1.6% (1.9% after the slew swaps)
   * - ``make netlist-sim``
     - PASS: 8 lane chains, 40 top chains, BIST on all 15 SRAMs
   * - ``scripts/xcheck.sh``, bump map check
     - PASS

In shift mode the top's ``scan_en`` reaches ``u_lane3``'s pin 5.2 ns after
the port, through a chain of about fifty BUFx5 repeaters that slew repair
built along one route. ``signoff`` holds ``scan_en`` by case analysis in its
modes, so only the flat session times the path.

Not done in this run
--------------------

The hold misses need delay cells, and the top keeps its route whole, so the
post-route stage cannot mend them: no ECO with a detailed route was run. The
113 slew misses left after the swaps and the ``scan_en`` chain (DR88) need
new cells too. The flat scripts were not run again on the swapped layout.
