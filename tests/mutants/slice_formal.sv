// Proofs on the slice RTL behind the arguments for three surviving mutants of
// the top (run record Surviving mutants of the top). The spine's side of every
// link is assumed; the properties read the slice's registers by name, so the
// RTL is used as it stands.
module slice_formal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  input  logic         hin_valid,
  input  logic [63:0]  hin_data,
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
  input  logic         ctl_start
);
  logic       feed_credit;
  logic       hin_credit;
  logic       hout_valid;
  logic [63:0] hout_data;
  logic       ctl_busy;
  logic [3:0] scan_out;

  bimini_slice u_slice (
    .clk, .rst_n, .feed_valid, .feed_data, .feed_credit, .hin_valid, .hin_data, .hin_credit,
    .hout_valid, .hout_data, .hout_credit, .cfg_width, .cfg_first_row, .cfg_rows, .cfg_top_edge,
    .cfg_bottom_edge, .cfg_dmin, .cfg_dmax, .cfg_dstep, .cfg_init, .ctl_start, .ctl_busy,
    .scan_en(1'b0), .scan_in(4'd0), .scan_out
  );

  logic [7:0] cycle_count = 8'd0;
  always_ff @(posedge clk) if (cycle_count != 8'hFF) cycle_count <= cycle_count + 8'd1;

  // Slice reset as the link stages see it; checks start once it has acted
  logic reset_n;
  logic checked;
  assign reset_n = u_slice.reset_n;
  assign checked = reset_n && cycle_count >= 8'd2;

  // Spine

  // reset from the start
  always_comb if (cycle_count < 8'd2) assume (!rst_n);

  // configuration settles before the start and holds through the pass
  logic [63:0] cfg_now, cfg_before;
  logic        start_before;
  assign cfg_now = {cfg_width, cfg_first_row, cfg_rows, cfg_top_edge, cfg_bottom_edge, cfg_dmin, cfg_dmax,
                    cfg_dstep, cfg_init};
  always_ff @(posedge clk) begin
    cfg_before <= cfg_now;
    start_before <= ctl_start;
  end
  always_comb if (cycle_count != 8'd0 && rst_n && (ctl_busy || start_before)) assume (cfg_now == cfg_before);

  // the shadows hold only settings that a start accepts, or their reset values
  always_comb assume (cfg_width <= 7'd120 && cfg_rows <= 8'd64 && (cfg_rows == 8'd0 || cfg_width != 7'd0)
                      && (!cfg_init || (cfg_dstep != 8'd0 && cfg_dmin <= cfg_dmax)));

  // a start only to an idle slice, one cycle long
  always_comb if (cycle_count != 8'd0) assume (!ctl_start || (!ctl_busy && !start_before));

  // feature beats only against credits
  logic [6:0] feed_avail;
  always_ff @(posedge clk) begin
    if (!reset_n) feed_avail <= 7'd0;
    else feed_avail <= feed_avail + {6'd0, feed_credit} - {6'd0, feed_valid};
  end
  always_comb if (!reset_n) assume (!feed_valid);
  always_comb if (feed_valid) assume (feed_avail != 7'd0);

  // hypothesis entries only against credits of this pass, never in an initialization pass
  logic [9:0] hin_avail;
  always_ff @(posedge clk) begin
    if (!reset_n) hin_avail <= 10'd0;
    else if (ctl_start) hin_avail <= {9'd0, hin_credit};
    else hin_avail <= hin_avail + {9'd0, hin_credit} - {9'd0, hin_valid};
  end
  always_comb if (!reset_n || ctl_start) assume (!hin_valid);
  always_comb if (hin_valid) assume (hin_avail != 10'd0 && !cfg_init);

  // winner credits: four after reset, then one for each winner taken
  logic [3:0] hout_owed;
  always_ff @(posedge clk) begin
    if (!reset_n) hout_owed <= 4'd4;
    else hout_owed <= hout_owed + {3'd0, hout_valid} - {3'd0, hout_credit};
  end
  always_comb if (!reset_n) assume (!hout_credit);
  always_comb if (hout_credit) assume (hout_owed != 4'd0);

  // winner_row with bit 3 inverted at its output, hold path included, beside the real one
  logic [7:0] row_mutant_q;
  always_ff @(posedge clk) begin
    if (!u_slice.u_tile_control.rst_n) row_mutant_q <= 8'd0;
    else if (u_slice.u_tile_control.issue_end) row_mutant_q <= u_slice.u_tile_control.tile_row;
    else row_mutant_q <= row_mutant_q ^ 8'h08;
  end
`ifdef WINNER_ROW
  always_comb if (checked && u_slice.u_selector.winner_ready)
    assert ((row_mutant_q ^ 8'h08) == u_slice.u_tile_control.winner_row);
`endif

`ifdef TILE_SCHEDULE
  // History of issue_end, cleared by the reset like the pipeline it shadows
  logic [10:1] end_history;
  always_ff @(posedge clk) begin
    if (!u_slice.u_tile_control.rst_n) end_history <= '0;
    else end_history <= {end_history[9:1], u_slice.u_tile_control.issue_end};
  end
  // the output is loaded exactly ten cycles after an issue_end, with none between
  always_comb if (checked && u_slice.u_selector.winner_ready) assert (end_history == 10'b1000000000);
  // issue_end events are more than ten cycles apart
  always_comb if (checked && u_slice.u_tile_control.issue_end) assert (end_history == '0);
  // tile schedule facts
  always_comb if (checked && u_slice.u_tile_control.issuing) assert (u_slice.u_tile_control.busy_q && u_slice.u_tile_control.started);
  always_comb if (checked && u_slice.u_tile_control.lead != 2'd0) assert (!u_slice.u_tile_control.issuing && u_slice.u_tile_control.busy_q);
  always_comb if (checked && u_slice.u_tile_control.start) assert (!u_slice.u_tile_control.busy_q && !u_slice.u_tile_control.issuing && u_slice.u_tile_control.lead == 2'd0);
  always_comb if (checked && !u_slice.u_tile_control.busy_q) assert (!u_slice.u_tile_control.issuing && u_slice.u_tile_control.lead == 2'd0 && end_history == '0);
  // candidate sequence facts
  logic [5:0] schedule_cycle;
  assign schedule_cycle = 6'd2 + {1'b0, u_slice.u_tile_control.candidate, 2'd0} + {4'd0, u_slice.u_tile_control.phase};
  always_comb if (checked) assert (!(u_slice.u_tile_control.issuing && u_slice.u_tile_control.issued));
  always_comb if (checked && u_slice.u_tile_control.issuing)
    assert (u_slice.u_tile_control.cycle == (schedule_cycle > 6'd15 ? 4'hF : schedule_cycle[3:0]));
  always_comb if (checked && u_slice.u_tile_control.issuing && !u_slice.u_tile_control.cfg_init)
    assert (u_slice.u_tile_control.candidate <= 3'd4
            && u_slice.u_tile_control.candidate_last == (u_slice.u_tile_control.candidate == 3'd4));
  always_comb if (checked && u_slice.u_tile_control.issuing && u_slice.u_tile_control.cfg_init
                  && u_slice.u_tile_control.candidate == 3'd0)
    assert (u_slice.u_tile_control.candidate_last
            == ({1'b0, u_slice.u_tile_control.cfg_dmin} + {1'b0, u_slice.u_tile_control.cfg_dstep}
                > {1'b0, u_slice.u_tile_control.cfg_dmax}));
  // the band's last tile is the last one committed
  always_comb if (checked && u_slice.u_tile_control.issuing && u_slice.u_tile_control.tile_band_last)
    assert (u_slice.u_tile_control.all_committed);
  always_comb if (checked && u_slice.u_tile_control.winner_band_last && end_history != '0)
    assert (u_slice.u_tile_control.all_committed && u_slice.u_tile_control.lead == 2'd0 && !u_slice.u_tile_control.issuing);
  always_comb if (checked && u_slice.u_selector.band_done) assert (u_slice.u_tile_control.all_committed && !u_slice.u_tile_control.issuing && u_slice.u_tile_control.lead == 2'd0);
  // initialization disparities of the tile in progress
  logic [11:0] init_expected;
  assign init_expected = {4'd0, u_slice.u_tile_control.cfg_dmin}
                         + ({9'd0, u_slice.u_tile_control.candidate} + 12'd1
                            + {11'd0, u_slice.u_tile_control.phase == 2'd3 && !u_slice.u_tile_control.candidate_last})
                           * {4'd0, u_slice.u_tile_control.cfg_dstep};
  always_comb if (checked && u_slice.u_tile_control.issuing && u_slice.u_tile_control.cfg_init
                  && u_slice.u_tile_control.candidate < 3'd7)
    assert ({3'd0, u_slice.u_tile_control.init_next} == init_expected
            && u_slice.u_tile_control.candidate_last
               == ({4'd0, u_slice.u_tile_control.cfg_dmin} + ({9'd0, u_slice.u_tile_control.candidate} + 12'd1)
                   * {4'd0, u_slice.u_tile_control.cfg_dstep} > {4'd0, u_slice.u_tile_control.cfg_dmax}));
  always_comb if (checked && u_slice.u_tile_control.issuing && u_slice.u_tile_control.cfg_init
                  && u_slice.u_tile_control.candidate == 3'd7)
    assert ({3'd0, u_slice.u_tile_control.init_next}
            >= {4'd0, u_slice.u_tile_control.cfg_dmin} + 12'd8 * {4'd0, u_slice.u_tile_control.cfg_dstep});
`endif

  // Left-tile lines written since the last tile load
  logic [3:0] written_lines;
  always_ff @(posedge clk) begin
    if (!reset_n || u_slice.u_warp.tile_load) written_lines <= 4'd0;
    else if (u_slice.u_warp.refill_valid) written_lines[u_slice.u_warp.refill_line] <= 1'b1;
  end
`ifdef LEFT_LINES
  // every read finds its line written by its own tile, whatever the slot
  always_comb if (checked && u_slice.u_warp.offset_valid)
    assert (!u_slice.u_warp.refill_valid && written_lines[u_slice.u_warp.offset_line]);
`endif

`ifdef FEED_BUFFER
  // Feed buffer bookkeeping: beats taken at the pins and not yet freed, and the
  // ring position freed by the refill reads
  logic [6:0] held_count;
  logic [4:0] freed_position;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count <= 7'd0;
      freed_position <= 5'd0;
    end else begin
      held_count <= held_count + {6'd0, feed_valid}
                    - (u_slice.u_bank_loader.refill_valid ? 7'd4 : 7'd0);
      freed_position <= freed_position + (u_slice.u_bank_loader.refill_valid ? 5'd4 : 5'd0);
    end
  end
  // every credit is a beat held, a credit to send, one on the wire or one the spine holds
  always_comb if (checked) assert (held_count <= 7'd32 && feed_avail <= 7'd32);
  always_comb if (checked)
    assert (held_count + {1'b0, u_slice.u_bank_loader.pending} + {6'd0, feed_credit} + feed_avail == 7'd32);
  always_comb if (checked)
    assert (u_slice.u_bank_loader.write_beat + {4'd0, u_slice.u_bank_loader.feed_valid} == freed_position + held_count[4:0]);
  always_comb if (checked && u_slice.u_bank_loader.refill_valid)
    assert (freed_position == {u_slice.u_bank_loader.read_half, u_slice.u_bank_loader.refill_line, 2'b00});
  always_comb if (checked && !u_slice.u_bank_loader.refill_valid)
    assert (freed_position == {u_slice.u_bank_loader.read_half, 4'b0000});
  // the beats held are those in the pin register, the complete tiles, the tile
  // being written and what the refill in progress has still to read
  logic [6:0] refill_left;
  assign refill_left = u_slice.u_tile_control.lead == 2'd2 ? 7'd16
                       : u_slice.u_bank_loader.refill_valid ? 7'd16 - {3'd0, u_slice.u_bank_loader.refill_line, 2'b00}
                       : 7'd0;
  always_comb if (checked)
    assert (held_count == {6'd0, u_slice.u_bank_loader.feed_valid} + {1'b0, u_slice.u_bank_loader.full_tiles, 4'd0}
                          + {3'd0, u_slice.u_bank_loader.write_beat[3:0]} + refill_left);
  // the credits of a tile's refill leave one a cycle behind it
  always_comb if (checked && u_slice.u_bank_loader.refill_valid)
    assert ({1'b0, u_slice.u_bank_loader.pending} >= 7'd3 * {5'd0, u_slice.u_bank_loader.refill_line});
`endif

`ifdef BEAT_SIX
  // beat entry 6 is never written in the cycle in which the refill reads it
  always_comb if (checked)
    assert (!(u_slice.u_bank_loader.feed_valid && u_slice.u_bank_loader.write_beat == 5'd6
              && u_slice.u_bank_loader.refill_valid && u_slice.u_bank_loader.refill_line == 2'd3
              && !u_slice.u_bank_loader.read_half));
`endif
`ifdef ODD_DISTANCE
  // negative control: one cycle later, at an odd distance from the load, the mutated bit differs
  always_comb if (checked && u_slice.u_selector.hout_valid)
    assert ((row_mutant_q ^ 8'h08) == u_slice.u_tile_control.winner_row);
`endif

`ifdef REACH
  // the antecedents of the three properties are reached
  always_comb if (checked) cover (u_slice.u_selector.winner_ready);
  always_comb if (checked) cover (u_slice.u_warp.offset_valid && u_slice.u_warp.offset_line == 2'd3);
  always_comb if (checked) cover (u_slice.u_bank_loader.refill_valid && u_slice.u_bank_loader.refill_line == 2'd3
                                  && !u_slice.u_bank_loader.read_half);
  always_comb if (checked) cover (u_slice.u_bank_loader.feed_valid && u_slice.u_bank_loader.write_beat == 5'd6);
`endif
endmodule
