// Clock gate model for the proof
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Follow the enable while the clock is low and hold it while high, as the cell's latch does
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Keep the bitwise AND, which is the gate pattern that the proof turns into a clock enable
  assign GCLK = CLK & enable_latched;

endmodule
