# rohcd scan shift mode

source /opt/signoff/sdc.tcl

# shift clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# test ports, south edge; chain 7 runs on ring_clk, and scan_en is timed here, so that its buffer tree meets the shift clock
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != 7} {
    lappend core_chains $chain
  }
}
set core_test_in [get_ports [concat scan_en scan_mode [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]]
set core_test_out [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
set_input_delay {*}$core_outside -max 2000 $core_test_in
set_input_delay {*}$core_outside -min 0 $core_test_in
set_output_delay {*}$core_outside -max 2000 $core_test_out
set_output_delay {*}$core_outside -min 0 $core_test_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# functional ports, at their functional budgets
set ingress_in [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tlast in_tvalid}]
set_input_delay {*}$core_outside -max 560 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 560 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]
set egress_out [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]
set_output_delay {*}$core_outside -max 500 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 500 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]
set feedback_out [get_ports {fb_data[*] fb_valid}]
set_output_delay {*}$core_outside -max 680 $feedback_out
set_output_delay {*}$core_outside -min 0 $feedback_out
set_input_delay {*}$core_outside -max 680 [get_ports fb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fb_ready]
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 3200 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 3200 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Bound the asynchronous core reset to one clk period into its synchronizers on both clocks, and skip hold, which a synchronizer makes moot
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Keep the functional bound on the crossings between the two shift clocks, which come from separate tester channels, and skip hold between them
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound scan_en into the ring chain's flops by one shift period, and not by the crossing bound above, because the tester
# holds it through the whole shift and changes it only between shift and capture (run 22)
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# Bound the ring reset's path into its clk synchronizer by its 3.2 ns outside budget and one clk period, because its input delay counts in the arrival
set_max_delay 4450 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
