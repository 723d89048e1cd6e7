=========================
rohcd integration notes
=========================

rohcd is a hardened block of about 110,000 cells and 15 SRAMs, built as a top
level with four lane partitions in ASAP7. It sits between the deciphering
block (west), the tunneling block (east) and the downlink compressor (north),
and the chip carries eight of them. This note lists what you need to place,
clock, power and connect one instance. The behaviour at the ports is given in
the interface description, and the design and its derivations in the
specification.

Outline and pins
================

The outline is rectangular, 322.33 x 343.17 um as built in run 30 with a 10 um
clock channel (318.33 x 343.17 um up to run 29; the lanes are 102.168 x 129.6 um).
It is fixed by the RTL freeze declared on the RTL of 37c39be, and
the LEF delivered with each release is the reference. The block routes signals on M1
to M7, and M8 and M9 carry only its power grid, so your routes must not cross
the block on M1 to M9.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Ports
     - Connects to
   * - west, from 40 to 100 um, evenly spaced
     - ``in_*``
     - deciphering block
   * - east
     - ``out_*``
     - tunneling block
   * - north
     - ``fb_*``, ``ring_*``
     - downlink compressor, register ring controller
   * - south
     - ``scan_*``, ``clk``, ``rst_n``
     - test controller, clock tree, reset

``clk`` and ``rst_n`` sit on the south edge at x = 133.212 um and 134.172 um,
below the block's clock trunk.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.25 ns
     - core clock in modes ``func`` and ``bist``
   * - ``ring_clk``
     - 8.0 ns
     - asynchronous to ``clk``, no phase relation needed
   * - both
     - 10 ns
     - scan shift clock in mode ``shift``, from the tester

The clock plan targets an insertion delay of 500 to 600 ps from the block's
clock port to every flop and SRAM, flat across the hierarchy, with the port
registers at 560 to 600 ps and at most 100 ps of skew. These are targets. The
routed block's measured insertion and skew are in the targets table of the
README, with the run that measured them. When you balance the chip's tree,
treat the block's ``clk`` port as a leaf with 600 ps of insertion delay, like
its neighbours, and check the boundary paths against the measured figures
where they depart from the targets. The ``ring_clk`` tree is short, and the
ring ports' 3.2 ns budgets leave room for the difference.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside the block, on assertion and on release, by 3 flops
in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - 40 ``clk`` cycles (50 ns)
     - clears every packet, context, counter and configuration register.
       Ring frames are refused with op 11 meanwhile, and frames in flight
       in the bridge are lost without an answer.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (64 ns)
     - clears the ring interface only. Traffic, contexts and registers are
       kept, and frames in flight on the ring are lost without an answer.

You may apply the resets in either order or together. Both clocks must run
while their reset is low, and ``clk`` must run during a ring reset, because
part of the bridge clears on ``clk``. Hold ``rst_n`` low while ``clk`` starts.
A core reset in the middle of traffic cuts the output packet in progress, so
the tunneling block must take ``out_tuser[10]`` (first beat) as the start of a
packet.

Port timing budgets
===================

The external delays below are the specification's limits. They apply in both
directions, to every port of the interface, ready signals included, and count
from the mean clock arrival at the block's port registers, not from the clock
port. Minimum delays are 0 ps from that mean. Every port is modelled with a
``BUFx2_ASAP7_75t_L`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Clock
     - External delay
     - Mode
   * - ingress ``in_*``
     - ``clk``
     - 560 ps
     - ``func``, ``bist``
   * - egress ``out_*``
     - ``clk``
     - 500 ps
     - ``func``, ``bist``
   * - feedback ``fb_*``
     - ``clk``
     - 680 ps
     - ``func``, ``bist``
   * - ring ``ring_*``
     - ``ring_clk``
     - 3.2 ns
     - ``func``, ``bist``
   * - test ``scan_*``
     - shift clock
     - 2.0 ns
     - ``shift``

In modes ``func`` and ``bist`` the test ports carry no data, since
``scan_en`` is held at 0. The constraints time them there with a nominal
100 ps external delay, only so that every chain end stays a timed endpoint. A lane's chains reach these ports through wires alone.

The feedback budget is the longest because the downlink compressor is across
the die. Every functional port is registered inside the block next to its pin,
except the ready inputs ``out_tready`` and ``fb_ready``, which reach the
egress's and the feedback builder's decisions in the cycle in which they arrive.
``ring_in_*`` is sampled on ``ring_clk`` only, and the ring frame format and
spacing are in the interface description.

Power entry
===========

VDD and VSS bumps alternate in both directions at a 50 um pitch over the whole
block. The grid is designed for bump centres at 27 + 50k um from the block's
lower-left corner in x and y, with a VDD bump at the south-west position, 25
bumps in all. If the chip's bump array falls elsewhere on the block, the
grid and its IR analysis must be run again. Each bump lands on the block's M9
straps of its net. The block has no supply pins below M9 for you to connect.

The block's static IR drop is at most 3% per rail at 1.25 times its
repair-storm power, measured from its bumps and shared between the top and
the lanes. The drop in the package and bumps is not included. The SRAM power
in that figure uses the fixed estimates of 4.0 mW per 256x256, 2.2 mW per
256x128, 1.2 mW per 256x64 and 0.9 mW for the 64x64 macro.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Use
   * - ``func``
     - 0, 0
     - normal operation
   * - ``shift``
     - 1, 1
     - scan shift at 10 ns on ``clk`` and ``ring_clk``, capture with
       ``scan_en`` = 0
   * - ``bist``
     - 0, 0
     - memory BIST of all 15 SRAMs at 800 MHz, started and read through the
       register ring

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains 0 to 6 hold the top's ``clk`` flops, chain 7 its ``ring_clk`` flops,
and chains 8 + 8n to 15 + 8n lane n. The chain lengths come from scan
insertion and are listed with each release. Keep ``rst_n`` and ``ring_rst_n``
high while you shift, so that the reset synchronizers, which are not on the
chains, settle within 3 shift cycles. BIST is started by the sequence in the
interface description and needs the block idle.

Hand-off views
==============

Each release contains these views, built by the repository's Makefile from a
clean checkout, for the top ``rohcd`` and for the partition ``rohcd_lane``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - final layout, the lanes included in the top's GDS
   * - LEF
     - abstract with pins, obstructions and the supply straps
   * - Liberty
     - timing model at SS (0.63 V, 100 C) and FF, one file per corner
   * - netlist
     - final Verilog netlist after scan insertion and ECOs
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``bist``)

The ASAP7 SRAM macros have abstract, typical-only models. Every figure that
rests on them, such as the timing of SRAM paths, the SRAM power, and the IR
drop that the SRAM currents cause, is an estimate, and the reports mark it so.

Register ring on the chip
=========================

A ring frame addresses nodes inside one block and carries no block number.
Each of the chip's eight blocks therefore needs its own ring segment from the
ring controller, and two blocks must not be chained on one segment.
