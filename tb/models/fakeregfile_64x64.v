// Simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  wclk,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  raddr_in,
  ren_in,
  rdata_out
);

  input wclk;
  input rclk;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input wen_in;
  input [5:0] raddr_in;
  input ren_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:63];
  reg [63:0] stuck_mask;
  integer stuck_bit;

  // Hold one read data bit at 1 when +fakeregfile_64x64_stuck_bit=N is given, to see BIST fail
  initial begin
    stuck_mask = {64{1'b0}};
    if ($value$plusargs("fakeregfile_64x64_stuck_bit=%d", stuck_bit)) begin
      stuck_mask[stuck_bit] = 1'b1;
    end
  end

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read registered; a read of the address being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | stuck_mask;
    end
  end

endmodule
