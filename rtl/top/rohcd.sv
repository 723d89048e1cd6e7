// rohcd top level
module rohcd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [15:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [15:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [63:0]  fb_data,
  output logic         fb_valid,
  input  logic         fb_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Resets
  logic         rst;
  logic         ring_rst;
  logic         core_rst_ring;
  logic         ring_rst_core;
  logic [3:0]   lane_rst_n;

  // Register ring and chain
  logic         request_valid;
  logic [31:0]  request_frame;
  logic         request_full;
  logic         response_valid;
  logic [31:0]  response_frame;
  logic         response_pop;
  logic         chain_out_valid;
  logic [15:0]  chain_out_data;
  logic         chain_in_valid;
  logic [15:0]  chain_in_data;
  logic [4:0]   reg_valid;
  logic [79:0]  reg_data;
  logic         hold;
  logic         bist_start;
  logic         block_empty;
  logic         feedback_empty;

  // Memory BIST
  logic         bist_running;
  logic         bist_done;
  logic         bist_finished;
  logic [2:0]   bist_pass;
  logic [2:0]   bist_fail;
  logic         payload_bist_active;
  logic         payload_bist_enable;
  logic         payload_bist_write;
  logic [7:0]   payload_bist_address;
  logic [255:0] payload_bist_write_data;
  logic         tag_bist_active;
  logic         tag_bist_write_enable;
  logic [5:0]   tag_bist_write_address;
  logic [63:0]  tag_bist_write_data;
  logic         tag_bist_read_enable;
  logic [5:0]   tag_bist_read_address;
  logic         datapath_clear;

  // Ingress
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_count;
  logic [15:0]  beat_user;
  logic         beat_last;
  logic         beat_take;
  logic         ingress_open;
  logic         input_empty;
  logic         ingress_empty;
  logic [3:0]   comp_valid;
  logic [3:0]   comp_ready;
  logic         comp_first;
  logic         comp_more;
  logic [255:0] comp_data;
  logic [5:0]   comp_len;
  logic [7:0]   comp_context;
  logic [15:0]  comp_packet_len;
  logic [7:0]   comp_crc_seed;
  logic         half_valid;
  logic [255:0] half_data;
  logic [8:0]   half_line;
  logic         half_high;
  logic         half_end;
  logic [6:0]   stored_count;
  logic         count_rx_packet;
  logic         count_rx_discard;
  logic         count_rx_too_long;
  logic         count_rx_bad_cid;

  // Payload buffer and tag FIFO
  logic         phase;
  logic [8:0]   next_written_line;
  logic         read_enable;
  logic [7:0]   read_line;
  logic [255:0] read_data_low;
  logic [255:0] read_data_high;
  logic [8:0]   free_line;
  logic         buffer_empty;
  logic         tag_write;
  logic         tag_new;
  logic [63:0]  tag_data;
  logic         tag_space;
  logic [6:0]   tag_write_pointer;
  logic         tag_read_enable;
  logic [5:0]   tag_read_address;
  logic [63:0]  tag_read_data;
  logic [6:0]   tag_retire;
  logic         tag_empty;

  // Lanes
  logic [3:0]   rebuilt_valid;
  logic [3:0]   rebuilt_ready;
  logic [1279:0] rebuilt_data;
  logic [23:0]  rebuilt_len;
  logic [23:0]  rebuilt_strip;
  logic [7:0]   rebuilt_status;
  logic [3:0]   feedback_valid;
  logic [3:0]   feedback_ready;
  logic [127:0] feedback_data;

  // Row buses
  logic [1:0]   order_push;
  logic         order_column;
  logic [1:0]   order_full;
  logic [1:0]   row_valid;
  logic [639:0] row_header;
  logic [3:0]   row_status;
  logic [1:0]   row_rl40;
  logic [13:0]  row_excess;
  logic [23:0]  row_digits;
  logic [13:0]  row_limit;
  logic [1:0]   row_release;
  logic [1:0]   row_drop;
  logic [1:0]   row_next_within_strip;
  logic [1:0]   row_empty;

  // Egress
  logic         low_load;
  logic         high_load;
  logic         landing_load;
  logic         issue;
  logic [11:0]  issue_digits;
  logic         issue_first;
  logic         issue_last;
  logic [6:0]   issue_keep;
  logic [9:0]   issue_cid;
  logic         issue_repaired;
  logic         issue_mismatch;
  logic         issue_row;
  logic         issue_rl40;
  logic         join_take;
  logic         egress_empty;
  logic         join_empty;
  logic         count_tx_packet;
  logic         count_dropped;
  logic         count_fb_record;

  rohcd_reset_control u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .rst(rst),
    .ring_rst(ring_rst),
    .core_rst_ring(core_rst_ring),
    .ring_rst_core(ring_rst_core),
    .lane_rst_n(lane_rst_n)
  );

  // Register ring, bridge and the chain through the top node and lanes 0 to 3
  rohcd_ring_shell u_ring_shell (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_rst_ring(core_rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_valid(request_valid),
    .request_frame(request_frame),
    .request_full(request_full),
    .response_valid(response_valid),
    .response_frame(response_frame),
    .response_pop(response_pop)
  );

  rohcd_ring_bridge u_bridge (
    .clk(clk),
    .rst(rst),
    .ring_rst_core(ring_rst_core),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_rst_ring(core_rst_ring),
    .request_valid(request_valid),
    .request_frame(request_frame),
    .request_full(request_full),
    .response_valid(response_valid),
    .response_frame(response_frame),
    .response_pop(response_pop),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data)
  );

  rohcd_top_node u_top_node (
    .clk(clk),
    .rst(rst),
    .in_valid(chain_out_valid),
    .in_data(chain_out_data),
    .out_valid(reg_valid[0]),
    .out_data(reg_data[15:0]),
    .hold(hold),
    .bist_start(bist_start),
    .block_empty(block_empty),
    .feedback_empty(feedback_empty),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .count_rx_packet(count_rx_packet),
    .count_tx_packet(count_tx_packet),
    .count_rx_discard(count_rx_discard),
    .count_rx_too_long(count_rx_too_long),
    .count_rx_bad_cid(count_rx_bad_cid),
    .count_dropped(count_dropped),
    .count_fb_record(count_fb_record)
  );

  assign chain_in_valid = reg_valid[4];
  assign chain_in_data = reg_data[79:64];

  // Memory BIST of the payload SRAMs and the tag FIFO
  rohcd_top_bist u_top_bist (
    .clk(clk),
    .rst(rst),
    .start(bist_start),
    .payload_bist_active(payload_bist_active),
    .payload_bist_enable(payload_bist_enable),
    .payload_bist_write(payload_bist_write),
    .payload_bist_address(payload_bist_address),
    .payload_bist_write_data(payload_bist_write_data),
    .payload0_read_data(read_data_low),
    .payload1_read_data(read_data_high),
    .tag_bist_active(tag_bist_active),
    .tag_bist_write_enable(tag_bist_write_enable),
    .tag_bist_write_address(tag_bist_write_address),
    .tag_bist_write_data(tag_bist_write_data),
    .tag_bist_read_enable(tag_bist_read_enable),
    .tag_bist_read_address(tag_bist_read_address),
    .tag_read_data(tag_read_data),
    .running(bist_running),
    .done(bist_done),
    .finished(bist_finished),
    .pass(bist_pass),
    .fail(bist_fail)
  );

  // Keep the ports closed while BIST runs and return the pointers to reset at its end
  assign datapath_clear = bist_running || bist_finished;

  // Ingress
  rohcd_ingress_input u_ingress_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .closed(bist_running),
    .hold(hold),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .open(ingress_open),
    .empty(input_empty)
  );

  rohcd_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(datapath_clear),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .comp_valid(comp_valid),
    .comp_ready(comp_ready),
    .comp_first(comp_first),
    .comp_more(comp_more),
    .comp_data(comp_data),
    .comp_len(comp_len),
    .comp_context(comp_context),
    .comp_packet_len(comp_packet_len),
    .comp_crc_seed(comp_crc_seed),
    .half_valid(half_valid),
    .half_data(half_data),
    .half_line(half_line),
    .half_high(half_high),
    .half_end(half_end),
    .phase(phase),
    .free_line(free_line),
    .tag_write(tag_write),
    .tag_new(tag_new),
    .tag_data(tag_data),
    .tag_space(tag_space),
    .order_push(order_push),
    .order_column(order_column),
    .order_full(order_full),
    .stored_count(stored_count),
    .count_rx_packet(count_rx_packet),
    .count_rx_discard(count_rx_discard),
    .count_rx_too_long(count_rx_too_long),
    .count_rx_bad_cid(count_rx_bad_cid),
    .empty(ingress_empty)
  );

  // Payload buffer and tag FIFO
  rohcd_payload_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(datapath_clear),
    .half_valid(half_valid),
    .half_data(half_data),
    .half_line(half_line),
    .half_high(half_high),
    .half_end(half_end),
    .phase(phase),
    .next_written_line(next_written_line),
    .read_enable(read_enable),
    .read_line(read_line),
    .read_data_low(read_data_low),
    .read_data_high(read_data_high),
    .bist_active(payload_bist_active),
    .bist_enable(payload_bist_enable),
    .bist_write(payload_bist_write),
    .bist_address(payload_bist_address),
    .bist_write_data(payload_bist_write_data),
    .empty(buffer_empty)
  );

  rohcd_tag_fifo u_tag_fifo (
    .clk(clk),
    .rst(rst),
    .clear(datapath_clear),
    .write_valid(tag_write),
    .write_new(tag_new),
    .write_data(tag_data),
    .write_pointer(tag_write_pointer),
    .space(tag_space),
    .read_enable(tag_read_enable),
    .read_address(tag_read_address),
    .read_data(tag_read_data),
    .retire_pointer(tag_retire),
    .bist_active(tag_bist_active),
    .bist_write_enable(tag_bist_write_enable),
    .bist_write_address(tag_bist_write_address),
    .bist_write_data(tag_bist_write_data),
    .bist_read_enable(tag_bist_read_enable),
    .bist_read_address(tag_bist_read_address),
    .empty(tag_empty)
  );

  // Lanes: lane n has scan chains 8 + 8n to 15 + 8n
  rohcd_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .comp_valid(comp_valid[0]),
    .comp_ready(comp_ready[0]),
    .comp_first(comp_first),
    .comp_data(comp_data),
    .comp_len(comp_len),
    .comp_context(comp_context),
    .comp_packet_len(comp_packet_len),
    .comp_crc_seed(comp_crc_seed),
    .comp_more(comp_more),
    .rebuilt_valid(rebuilt_valid[0]),
    .rebuilt_ready(rebuilt_ready[0]),
    .rebuilt_data(rebuilt_data[319:0]),
    .rebuilt_len(rebuilt_len[5:0]),
    .rebuilt_strip(rebuilt_strip[5:0]),
    .rebuilt_status(rebuilt_status[1:0]),
    .feedback_valid(feedback_valid[0]),
    .feedback_ready(feedback_ready[0]),
    .feedback_data(feedback_data[31:0]),
    .reg_in_valid(reg_valid[0]),
    .reg_in_data(reg_data[15:0]),
    .reg_out_valid(reg_valid[1]),
    .reg_out_data(reg_data[31:16]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  rohcd_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .comp_valid(comp_valid[1]),
    .comp_ready(comp_ready[1]),
    .comp_first(comp_first),
    .comp_data(comp_data),
    .comp_len(comp_len),
    .comp_context(comp_context),
    .comp_packet_len(comp_packet_len),
    .comp_crc_seed(comp_crc_seed),
    .comp_more(comp_more),
    .rebuilt_valid(rebuilt_valid[1]),
    .rebuilt_ready(rebuilt_ready[1]),
    .rebuilt_data(rebuilt_data[639:320]),
    .rebuilt_len(rebuilt_len[11:6]),
    .rebuilt_strip(rebuilt_strip[11:6]),
    .rebuilt_status(rebuilt_status[3:2]),
    .feedback_valid(feedback_valid[1]),
    .feedback_ready(feedback_ready[1]),
    .feedback_data(feedback_data[63:32]),
    .reg_in_valid(reg_valid[1]),
    .reg_in_data(reg_data[31:16]),
    .reg_out_valid(reg_valid[2]),
    .reg_out_data(reg_data[47:32]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  rohcd_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .comp_valid(comp_valid[2]),
    .comp_ready(comp_ready[2]),
    .comp_first(comp_first),
    .comp_data(comp_data),
    .comp_len(comp_len),
    .comp_context(comp_context),
    .comp_packet_len(comp_packet_len),
    .comp_crc_seed(comp_crc_seed),
    .comp_more(comp_more),
    .rebuilt_valid(rebuilt_valid[2]),
    .rebuilt_ready(rebuilt_ready[2]),
    .rebuilt_data(rebuilt_data[959:640]),
    .rebuilt_len(rebuilt_len[17:12]),
    .rebuilt_strip(rebuilt_strip[17:12]),
    .rebuilt_status(rebuilt_status[5:4]),
    .feedback_valid(feedback_valid[2]),
    .feedback_ready(feedback_ready[2]),
    .feedback_data(feedback_data[95:64]),
    .reg_in_valid(reg_valid[2]),
    .reg_in_data(reg_data[47:32]),
    .reg_out_valid(reg_valid[3]),
    .reg_out_data(reg_data[63:48]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  rohcd_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .comp_valid(comp_valid[3]),
    .comp_ready(comp_ready[3]),
    .comp_first(comp_first),
    .comp_data(comp_data),
    .comp_len(comp_len),
    .comp_context(comp_context),
    .comp_packet_len(comp_packet_len),
    .comp_crc_seed(comp_crc_seed),
    .comp_more(comp_more),
    .rebuilt_valid(rebuilt_valid[3]),
    .rebuilt_ready(rebuilt_ready[3]),
    .rebuilt_data(rebuilt_data[1279:960]),
    .rebuilt_len(rebuilt_len[23:18]),
    .rebuilt_strip(rebuilt_strip[23:18]),
    .rebuilt_status(rebuilt_status[7:6]),
    .feedback_valid(feedback_valid[3]),
    .feedback_ready(feedback_ready[3]),
    .feedback_data(feedback_data[127:96]),
    .reg_in_valid(reg_valid[3]),
    .reg_in_data(reg_data[63:48]),
    .reg_out_valid(reg_valid[4]),
    .reg_out_data(reg_data[79:64]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[7:0] = 8'h00;

  // Row buses: south carries lanes 0 and 2, north lanes 1 and 3
  rohcd_row_bus u_row_south (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(datapath_clear),
    .order_push(order_push[0]),
    .order_column(order_column),
    .order_full(order_full[0]),
    .rebuilt_valid({rebuilt_valid[2], rebuilt_valid[0]}),
    .rebuilt_ready({rebuilt_ready[2], rebuilt_ready[0]}),
    .rebuilt_data({rebuilt_data[959:640], rebuilt_data[319:0]}),
    .rebuilt_len({rebuilt_len[17:12], rebuilt_len[5:0]}),
    .rebuilt_strip({rebuilt_strip[17:12], rebuilt_strip[5:0]}),
    .rebuilt_status({rebuilt_status[5:4], rebuilt_status[1:0]}),
    .header_valid(row_valid[0]),
    .header_data(row_header[319:0]),
    .header_status(row_status[1:0]),
    .header_rl40(row_rl40[0]),
    .header_excess(row_excess[6:0]),
    .header_digits(row_digits[11:0]),
    .header_limit(row_limit[6:0]),
    .header_release(row_release[0] || row_drop[0]),
    .next_within_strip(row_next_within_strip[0]),
    .empty(row_empty[0])
  );

  rohcd_row_bus u_row_north (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(datapath_clear),
    .order_push(order_push[1]),
    .order_column(order_column),
    .order_full(order_full[1]),
    .rebuilt_valid({rebuilt_valid[3], rebuilt_valid[1]}),
    .rebuilt_ready({rebuilt_ready[3], rebuilt_ready[1]}),
    .rebuilt_data({rebuilt_data[1279:960], rebuilt_data[639:320]}),
    .rebuilt_len({rebuilt_len[23:18], rebuilt_len[11:6]}),
    .rebuilt_strip({rebuilt_strip[23:18], rebuilt_strip[11:6]}),
    .rebuilt_status({rebuilt_status[7:6], rebuilt_status[3:2]}),
    .header_valid(row_valid[1]),
    .header_data(row_header[639:320]),
    .header_status(row_status[3:2]),
    .header_rl40(row_rl40[1]),
    .header_excess(row_excess[13:7]),
    .header_digits(row_digits[23:12]),
    .header_limit(row_limit[13:7]),
    .header_release(row_release[1] || row_drop[1]),
    .next_within_strip(row_next_within_strip[1]),
    .empty(row_empty[1])
  );

  // Egress
  rohcd_egress u_egress (
    .clk(clk),
    .rst(rst),
    .clear(datapath_clear),
    .tag_write_pointer(tag_write_pointer),
    .tag_read_enable(tag_read_enable),
    .tag_read_address(tag_read_address),
    .tag_read_cid(tag_read_data[9:0]),
    .tag_read_length(tag_read_data[29:18]),
    .tag_read_complete(tag_read_data[30]),
    .tag_read_mismatch(tag_read_data[31]),
    .tag_retire(tag_retire),
    .stored_count(stored_count),
    .row_valid(row_valid),
    .row_status(row_status),
    .row_rl40(row_rl40),
    .row_excess(row_excess),
    .row_digits(row_digits),
    .row_limit(row_limit),
    .row_release(row_release),
    .row_drop(row_drop),
    .row_next_within_strip(row_next_within_strip),
    .phase(phase),
    .next_written_line(next_written_line),
    .read_enable(read_enable),
    .read_line(read_line),
    .free_line(free_line),
    .low_load(low_load),
    .high_load(high_load),
    .landing_load(landing_load),
    .issue(issue),
    .issue_digits(issue_digits),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_keep(issue_keep),
    .issue_cid(issue_cid),
    .issue_repaired(issue_repaired),
    .issue_mismatch(issue_mismatch),
    .issue_row(issue_row),
    .issue_rl40(issue_rl40),
    .join_take(join_take),
    .count_dropped(count_dropped),
    .empty(egress_empty)
  );

  rohcd_egress_join u_join (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(datapath_clear),
    .low_load(low_load),
    .high_load(high_load),
    .landing_load(landing_load),
    .read_data_low(read_data_low),
    .read_data_high(read_data_high),
    .issue(issue),
    .issue_digits(issue_digits),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_keep(issue_keep),
    .issue_cid(issue_cid),
    .issue_repaired(issue_repaired),
    .issue_mismatch(issue_mismatch),
    .issue_row(issue_row),
    .issue_rl40(issue_rl40),
    .join_take(join_take),
    .row_header(row_header),
    .row_release(row_release),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .count_tx_packet(count_tx_packet),
    .empty(join_empty)
  );

  // Feedback records to the downlink compressor
  rohcd_feedback_builder u_feedback (
    .clk(clk),
    .rst(rst),
    .close(bist_running),
    .feedback_valid(feedback_valid),
    .feedback_ready(feedback_ready),
    .feedback_data(feedback_data),
    .fb_valid(fb_valid),
    .fb_data(fb_data),
    .fb_ready(fb_ready),
    .empty(feedback_empty),
    .record_sent(count_fb_record)
  );

  // Empty data path with the ingress closed between packets, for a BIST start. It is registered,
  // which is safe because a closed in_tready lets nothing in during that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_empty <= 1'b0;
    end else begin
      block_empty <= hold && !ingress_open && !in_tready && input_empty && ingress_empty && buffer_empty &&
                     tag_empty && row_empty == 2'b11 && egress_empty && join_empty;
    end
  end

endmodule
