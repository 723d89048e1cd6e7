// Memory BIST bench of the top netlist
`timescale 1ns/1ps

module rohcd_bist_tb;

  localparam real CLK_HALF = 0.625;
  localparam real RING_HALF = 4.0;
  localparam real RING_PHASE = 2.9;
  localparam int CORE_RESET_CYCLES = 60;
  localparam int RING_RESET_CYCLES = 10;
  localparam int ANSWER_CYCLES = 24;
  localparam int BIST_CYCLES = 2562;
  localparam int BIST_MARGIN = 1200;
  localparam int POLLS = 60;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_REFUSED = 2'b11;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [15:0] TOP_ID = 16'h52C0;
  localparam logic [15:0] LANE_ID = 16'h52C1;
  localparam logic [15:0] CONTROL_HOLD = 16'h0001;
  localparam logic [15:0] CONTROL_BIST = 16'h0002;
  localparam int STATUS_HELD = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_REFUSED = 3;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire in_tready;
  wire out_tvalid;
  wire fb_valid;

  longint cycle = 0;
  int errors = 0;

  // Keep the streams idle with the outputs ready, and scan off
  rohcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(256'd0),
    .in_tkeep(32'd0),
    .in_tuser(16'd0),
    .in_tlast(1'b0),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .out_tdata(),
    .out_tkeep(),
    .out_tuser(),
    .out_tlast(),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .fb_data(),
    .fb_valid(fb_valid),
    .fb_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(40'd0),
    .scan_out()
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("bist: FAIL [%0d] %s", cycle, message);
  endfunction

  // Send one frame and wait for its answer, driving on the falling ring edge
  task automatic ring_access(input logic [1:0] op, input logic [2:0] node, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] answer);
    logic [15:0] beat0;
    logic [15:0] returned;
    int waited;
    beat0 = {op, node, 3'b000, address};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = beat0;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!ring_out_valid && waited <= ANSWER_CYCLES + 4) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_out_valid) begin
      fail($sformatf("no answer to frame %h %h", beat0, data));
      answer = 'x;
      return;
    end
    returned = ring_out_data;
    @(negedge ring_clk);
    answer = ring_out_data;
    if (!ring_out_valid) begin
      fail($sformatf("answer to frame %h %h has one beat", beat0, data));
    end else if (returned[15:14] == OP_REFUSED) begin
      fail($sformatf("frame %h %h refused", beat0, data));
    end else if (returned != beat0) begin
      fail($sformatf("frame %h %h answered with beat 0 %h", beat0, data, returned));
    end
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic read_register(input logic [2:0] node, input logic [7:0] address, output logic [15:0] value);
    ring_access(OP_READ, node, address, 16'h0000, value);
  endtask

  task automatic write_register(input logic [2:0] node, input logic [7:0] address, input logic [15:0] value);
    logic [15:0] answer;
    ring_access(OP_WRITE, node, address, value, answer);
  endtask

  // Read a status register until the given bit is set, or fail after the allowed reads
  task automatic wait_status(input logic [2:0] node, input int status_bit, input string what,
                             output logic [15:0] value);
    int polls;
    polls = 0;
    read_register(node, REG_STATUS, value);
    while (value[status_bit] !== 1'b1 && polls < POLLS && errors == 0) begin
      read_register(node, REG_STATUS, value);
      polls++;
    end
    if (value[status_bit] !== 1'b1) begin
      fail($sformatf("%s not seen after %0d status reads (status %h)", what, polls + 1, value));
    end
  endtask

  // Report the pass and fail bits of one engine's three SRAMs
  task automatic check_result(input string level, input logic [15:0] status, input string names [3]);
    for (int memory = 0; memory < 3; memory++) begin
      logic pass;
      logic failed;
      pass = status[4 + memory];
      failed = status[8 + memory];
      if (pass === 1'b1 && failed === 1'b0) begin
        $display("bist: %s %s SRAM passes", level, names[memory]);
      end else if (failed === 1'b1) begin
        fail($sformatf("%s %s SRAM fails (pass %b, fail %b)", level, names[memory], pass, failed));
      end else begin
        fail($sformatf("%s %s SRAM has no result (pass %b, fail %b)", level, names[memory], pass, failed));
      end
    end
    if (status[STATUS_REFUSED] !== 1'b0) begin
      fail($sformatf("%s reports the start refused (status %h)", level, status));
    end
  endtask

  initial begin
    logic [15:0] value;
    longint started;
    longint finished;
    string top_names [3];
    string lane_names [3];
    top_names = '{"payload 0", "payload 1", "tag FIFO"};
    lane_names = '{"static", "current", "older"};
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Hold both resets past their minimum lengths, then let the ring settle
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    $display("bist: resets released at cycle %0d", cycle);

    // Read every node's identifier, so that the chain is known to pass through all five
    read_register(3'd0, REG_ID, value);
    if (value !== TOP_ID) begin
      fail($sformatf("top id reads %h, not %h", value, TOP_ID));
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_register(3'(lane + 1), REG_ID, value);
      if (value !== LANE_ID) begin
        fail($sformatf("lane %0d id reads %h, not %h", lane, value, LANE_ID));
      end
    end
    $display("bist: ring answers from the top and the four lanes");

    // Set the hold, wait for held, and start
    write_register(3'd0, REG_CONTROL, CONTROL_HOLD);
    wait_status(3'd0, STATUS_HELD, "held", value);
    $display("bist: block held at cycle %0d, starting BIST", cycle);
    started = cycle;
    write_register(3'd0, REG_CONTROL, CONTROL_HOLD | CONTROL_BIST);
    read_register(3'd0, REG_STATUS, value);
    if (value[STATUS_REFUSED] !== 1'b0 || value[STATUS_RUNNING] !== 1'b1) begin
      fail($sformatf("BIST start not accepted (status %h)", value));
    end
    if (in_tready !== 1'b0 || out_tvalid !== 1'b0 || fb_valid !== 1'b0) begin
      fail("a stream port is open while BIST runs");
    end

    // Wait for every engine and read each SRAM's result
    wait_status(3'd0, STATUS_DONE, "top BIST done", value);
    finished = cycle;
    $display("bist: top done seen %0d cycles after the start", finished - started);
    if (finished - started < BIST_CYCLES) begin
      fail($sformatf("top done after %0d cycles, before a March C- run of %0d", finished - started, BIST_CYCLES));
    end
    if (finished - started > BIST_CYCLES + BIST_MARGIN) begin
      fail($sformatf("top done seen only %0d cycles after the start", finished - started));
    end
    check_result("top", value, top_names);
    for (int lane = 0; lane < 4; lane++) begin
      wait_status(3'(lane + 1), STATUS_DONE, $sformatf("lane %0d BIST done", lane), value);
      check_result($sformatf("lane %0d", lane), value, lane_names);
    end

    if (errors == 0) begin
      $display("bist: PASS all 15 SRAMs pass March C- in %0d cycles", finished - started);
    end else begin
      $display("bist: FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("bist: FAIL the bench timed out at cycle %0d", cycle);
    $finish;
  end

endmodule
