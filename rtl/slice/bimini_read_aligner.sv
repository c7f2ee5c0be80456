// The read aligner holds the eight right-image banks and the left-tile memory.
// Their read words are registered as they leave the macros, and in the next
// cycle each lane picks its two right operands A and B out of the eight bank
// words by the bank selects that the warp computed. The stage ends with the
// channel differences A - B and A - L to the lane's left feature L, which is
// all that the interpolation needs of the three features.
module bimini_read_aligner
  import bimini_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [BANKS-1:0][7:0]               bank_address,
  input  logic [BANKS-1:0]                    bank_enable,
  input  logic [BANKS-1:0]                    bank_write,
  input  logic [4*FEATURE_BITS-1:0]           bank_write_data,
  input  logic [5:0]                          left_address,
  input  logic                                left_enable,
  input  logic                                left_write,
  input  logic [4*FEATURE_BITS-1:0]           left_write_data,

  input  logic                                lane_valid,
  input  logic                                lane_first,
  input  logic                                lane_last,
  input  logic                                lane_tile_first,
  input  logic                                lane_tile_last,
  input  logic                                lane_part,
  input  logic [LANES-1:0][2:0]               lane_select_a,
  input  logic [LANES-1:0][2:0]               lane_select_b,
  input  logic [LANES-1:0][3:0]               lane_fraction,

  output logic                                operand_valid,
  output logic                                operand_first,
  output logic                                operand_last,
  output logic                                operand_tile_first,
  output logic                                operand_tile_last,
  output logic [LANES-1:0][CHANNELS-1:0][8:0] operand_step,
  output logic [LANES-1:0][CHANNELS-1:0][8:0] operand_lift,
  output logic [LANES-1:0][3:0]               operand_fraction
);

  // Macros
  logic [BANKS-1:0][FEATURE_BITS-1:0] bank_read_data;
  logic [4*FEATURE_BITS-1:0]          left_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bimini_bank_ram u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (bank_enable[bank]),
      .write       (bank_write[bank]),
      .address     (bank_address[bank]),
      .write_data  (bank_write_data[FEATURE_BITS*(bank%4) +: FEATURE_BITS]),
      .read_data   (bank_read_data[bank])
    );
  end

  bimini_left_ram u_left (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (left_enable),
    .write       (left_write),
    .address     (left_address),
    .write_data  (left_write_data),
    .read_data   (left_read_data)
  );

  // Read cycle
  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic                  read_tile_first;
  logic                  read_tile_last;
  logic                  read_part;
  logic [LANES-1:0][2:0] read_select_a;
  logic [LANES-1:0][2:0] read_select_b;
  logic [LANES-1:0][3:0] read_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_tile_first <= 1'b0;
      read_tile_last <= 1'b0;
    end else begin
      read_valid <= lane_valid;
      read_first <= lane_first;
      read_last <= lane_last;
      read_tile_first <= lane_tile_first;
      read_tile_last <= lane_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    read_part <= lane_part;
    read_select_a <= lane_select_a;
    read_select_b <= lane_select_b;
    read_fraction <= lane_fraction;
  end

  // Macro outputs registered
  logic                               data_valid;
  logic                               data_first;
  logic                               data_last;
  logic                               data_tile_first;
  logic                               data_tile_last;
  logic [LANES-1:0][2:0]              data_select_a;
  logic [LANES-1:0][2:0]              data_select_b;
  logic [LANES-1:0][3:0]              data_fraction;
  logic [BANKS-1:0][FEATURE_BITS-1:0] bank_word;
  logic [LANES-1:0][FEATURE_BITS-1:0] left_word;
  logic [3:0][FEATURE_BITS-1:0]       left_feature;
  logic [LANES-1:0][1:0]              feature_index;

  assign left_feature = left_read_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      feature_index[lane] = 2'(LANES * int'(read_part) + lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_tile_first <= 1'b0;
      data_tile_last <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_first <= read_first;
      data_last <= read_last;
      data_tile_first <= read_tile_first;
      data_tile_last <= read_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    data_select_a <= read_select_a;
    data_select_b <= read_select_b;
    data_fraction <= read_fraction;
    bank_word <= bank_read_data;
    for (int lane = 0; lane < LANES; lane++) begin
      left_word[lane] <= left_feature[feature_index[lane]];
    end
  end

  // Rotation onto the lanes and channel differences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_tile_first <= 1'b0;
      operand_tile_last <= 1'b0;
    end else begin
      operand_valid <= data_valid;
      operand_first <= data_first;
      operand_last <= data_last;
      operand_tile_first <= data_tile_first;
      operand_tile_last <= data_tile_last;
    end
  end

  logic [LANES-1:0][FEATURE_BITS-1:0] right_a;
  logic [LANES-1:0][FEATURE_BITS-1:0] right_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      right_a[lane] = bank_word[data_select_a[lane]];
      right_b[lane] = bank_word[data_select_b[lane]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        operand_step[lane][channel] <= {1'b0, right_a[lane][CHANNEL_BITS*channel +: CHANNEL_BITS]} - {1'b0, right_b[lane][CHANNEL_BITS*channel +: CHANNEL_BITS]};
        operand_lift[lane][channel] <= {1'b0, right_a[lane][CHANNEL_BITS*channel +: CHANNEL_BITS]} - {1'b0, left_word[lane][CHANNEL_BITS*channel +: CHANNEL_BITS]};
      end
      operand_fraction[lane] <= data_fraction[lane];
    end
  end

endmodule
