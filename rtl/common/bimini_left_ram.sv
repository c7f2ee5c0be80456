// Left-image tile memory, 64 words of four features
module bimini_left_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro's clock runs only in cycles that access it; scan shift opens it
  logic macro_clk;

  bimini_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Outside scan shift the macro sees an edge only in a cycle that accesses
  // it; the edge shares its time step with clk's, so the sampled enable is
  // the one that the gate latched
  assert property (@(posedge macro_clk) !(test_enable === 1'b0 && enable === 1'b0));

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
