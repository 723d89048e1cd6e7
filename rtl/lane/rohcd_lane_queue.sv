// Output queue
module rohcd_lane_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             taken
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH:0]      count;
  logic                        output_free;
  logic                        output_clk;

  // Store the records behind the port register; the credits of the pipeline keep room
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rohcd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // Move the oldest record into the port register when it is free or being taken
  assign taken = out_valid && out_ready;
  assign output_free = !out_valid || out_ready;

  // Work out both next states from registers, so that out_ready only selects between them
  logic [POINTER_WIDTH:0]   count_pushed;
  logic [POINTER_WIDTH:0]   count_moved;
  logic [POINTER_WIDTH-1:0] read_pointer_moved;

  assign count_pushed = count + (POINTER_WIDTH + 1)'(push);
  assign count_moved = count_pushed - (POINTER_WIDTH + 1)'(count != '0);
  assign read_pointer_moved = (count == '0) ? read_pointer
                            : (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (output_free) begin
        read_pointer <= read_pointer_moved;
        count <= count_moved;
        out_valid <= count != '0;
      end else begin
        count <= count_pushed;
      end
    end
  end

  // Gate the port register on a waiting record only; out_ready selects its load in the data path
  logic output_waiting;

  assign output_waiting = count != '0;

  rohcd_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_waiting),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      out_data <= entry[read_pointer];
    end
  end

endmodule
