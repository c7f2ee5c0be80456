// The least-cost selector keeps the best candidate of the tile in a one-cycle
// compare loop: the first candidate is taken, and a later one replaces it only
// with a strictly smaller cost. Formed candidates wait in a short queue until
// their cost arrives. The tile's winner is sent on the output link the cycle
// after its last candidate, and the same register feeds the warp and the rows.
module bimini_selector
  import bimini_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  candidate_push,
  input  logic [FIELD_BITS-1:0] candidate_d0,
  input  logic [SLOPE_BITS-1:0] candidate_a,
  input  logic [SLOPE_BITS-1:0] candidate_b,
  input  logic [2:0]            candidate_code,
  input  logic                  cost_valid,
  input  logic                  cost_tile_first,
  input  logic                  cost_tile_last,
  input  logic [COST_BITS-1:0]  cost,
  input  logic [ROW_BITS-1:0]   winner_row,
  input  logic                  winner_band_last,
  output logic                  hout_valid,
  output logic [63:0]           hout_data,
  output logic                  band_done
);

  localparam int CANDIDATE_BITS = FIELD_BITS + 2 * SLOPE_BITS + 3;

  // Candidates between forming and scoring, at most four
  logic [CANDIDATE_BITS-1:0] queue [4];
  logic [1:0]                queue_write;
  logic [1:0]                queue_read;
  logic [CANDIDATE_BITS-1:0] head;

  // Each entry is clocked only in the cycle that loads it
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic queue_clk;

    bimini_clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_push && queue_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [CANDIDATE_BITS-1:0] word;

    always_ff @(posedge queue_clk) begin
      word <= {candidate_code, candidate_b, candidate_a, candidate_d0};
    end

    assign queue[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (candidate_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (cost_valid) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  assign head = queue[queue_read];

  // Compare loop
  logic                      replace;
  logic [COST_BITS-1:0]      best_cost;
  logic [CANDIDATE_BITS-1:0] best;
  logic                      winner_ready;

  assign replace = cost_valid && (cost_tile_first || cost < best_cost);

  always_ff @(posedge clk) begin
    if (replace) begin
      best_cost <= cost;
      best <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_ready <= 1'b0;
    end else begin
      winner_ready <= cost_valid && cost_tile_last;
    end
  end

  // Winner on the output link
  logic [FIELD_BITS-1:0] best_d0;
  logic [SLOPE_BITS-1:0] best_a;
  logic [SLOPE_BITS-1:0] best_b;
  logic [2:0]            best_code;

  assign {best_code, best_b, best_a, best_d0} = best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      band_done <= 1'b0;
    end else begin
      hout_valid <= winner_ready;
      band_done <= winner_ready && winner_band_last;
    end
  end

  logic [63:0] winner;

  always_comb begin
    winner = '0;
    winner[D0_LSB +: FIELD_BITS] = best_d0;
    winner[A_LSB +: FIELD_BITS] = FIELD_BITS'(signed'(best_a));
    winner[B_LSB +: FIELD_BITS] = FIELD_BITS'(signed'(best_b));
    winner[COST_LSB +: COST_BITS] = best_cost;
    winner[SOURCE_LSB +: SOURCE_BITS] = best_code;
    winner[ROW_LSB +: ROW_BITS] = winner_row;
  end

  always_ff @(posedge clk) begin
    if (winner_ready) begin
      hout_data <= winner;
    end
  end

endmodule
