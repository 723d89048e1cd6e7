// Top register node on the register chain
module rohcd_top_node (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [15:0] in_data,
  output logic out_valid,
  output logic [15:0] out_data,
  output logic hold,
  output logic bist_start,
  input  logic block_empty,
  input  logic feedback_empty,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [2:0] bist_pass,
  input  logic [2:0] bist_fail,
  input  logic count_rx_packet,
  input  logic count_tx_packet,
  input  logic count_rx_discard,
  input  logic count_rx_too_long,
  input  logic count_rx_bad_cid,
  input  logic count_dropped,
  input  logic count_fb_record
);

  import rohcd_pkg::*;

  logic second;
  logic [15:0] first;
  logic pending;
  logic [15:0] pending_data;
  logic frame_done;
  logic [1:0] op;
  logic [2:0] node;
  logic [7:0] address;
  logic ours;
  logic reading;
  logic writing;
  logic start_request;
  logic start_accept;
  logic held;
  logic refused;
  logic [15:0] status;
  logic [15:0] read_value;
  logic [15:0] first_out;
  logic [15:0] second_out;
  logic [31:0] rx_packets;
  logic [31:0] tx_packets;
  logic [15:0] rx_discard;
  logic [15:0] rx_too_long;
  logic [15:0] rx_bad_cid;
  logic [15:0] dropped;
  logic [15:0] fb_records;
  logic [15:0] rx_packets_high;
  logic [15:0] tx_packets_high;
  logic pulse_rx_packet;
  logic pulse_tx_packet;
  logic pulse_rx_discard;
  logic pulse_rx_too_long;
  logic pulse_rx_bad_cid;
  logic pulse_dropped;
  logic pulse_fb_record;

  // Pair the beats of a frame; a gap restarts the pairing
  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      first <= '0;
    end else if (in_valid && !second) begin
      second <= 1'b1;
      first <= in_data;
    end else begin
      second <= 1'b0;
    end
  end

  assign frame_done = in_valid && second;

  // Decode the frame
  assign op = first[15:14];
  assign node = first[13:11];
  assign address = first[7:0];
  assign ours = frame_done && node == NODE_TOP;
  assign reading = ours && op == OP_READ;
  assign writing = ours && op == OP_WRITE;

  // Accept a BIST start only with hold kept set, the block empty and no test running
  assign held = hold && block_empty && feedback_empty;
  assign start_request = writing && address == REG_CONTROL && in_data[CONTROL_BIST_START];
  assign start_accept = start_request && in_data[CONTROL_HOLD] && held && !bist_running;

  assign status = {5'b0, bist_fail, 1'b0, bist_pass, refused, bist_done, bist_running, held};

  // Select the register read
  always_comb begin
    case (address)
      REG_ID: read_value = TOP_ID;
      REG_CONTROL: read_value = {15'b0, hold};
      REG_STATUS: read_value = status;
      REG_RX_PACKETS_LOW: read_value = rx_packets[15:0];
      REG_RX_PACKETS_HIGH: read_value = rx_packets_high;
      REG_TX_PACKETS_LOW: read_value = tx_packets[15:0];
      REG_TX_PACKETS_HIGH: read_value = tx_packets_high;
      REG_RX_DISCARD: read_value = rx_discard;
      REG_RX_TOO_LONG: read_value = rx_too_long;
      REG_RX_BAD_CID: read_value = rx_bad_cid;
      REG_DROPPED: read_value = dropped;
      REG_FB_RECORDS: read_value = fb_records;
      default: read_value = '0;
    endcase
  end

  // Rewrite an accepted start as the marked start frame for every lane
  always_comb begin
    first_out = first;
    second_out = in_data;
    if (start_accept) begin
      first_out = {OP_WRITE, NODE_ALL_LANES, MARK_BIST_START, REG_CONTROL};
    end else if (reading) begin
      second_out = read_value;
    end
  end

  // Send the frame on once its second beat is in
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      pending <= 1'b0;
      pending_data <= '0;
    end else if (frame_done) begin
      out_valid <= 1'b1;
      out_data <= first_out;
      pending <= 1'b1;
      pending_data <= second_out;
    end else if (pending) begin
      out_valid <= 1'b1;
      out_data <= pending_data;
      pending <= 1'b0;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // Control and BIST request
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      refused <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_accept;
      if (writing && address == REG_CONTROL) begin
        hold <= in_data[CONTROL_HOLD];
      end
      if (start_accept) begin
        refused <= 1'b0;
      end else if (start_request) begin
        refused <= 1'b1;
      end
    end
  end

  // Capture the high halves when the low halves are read
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_packets_high <= '0;
      tx_packets_high <= '0;
    end else begin
      if (reading && address == REG_RX_PACKETS_LOW) begin
        rx_packets_high <= rx_packets[31:16];
      end
      if (reading && address == REG_TX_PACKETS_LOW) begin
        tx_packets_high <= tx_packets[31:16];
      end
    end
  end

  // Register the count pulses ahead of the counters, because count_fb_record follows the fb_ready
  // port and its input delay leaves no time for the carry chain
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_rx_packet <= 1'b0;
      pulse_tx_packet <= 1'b0;
      pulse_rx_discard <= 1'b0;
      pulse_rx_too_long <= 1'b0;
      pulse_rx_bad_cid <= 1'b0;
      pulse_dropped <= 1'b0;
      pulse_fb_record <= 1'b0;
    end else begin
      pulse_rx_packet <= count_rx_packet;
      pulse_tx_packet <= count_tx_packet;
      pulse_rx_discard <= count_rx_discard;
      pulse_rx_too_long <= count_rx_too_long;
      pulse_rx_bad_cid <= count_rx_bad_cid;
      pulse_dropped <= count_dropped;
      pulse_fb_record <= count_fb_record;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_packets <= '0;
      tx_packets <= '0;
      rx_discard <= '0;
      rx_too_long <= '0;
      rx_bad_cid <= '0;
      dropped <= '0;
      fb_records <= '0;
    end else begin
      rx_packets <= rx_packets + {31'b0, pulse_rx_packet};
      tx_packets <= tx_packets + {31'b0, pulse_tx_packet};
      rx_discard <= rx_discard + {15'b0, pulse_rx_discard};
      rx_too_long <= rx_too_long + {15'b0, pulse_rx_too_long};
      rx_bad_cid <= rx_bad_cid + {15'b0, pulse_rx_bad_cid};
      dropped <= dropped + {15'b0, pulse_dropped};
      fb_records <= fb_records + {15'b0, pulse_fb_record};
    end
  end

endmodule
