// Core reset pipeline to the slices and the spine's link stages
module bimini_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic link_rst_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // The link stages leave reset one cycle after the slice pins, which register
  // their reset once more, so no slice output from before the reset is taken.
  assign slice_rst_n = stage[1];
  assign link_rst_n = stage[2];

endmodule
