# rohcd settings

# synthesis
set clock_period 1250
set macros {fakeram7_256x256 fakeregfile_64x64}
set blocks {rohcd_lane}
set keep_units {}
set mapping_flavours {L R}

# floorplan
set west_strip 28.0
set east_strip 80.0
set north_strip 32.0
set south_strip 40.0
set central_channel 12.0
set ingress_pin_bottom 40.0
set ingress_pin_top 100.0
set mux_region_top 38.0
# The clock channel's crossing with the central channel is where the window's repeaters and the clock arms change
# direction. At 6 um its vertical tracks there were 232 of 239 used in the global route of run 28, and with the
# lanes' pin slew limit (runs 27 and 29) the header nets and the clock arms into the west strip detoured round the
# lanes. 10 um gives the crossing two thirds more vertical tracks, within the 12 um limit on channels.
set clock_channel 10.0
# rows of the clock channel on either side of the central channel, for the lane pin buffers and header repeaters
set clock_channel_window 24.0
set core_margin 1.08
set macro_halo 2.0
set macro_side_halo 1.0
set row_halo 0.54
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 8.64
set m8_width 2.0
set m8_pitch 8.0
set m9_width 2.0
set m9_pitch 8.0

# placement
set place_density 0.45
set max_routing_layer M7
set setup_margin 0
set routing_adjustment 0.25

# Buffer the header bus for slew alone, since the central channel has no rows for length repeaters, and let
# legalization carry the buffers that land in the channel out to the clock channel
set max_wire_length 400
set legalize_displacement {100 100}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10

# scan: chains 0 to 6 on clk, chain 7 on ring_clk; the lanes bring their own chains
set chain_clocks [concat [lrepeat 7 clk] ring_clk]
set async_inputs {rst_n ring_rst_n}
set block_chains {u_lane0 8 u_lane1 16 u_lane2 24 u_lane3 32}
