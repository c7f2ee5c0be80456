// Reset synchronizer: asynchronous assertion, two-stage release, two plain stages
module bimini_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  output logic rst_early_n
);

  logic [1:0] sync_stage;
  logic [1:0] plain_stage;

  // Only these two flops see the raw reset, and they stay off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Plain stages, so that both edges reach the logic synchronously
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], sync_stage[1]};
  end

  assign rst_sync_n = plain_stage[1];

  // Falls with rst_n, without a clock edge, and rises two edges before
  // rst_sync_n. Only gating may use it: it is not a synchronous reset.
  assign rst_early_n = sync_stage[1];

endmodule
