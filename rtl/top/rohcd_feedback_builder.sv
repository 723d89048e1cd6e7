// Feedback record builder
module rohcd_feedback_builder (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic [3:0] feedback_valid,
  output logic [3:0] feedback_ready,
  input  logic [127:0] feedback_data,
  output logic fb_valid,
  output logic [63:0] fb_data,
  input  logic fb_ready,
  output logic empty,
  output logic record_sent
);

  logic [3:0] slot_full;
  logic [25:0] slot_data [4];
  logic [1:0] last_grant;
  logic [3:0] take;
  logic [7:0] rotated;
  logic [1:0] offset;
  logic [1:0] grant;
  logic grant_valid;
  logic load;

  // Hold one request per lane
  assign feedback_ready = ~slot_full;
  assign take = feedback_valid & ~slot_full;

  // Search round robin from the lane after the last grant
  always_comb begin
    rotated = {slot_full, slot_full} >> (last_grant + 2'd1);
    offset = 2'd0;
    grant_valid = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 2'(i);
        grant_valid = 1'b1;
      end
    end
    grant = last_grant + 2'd1 + offset;
  end

  assign load = grant_valid && !close && (!fb_valid || fb_ready);

  // Fill and empty the slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (take[lane]) begin
          slot_full[lane] <= 1'b1;
        end else if (load && grant == 2'(lane)) begin
          slot_full[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (take[lane]) begin
        slot_data[lane] <= feedback_data[32*lane+6 +: 26];
      end
    end
  end

  // Format the record: kind, CID, SN, lane
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
      fb_data <= '0;
      last_grant <= 2'd3;
    end else if (load) begin
      fb_valid <= 1'b1;
      fb_data <= {slot_data[grant][25:24], slot_data[grant][23:16], grant, slot_data[grant][15:0], 2'b00, grant, 32'b0};
      last_grant <= grant;
    end else if (fb_ready) begin
      fb_valid <= 1'b0;
    end
  end

  assign record_sent = fb_valid && fb_ready;

  // Register the empty flag, one cycle late like the data path's own, so that no lane output reaches
  // the status read or the BIST start in the cycle in which it arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b0;
    end else begin
      empty <= slot_full == '0 && !fb_valid && feedback_valid == '0;
    end
  end

endmodule
