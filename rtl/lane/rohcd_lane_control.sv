// Lane pipeline control
module rohcd_lane_control #(
  parameter int SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         header_valid,
  input  logic [7:0]   header_context,
  input  logic         header_ir_stride,
  input  logic         bist_running,
  input  logic [SLOTS-1:0]      divider_busy,
  input  logic [SLOTS-1:0][7:0] divider_context,
  input  logic         second_pass,
  input  logic         second_pass_possible,
  input  logic         finish,
  input  logic         feedback_produce,
  input  logic         rebuilt_taken,
  input  logic         feedback_taken,
  output logic         read_enable,
  output logic         commit,
  output logic         commit_sure,
  output logic         stage1,
  output logic         stage2,
  output logic         stage3,
  output logic         stage4,
  output logic         pass2
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic       repeat1;
  logic       inflight;
  logic [7:0] inflight_context;
  logic       inflight_ir_stride;
  logic       hold;
  logic       slot_free;
  logic [2:0] rebuilt_count;
  logic [2:0] feedback_count;
  logic       feedback_release;

  // Hold a header behind a division of its context, counted from the IR's cycle 0
  logic [SLOTS-1:0] dividing;

  for (genvar s = 0; s < SLOTS; s++) begin : g_dividing
    assign dividing[s] = divider_busy[s] && divider_context[s] == header_context;
  end

  assign hold = (inflight && inflight_ir_stride && inflight_context == header_context) || (|dividing);

  // Start a header every 4 cycles at most, into cycle 0 while the previous one is in cycle 4
  assign slot_free = !stage1 && !repeat1 && !stage2 && !stage3;
  assign read_enable = header_valid && slot_free && !hold && !bist_running
                       && rebuilt_count < CREDITS && feedback_count < CREDITS;

  // A second pass takes the slot back from a header that was read in the same cycle; the input
  // queue counts a start as sure only where no second pass can come
  assign commit = read_enable && !second_pass;
  assign commit_sure = read_enable && !(second_pass_possible && stage4 && !pass2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      repeat1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      pass2 <= 1'b0;
    end else begin
      stage1 <= commit;
      repeat1 <= second_pass;
      stage2 <= stage1 || repeat1;
      stage3 <= stage2;
      stage4 <= stage3;
      if (second_pass) begin
        pass2 <= 1'b1;
      end else if (finish) begin
        pass2 <= 1'b0;
      end
    end
  end

  // Header in cycles 1 to 4
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 1'b0;
    end else if (commit) begin
      inflight <= 1'b1;
    end else if (finish) begin
      inflight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      inflight_context <= header_context;
      inflight_ir_stride <= header_ir_stride;
    end
  end

  // Reserve a rebuilt record and a feedback record for every header started
  assign feedback_release = finish && !feedback_produce;

  // Return a credit in the cycle after its record is taken, so that the ready ports reach only flops
  logic rebuilt_returned;
  logic feedback_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuilt_returned <= 1'b0;
      feedback_returned <= 1'b0;
    end else begin
      rebuilt_returned <= rebuilt_taken;
      feedback_returned <= feedback_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuilt_count <= 3'd0;
      feedback_count <= 3'd0;
    end else begin
      rebuilt_count <= rebuilt_count + 3'(commit) - 3'(rebuilt_returned);
      feedback_count <= feedback_count + 3'(commit) - 3'(feedback_release) - 3'(feedback_returned);
    end
  end

endmodule
