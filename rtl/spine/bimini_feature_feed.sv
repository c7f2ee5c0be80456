// Feature feed. The 512-bit stream is registered at the port and passes two
// more stages to the four 128-bit slice links, so every beat reaches the
// slices' pin registers four cycles after it is accepted. The feed keeps its
// own count of row step, tile column and beat, and marks a lane valid only for
// the slices active in that row step. feat_ready is decided a cycle ahead for
// both outcomes of the current cycle, so a beat accepted while it is high
// always has a credit in every active slice.
module bimini_feature_feed
  import bimini_spine_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_rst_n,
  input  logic              rst_early_n,

  input  logic              feat_valid,
  output logic              feat_ready,
  input  logic [511:0]      feat_data,

  input  logic              pass_start,
  input  logic [6:0]        width,
  input  logic [6:0]        row_steps,
  input  logic [3:0][6:0]   band_rows,

  output logic [3:0]        feed_valid,
  output logic [3:0][127:0] feed_data,
  input  logic [3:0]        feed_credit
);

  logic accept;
  logic ready_level;

  // The ready closes with the core reset's assertion, without a clock edge
  assign feat_ready = ready_level && rst_early_n;
  assign accept = feat_valid & feat_ready;

  // Walk, at the next beat to accept
  logic       pass_open;
  logic [3:0] beat;
  logic [6:0] column;
  logic [6:0] step;
  logic [3:0] step_mask;
  logic [3:0] next_mask;

  logic       tile_done;
  logic       step_done;
  logic       pass_done;
  logic [6:0] column_advanced;
  logic [6:0] step_advanced;
  logic [3:0] mask_advanced;

  assign tile_done = beat == 4'd15;
  assign step_done = tile_done && column == width - 7'd1;
  assign pass_done = step_done && step == row_steps - 7'd1;

  always_comb begin
    column_advanced = column;
    step_advanced = step;
    mask_advanced = step_mask;
    if (tile_done) begin
      column_advanced = column + 7'd1;
    end
    if (step_done) begin
      column_advanced = 7'd0;
      step_advanced = step + 7'd1;
      mask_advanced = next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      beat <= 4'd0;
      column <= 7'd0;
      step <= 7'd0;
      step_mask <= 4'd0;
      next_mask <= 4'd0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
      beat <= 4'd0;
      column <= 7'd0;
      step <= 7'd0;
      step_mask <= active_slices(7'd0, band_rows);
      next_mask <= active_slices(7'd1, band_rows);
    end else if (accept) begin
      pass_open <= !pass_done;
      beat <= beat + 4'd1;
      column <= column_advanced;
      step <= step_advanced;
      step_mask <= mask_advanced;
      if (step_done) begin
        next_mask <= active_slices(step + 7'd2, band_rows);
      end
    end
  end

  // Credits
  logic [3:0]      credit_return;
  logic [3:0][5:0] credit;
  logic [3:0][5:0] credit_kept;
  logic [3:0][5:0] credit_taken;
  logic            ready_kept;
  logic            ready_taken;

  // ready_kept holds if no beat is accepted in this cycle, ready_taken if one
  // is; the next beat then belongs to the advanced row step.
  always_comb begin
    ready_kept = pass_open;
    ready_taken = !pass_done;
    for (int s = 0; s < 4; s++) begin
      credit_kept[s] = credit[s] + {5'd0, credit_return[s]};
      credit_taken[s] = credit_kept[s] - {5'd0, step_mask[s]};
      if (step_mask[s] && credit_kept[s] == 6'd0) begin
        ready_kept = 1'b0;
      end
      if (mask_advanced[s] && credit_taken[s] == 6'd0) begin
        ready_taken = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_level <= 1'b0;
    end else if (pass_start) begin
      ready_level <= 1'b0;
    end else if (accept) begin
      ready_level <= ready_taken;
    end else begin
      ready_level <= ready_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      credit_return <= 4'd0;
      credit <= '0;
    end else begin
      credit_return <= feed_credit;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= accept ? credit_taken[s] : credit_kept[s];
      end
    end
  end

  // Port register
  logic [511:0] port_data;
  logic [3:0]   port_lanes;

  always_ff @(posedge clk) begin
    port_data <= feat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_lanes <= 4'd0;
    end else begin
      port_lanes <= step_mask & {4{accept}};
    end
  end

  // Link stages
  logic [3:0]        stage_a_valid;
  logic [3:0][127:0] stage_a_data;
  logic [3:0]        stage_b_valid;
  logic [3:0][127:0] stage_b_data;

  always_ff @(posedge clk) begin
    stage_a_data <= port_data;
    stage_b_data <= stage_a_data;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stage_a_valid <= 4'd0;
      stage_b_valid <= 4'd0;
    end else begin
      stage_a_valid <= port_lanes;
      stage_b_valid <= stage_a_valid;
    end
  end

  assign feed_valid = stage_b_valid;
  assign feed_data = stage_b_data;

endmodule
