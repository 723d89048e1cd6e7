# rohcd post-route patch settings

# Clock repeaters: every clock net sink over this slew at SS gets one, shared by the slow sinks within the group
# distance of the farthest and by the other loads near their centre. Sign-off limits the slew at clock pins to
# 60 ps at TT, which reads 5 to 10% under SS on the clock pins of run 32.
set patch_clock_slew 58.0
set patch_clock_group 20.0
set patch_clock_buffer BUFx12_ASAP7_75t_L

# Port registers: any whose late arrival at SS is more than the window before the mean is delayed by a chain of
# buffers of about the step each, to half the window; sign-off allows 62.5 ps either side on early arrivals, which
# are 0.95 / 1.05 of the late ones
set patch_port_window 50.0
set patch_port_step 24.0
set patch_port_buffer BUFx4_ASAP7_75t_L

# Resistance (kohm) and capacitance (fF) per um for the pi models of the new clock nets: the kit's M4 and M5
# figures (setRC.tcl), where the tree is routed
set patch_wire_res 0.02
set patch_wire_cap 0.18
# Input pin capacitance (fF) for those models: a register's clock pin is 0.4 to 0.5 fF, a clock buffer's input 1 to 2.5
set patch_pin_cap 1.0

# Hold margin at FF for the hold buffers: sign-off read the flow's estimate within 1.2 ps at FF in run 32, and the
# margin also covers the change of every net's parasitics when all nets are routed again (patch_reroute all). At 20
# ps, on run 42's post-route database, the repair put in 5,119 delay cells and ended at +12.4 ps (run 45's trial).
set patch_hold_margin 10

# Delay cells that the hold repair may use, which the kit's list of cells not to use otherwise bars: about 35 ps at
# FF into a register's pin for 1.4 times the area of a BUFx2, which gives about 13, so fewer cells for the margin
set patch_hold_delay_cells [lmap vt $vt_flavours {string cat HB*xp67_ASAP7_75t_ $vt}]

# Setup margin at SS that the hold buffers leave, in the flow's estimate
set patch_setup_margin 15

# Fill taken out round each changed cell, in um either side and in rows above and below, wider on each try that
# leaves a cell without a legal place, and the distance within
# which a neighbour's nets are routed again
set patch_fill_clearance {4.0 12.0 30.0}
set patch_fill_rows {2 8 30}
set patch_neighbour_distance 1.0

# The nets routed again: "changed" for the nets of the changed cells and their neighbours, with every other wire
# kept, or "all" for every signal net in its guides
set patch_reroute all

# Detailed routing
set patch_route_threads 12
set patch_droute_end_iter 30
