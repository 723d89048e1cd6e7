// Simulation model of the fakeram7_256x256 macro
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:255];
  reg [255:0] stuck_mask;
  integer stuck_bit;
  integer stuck_word;

  // Hold one read data bit at 1 when +fakeram7_256x256_stuck_bit=N is given, to see BIST fail.
  // +fakeram7_256x256_stuck_word=A limits the fault to the word at address A.
  initial begin
    stuck_mask = {256{1'b0}};
    if ($value$plusargs("fakeram7_256x256_stuck_bit=%d", stuck_bit)) begin
      stuck_mask[stuck_bit] = 1'b1;
    end
    if (!$value$plusargs("fakeram7_256x256_stuck_word=%d", stuck_word)) begin
      stuck_word = -1;
    end
  end

  // Read the old word, then write the whole word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((stuck_word < 0 || addr_in == stuck_word) ? stuck_mask : {256{1'b0}});
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
