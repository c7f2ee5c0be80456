// Bench-side power checks of the slice's SRAM clock gates and bank reads
`timescale 1ns/1ps

// One SRAM wrapper: outside scan shift, a gated clock edge only in a cycle
// that accesses the macro. enable is a register output, held from one rising
// edge of clk to the next, so its value at the falling edge is the one that
// the gate's latch holds at the following rising edge. Sampling it there keeps
// the check free of the order in which the simulator runs the flops that
// update at the gated edge.
module bimini_power_gate_check (
  input logic clk,
  input logic test_enable,
  input logic enable,
  input logic macro_clk
);

  // Armed after the first falling edge; the gate's latch and the enable
  // hold the simulator's start values until then
  logic   armed = 1'b0;
  logic   enable_held;
  logic   test_held;
  longint edges = 0;
  longint accesses = 0;

  always @(negedge clk) begin
    enable_held <= enable;
    test_held <= test_enable;
    armed <= 1'b1;
  end

  // Accesses
  always @(posedge clk) begin
    if (armed && enable_held) begin
      accesses++;
    end
  end

  // Gated edges
  always @(posedge macro_clk) begin
    if (armed) begin
      edges++;
      assert (test_held || enable_held)
        else $error("POWER-CHECK gated clock edge without an access in %m");
    end
  end

  // The macro beside this checker
  function automatic string macro_path(input string checker_path);
    int dot;
    dot = 0;
    for (int index = 0; index < checker_path.len(); index++) begin
      if (checker_path[index] == ".") begin
        dot = index;
      end
    end
    return {checker_path.substr(0, dot), "u_macro"};
  endfunction

  final $display("POWER-CHECK %s edges %0d accesses %0d", macro_path($sformatf("%m")), edges, accesses);

endmodule

// Bank reads by span: in a read cycle the enabled banks are exactly those
// that the four lanes' A and B selects name; with neither a read nor a
// write, no bank is enabled. Write cycles belong to the functional bench.
module bimini_power_span_check #(
  parameter int BANKS = 8,
  parameter int LANES = 4
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [BANKS-1:0]      bank_enable,
  input logic [BANKS-1:0]      bank_write,
  input logic                  lane_valid,
  input logic [LANES-1:0][2:0] lane_select_a,
  input logic [LANES-1:0][2:0] lane_select_b
);

  // Armed by the first rising edge that sees rst_n low. Enables, writes and
  // lane_valid are registers under the same synchronous reset, so from the
  // next edge on they hold reset or computed values.
  logic   armed = 1'b0;
  logic [BANKS-1:0] span;
  longint reads = 0;
  longint bank_reads = 0;

  always_comb begin
    span = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      span[lane_select_a[lane]] = 1'b1;
      span[lane_select_b[lane]] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && bank_write == '0) begin
      if (lane_valid) begin
        reads++;
        bank_reads += $countones(bank_enable);
        assert (bank_enable == span)
          else $error("POWER-CHECK read enables banks %b, lanes select %b, in %m", bank_enable, span);
      end else begin
        assert (bank_enable == '0)
          else $error("POWER-CHECK banks %b enabled with neither read nor write, in %m", bank_enable);
      end
    end
    if (rst_n == 1'b0) begin
      armed <= 1'b1;
    end
  end

  final $display("POWER-CHECK %m reads %0d bank_reads %0d", reads, bank_reads);

endmodule

bind bimini_bank_ram bimini_power_gate_check u_power_check (
  .clk         (clk),
  .test_enable (test_enable),
  .enable      (enable),
  .macro_clk   (macro_clk)
);

bind bimini_left_ram bimini_power_gate_check u_power_check (
  .clk         (clk),
  .test_enable (test_enable),
  .enable      (enable),
  .macro_clk   (macro_clk)
);

bind bimini_hypothesis_ram bimini_power_gate_check u_power_check (
  .clk         (clk),
  .test_enable (test_enable),
  .enable      (enable),
  .macro_clk   (macro_clk)
);

bind bimini_read_aligner bimini_power_span_check #(
  .BANKS (BANKS),
  .LANES (LANES)
) u_power_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .bank_enable   (bank_enable),
  .bank_write    (bank_write),
  .lane_valid    (lane_valid),
  .lane_select_a (lane_select_a),
  .lane_select_b (lane_select_b)
);
