// Lane header input
module rohcd_lane_input #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         closed,
  input  logic         comp_valid,
  output logic         comp_ready,
  input  logic         comp_first,
  input  logic         comp_more,
  input  logic [255:0] comp_data,
  input  logic [5:0]   comp_len,
  input  logic [7:0]   comp_context,
  input  logic [15:0]  comp_packet_len,
  input  logic [7:0]   comp_crc_seed,
  input  logic         header_take,
  input  logic         header_take_sure,
  output logic         header_valid,
  output logic [343:0] header_bytes,
  output logic [6:0]   header_received,
  output logic [7:0]   header_context,
  output logic [15:0]  header_packet_len,
  output logic [7:0]   header_crc_seed
);

  localparam int WIDTH = 296;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic             accept;
  logic             in_valid;
  logic [WIDTH-1:0] in_word;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_load;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0]         next_select;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;
  logic [1:0]       pull;

  // Capture a transfer at the pins
  assign accept = comp_valid && comp_ready;

  // Load the pin register in every cycle, since a gate enabled by comp_valid would take the port's whole budget; in_valid marks the cycles that count
  always_ff @(posedge clk) begin
    in_word <= {comp_first, comp_more, comp_len, comp_context, comp_packet_len, comp_crc_seed, comp_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Queue the transfers
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    assign entry_load[i] = in_valid && write_pointer == POINTER_WIDTH'(i);

    rohcd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= in_word;
    end

    assign entry[i] = word;
  end

  // The header starts at the head; an IR over 32 octets takes the next entry as well
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next;
  logic             head_first;
  logic             head_more;
  logic             next_present;
  logic             next_first;
  logic             two;
  logic             stray;

  // Read the head and the entry after it through one-hot selects, which cycle 0 waits for
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head = '0;
    next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_select[i]}} & entry[i]);
      next = next | ({WIDTH{next_select[i]}} & entry[i]);
    end
  end

  assign head_first = head[295];
  assign head_more = head[294];
  assign next_present = count > (POINTER_WIDTH + 1)'(1);
  assign next_first = next[295];
  assign two = head_first && head_more;

  // A second transfer without its first, or a first whose second is missing, is dropped
  assign stray = count != '0 && (!head_first || (two && next_present && next_first));
  assign header_valid = count != '0 && head_first && (!head_more || (next_present && !next_first));

  assign header_bytes = {two ? next[87:0] : 88'd0, head[255:0]};
  assign header_received = 7'(head[293:288]) + (two ? 7'(next[293:288]) : 7'd0);
  assign header_context = head[287:280];
  assign header_packet_len = head[279:264];
  assign header_crc_seed = head[263:256];

  assign pull = stray ? 2'd1 : (header_take ? (two ? 2'd2 : 2'd1) : 2'd0);
  assign count_next = count + (POINTER_WIDTH + 1)'(in_valid) - (POINTER_WIDTH + 1)'(pull);

  // Open the port while the queue, after this cycle's moves, keeps room for the transfer taken
  // now and one more; a start that a second pass may still take back frees nothing here
  logic [POINTER_WIDTH:0] count_sure;
  logic [1:0]             pull_sure;

  assign pull_sure = stray ? 2'd1 : (header_take_sure ? (two ? 2'd2 : 2'd1) : 2'd0);
  assign count_sure = count + (POINTER_WIDTH + 1)'(in_valid) - (POINTER_WIDTH + 1)'(pull_sure);

  always_ff @(posedge clk) begin
    if (rst) begin
      comp_ready <= 1'b0;
    end else begin
      comp_ready <= !closed && (count_sure + (POINTER_WIDTH + 1)'(accept)) <= (POINTER_WIDTH + 1)'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pull == 2'd1) begin
        read_select <= next_select;
      end else if (pull == 2'd2) begin
        read_select <= {next_select[DEPTH-2:0], next_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

endmodule
