// The tile controller walks the band in raster order and sequences one tile at
// a time. A tile is committed three cycles before its refill slot, once its
// refill is buffered, the hypothesis entries it reads are written and an output
// credit is reserved; from then on it runs to its end without a stall. The
// controller issues the hypothesis reads, the in-place write of the previous
// winner, the candidate loads of the warp and one warp issue a cycle.
module bimini_tile_control
  import bimini_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [6:0] cfg_width,
  input  logic [7:0] cfg_first_row,
  input  logic [7:0] cfg_rows,
  input  logic       cfg_top_edge,
  input  logic       cfg_bottom_edge,
  input  logic [7:0] cfg_dmin,
  input  logic [7:0] cfg_dmax,
  input  logic [7:0] cfg_dstep,
  input  logic       cfg_init,

  input  logic       tile_buffered,
  output logic       tile_commit,
  output logic       refill_valid,
  output logic [1:0] refill_line,

  input  logic [8:0] written_row,
  input  logic [6:0] written_column,
  output logic       read_request,
  output logic [1:0] read_buffer,
  output logic [6:0] read_entry,
  output logic       read_frees,
  output logic       write_request,
  output logic [1:0] write_buffer,
  output logic [6:0] write_entry,

  input  logic       out_credit,

  output logic       tile_load,
  output logic [6:0] tile_column,
  output logic [8:0] tile_position,
  output logic [3:0] tile_slot,
  output logic       own_load,
  output logic       source_load,
  output logic [1:0] source_select,
  output logic [7:0] init_disparity,
  output logic       form_load,
  output logic [2:0] form_offset,
  output logic [2:0] form_code,
  output logic       issue_valid,
  output logic [1:0] issue_line,
  output logic       issue_part,
  output logic       issue_first,
  output logic       issue_last,
  output logic       issue_tile_first,
  output logic       issue_tile_last,

  output logic [7:0] winner_row,
  output logic       winner_band_last,
  input  logic       band_done,
  output logic       busy
);

  localparam logic [PHASE_BITS-1:0] PHASE_READ = PHASE_BITS'(CANDIDATE_CYCLES - 4);
  localparam logic [PHASE_BITS-1:0] PHASE_SOURCE = PHASE_BITS'(CANDIDATE_CYCLES - 2);
  localparam logic [PHASE_BITS-1:0] PHASE_END = PHASE_BITS'(CANDIDATE_CYCLES - 1);

  // The previous winner is written in tile cycle 9, after it is ready (cycle 7
  // back to back) and before the upper read (cycle 11 at four lanes), which in
  // an image one tile wide returns that very winner.
  localparam logic [3:0] CYCLE_WINNER_WRITE = 4'd8;
  localparam logic [3:0] CYCLE_INIT_TAIL = 4'd13;

  function automatic logic [1:0] buffer_after(input logic [1:0] buffer);
    buffer_after = (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  function automatic logic [1:0] buffer_before(input logic [1:0] buffer);
    buffer_before = (buffer == 2'd0) ? 2'd2 : buffer - 2'd1;
  endfunction

  // Pass and the tile to commit next
  logic       busy_q;
  logic       all_committed;
  logic [6:0] next_column;
  logic [7:0] next_row;
  logic [8:0] next_position;
  logic [3:0] next_slot;
  logic [1:0] next_buffer;
  logic [1:0] lead;
  logic [2:0] credits;

  // Tile in progress
  logic                  started;
  logic [3:0]            cycle;
  logic                  issuing;
  logic                  issued;
  logic [2:0]            candidate;
  logic [PHASE_BITS-1:0] phase;
  logic                  candidate_last;
  logic                  following_last;
  logic [8:0]            init_next;
  logic [6:0]            tile_x;
  logic [7:0]            tile_row;
  logic                  tile_band_last;
  logic                  has_right;
  logic                  has_lower;
  logic                  has_upper;
  logic                  has_left;
  logic [1:0]            buffer_current;
  logic [1:0]            buffer_upper;
  logic [1:0]            buffer_lower;
  logic                  previous_valid;
  logic [6:0]            previous_x;
  logic [1:0]            previous_buffer;

  // Start conditions of the next tile
  logic       last_column;
  logic       last_row;
  logic       lower_needed;
  logic [8:0] input_row;
  logic [8:0] need_row;
  logic [6:0] need_column;
  logic       entries_ready;
  logic       issue_end;
  logic       slot_free;
  logic       commit;

  assign last_column = next_column == cfg_width - 7'd1;
  assign last_row = next_row == cfg_rows - 8'd1;
  assign lower_needed = !(last_row && cfg_bottom_edge);
  assign input_row = {1'b0, next_row} + {8'd0, !cfg_top_edge};
  assign need_row = input_row + {8'd0, lower_needed};
  assign need_column = (lower_needed || last_column) ? next_column : next_column + 7'd1;
  assign entries_ready = cfg_init || written_row > need_row || (written_row == need_row && written_column > need_column);

  assign issue_end = issuing && phase == PHASE_END && candidate_last;
  assign slot_free = !started || ((issue_end || issued) && (!cfg_init || cycle >= CYCLE_INIT_TAIL));
  assign commit = busy_q && !all_committed && lead == 2'd0 && slot_free && tile_buffered && entries_ready && credits != 3'd0;

  // Commit lead: cycle -2, cycle -1, then the refill slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= 2'd0;
    end else if (commit) begin
      lead <= 2'd2;
    end else if (lead != 2'd0) begin
      lead <= lead - 2'd1;
    end
  end

  assign tile_load = lead == 2'd2;

  // Output credits, reserved at commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd0;
    end else if (out_credit && !commit) begin
      credits <= credits + 3'd1;
    end else if (commit && !out_credit) begin
      credits <= credits - 3'd1;
    end
  end

  // Band walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_committed <= 1'b1;
      next_column <= 7'd0;
      next_row <= 8'd0;
      next_position <= 9'd0;
      next_slot <= 4'd0;
      next_buffer <= 2'd0;
    end else if (start) begin
      all_committed <= cfg_rows == 8'd0;
      next_column <= 7'd0;
      next_row <= 8'd0;
      next_position <= 9'd0;
      next_slot <= 4'd0;
      next_buffer <= cfg_top_edge ? 2'd0 : 2'd1;
    end else if (tile_load) begin
      all_committed <= last_column && last_row;
      next_column <= last_column ? 7'd0 : next_column + 7'd1;
      next_position <= (next_position == 9'(RING_POSITIONS - 4)) ? 9'd0 : next_position + 9'd4;
      next_slot <= next_slot + 4'd1;
      if (last_column) begin
        next_row <= next_row + 8'd1;
        next_buffer <= buffer_after(next_buffer);
      end
    end
  end

  // Tile constants, taken at cycle -2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_x <= 7'd0;
      tile_row <= 8'd0;
      tile_band_last <= 1'b0;
      has_right <= 1'b0;
      has_lower <= 1'b0;
      has_upper <= 1'b0;
      has_left <= 1'b0;
      buffer_current <= 2'd0;
      buffer_upper <= 2'd0;
      buffer_lower <= 2'd0;
      previous_valid <= 1'b0;
      previous_x <= 7'd0;
      previous_buffer <= 2'd0;
    end else if (start) begin
      previous_valid <= 1'b0;
    end else if (tile_load) begin
      tile_x <= next_column;
      tile_row <= cfg_first_row + next_row;
      tile_band_last <= last_column && last_row;
      has_right <= !last_column;
      has_lower <= lower_needed;
      has_upper <= next_row != 8'd0 || !cfg_top_edge;
      has_left <= next_column != 7'd0;
      buffer_current <= next_buffer;
      buffer_upper <= buffer_before(next_buffer);
      buffer_lower <= buffer_after(next_buffer);
      previous_valid <= started && !cfg_init;
      previous_x <= tile_x;
      previous_buffer <= buffer_current;
    end
  end

  // Tile cycle, saturating once the fixed events are past
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      cycle <= 4'hF;
    end else begin
      if (start) begin
        started <= 1'b0;
      end else if (lead == 2'd1) begin
        started <= 1'b1;
      end
      if (lead == 2'd1) begin
        cycle <= 4'd0;
      end else if (cycle != 4'hF) begin
        cycle <= cycle + 4'd1;
      end
    end
  end

  // Candidate sequence
  logic [2:0] following;
  logic       following_exists;
  logic       prepare_source;
  logic       prepare_form;

  assign following = candidate + 3'd1;
  assign prepare_source = issuing && phase == PHASE_SOURCE && !candidate_last;
  assign prepare_form = issuing && phase == PHASE_END && !candidate_last;

  always_comb begin
    case (following)
      SOURCE_RIGHT: following_exists = has_right;
      SOURCE_LOWER: following_exists = has_lower;
      SOURCE_UPPER: following_exists = has_upper;
      default: following_exists = has_left;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issued <= 1'b0;
      candidate <= 3'd0;
      phase <= '0;
      candidate_last <= 1'b0;
    end else if (lead == 2'd1) begin
      issued <= 1'b0;
    end else if (cycle == 4'd1) begin
      issuing <= 1'b1;
      candidate <= 3'd0;
      phase <= '0;
      candidate_last <= following_last;
    end else if (issuing) begin
      if (phase != PHASE_END) begin
        phase <= phase + 1'b1;
      end else if (candidate_last) begin
        issuing <= 1'b0;
        issued <= 1'b1;
      end else begin
        phase <= '0;
        candidate <= (candidate == 3'd7) ? 3'd7 : following;
        candidate_last <= following_last;
      end
    end
  end

  // Initialization disparities dmin, dmin + dstep, ... up to dmax
  logic [8:0] init_after;

  assign init_after = init_next + {1'b0, cfg_dstep};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_next <= 9'd0;
      following_last <= 1'b0;
    end else if (lead == 2'd1) begin
      init_next <= {1'b0, cfg_dmin};
    end else if (source_load) begin
      if (cfg_init) begin
        init_next <= init_after;
        following_last <= init_after > {1'b0, cfg_dmax};
      end else begin
        following_last <= cycle != 4'd0 && following == SOURCE_LEFT;
      end
    end
  end

  assign init_disparity = init_next[7:0];

  // Warp loads and issues
  assign own_load = cycle == 4'd0 && !cfg_init;
  assign source_load = cycle == 4'd0 || prepare_source;
  assign form_load = cycle == 4'd1 || prepare_form;

  always_comb begin
    if (cfg_init) begin
      source_select = FROM_INIT;
    end else if (cycle == 4'd0) begin
      source_select = FROM_ROWS;
    end else if (!following_exists) begin
      source_select = FROM_OWN;
    end else if (following == SOURCE_LEFT) begin
      source_select = FROM_WINNER;
    end else begin
      source_select = FROM_ROWS;
    end
  end

  // A missing neighbor is the own hypothesis again, so it is not moved
  always_comb begin
    if (cfg_init) begin
      form_code = SOURCE_INIT;
      form_offset = SOURCE_OWN;
    end else if (cycle == 4'd1) begin
      form_code = SOURCE_OWN;
      form_offset = SOURCE_OWN;
    end else begin
      form_code = following;
      form_offset = following_exists ? following : SOURCE_OWN;
    end
  end

  assign issue_valid = issuing;
  assign issue_line = 2'(phase >> (PHASE_BITS - 2));
  assign issue_part = (LANES == 2) ? phase[0] : 1'b0;
  assign issue_first = phase == '0;
  assign issue_last = phase == PHASE_END;
  assign issue_tile_first = candidate == 3'd0;
  assign issue_tile_last = candidate_last;

  assign tile_column = next_column;
  assign tile_position = next_position;
  assign tile_slot = next_slot;

  // Hypothesis reads: own at cycle -1, then each neighbor three cycles before its warp
  logic own_read;
  logic neighbor_read;

  assign own_read = lead == 2'd2 && !cfg_init;
  assign neighbor_read = !cfg_init && issuing && phase == PHASE_READ && candidate < 3'd3 && following_exists;
  assign read_request = own_read || neighbor_read;
  assign read_frees = neighbor_read && following == SOURCE_UPPER;

  always_comb begin
    if (own_read) begin
      read_buffer = next_buffer;
      read_entry = next_column;
    end else if (following == SOURCE_RIGHT) begin
      read_buffer = buffer_current;
      read_entry = tile_x + 7'd1;
    end else if (following == SOURCE_LOWER) begin
      read_buffer = buffer_lower;
      read_entry = tile_x;
    end else begin
      read_buffer = buffer_upper;
      read_entry = tile_x;
    end
  end

  // In-place write of the previous tile's winner
  assign write_request = previous_valid && cycle == CYCLE_WINNER_WRITE;
  assign write_buffer = previous_buffer;
  assign write_entry = previous_x;

  // Refill lines 0 to 3, read from the feed buffer a cycle ahead of their write
  assign refill_valid = lead == 2'd1 || cycle < 4'd3;
  assign refill_line = (lead == 2'd1) ? 2'd0 : cycle[1:0] + 2'd1;

  assign tile_commit = commit;

  // Descriptor of the tile whose winner comes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_row <= 8'd0;
      winner_band_last <= 1'b0;
    end else if (issue_end) begin
      winner_row <= tile_row;
      winner_band_last <= tile_band_last;
    end
  end

  // Busy from the start until the band's last winner is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (band_done || cfg_rows == 8'd0) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;

  // Schedule checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_request && write_request));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(own_read && issuing));

endmodule
