// The warp forms each candidate plane once, with clamped slopes and its disparity
// moved to the tile center, and then maps it onto the right image one tile line
// a cycle (half a line at two lanes). Stage 1 finds each lane's column offset,
// stage 2 clamps it to the image and the disparity range and addresses the eight
// banks with the window of eight columns that starts at lane 0. A read enables
// only the banks that the lanes' clamped selects name, A and B both, so that the
// others' gated clocks stay still. The refill slot uses the same bank and
// left-tile address registers for its writes.
module bimini_warp
  import bimini_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   cfg_dmax,

  input  logic                         tile_load,
  input  logic [6:0]                   tile_column,
  input  logic [8:0]                   tile_position,
  input  logic [3:0]                   tile_slot,

  input  logic [PLANE_BITS-1:0]        read_plane,
  input  logic [PLANE_BITS-1:0]        winner_plane,
  input  logic [7:0]                   init_disparity,
  input  logic                         own_load,
  input  logic                         source_load,
  input  logic [1:0]                   source_select,
  input  logic                         form_load,
  input  logic [2:0]                   form_offset,
  input  logic [2:0]                   form_code,

  input  logic                         issue_valid,
  input  logic [1:0]                   issue_line,
  input  logic                         issue_part,
  input  logic                         issue_first,
  input  logic                         issue_last,
  input  logic                         issue_tile_first,
  input  logic                         issue_tile_last,

  input  logic                         refill_valid,
  input  logic [1:0]                   refill_line,

  output logic [BANKS-1:0][7:0]        bank_address,
  output logic [BANKS-1:0]             bank_enable,
  output logic [BANKS-1:0]             bank_write,
  output logic [5:0]                   left_address,
  output logic                         left_enable,
  output logic                         left_write,

  output logic                         lane_valid,
  output logic                         lane_first,
  output logic                         lane_last,
  output logic                         lane_tile_first,
  output logic                         lane_tile_last,
  output logic                         lane_part,
  output logic [LANES-1:0][2:0]        lane_select_a,
  output logic [LANES-1:0][2:0]        lane_select_b,
  output logic [LANES-1:0][3:0]        lane_fraction,

  output logic                         candidate_push,
  output logic [FIELD_BITS-1:0]        candidate_d0,
  output logic [SLOPE_BITS-1:0]        candidate_a,
  output logic [SLOPE_BITS-1:0]        candidate_b,
  output logic [2:0]                   candidate_code
);

  function automatic logic [SLOPE_BITS-1:0] clamp_slope(input logic [FIELD_BITS-1:0] slope);
    if (slope[11:9] == 3'b000 || slope[11:9] == 3'b111) begin
      clamp_slope = slope[9:0];
    end else if (slope[11]) begin
      clamp_slope = 10'h200;
    end else begin
      clamp_slope = 10'h1FF;
    end
  endfunction

  // Tile constants
  logic [8:0]         position;
  logic [3:0]         slot;
  logic signed [13:0] lower_bound [4];
  logic [8:0]         low_position [LINE_PARTS];
  logic [8:0]         high_position [LINE_PARTS];
  logic signed [13:0] column_floor;
  logic signed [13:0] disparity_floor [4];
  logic signed [9:0]  column_limit;
  logic signed [9:0]  column_low [LINE_PARTS];
  logic signed [10:0] low_unwrapped [LINE_PARTS];

  // Lowest offset of pixel i is max(16 (i - dmax), -64 x) at four fraction bits
  always_comb begin
    column_floor = -signed'({1'b0, tile_column, 6'd0});
    column_limit = -signed'({1'b0, tile_column, 2'd0});
    for (int i = 0; i < 4; i++) begin
      disparity_floor[i] = 14'(16 * i) - signed'({2'b0, cfg_dmax, 4'd0});
    end
    for (int part = 0; part < LINE_PARTS; part++) begin
      column_low[part] = 10'(LANES * part) - signed'({2'b0, cfg_dmax});
      if (column_low[part] < column_limit) begin
        column_low[part] = column_limit;
      end
      low_unwrapped[part] = signed'({2'b0, tile_position}) + 11'(column_low[part]);
    end
  end

  // Tile constants, clocked only at a tile load
  logic tile_clk;

  bimini_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_load),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    position <= tile_position;
    slot <= tile_slot;
    for (int i = 0; i < 4; i++) begin
      lower_bound[i] <= (disparity_floor[i] < column_floor) ? column_floor : disparity_floor[i];
    end
    for (int part = 0; part < LINE_PARTS; part++) begin
      low_position[part] <= (low_unwrapped[part] < 0) ? 9'(low_unwrapped[part] + 11'sd480) : low_unwrapped[part][8:0];
      high_position[part] <= tile_position + 9'(LANES * part);
    end
  end

  // Candidate sources
  logic [PLANE_BITS-1:0] own_plane;
  logic [PLANE_BITS-1:0] source_plane;

  // Sources and the formed candidate, clocked only when they load
  logic own_clk;
  logic source_clk;

  bimini_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  bimini_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_load),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge own_clk) begin
    own_plane <= read_plane;
  end

  always_ff @(posedge source_clk) begin
    case (source_select)
      FROM_ROWS: source_plane <= read_plane;
      FROM_OWN: source_plane <= own_plane;
      FROM_WINNER: source_plane <= winner_plane;
      default: source_plane <= {24'd0, init_disparity, 4'd0};
    endcase
  end

  // Candidate forming; floor(-s / 8) is taken as ~floor(s / 8) + (s mod 8 == 0)
  logic signed [SLOPE_BITS-1:0] source_a;
  logic signed [SLOPE_BITS-1:0] source_b;
  logic signed [SLOPE_BITS-1:0] moving_slope;
  logic                         moving_negate;
  logic signed [6:0]            moving_eighth;
  logic signed [13:0]           moved_d0;
  logic signed [13:0]           d0_limit;
  logic [FIELD_BITS-1:0]        formed_d0_next;

  assign source_a = clamp_slope(source_plane[A_LSB +: FIELD_BITS]);
  assign source_b = clamp_slope(source_plane[B_LSB +: FIELD_BITS]);
  assign d0_limit = signed'({2'b0, cfg_dmax, 4'd0});

  always_comb begin
    case (form_offset)
      SOURCE_LEFT: moving_slope = source_a;
      SOURCE_RIGHT: moving_slope = source_a;
      SOURCE_UPPER: moving_slope = source_b;
      SOURCE_LOWER: moving_slope = source_b;
      default: moving_slope = '0;
    endcase
    moving_negate = form_offset == SOURCE_RIGHT || form_offset == SOURCE_LOWER;
    moving_eighth = moving_slope[SLOPE_BITS-1:3] ^ {7{moving_negate}};
    moved_d0 = signed'({2'b0, source_plane[D0_LSB +: FIELD_BITS]}) + 14'(moving_eighth);
    moved_d0 = moved_d0 + {13'd0, moving_negate && moving_slope[2:0] == 3'd0};
    if (moved_d0 < 0) begin
      formed_d0_next = '0;
    end else if (moved_d0 > d0_limit) begin
      formed_d0_next = d0_limit[11:0];
    end else begin
      formed_d0_next = moved_d0[11:0];
    end
  end

  logic [FIELD_BITS-1:0]        formed_d0;
  logic signed [SLOPE_BITS-1:0] formed_a;
  logic signed [SLOPE_BITS-1:0] formed_b;
  logic signed [11:0]           formed_a3;
  logic signed [11:0]           formed_b3;
  logic [2:0]                   formed_code;

  logic form_clk;

  bimini_clock_gate u_form_gate (
    .clk         (clk),
    .enable      (form_load),
    .test_enable (scan_en),
    .gated_clk   (form_clk)
  );

  always_ff @(posedge form_clk) begin
    formed_d0 <= formed_d0_next;
    formed_a <= source_a;
    formed_b <= source_b;
    formed_a3 <= 12'(source_a) + 12'(source_a <<< 1);
    formed_b3 <= 12'(source_b) + 12'(source_b <<< 1);
    formed_code <= form_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_push <= 1'b0;
    end else begin
      candidate_push <= form_load;
    end
  end

  assign candidate_d0 = formed_d0;
  assign candidate_a = formed_a;
  assign candidate_b = formed_b;
  assign candidate_code = formed_code;

  // Stage 1: offset of pixel i from its own column, 16 i - floor(D / 64), as
  // floor((1024 i + 63 - D) / 64). The slope terms -s (2k - 3) are added as
  // s or 3 s, inverted with a carry in where they are negative, so each lane
  // is one carry-save sum; lane 0 also adds the tile's ring position.
  logic signed [20:0] line_term;
  logic signed [20:0] line_carry;
  logic signed [20:0] pixel_term [LANES];
  logic signed [20:0] pixel_carry [LANES];
  logic signed [20:0] center_term [LANES];
  logic signed [20:0] offset_sum [LANES];
  logic signed [20:0] position_sum;

  always_comb begin
    line_term = 21'((issue_line == 2'd1 || issue_line == 2'd2) ? 12'(formed_b) : formed_b3);
    line_term = line_term ^ {21{issue_line[1]}};
    line_carry = {20'd0, issue_line[1]};
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] pixel;
      pixel = 2'(LANES * int'(issue_part) + lane);
      pixel_term[lane] = 21'((pixel == 1 || pixel == 2) ? 12'(formed_a) : formed_a3);
      pixel_term[lane] = pixel_term[lane] ^ {21{pixel >= 2}};
      pixel_carry[lane] = 21'(pixel >= 2);
      center_term[lane] = 21'(1024 * pixel + 63) - signed'({3'b0, formed_d0, 6'd0});
      offset_sum[lane] = center_term[lane] + pixel_term[lane] + pixel_carry[lane] + line_term + line_carry;
    end
    position_sum = center_term[0] + pixel_term[0] + pixel_carry[0] + line_term + line_carry + signed'({2'b0, position, 10'd0});
  end

  logic               offset_valid;
  logic               offset_first;
  logic               offset_last;
  logic               offset_tile_first;
  logic               offset_tile_last;
  logic [1:0]         offset_line;
  logic               offset_part;
  logic signed [13:0] offset_value [LANES];
  logic signed [9:0]  offset_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_first <= 1'b0;
      offset_last <= 1'b0;
      offset_tile_first <= 1'b0;
      offset_tile_last <= 1'b0;
    end else begin
      offset_valid <= issue_valid;
      offset_first <= issue_first;
      offset_last <= issue_last;
      offset_tile_first <= issue_tile_first;
      offset_tile_last <= issue_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    offset_line <= issue_line;
    offset_part <= issue_part;
    for (int lane = 0; lane < LANES; lane++) begin
      offset_value[lane] <= 14'(offset_sum[lane] >>> 6);
    end
    offset_window <= 10'(position_sum >>> 10);
  end

  // Stage 2: clamp each offset to [lower bound, 16 i]; lane 0 sets the window
  logic signed [13:0]    clamped [LANES];
  logic [LANES-1:0]      below;
  logic [LANES-1:0]      above;
  logic [LANES-1:0][2:0] select_a_next;
  logic [LANES-1:0][2:0] select_b_next;
  logic [LANES-1:0][3:0] fraction_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] pixel;
      logic signed [13:0] upper_bound;
      pixel = 2'(LANES * int'(offset_part) + lane);
      upper_bound = 14'(16 * pixel);
      below[lane] = offset_value[lane] < lower_bound[pixel];
      above[lane] = offset_value[lane] > upper_bound;
      if (below[lane]) begin
        clamped[lane] = lower_bound[pixel];
      end else if (above[lane]) begin
        clamped[lane] = upper_bound;
      end else begin
        clamped[lane] = offset_value[lane];
      end
      fraction_next[lane] = clamped[lane][3:0];
      select_a_next[lane] = position[2:0] + clamped[lane][6:4];
      select_b_next[lane] = select_a_next[lane] + {2'd0, fraction_next[lane] != 4'd0};
    end
  end

  logic                  window_part;
  logic [8:0]            raw_window;
  logic [8:0]            window;
  logic [5:0]            window_word;
  logic [5:0]            window_word_next;
  logic [7:0]            line_base;
  logic [BANKS-1:0][7:0] read_address;

  assign window_part = (LINE_PARTS > 1) ? offset_part : 1'b0;

  always_comb begin
    raw_window = (offset_window < 0) ? 9'(offset_window + 10'sd480) : offset_window[8:0];
    if (below[0]) begin
      window = low_position[window_part];
    end else if (above[0]) begin
      window = high_position[window_part];
    end else begin
      window = raw_window;
    end
    window_word = window[8:3];
    window_word_next = (window_word == 6'(RING_WORDS - 1)) ? 6'd0 : window_word + 6'd1;
    line_base = 8'(RING_WORDS) * {6'd0, offset_line};
    for (int bank = 0; bank < BANKS; bank++) begin
      if (3'(bank) < window[2:0]) begin
        read_address[bank] = line_base + {2'd0, window_word_next};
      end else begin
        read_address[bank] = line_base + {2'd0, window_word};
      end
    end
  end

  // Banks that the lanes read
  logic [BANKS-1:0] read_span;

  always_comb begin
    read_span = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_span[select_a_next[lane]] = 1'b1;
      read_span[select_b_next[lane]] = 1'b1;
    end
  end

  // Bank and left-tile pins
  logic [7:0] refill_address;

  assign refill_address = 8'(RING_WORDS) * {6'd0, refill_line} + {2'd0, position[8:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      left_enable <= 1'b0;
      left_write <= 1'b0;
    end else if (refill_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= (bank >= 4) == position[2];
        bank_write[bank] <= (bank >= 4) == position[2];
      end
      left_enable <= 1'b1;
      left_write <= 1'b1;
    end else begin
      bank_enable <= {BANKS{offset_valid}} & read_span;
      bank_write <= '0;
      left_enable <= offset_valid;
      left_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid) begin
      bank_address <= {BANKS{refill_address}};
      left_address <= {slot, refill_line};
    end else begin
      bank_address <= read_address;
      left_address <= {slot, offset_line};
    end
  end

  // Lane controls to the aligner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_tile_first <= 1'b0;
      lane_tile_last <= 1'b0;
    end else begin
      lane_valid <= offset_valid;
      lane_first <= offset_first;
      lane_last <= offset_last;
      lane_tile_first <= offset_tile_first;
      lane_tile_last <= offset_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_part <= offset_part;
    lane_select_a <= select_a_next;
    lane_select_b <= select_b_next;
    lane_fraction <= fraction_next;
  end

  // The refill slot never meets a bank read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(refill_valid && offset_valid));

  // A read enables exactly the banks that the lanes' selects name, a refill
  // exactly the banks it writes, and an idle cycle none
  function automatic logic [BANKS-1:0] named_banks(input logic [LANES-1:0][2:0] select_a,
                                                    input logic [LANES-1:0][2:0] select_b);
    named_banks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      named_banks[select_a[lane]] = 1'b1;
      named_banks[select_b[lane]] = 1'b1;
    end
  endfunction

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_enable == (bank_write != '0 ? bank_write : lane_valid ? named_banks(lane_select_a, lane_select_b) : '0));

endmodule
