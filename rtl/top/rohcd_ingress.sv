// Ingress parser, CID strip and header steering
module rohcd_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_count,
  input  logic [15:0]  beat_user,
  input  logic         beat_last,
  output logic         beat_take,
  output logic [3:0]   comp_valid,
  input  logic [3:0]   comp_ready,
  output logic         comp_first,
  output logic         comp_more,
  output logic [255:0] comp_data,
  output logic [5:0]   comp_len,
  output logic [7:0]   comp_context,
  output logic [15:0]  comp_packet_len,
  output logic [7:0]   comp_crc_seed,
  output logic         half_valid,
  output logic [255:0] half_data,
  output logic [8:0]   half_line,
  output logic         half_high,
  output logic         half_end,
  input  logic         phase,
  input  logic [8:0]   free_line,
  output logic         tag_write,
  output logic         tag_new,
  output logic [63:0]  tag_data,
  input  logic         tag_space,
  output logic [1:0]   order_push,
  output logic         order_column,
  input  logic [1:0]   order_full,
  output logic [6:0]   stored_count,
  output logic         count_rx_packet,
  output logic         count_rx_discard,
  output logic         count_rx_too_long,
  output logic         count_rx_bad_cid,
  output logic         empty
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_STORE = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;
  localparam logic [15:0] MAX_PACKET_BYTES = 16'd4096;
  localparam logic [6:0] LAST_BEAT_INDEX = 7'd127;

  logic         reset_all;
  logic [1:0]   mode;

  // Packet being stored
  logic [9:0]   cid;
  logic         wide;
  logic [7:0]   wide_group;
  logic [7:0]   narrow_group;
  logic         type_select;
  logic         wide_select;
  logic         narrow_select;
  logic [15:0]  expected_body;
  logic [7:0]   seed;
  logic         ir;
  logic         more;
  logic         pushed_complete;
  logic [6:0]   next_index;

  // Beat waiting for its half
  logic         held_valid;
  logic [255:0] held_data;
  logic [255:0] held_data_n;
  logic [5:0]   held_count;
  logic         held_last;
  logic         held_cut;
  logic [6:0]   held_index;
  logic         held_first;
  logic         held_second;
  logic         held_clk;

  // First-beat fields
  logic [7:0]   octet1;
  logic [7:0]   octet2;
  logic         new_wide;
  logic [9:0]   new_cid;
  logic         new_ir;
  logic [7:0]   new_seed;
  logic [15:0]  new_expected;
  logic         too_long;
  logic         bad_cid;

  // Beat classes
  logic         first;
  logic         discard;
  logic         first_drop;
  logic         first_keep;
  logic         skipping;
  logic         storing;

  // Half formation
  logic [5:0]   cid_bytes;
  logic [5:0]   next_part;
  logic [5:0]   half_count;
  logic         absorb;
  logic         half_last;
  logic         held_complete;
  logic [12:0]  body_length;
  logic [11:0]  start_length;
  logic         start_complete;
  logic         need_header;
  logic         header_space;
  logic         low_recent;
  logic [8:0]   next_line;
  logic [8:0]   free_copy;
  logic [8:0]   lines_base;
  logic [8:0]   lines_used;
  logic         low_block;
  logic         full_block;
  logic         start_block;
  logic         emit;
  logic         held_free;
  logic         move;
  logic         cut;
  logic         header_load;

  // Header slots
  logic [1:0]        slot_valid;
  logic [1:0][1:0]   slot_lane;
  logic [1:0]        slot_load;
  logic [1:0]        slot_clk;
  logic [1:0][295:0] slot_word;
  logic [295:0]      head_word;
  logic              head;
  logic [7:0][1:0]   head_group;
  logic              load_slot;
  logic [1:0]        kept;
  logic [1:0][1:0]   lane_next;
  logic [1:0][3:0]   offer;
  logic              head_next;
  logic              load_next;

  // Terms around the late comp_ready, kept as nets so that synthesis places the transfer last
  (* keep *) logic       header_taken;
  (* keep *) logic [3:0] offer_taken;
  (* keep *) logic [3:0] offer_kept;
  (* keep *) logic       space_kept;

  assign reset_all = rst || clear;

  // CRC-8 of one octet, reflected, polynomial 1 + x + x^2 + x^8
  function automatic logic [7:0] crc8_octet(input logic [7:0] state, input logic [7:0] octet);
    logic [7:0] crc;
    crc = state ^ octet;
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 8'hE0) : (crc >> 1);
    end
    return crc;
  endfunction

  // Parse the type octet and the large CID of a first beat
  assign octet1 = beat_data[15:8];
  assign octet2 = beat_data[23:16];
  assign new_wide = octet1[7];
  assign new_cid = new_wide ? {octet1[1:0], octet2} : {3'b000, octet1[6:0]};
  assign new_ir = beat_data[7:0] == 8'hF8 || beat_data[7:1] == 7'b1111110;
  assign new_expected = beat_user - (new_wide ? 16'd2 : 16'd1);
  assign too_long = beat_user > MAX_PACKET_BYTES;
  assign bad_cid = octet1[7:6] == 2'b11 || (new_wide && octet1[5:2] != 4'b0000) ||
                   (beat_last && beat_count < (new_wide ? 6'd3 : 6'd2));

  always_comb begin
    new_seed = crc8_octet(8'hFF, beat_data[7:0]);
    new_seed = crc8_octet(new_seed, octet1);
    if (new_wide) begin
      new_seed = crc8_octet(new_seed, octet2);
    end
  end

  // Classify the beat in the input register
  assign first = beat_valid && mode == MODE_IDLE && beat_user != 16'h0000;
  assign discard = beat_valid && mode == MODE_IDLE && beat_user == 16'h0000;
  assign first_drop = first && (too_long || bad_cid);
  assign first_keep = first && !too_long && !bad_cid;
  assign skipping = beat_valid && mode == MODE_SKIP;
  assign storing = beat_valid && mode == MODE_STORE;

  // Shift the held beat down by the CID length, keeping the type octet; the wide and narrow copies
  // are one-hot registers so that each byte select is one AND-OR cell a bit
  assign type_select = held_first;
  assign wide_select = wide_group[0] && !type_select;
  assign narrow_select = narrow_group[0] && !type_select;

  always_comb begin
    for (int i = 1; i < 30; i++) begin
      half_data[8*i +: 8] = (held_data[8*(i+2) +: 8] & {8{wide_group[i/4]}}) |
                            (held_data[8*(i+1) +: 8] & {8{narrow_group[i/4]}});
    end
    half_data[7:0] = (held_data[7:0] & {8{type_select}}) | (held_data[23:16] & {8{wide_select}}) |
                     (held_data[15:8] & {8{narrow_select}});
    half_data[247:240] = (beat_data[7:0] & {8{wide_group[7]}}) | (held_data[255:248] & {8{narrow_group[7]}});
    half_data[255:248] = (beat_data[15:8] & {8{wide_group[7]}}) | (beat_data[7:0] & {8{narrow_group[7]}});
  end

  // Count the half's bytes and find the packet's last half
  assign cid_bytes = wide ? 6'd2 : 6'd1;
  assign next_part = held_last ? 6'd0 : (beat_count < cid_bytes ? beat_count : cid_bytes);
  assign half_count = held_count - cid_bytes + next_part;
  assign absorb = !held_last && beat_last && beat_count <= cid_bytes;
  assign half_last = held_last || absorb;
  assign half_high = held_index[0];
  assign body_length = {1'b0, held_index, 5'b00000} + {7'b0, half_count};

  // The entry of a packet of at most two beats is complete when first written
  assign start_complete = held_last || beat_last;
  assign start_length = held_last ? {6'b0, half_count} : (12'd32 + {6'b0, beat_count} - {6'b0, cid_bytes});

  // A half leaves when its successor beat is in, or when it ends the packet
  assign held_complete = held_valid && (held_last || storing);
  assign need_header = held_first || (held_second && more);
  assign header_taken = (comp_valid & comp_ready) != 4'b0000;

  // A low half right after another needs a write slot now, which empties the low staging register
  assign low_block = !half_high && low_recent && phase;

  // Count the lines in use from the last cycle's difference and line step, so that only an increment
  // stands in front of the enables. A line that the egress frees shows here three cycles later (line
  // base, its copy here, the count), which errs on the full side.
  assign lines_used = lines_base + {8'b0, low_recent};
  assign full_block = !half_high && lines_used[8];
  assign start_block = held_first && (!tag_space || order_full[cid[0]]);
  assign emit = held_complete && !(need_header && !header_space) && !low_block && !full_block && !start_block;

  // Take the input beat: drop it, move it into the held register, or absorb it. A packet that
  // reaches 4,096 bytes without its last beat ends there, and the ingress looks for a first beat again.
  assign held_free = !held_valid || emit;
  assign beat_take = discard || skipping || first_drop || (first_keep && held_free) || (storing && emit);
  assign move = (first_keep && held_free) || (storing && emit && !absorb);
  assign cut = storing && next_index == LAST_BEAT_INDEX && !beat_last;

  always_ff @(posedge clk) begin
    if (reset_all) begin
      mode <= MODE_IDLE;
    end else if (beat_take) begin
      if (beat_last || cut) begin
        mode <= MODE_IDLE;
      end else if (first_drop) begin
        mode <= MODE_SKIP;
      end else if (first_keep) begin
        mode <= MODE_STORE;
      end
    end
  end

  // Held beat
  rohcd_clock_gate u_held_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  // Hold the beat inverted: behind the inverted-output ASAP7 flops of the input register this
  // needs no inverters
  always_ff @(posedge held_clk) begin
    held_data_n <= ~beat_data;
    held_count <= beat_count;
  end

  assign held_data = ~held_data_n;

  // Flag an index of 0 and of 1 beside the index, so that the header and start terms need no compare
  always_ff @(posedge clk) begin
    if (reset_all) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_cut <= 1'b0;
      held_index <= '0;
      held_first <= 1'b1;
      held_second <= 1'b0;
      next_index <= '0;
    end else if (move) begin
      held_valid <= 1'b1;
      held_last <= beat_last || cut;
      held_cut <= cut;
      held_index <= first_keep ? 7'd0 : next_index;
      held_first <= first_keep;
      held_second <= !first_keep && next_index == 7'd1;
      next_index <= first_keep ? 7'd1 : next_index + 7'd1;
    end else if (emit) begin
      held_valid <= 1'b0;
    end
  end

  // Packet fields, loaded with its first beat
  always_ff @(posedge clk) begin
    if (reset_all) begin
      cid <= '0;
      wide <= 1'b0;
      expected_body <= '0;
      seed <= '0;
      ir <= 1'b0;
    end else if (first_keep && held_free) begin
      cid <= new_cid;
      wide <= new_wide;
      expected_body <= new_expected;
      seed <= new_seed;
      ir <= new_ir;
    end
  end

  // Copy the byte selects for each group of 4 bytes, so that each copy drives at most 32 select inputs
  // and the halves need no buffer tree in front of their long way east. The keep stops synthesis from
  // merging the copies.
  for (genvar g = 0; g < 8; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_all) begin
        wide_group[g] <= 1'b0;
        narrow_group[g] <= 1'b1;
      end else if (first_keep && held_free) begin
        wide_group[g] <= new_wide;
        narrow_group[g] <= !new_wide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_all) begin
      more <= 1'b0;
      pushed_complete <= 1'b0;
    end else if (emit && held_first) begin
      more <= ir && !half_last;
      pushed_complete <= start_complete;
    end
  end

  // Header slots, loaded in turn, with the older one on the bus. A slot takes a header only if it
  // was empty at the last edge, so that no lane output reaches the ingress's enables. Two slots
  // keep one transfer a cycle, since each is loaded at most every other cycle.
  assign header_load = emit && need_header;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [295:0] word_n;

    assign slot_load[s] = header_load && load_slot == 1'(s);

    rohcd_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    // Hold the word inverted, so that the inverted-output ASAP7 flops need no inverter before
    // the bus mux
    always_ff @(posedge slot_clk[s]) begin
      word_n <= ~{held_first, held_first && ir && !half_last, half_count, cid[9:2], expected_body, seed, half_data};
    end

    assign slot_word[s] = ~word_n;

    // Form the slot's state and comp_valid as if no transfer took place, so that the late
    // comp_ready only selects between the slots below
    assign kept[s] = slot_valid[s] || slot_load[s];
    assign lane_next[s] = slot_load[s] ? cid[1:0] : slot_lane[s];
    assign offer[s] = kept[s] ? 4'b0001 << lane_next[s] : 4'b0000;
  end

  // Drive the bus from the older slot, through one AND-OR cell a bit. Each copy of the one-hot
  // select drives 37 bits, so that no buffer tree stands in front of the long route to the lanes.
  // The keep stops synthesis from merging the copies.
  for (genvar g = 0; g < 8; g++) begin : g_head
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_all) begin
        head_group[g] <= 2'b01;
      end else begin
        head_group[g] <= {head_next, !head_next};
      end
    end

    assign head_word[37*g +: 37] = (slot_word[0][37*g +: 37] & {37{head_group[g][0]}}) |
                                   (slot_word[1][37*g +: 37] & {37{head_group[g][1]}});
  end

  assign comp_first = head_word[295];
  assign comp_more = head_word[294];
  assign comp_len = head_word[293:288];
  assign comp_context = head_word[287:280];
  assign comp_packet_len = head_word[279:264];
  assign comp_crc_seed = head_word[263:256];
  assign comp_data = head_word[255:0];

  // Register the slot state. A transfer frees the head slot and moves comp_valid to the other one.
  // The loading slot is then empty, because with two headers held it is the head.
  assign head_next = head ^ header_taken;
  assign load_next = load_slot ^ header_load;
  assign offer_taken = offer[!head];
  assign offer_kept = offer[head];
  assign space_kept = !kept[load_next];

  always_ff @(posedge clk) begin
    if (reset_all) begin
      slot_valid <= 2'b00;
      slot_lane <= '0;
      head <= 1'b0;
      load_slot <= 1'b0;
      header_space <= 1'b1;
      comp_valid <= 4'b0000;
    end else begin
      slot_valid[0] <= kept[0] && !(header_taken && !head);
      slot_valid[1] <= kept[1] && !(header_taken && head);
      slot_lane <= lane_next;
      head <= head_next;
      load_slot <= load_next;
      header_space <= space_kept || header_taken;
      comp_valid <= header_taken ? offer_taken : offer_kept;
    end
  end

  // Halves east to the payload buffer
  assign half_valid = emit;
  assign half_line = half_high ? next_line - 9'd1 : next_line;
  assign half_end = half_high || half_last;

  always_ff @(posedge clk) begin
    if (reset_all) begin
      next_line <= '0;
      free_copy <= '0;
      lines_base <= '0;
      low_recent <= 1'b0;
      stored_count <= '0;
    end else begin
      free_copy <= free_line;
      lines_base <= next_line - free_copy;
      low_recent <= emit && !half_high;
      if (emit && !half_high) begin
        next_line <= next_line + 9'd1;
      end
      if (emit && half_last) begin
        stored_count <= stored_count + 7'd1;
      end
    end
  end

  // Tag entry at the first half, written again at the last half of a longer packet
  always_ff @(posedge clk) begin
    if (reset_all) begin
      tag_write <= 1'b0;
      tag_new <= 1'b0;
      tag_data <= '0;
    end else begin
      tag_write <= emit && (held_first || (half_last && !pushed_complete));
      tag_new <= held_first;
      if (held_first) begin
        tag_data <= {32'b0, start_complete && {4'b0, start_length} != expected_body, start_complete,
                     start_complete ? start_length : expected_body[11:0], 8'b0, cid};
      end else begin
        tag_data <= {32'b0, held_cut || {3'b0, body_length} != expected_body, 1'b1, body_length[11:0],
                     8'b0, cid};
      end
    end
  end

  // Row order, pushed when the header is steered
  always_ff @(posedge clk) begin
    if (reset_all) begin
      order_push <= 2'b00;
      order_column <= 1'b0;
    end else begin
      order_push[0] <= emit && held_first && !cid[0];
      order_push[1] <= emit && held_first && cid[0];
      order_column <= cid[1];
    end
  end

  // Event pulses for the counters
  always_ff @(posedge clk) begin
    if (reset_all) begin
      count_rx_packet <= 1'b0;
      count_rx_discard <= 1'b0;
      count_rx_too_long <= 1'b0;
      count_rx_bad_cid <= 1'b0;
    end else begin
      count_rx_packet <= first && beat_take;
      count_rx_discard <= discard;
      count_rx_too_long <= first && too_long;
      count_rx_bad_cid <= first && !too_long && bad_cid;
    end
  end

  assign empty = !held_valid && mode == MODE_IDLE && slot_valid == 2'b00 && !tag_write &&
                 order_push == 2'b00 && lines_used == 9'd0;

endmodule
