// The slice refines the hypotheses of one band of tile rows, one tile at a
// time in raster order. Every input is registered at the pin and every output
// leaves from a register, so no path crosses the slice edge unregistered; only
// scan_en goes straight to the clock gates' test enables.
module bimini_slice
  import bimini_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         feed_credit,
  input  logic         hin_valid,
  input  logic [63:0]  hin_data,
  output logic         hin_credit,
  output logic         hout_valid,
  output logic [63:0]  hout_data,
  input  logic         hout_credit,
  input  logic [6:0]   cfg_width,
  input  logic [7:0]   cfg_first_row,
  input  logic [7:0]   cfg_rows,
  input  logic         cfg_top_edge,
  input  logic         cfg_bottom_edge,
  input  logic [7:0]   cfg_dmin,
  input  logic [7:0]   cfg_dmax,
  input  logic [7:0]   cfg_dstep,
  input  logic         cfg_init,
  input  logic         ctl_start,
  output logic         ctl_busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Input registers
  logic                  reset_n;
  logic                  feed_valid_q;
  logic [127:0]          feed_data_q;
  logic                  hin_valid_q;
  logic [PLANE_BITS-1:0] hin_plane_q;
  logic                  hout_credit_q;
  logic                  start_q;
  logic [6:0]            width_q;
  logic [7:0]            first_row_q;
  logic [7:0]            rows_q;
  logic                  top_edge_q;
  logic                  bottom_edge_q;
  logic [7:0]            dmin_q;
  logic [7:0]            dmax_q;
  logic [7:0]            dstep_q;
  logic                  init_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_valid_q <= 1'b0;
      hin_valid_q <= 1'b0;
      hout_credit_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      hin_valid_q <= hin_valid;
      hout_credit_q <= hout_credit;
      start_q <= ctl_start;
    end
  end

  // Only d0 and the slopes of an input entry are kept; its cost and descriptor are ignored
  always_ff @(posedge clk) begin
    feed_data_q <= feed_data;
    hin_plane_q <= hin_data[PLANE_BITS-1:0];
    width_q <= cfg_width;
    first_row_q <= cfg_first_row;
    rows_q <= cfg_rows;
    top_edge_q <= cfg_top_edge;
    bottom_edge_q <= cfg_bottom_edge;
    dmin_q <= cfg_dmin;
    dmax_q <= cfg_dmax;
    dstep_q <= cfg_dstep;
    init_q <= cfg_init;
  end

  assign scan_out = 4'd0;

  // Tile controller
  logic                  tile_buffered;
  logic                  tile_commit;
  logic                  refill_valid;
  logic [1:0]            refill_line;
  logic [8:0]            written_row;
  logic [6:0]            written_column;
  logic                  read_request;
  logic [1:0]            read_buffer;
  logic [6:0]            read_entry;
  logic                  read_frees;
  logic                  write_request;
  logic [1:0]            write_buffer;
  logic [6:0]            write_entry;
  logic                  tile_load;
  logic [6:0]            tile_column;
  logic [8:0]            tile_position;
  logic [3:0]            tile_slot;
  logic                  own_load;
  logic                  source_load;
  logic [1:0]            source_select;
  logic [7:0]            init_disparity;
  logic                  form_load;
  logic [2:0]            form_offset;
  logic [2:0]            form_code;
  logic                  issue_valid;
  logic [1:0]            issue_line;
  logic                  issue_part;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_tile_first;
  logic                  issue_tile_last;
  logic [ROW_BITS-1:0]   winner_row;
  logic                  winner_band_last;
  logic                  band_done;

  bimini_tile_control u_tile_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (start_q),
    .cfg_width        (width_q),
    .cfg_first_row    (first_row_q),
    .cfg_rows         (rows_q),
    .cfg_top_edge     (top_edge_q),
    .cfg_bottom_edge  (bottom_edge_q),
    .cfg_dmin         (dmin_q),
    .cfg_dmax         (dmax_q),
    .cfg_dstep        (dstep_q),
    .cfg_init         (init_q),
    .tile_buffered    (tile_buffered),
    .tile_commit      (tile_commit),
    .refill_valid     (refill_valid),
    .refill_line      (refill_line),
    .written_row      (written_row),
    .written_column   (written_column),
    .read_request     (read_request),
    .read_buffer      (read_buffer),
    .read_entry       (read_entry),
    .read_frees       (read_frees),
    .write_request    (write_request),
    .write_buffer     (write_buffer),
    .write_entry      (write_entry),
    .out_credit       (hout_credit_q),
    .tile_load        (tile_load),
    .tile_column      (tile_column),
    .tile_position    (tile_position),
    .tile_slot        (tile_slot),
    .own_load         (own_load),
    .source_load      (source_load),
    .source_select    (source_select),
    .init_disparity   (init_disparity),
    .form_load        (form_load),
    .form_offset      (form_offset),
    .form_code        (form_code),
    .issue_valid      (issue_valid),
    .issue_line       (issue_line),
    .issue_part       (issue_part),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .winner_row       (winner_row),
    .winner_band_last (winner_band_last),
    .band_done        (band_done),
    .busy             (ctl_busy)
  );

  // Bank loader
  logic [4*FEATURE_BITS-1:0] bank_write_data;
  logic [4*FEATURE_BITS-1:0] left_write_data;

  bimini_bank_loader u_bank_loader (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .feed_valid      (feed_valid_q),
    .feed_data       (feed_data_q),
    .feed_credit     (feed_credit),
    .tile_buffered   (tile_buffered),
    .tile_commit     (tile_commit),
    .refill_valid    (refill_valid),
    .refill_line     (refill_line),
    .bank_write_data (bank_write_data),
    .left_write_data (left_write_data)
  );

  // Hypothesis rows
  logic [PLANE_BITS-1:0] read_plane;

  bimini_hypothesis_rows u_hypothesis_rows (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (start_q),
    .cfg_width      (width_q),
    .entry_valid    (hin_valid_q),
    .entry_plane    (hin_plane_q),
    .entry_credit   (hin_credit),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_entry     (read_entry),
    .read_frees     (read_frees),
    .write_request  (write_request),
    .write_buffer   (write_buffer),
    .write_entry    (write_entry),
    .write_plane    (hout_data[PLANE_BITS-1:0]),
    .read_plane     (read_plane),
    .written_row    (written_row),
    .written_column (written_column)
  );

  // Warp
  logic [BANKS-1:0][7:0]        bank_address;
  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write;
  logic [5:0]                   left_address;
  logic                         left_enable;
  logic                         left_write;
  logic                         lane_valid;
  logic                         lane_first;
  logic                         lane_last;
  logic                         lane_tile_first;
  logic                         lane_tile_last;
  logic                         lane_part;
  logic [LANES-1:0][2:0]        lane_select_a;
  logic [LANES-1:0][2:0]        lane_select_b;
  logic [LANES-1:0][3:0]        lane_fraction;
  logic                         candidate_push;
  logic [FIELD_BITS-1:0]        candidate_d0;
  logic [SLOPE_BITS-1:0]        candidate_a;
  logic [SLOPE_BITS-1:0]        candidate_b;
  logic [2:0]                   candidate_code;

  bimini_warp u_warp (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_dmax         (dmax_q),
    .tile_load        (tile_load),
    .tile_column      (tile_column),
    .tile_position    (tile_position),
    .tile_slot        (tile_slot),
    .read_plane       (read_plane),
    .winner_plane     (hout_data[PLANE_BITS-1:0]),
    .init_disparity   (init_disparity),
    .own_load         (own_load),
    .source_load      (source_load),
    .source_select    (source_select),
    .form_load        (form_load),
    .form_offset      (form_offset),
    .form_code        (form_code),
    .issue_valid      (issue_valid),
    .issue_line       (issue_line),
    .issue_part       (issue_part),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_tile_first (issue_tile_first),
    .issue_tile_last  (issue_tile_last),
    .refill_valid     (refill_valid),
    .refill_line      (refill_line),
    .bank_address     (bank_address),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .left_address     (left_address),
    .left_enable      (left_enable),
    .left_write       (left_write),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_tile_first  (lane_tile_first),
    .lane_tile_last   (lane_tile_last),
    .lane_part        (lane_part),
    .lane_select_a    (lane_select_a),
    .lane_select_b    (lane_select_b),
    .lane_fraction    (lane_fraction),
    .candidate_push   (candidate_push),
    .candidate_d0     (candidate_d0),
    .candidate_a      (candidate_a),
    .candidate_b      (candidate_b),
    .candidate_code   (candidate_code)
  );

  // Read aligner
  logic                               operand_valid;
  logic                               operand_first;
  logic                               operand_last;
  logic                               operand_tile_first;
  logic                               operand_tile_last;
  logic [LANES-1:0][CHANNELS-1:0][8:0] operand_step;
  logic [LANES-1:0][CHANNELS-1:0][8:0] operand_lift;
  logic [LANES-1:0][3:0]                operand_fraction;

  bimini_read_aligner u_read_aligner (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .bank_address       (bank_address),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_write_data    (bank_write_data),
    .left_address       (left_address),
    .left_enable        (left_enable),
    .left_write         (left_write),
    .left_write_data    (left_write_data),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_tile_first    (lane_tile_first),
    .lane_tile_last     (lane_tile_last),
    .lane_part          (lane_part),
    .lane_select_a      (lane_select_a),
    .lane_select_b      (lane_select_b),
    .lane_fraction      (lane_fraction),
    .operand_valid      (operand_valid),
    .operand_first      (operand_first),
    .operand_last       (operand_last),
    .operand_tile_first (operand_tile_first),
    .operand_tile_last  (operand_tile_last),
    .operand_step       (operand_step),
    .operand_lift       (operand_lift),
    .operand_fraction   (operand_fraction)
  );

  // Cost array
  logic                 cost_valid;
  logic                 cost_tile_first;
  logic                 cost_tile_last;
  logic [COST_BITS-1:0] cost;

  bimini_cost_array u_cost_array (
    .clk                (clk),
    .rst_n              (reset_n),
    .operand_valid      (operand_valid),
    .operand_first      (operand_first),
    .operand_last       (operand_last),
    .operand_tile_first (operand_tile_first),
    .operand_tile_last  (operand_tile_last),
    .operand_step       (operand_step),
    .operand_lift       (operand_lift),
    .operand_fraction   (operand_fraction),
    .cost_valid         (cost_valid),
    .cost_tile_first    (cost_tile_first),
    .cost_tile_last     (cost_tile_last),
    .cost               (cost)
  );

  // Least-cost selector
  bimini_selector u_selector (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .candidate_push   (candidate_push),
    .candidate_d0     (candidate_d0),
    .candidate_a      (candidate_a),
    .candidate_b      (candidate_b),
    .candidate_code   (candidate_code),
    .cost_valid       (cost_valid),
    .cost_tile_first  (cost_tile_first),
    .cost_tile_last   (cost_tile_last),
    .cost             (cost),
    .winner_row       (winner_row),
    .winner_band_last (winner_band_last),
    .hout_valid       (hout_valid),
    .hout_data        (hout_data),
    .band_done        (band_done)
  );

endmodule
