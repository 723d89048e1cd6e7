// Row bus clock-gate miter
module rowbus_gate_miter #(
  parameter bit SCAN_FREE = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         order_push,
  input  logic         order_column,
  input  logic [1:0]   rebuilt_valid,
  input  logic [639:0] rebuilt_data,
  input  logic [11:0]  rebuilt_len,
  input  logic [11:0]  rebuilt_strip,
  input  logic [3:0]   rebuilt_status,
  input  logic         header_release
);

  logic         reset_done = 1'b0;
  logic         empty_load_seen = 1'b0;
  logic         old_order_full;
  logic         new_order_full;
  logic [1:0]   old_rebuilt_ready;
  logic [1:0]   new_rebuilt_ready;
  logic         old_header_valid;
  logic         new_header_valid;
  logic [319:0] old_header_data;
  logic [319:0] new_header_data;
  logic [1:0]   old_header_status;
  logic [1:0]   new_header_status;
  logic         old_header_rl40;
  logic         new_header_rl40;
  logic [6:0]   old_header_excess;
  logic [6:0]   new_header_excess;
  logic [11:0]  old_header_digits;
  logic [11:0]  new_header_digits;
  logic [6:0]   old_header_limit;
  logic [6:0]   new_header_limit;
  logic         old_next_within_strip;
  logic         new_next_within_strip;
  logic         old_empty;
  logic         new_empty;

  // Hold reset until the first rising edge has taken it
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      assume (rst);
    end
  end

  // Keep scan_en low in the functional variant
  always_comb begin
    if (!SCAN_FREE) begin
      assume (!scan_en);
    end
  end

  // Two copies on the same inputs
  rohcd_row_bus_old u_old (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .order_push(order_push),
    .order_column(order_column),
    .order_full(old_order_full),
    .rebuilt_valid(rebuilt_valid),
    .rebuilt_ready(old_rebuilt_ready),
    .rebuilt_data(rebuilt_data),
    .rebuilt_len(rebuilt_len),
    .rebuilt_strip(rebuilt_strip),
    .rebuilt_status(rebuilt_status),
    .header_valid(old_header_valid),
    .header_data(old_header_data),
    .header_status(old_header_status),
    .header_rl40(old_header_rl40),
    .header_excess(old_header_excess),
    .header_digits(old_header_digits),
    .header_limit(old_header_limit),
    .header_release(header_release),
    .next_within_strip(old_next_within_strip),
    .empty(old_empty)
  );

  rohcd_row_bus u_new (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .order_push(order_push),
    .order_column(order_column),
    .order_full(new_order_full),
    .rebuilt_valid(rebuilt_valid),
    .rebuilt_ready(new_rebuilt_ready),
    .rebuilt_data(rebuilt_data),
    .rebuilt_len(rebuilt_len),
    .rebuilt_strip(rebuilt_strip),
    .rebuilt_status(rebuilt_status),
    .header_valid(new_header_valid),
    .header_data(new_header_data),
    .header_status(new_header_status),
    .header_rl40(new_header_rl40),
    .header_excess(new_header_excess),
    .header_digits(new_header_digits),
    .header_limit(new_header_limit),
    .header_release(header_release),
    .next_within_strip(new_next_within_strip),
    .empty(new_empty)
  );

  // Start both copies from one power-up state of every flop
  always_comb begin
    if (!reset_done) begin
      assume (u_old.rebuilt_ready == u_new.rebuilt_ready);
      assume (u_old.mux_valid == u_new.mux_valid);
      assume (u_old.header_valid == u_new.header_valid);
      assume (u_old.mux_data == u_new.mux_data);
      assume (u_old.mux_len == u_new.mux_len);
      assume (u_old.mux_strip == u_new.mux_strip);
      assume (u_old.mux_status == u_new.mux_status);
      assume (u_old.mux_within_strip == u_new.mux_within_strip);
      assume (u_old.header_data_n == u_new.header_data_n);
      assume (u_old.header_status == u_new.header_status);
      assume (u_old.header_rl40 == u_new.header_rl40);
      assume (u_old.header_excess == u_new.header_excess);
      assume (u_old.header_limit == u_new.header_limit);
      assume (u_old.header_digits == u_new.header_digits);
      assume (u_old.u_order.column == u_new.u_order.column);
      assume (u_old.u_order.write_pointer == u_new.u_order.write_pointer);
      assume (u_old.u_order.read_pointer == u_new.u_order.read_pointer);
      assume (u_old.u_order.count == u_new.u_order.count);
      assume (u_old.u_order.full == u_new.u_order.full);
    end
  end

  // Compare every output in every step after reset. A high scan_en opens the strip register's gate
  // while the mux register is empty, and that empty register's content is what the change alters, so
  // the scan variant compares only the control outputs.
  always_comb begin
    if (reset_done) begin
      assert (old_order_full == new_order_full);
      assert (old_rebuilt_ready == new_rebuilt_ready);
      assert (old_header_valid == new_header_valid);
      assert (old_next_within_strip == new_next_within_strip);
      assert (old_empty == new_empty);
      if (!SCAN_FREE) begin
        assert (old_header_data == new_header_data);
        assert (old_header_status == new_header_status);
        assert (old_header_rl40 == new_header_rl40);
        assert (old_header_excess == new_header_excess);
        assert (old_header_digits == new_header_digits);
        assert (old_header_limit == new_header_limit);
      end
    end
  end

  // Invariants for the induction. The mux registers may differ only while they hold no record, and a
  // ready lane never meets a mux register that is full and cannot move on.
  always_comb begin
    if (reset_done) begin
      assert (u_old.mux_valid == u_new.mux_valid);
      assert (u_old.u_order.column == u_new.u_order.column);
      assert (u_old.u_order.write_pointer == u_new.u_order.write_pointer);
      assert (u_old.u_order.read_pointer == u_new.u_order.read_pointer);
      assert (u_old.u_order.count == u_new.u_order.count);
      assert (!u_new.mux_valid || u_old.mux_data == u_new.mux_data);
      assert (!u_new.mux_valid || u_old.mux_len == u_new.mux_len);
      assert (!u_new.mux_valid || u_old.mux_strip == u_new.mux_strip);
      assert (!u_new.mux_valid || u_old.mux_status == u_new.mux_status);
      assert (!u_new.mux_valid || u_old.mux_within_strip == u_new.mux_within_strip);
      assert (u_new.rebuilt_ready == 2'b00 || !u_new.mux_valid || !u_new.header_valid);
      if (!SCAN_FREE) begin
        assert (u_old.header_data_n == u_new.header_data_n);
      end
    end
  end

  // Note a functional cycle in which only the new copy's mux register loads
  always_ff @(posedge clk) begin
    if (reset_done && !rst && !clear && new_rebuilt_ready != 2'b00 && (rebuilt_valid & new_rebuilt_ready) == 2'b00) begin
      empty_load_seen <= 1'b1;
    end
  end

  // Reach takes from both lanes and a full row after such a load
  always_comb begin
    if (reset_done && !rst && !clear && !scan_en && empty_load_seen) begin
      cover (rebuilt_valid[0] && new_rebuilt_ready[0]);
      cover (rebuilt_valid[1] && new_rebuilt_ready[1]);
      cover (new_header_valid && u_new.mux_valid);
    end
  end

endmodule
