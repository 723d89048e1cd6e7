// ASAP7 sequential cells for netlist simulation
`timescale 1ns/1ps

// Update through non-blocking assignments, so that every flop clocked in one time step samples
// the values from before it. The kit's models are UDP tables, which Verilator does not read, and
// they update in the active region, which races the flops behind a zero-delay clock tree. Only
// the RVT names are given, because the netlist is read with its cells renamed to RVT.
`define ASAP7_FLOP_QN(name, clock_edge) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(clock_edge CLK) begin \
    QN <= ~D; \
  end \
endmodule

`define ASAP7_FLOP_Q(name, clock_edge) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(clock_edge CLK) begin \
    Q <= D; \
  end \
endmodule

`define ASAP7_SCAN_FLOP(name, clock_edge) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(clock_edge CLK) begin \
    QN <= SE ? ~SI : ~D; \
  end \
endmodule

`define ASAP7_LATCH(name, open_level) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @* begin \
    if (CLK == open_level) begin \
      Q = D; \
    end \
  end \
endmodule

`define ASAP7_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @* begin \
    if (!CLK) begin \
      enabled = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enabled; \
endmodule

// Flops without scan
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Scan flops
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Latches, open while the clock is high (DHL) or low (DLL)
`ASAP7_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates, with the enable latched while the clock is low
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
