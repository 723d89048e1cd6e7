// Row bus whose mux gate opens in every cycle outside reset: git show 37c39be:rtl/top/rohcd_row_bus.sv | sed 's/enable(rebuilt_ready\[0\] || rebuilt_ready\[1\])/enable(!rst)/'
// Rebuilt-header row bus of two lanes
module rohcd_row_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         order_push,
  input  logic         order_column,
  output logic         order_full,
  input  logic [1:0]   rebuilt_valid,
  output logic [1:0]   rebuilt_ready,
  input  logic [639:0] rebuilt_data,
  input  logic [11:0]  rebuilt_len,
  input  logic [11:0]  rebuilt_strip,
  input  logic [3:0]   rebuilt_status,
  output logic         header_valid,
  output logic [319:0] header_data,
  output logic [1:0]   header_status,
  output logic         header_rl40,
  output logic [6:0]   header_excess,
  output logic [11:0]  header_digits,
  output logic [6:0]   header_limit,
  input  logic         header_release,
  output logic         next_within_strip,
  output logic         empty
);

  logic         reset_all;
  logic         order_next_valid;
  logic         order_next_column;
  logic         order_empty;
  logic         take;
  logic         mux_valid;
  logic [319:0] mux_data;
  logic [5:0]   mux_len;
  logic [5:0]   mux_strip;
  logic [1:0]   mux_status;
  logic         mux_within_strip;
  logic         mux_clk;
  logic         mux_valid_next;
  logic         move;
  logic         strip_clk;
  logic         header_valid_next;
  logic [319:0] header_data_n;
  logic [6:0]   excess;
  logic [5:0]   offset;
  logic [1:0]   digit3;
  logic [1:0]   digit2;
  logic [1:0]   digit1;
  logic [1:0]   digit0;
  logic [5:0]   rest3;
  logic [5:0]   rest2;

  assign reset_all = rst || clear;

  // Arrival order of the row's headers
  rohcd_order_fifo #(
    .DEPTH(16)
  ) u_order (
    .clk(clk),
    .rst(reset_all),
    .push(order_push),
    .push_column(order_column),
    .pop(take),
    .next_valid(order_next_valid),
    .next_column(order_next_column),
    .full(order_full),
    .empty(order_empty)
  );

  // Take a record only from the lane that the order names; its ready was set a cycle ahead
  // and is high for that lane alone, so it also selects the lane
  assign take = (rebuilt_valid[0] && rebuilt_ready[0]) || (rebuilt_valid[1] && rebuilt_ready[1]);

  // Row mux register
  // Its clock gate opens on either ready, a register, and not on the take, which would add the lanes'
  // valid outputs and the take's fanout in front of the gate's early clock. A ready lane's record is
  // masked in and stored; with no valid, the load is unused, since a ready cycle always finds the mux
  // register empty or moving to the strip register (ready is high only where the mux or the strip
  // register is free in that cycle), and mux_valid stays low unless the take sets it.
  rohcd_clock_gate u_mux_gate (
    .clk(clk),
    .enable(!rst),
    .test_enable(scan_en),
    .gated_clk(mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_data <= (rebuilt_data[319:0] & {320{rebuilt_ready[0]}}) | (rebuilt_data[639:320] & {320{rebuilt_ready[1]}});
    mux_len <= (rebuilt_len[5:0] & {6{rebuilt_ready[0]}}) | (rebuilt_len[11:6] & {6{rebuilt_ready[1]}});
    mux_strip <= (rebuilt_strip[5:0] & {6{rebuilt_ready[0]}}) | (rebuilt_strip[11:6] & {6{rebuilt_ready[1]}});
    mux_status <= (rebuilt_status[1:0] & {2{rebuilt_ready[0]}}) | (rebuilt_status[3:2] & {2{rebuilt_ready[1]}});
    mux_within_strip <= (rebuilt_ready[0] && rebuilt_len[5:0] <= rebuilt_strip[5:0]) ||
                        (rebuilt_ready[1] && rebuilt_len[11:6] <= rebuilt_strip[11:6]);
  end

  // Flag a waiting record that starts one line on, so that the egress can skip that line while the
  // strip register still holds the record before it
  assign next_within_strip = mux_valid && mux_within_strip && !mux_status[1];

  // Second strip register, which is the row's header at the egress
  assign move = mux_valid && (!header_valid || header_release);
  assign mux_valid_next = take || (mux_valid && !move);
  assign header_valid_next = move || (header_valid && !header_release);

  rohcd_clock_gate u_strip_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(strip_clk)
  );

  // Precompute the join's byte offset (stripped bytes less rebuilt length) as one-hot base-3 digits,
  // and the longest body whose output fits in one beat
  assign excess = {1'b0, mux_len} - {1'b0, mux_strip};
  assign offset = 6'(-excess);

  always_comb begin
    digit3 = offset >= 6'd54 ? 2'd2 : (offset >= 6'd27 ? 2'd1 : 2'd0);
    rest3 = offset - 6'(27 * digit3);
    digit2 = rest3 >= 6'd18 ? 2'd2 : (rest3 >= 6'd9 ? 2'd1 : 2'd0);
    rest2 = rest3 - 6'(9 * digit2);
    digit1 = rest2 >= 6'd6 ? 2'd2 : (rest2 >= 6'd3 ? 2'd1 : 2'd0);
    digit0 = 2'(rest2 - 6'(3 * digit1));
  end

  // Keep the second copy of the header inverted, which needs no inverters behind the
  // inverted-output ASAP7 flops of the first
  always_ff @(posedge strip_clk) begin
    header_data_n <= ~mux_data;
    header_status <= mux_status;
    header_rl40 <= mux_len == 6'd40;
    header_excess <= excess;
    header_limit <= 7'd64 - excess;
    header_digits <= {3'b001 << digit3, 3'b001 << digit2, 3'b001 << digit1, 3'b001 << digit0};
  end

  assign header_data = ~header_data_n;

  always_ff @(posedge clk) begin
    if (reset_all) begin
      mux_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      mux_valid <= mux_valid_next;
      header_valid <= header_valid_next;
    end
  end

  // Ready for the next cycle: a free row register and that lane at the head of the order
  always_ff @(posedge clk) begin
    if (reset_all) begin
      rebuilt_ready <= 2'b00;
    end else begin
      rebuilt_ready[0] <= (!mux_valid_next || !header_valid_next) && order_next_valid && !order_next_column;
      rebuilt_ready[1] <= (!mux_valid_next || !header_valid_next) && order_next_valid && order_next_column;
    end
  end

  assign empty = order_empty && !mux_valid && !header_valid;

endmodule
