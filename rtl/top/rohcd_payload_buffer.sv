// Payload buffer with half staging and fixed slots
module rohcd_payload_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         half_valid,
  input  logic [255:0] half_data,
  input  logic [8:0]   half_line,
  input  logic         half_high,
  input  logic         half_end,
  output logic         phase,
  output logic [8:0]   next_written_line,
  input  logic         read_enable,
  input  logic [7:0]   read_line,
  output logic [255:0] read_data_low,
  output logic [255:0] read_data_high,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [255:0] bist_write_data,
  output logic         empty
);

  logic         reset_all;
  logic         write_slot;
  logic         low_capture;
  logic         high_capture;
  logic         low_clk;
  logic         high_clk;
  logic         low_valid;
  logic [255:0] low_data;
  logic [255:0] low_data_n;
  logic [8:0]   low_line;
  logic         low_end;
  logic         high_valid;
  logic [255:0] high_data;
  logic [255:0] high_data_n;
  logic [8:0]   high_line;
  logic [8:0]   written_line;
  logic         low_enable;
  logic         high_enable;
  logic [7:0]   low_address;
  logic [7:0]   high_address;

  assign reset_all = rst || clear;

  // Slot phase: 0 is a write slot, 1 a read slot
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign write_slot = !phase;

  // Stage each half beside its SRAM until the next write slot
  assign low_capture = half_valid && !half_high;
  assign high_capture = half_valid && half_high;

  rohcd_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_capture),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  rohcd_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_capture),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  // Stage the data inverted, so that the inverted-output ASAP7 flops give the SRAMs the true value
  always_ff @(posedge low_clk) begin
    low_data_n <= ~half_data;
    low_line <= half_line;
    low_end <= half_end;
  end

  always_ff @(posedge high_clk) begin
    high_data_n <= ~half_data;
    high_line <= half_line;
  end

  assign low_data = ~low_data_n;
  assign high_data = ~high_data_n;

  always_ff @(posedge clk) begin
    if (reset_all) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid <= low_capture || (low_valid && !write_slot);
      high_valid <= high_capture || (high_valid && !write_slot);
    end
  end

  // A line counts as written once its upper half, or the last half of its packet, is in
  always_comb begin
    next_written_line = written_line;
    if (write_slot && low_valid && low_end) begin
      next_written_line = low_line + 9'd1;
    end else if (write_slot && high_valid) begin
      next_written_line = high_line + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_all) begin
      written_line <= '0;
    end else begin
      written_line <= next_written_line;
    end
  end

  // Share the single port by slot
  assign low_enable = write_slot ? low_valid : read_enable;
  assign high_enable = write_slot ? high_valid : read_enable;
  assign low_address = write_slot ? low_line[7:0] : read_line;
  assign high_address = write_slot ? high_line[7:0] : read_line;

  rohcd_sram_256x256 u_payload0 (
    .clk(clk),
    .enable(low_enable),
    .write(write_slot),
    .address(low_address),
    .write_data(low_data),
    .read_data(read_data_low),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  rohcd_sram_256x256 u_payload1 (
    .clk(clk),
    .enable(high_enable),
    .write(write_slot),
    .address(high_address),
    .write_data(high_data),
    .read_data(read_data_high),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  assign empty = !low_valid && !high_valid;

endmodule
