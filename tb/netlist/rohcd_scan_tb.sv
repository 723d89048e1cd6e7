// Scan shift bench of a level's netlist
`timescale 1ns/1ps

module rohcd_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int cycles;
  longint unsigned seed;
  string response_path;
  int response;

  // Hold every functional input quiet, both resets released and the scan enable high. The enable is
  // a constant, so that Verilator drops the functional cones in front of the flops.
`ifdef SCAN_TOP
  rohcd dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_tdata(256'd0),
    .in_tkeep(32'd0),
    .in_tuser(16'd0),
    .in_tlast(1'b0),
    .in_tvalid(1'b0),
    .in_tready(),
    .out_tdata(),
    .out_tkeep(),
    .out_tuser(),
    .out_tlast(),
    .out_tvalid(),
    .out_tready(1'b1),
    .fb_data(),
    .fb_valid(),
    .fb_ready(1'b1),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rohcd_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .comp_valid(1'b0),
    .comp_ready(),
    .comp_first(1'b0),
    .comp_more(1'b0),
    .comp_data(256'd0),
    .comp_len(6'd0),
    .comp_context(8'd0),
    .comp_packet_len(16'd0),
    .comp_crc_seed(8'd0),
    .rebuilt_valid(),
    .rebuilt_ready(1'b1),
    .rebuilt_data(),
    .rebuilt_len(),
    .rebuilt_strip(),
    .rebuilt_status(),
    .feedback_valid(),
    .feedback_ready(1'b1),
    .feedback_data(),
    .reg_in_valid(1'b0),
    .reg_in_data(16'd0),
    .reg_out_valid(),
    .reg_out_data(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Draw the next scan input word from a xorshift generator
  function automatic logic [CHAINS-1:0] next_word();
    logic [CHAINS-1:0] word;
    word = '0;
    for (int part = 0; part < CHAINS; part += 32) begin
      seed ^= seed << 13;
      seed ^= seed >> 7;
      seed ^= seed << 17;
      word = (word << 32) | CHAINS'(seed[31:0]);
    end
    return word;
  endfunction

  // Shift at 10 ns. The input changes 1 ns after the falling edge and the output is sampled
  // 1 ns before the rising edge, while a lockup latch at the chain's end is open.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("response=%s", response_path)) begin
      $display("scan bench: FAIL +cycles and +response are needed");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd88172645463325252;
    end
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $display("scan bench: FAIL cannot write %s", response_path);
      $fatal(1);
    end
    $display("scan bench: %0d chains, %0d shift cycles", CHAINS, cycles);
    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = next_word();
      #3;
      $fwrite(response, "%h %h\n", scan_in, scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan bench: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(response);
    $display("scan bench: done");
    $finish;
  end

endmodule
