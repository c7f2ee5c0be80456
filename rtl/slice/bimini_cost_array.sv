// The cost array scores one tile line of a candidate a cycle, or half a line at
// two lanes. Each lane interpolates its right operands by the column fraction
// and sums the absolute channel differences to its left feature in two stages;
// the third stage adds the lanes, and the tile sum accumulates the lines of a
// candidate into its cost.
module bimini_cost_array
  import bimini_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               operand_valid,
  input  logic                               operand_first,
  input  logic                               operand_last,
  input  logic                               operand_tile_first,
  input  logic                               operand_tile_last,
  input  logic [LANES-1:0][CHANNELS-1:0][8:0] operand_step,
  input  logic [LANES-1:0][CHANNELS-1:0][8:0] operand_lift,
  input  logic [LANES-1:0][3:0]              operand_fraction,
  output logic                               cost_valid,
  output logic                               cost_tile_first,
  output logic                               cost_tile_last,
  output logic [COST_BITS-1:0]               cost
);

  localparam int LINE_BITS = 13;

  // Lanes
  logic [LANES-1:0][1:0][9:0] group_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bimini_cost_lane u_lane (
      .clk          (clk),
      .step         (operand_step[lane]),
      .lift         (operand_lift[lane]),
      .fraction     (operand_fraction[lane]),
      .group_sum    (group_sum[lane])
    );
  end

  // Controls of the two lane stages
  logic [1:0] stage_valid;
  logic [1:0] stage_first;
  logic [1:0] stage_last;
  logic [1:0] stage_tile_first;
  logic [1:0] stage_tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      stage_first <= 2'd0;
      stage_last <= 2'd0;
      stage_tile_first <= 2'd0;
      stage_tile_last <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[0], operand_valid};
      stage_first <= {stage_first[0], operand_first};
      stage_last <= {stage_last[0], operand_last};
      stage_tile_first <= {stage_tile_first[0], operand_tile_first};
      stage_tile_last <= {stage_tile_last[0], operand_tile_last};
    end
  end

  // Lane sum
  logic                 line_valid;
  logic                 line_first;
  logic                 line_last;
  logic                 line_tile_first;
  logic                 line_tile_last;
  logic [LINE_BITS-1:0] line_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_first <= 1'b0;
      line_last <= 1'b0;
      line_tile_first <= 1'b0;
      line_tile_last <= 1'b0;
    end else begin
      line_valid <= stage_valid[1];
      line_first <= stage_first[1];
      line_last <= stage_last[1];
      line_tile_first <= stage_tile_first[1];
      line_tile_last <= stage_tile_last[1];
    end
  end

  logic [LINE_BITS-1:0] line_next;

  always_comb begin
    line_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      line_next = line_next + LINE_BITS'(group_sum[lane][0]);
      line_next = line_next + LINE_BITS'(group_sum[lane][1]);
    end
  end

  always_ff @(posedge clk) begin
    line_sum <= line_next;
  end

  // Tile sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_tile_first <= 1'b0;
      cost_tile_last <= 1'b0;
    end else begin
      cost_valid <= line_valid && line_last;
      cost_tile_first <= line_tile_first;
      cost_tile_last <= line_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      if (line_first) begin
        cost <= COST_BITS'(line_sum);
      end else begin
        cost <= cost + COST_BITS'(line_sum);
      end
    end
  end

endmodule
