// The bank loader buffers the feed for two tiles, 32 beats of two features,
// and hands one tile line to the banks and the left-tile memory in each cycle
// of the refill slot. Each beat entry is written through its own clock gate,
// so the 4096 buffer flops need no enable. A feed credit goes out for every
// beat slot, 32 after reset and then one for each beat read, one a cycle.
module bimini_bank_loader
  import bimini_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      feed_valid,
  input  logic [127:0]              feed_data,
  output logic                      feed_credit,
  output logic                      tile_buffered,
  input  logic                      tile_commit,
  input  logic                      refill_valid,
  input  logic [1:0]                refill_line,
  output logic [4*FEATURE_BITS-1:0] bank_write_data,
  output logic [4*FEATURE_BITS-1:0] left_write_data
);

  localparam int BEATS = 32;

  // Write side
  logic [4:0] write_beat;
  logic [1:0] full_tiles;
  logic       tile_complete;

  assign tile_complete = feed_valid && write_beat[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat <= 5'd0;
    end else if (feed_valid) begin
      write_beat <= write_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_tiles <= 2'd0;
    end else if (tile_complete && !tile_commit) begin
      full_tiles <= full_tiles + 2'd1;
    end else if (tile_commit && !tile_complete) begin
      full_tiles <= full_tiles - 2'd1;
    end
  end

  assign tile_buffered = full_tiles != 2'd0;

  // Beat entries: tile half, image side, line and column pair
  logic [127:0]     beat [BEATS];
  logic [BEATS-1:0] beat_clock;

  for (genvar entry = 0; entry < BEATS; entry++) begin : g_beat
    logic [127:0] word;

    bimini_clock_gate u_gate (
      .clk         (clk),
      .enable      (feed_valid && write_beat == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[entry])
    );

    always_ff @(posedge beat_clock[entry]) begin
      word <= feed_data;
    end

    assign beat[entry] = word;
  end

  // Refill reads, one line a cycle
  logic       read_half;
  logic       refill_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (refill_valid && refill_line == 2'd3) begin
      read_half <= !read_half;
    end
  end

  bimini_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (scan_en),
    .gated_clk   (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    bank_write_data <= {beat[{read_half, 1'b0, refill_line, 1'b1}], beat[{read_half, 1'b0, refill_line, 1'b0}]};
    left_write_data <= {beat[{read_half, 1'b1, refill_line, 1'b1}], beat[{read_half, 1'b1, refill_line, 1'b0}]};
  end

  // Credits: four beats are freed by each refill read
  logic [5:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 6'(BEATS);
    end else begin
      pending <= pending - {5'd0, pending != 6'd0} + (refill_valid ? 6'd4 : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_credit <= 1'b0;
    end else begin
      feed_credit <= pending != 6'd0;
    end
  end

endmodule
