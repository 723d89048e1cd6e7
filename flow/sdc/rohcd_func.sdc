# rohcd functional mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold shift off, because the functional mode never loads the chains
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the payload and tag SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ingress, west edge
set ingress_in [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tlast in_tvalid}]
set_input_delay {*}$core_outside -max 560 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 560 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# egress, east edge
set egress_out [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]
set_output_delay {*}$core_outside -max 500 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 500 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# feedback to the downlink compressor, north edge
set feedback_out [get_ports {fb_data[*] fb_valid}]
set_output_delay {*}$core_outside -max 680 $feedback_out
set_output_delay {*}$core_outside -min 0 $feedback_out
set_input_delay {*}$core_outside -max 680 [get_ports fb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fb_ready]

# register ring, north edge
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 3200 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 3200 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Bound the asynchronous core reset to one clk period into its synchronizers on both clocks, and skip hold, which a synchronizer makes moot
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the crossings between clk and ring_clk to one clk period, so that every bit of a word held by the bridge's handshake lands before its synchronized request, and skip hold between the unrelated clocks
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the ring reset's path into its clk synchronizer by its 3.2 ns outside budget and one clk period, because its input delay counts in the arrival
set_max_delay 4450 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

# test ports, south edge; chain 7 runs on ring_clk
# The test ports carry no data in modes func and bist, where scan_en is held at 0, and their budgets are those of
# mode shift. Here they get a nominal 100 ps outside, only so that every chain end stays a timed endpoint, since
# sign-off asks for an external delay above 0. A lane's chains join these ports through wires alone, over up to
# 373 um from lane 3, which a functional budget cannot serve.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != 7} {
    lappend core_chains $chain
  }
}
set core_scan_in [get_ports [concat scan_mode [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 3200 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 3200 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
