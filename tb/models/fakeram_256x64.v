// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];
  reg [63:0] stuck_mask;
  integer stuck_bit;

  // Hold one read data bit at 1 when +fakeram_256x64_stuck_bit=N is given, to see BIST fail
  initial begin
    stuck_mask = {64{1'b0}};
    if ($value$plusargs("fakeram_256x64_stuck_bit=%d", stuck_bit)) begin
      stuck_mask[stuck_bit] = 1'b1;
    end
  end

  // Read the old word, then write the whole word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck_mask;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
