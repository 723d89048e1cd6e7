// Egress stream checker
`timescale 1ns/1ps

module rohcd_tb_egress (
  input  logic         clk,
  input  longint       cycle,
  input  logic         enable,
  input  logic [511:0] out_tdata,
  input  logic [63:0]  out_tkeep,
  input  logic [15:0]  out_tuser,
  input  logic         out_tlast,
  input  logic         out_tvalid,
  output logic         out_tready
);

  localparam int DEPTH = 32768;
  localparam int PACKETS = 4096;
  localparam int REPORTED = 8;

  // Beat word: [511:0] tdata, [575:512] tkeep, [591:576] tuser, [592] tlast,
  // [623:608] packet index, [639] end of list
  logic [639:0] expected [DEPTH];
  int count;
  int position;
  string name;

  // Back-pressure controls, set by the runs
  int ready_percent;
  bit ready_low;
  bit hold_last;
  int held_beat;

  // Observations
  longint first_cycle [PACKETS];
  bit open_packet;
  int packets_seen;
  int errors;

  initial begin
    out_tready = 1'b0;
    ready_percent = 100;
    ready_low = 1'b0;
    hold_last = 1'b0;
    count = 0;
    position = 0;
    errors = 0;
    name = "none";
  end

  function automatic int index_of(input int beat);
    return int'(expected[beat][623:608]);
  endfunction

  // Load the expected beats of a scenario, dropping what was still due
  function automatic void load(input string path);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh(path, expected);
    count = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (expected[i][639]) begin
        count = i;
        break;
      end
    end
    if (count < 0) begin
      $display("ERROR: %s has no end marker", path);
      errors++;
      count = 0;
    end
    for (int i = 0; i < PACKETS; i++) begin
      first_cycle[i] = -1;
    end
    position = 0;
    held_beat = count - 1;
    packets_seen = 0;
    open_packet = 1'b0;
    name = path;
    $display("[%0d] egress: %s, %0d beats expected", cycle, path, count);
  endfunction

  // Position of the first expected beat of packet index or later
  function automatic int position_of(input int packet);
    for (int i = 0; i < count; i++) begin
      if (index_of(i) >= packet) begin
        return i;
      end
    end
    return count;
  endfunction

  function automatic bit done();
    return position >= count;
  endfunction

  function automatic void report(input string what);
    errors++;
    if (errors <= REPORTED) begin
      $display("ERROR: [%0d] egress beat %0d of %s (packet %0d): %s", cycle, position, name,
               position < count ? index_of(position) : -1, what);
      if (position < count) begin
        $display("  expected tuser %h tlast %0d tkeep %h", expected[position][591:576],
                 expected[position][592], expected[position][575:512]);
        $display("  expected tdata %h", expected[position][511:0]);
      end
      $display("  received tuser %h tlast %0d tkeep %h", out_tuser, out_tlast, out_tkeep);
      $display("  received tdata %h", out_tdata);
    end
  endfunction

  // Compare one accepted beat with the next expected one
  function automatic void check_beat();
    logic [511:0] mask;
    if (position >= count) begin
      report("beat beyond the expected stream");
      return;
    end
    for (int b = 0; b < 64; b++) begin
      mask[8*b +: 8] = {8{expected[position][512 + b]}};
    end
    if (out_tkeep !== expected[position][575:512]) begin
      report("tkeep differs");
    end else if (out_tuser !== expected[position][591:576]) begin
      report("tuser differs");
    end else if (out_tlast !== expected[position][592]) begin
      report("tlast differs");
    end else if ((out_tdata & mask) !== (expected[position][511:0] & mask)) begin
      report("tdata differs");
    end
  endfunction

  // Drive ready and check accepted beats, once a reset has acted
  always @(posedge clk) begin
    if (enable && out_tvalid && out_tready) begin
      if (out_tuser[10] && position < count && index_of(position) < PACKETS) begin
        first_cycle[index_of(position)] = cycle;
      end
      if (out_tlast) begin
        packets_seen++;
      end
      open_packet = !out_tlast;
      check_beat();
      position++;
    end
    out_tready <= enable && !ready_low && !(hold_last && position == held_beat) && $urandom_range(99) < ready_percent;
  end

endmodule
