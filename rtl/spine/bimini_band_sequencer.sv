// Band sequencer. An accepted start copies the configuration into shadow
// registers, from which the band of every slice is derived in two registered
// steps; the start pulse to the slices and the stream units follows once that
// is done and the link stages are out of reset. The pass ends when the merge reports its last beat
// accepted and no slice is busy, and the sequencer keeps STATUS and irq.
// The irq flop takes the status bits' next values, so that with only the
// DONE cause enabled it equals DONE in every cycle.
module bimini_band_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_rst_n,

  input  logic            start_write,
  input  logic            clear_done,
  input  logic            clear_error,
  input  logic            done_enable,
  input  logic            error_enable,
  input  logic [6:0]      width_setting,
  input  logic [7:0]      height_setting,
  input  logic [7:0]      dmin_setting,
  input  logic [7:0]      dmax_setting,
  input  logic [7:0]      dstep_setting,
  input  logic            init_setting,

  output logic            status_busy,
  output logic            status_done,
  output logic            status_error,
  output logic            irq,

  output logic            pass_start,
  input  logic            pass_last_accepted,
  input  logic [3:0]      ctl_busy,

  output logic [6:0]      width,
  output logic [3:0][8:0] width_multiples,
  output logic            pass_init,
  output logic [3:0][6:0] slice_width,
  output logic [3:0][7:0] slice_dmin,
  output logic [3:0][7:0] slice_dmax,
  output logic [3:0][7:0] slice_dstep,
  output logic [3:0]      slice_init,
  output logic [6:0]      row_steps,
  output logic [3:0][6:0] band_rows,
  output logic [3:0][7:0] first_row,
  output logic [3:0][6:0] input_rows,
  output logic [3:0]      top_edge,
  output logic [3:0]      bottom_edge
);

  // Start and end of a pass
  logic       setting_valid;
  logic       idle;
  logic       start_accept;
  logic       start_refuse;
  logic       pass_end;
  logic       start_waiting;
  logic       shadow_settled;
  logic       last_seen;
  logic [3:0] slice_busy;
  logic       done_next;
  logic       error_next;

  assign setting_valid = width_setting != 7'd0 && width_setting <= 7'd120 && height_setting != 8'd0
                         && (!init_setting || (dstep_setting != 8'd0 && dmin_setting <= dmax_setting));
  assign pass_end = status_busy && !start_waiting && (last_seen || pass_last_accepted) && slice_busy == 4'd0;
  assign idle = !status_busy || pass_end;
  assign start_accept = start_write && idle && setting_valid;
  assign start_refuse = start_write && idle && !setting_valid;
  assign done_next = !start_accept && (pass_end || (status_done && !clear_done));
  assign error_next = !start_accept && (start_refuse || (status_error && !clear_error));

  // The end of a pass goes first: a START in the same cycle is accepted and
  // clears DONE again, while a STATUS clear of DONE in that cycle is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      start_waiting <= 1'b0;
      shadow_settled <= 1'b0;
      last_seen <= 1'b0;
      pass_start <= 1'b0;
      irq <= 1'b0;
    end else begin
      status_busy <= start_accept || (status_busy && !pass_end);
      status_done <= done_next;
      status_error <= error_next;
      start_waiting <= start_accept || (start_waiting && !(shadow_settled && link_rst_n));
      shadow_settled <= !start_accept;
      last_seen <= !start_accept && (last_seen || pass_last_accepted);
      pass_start <= start_waiting && shadow_settled && link_rst_n;
      irq <= (done_next && done_enable) || (error_next && error_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      slice_busy <= 4'd0;
    end else begin
      slice_busy <= ctl_busy;
    end
  end

  // Shadow registers. Each slice reads its configuration from copies of its
  // own, so that every copy can stand beside the pins of the slice it serves.
  logic [7:0] height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 7'd0;
      height <= 8'd0;
      pass_init <= 1'b0;
      slice_width <= '0;
      slice_dmin <= '0;
      slice_dmax <= '0;
      slice_dstep <= '0;
      slice_init <= 4'd0;
    end else if (start_accept) begin
      width <= width_setting;
      height <= height_setting;
      pass_init <= init_setting;
      for (int s = 0; s < 4; s++) begin
        slice_width[s] <= width_setting;
        slice_dmin[s] <= dmin_setting;
        slice_dmax[s] <= dmax_setting;
        slice_dstep[s] <= dstep_setting;
        slice_init[s] <= init_setting;
      end
    end
  end

  // Bands: floor(R/4) rows each, one more for the first R mod 4
  logic [5:0]      quarter;
  logic [1:0]      extra;
  logic [3:0][6:0] rows;
  logic [3:0][7:0] first;
  logic [3:0][7:0] band_end;
  logic [7:0]      offset;

  assign quarter = height[7:2];
  assign extra = height[1:0];

  always_comb begin
    offset = 8'd0;
    for (int s = 0; s < 4; s++) begin
      rows[s] = {1'b0, quarter} + {6'd0, 2'(s) < extra};
      first[s] = offset;
      band_end[s] = offset + {1'b0, rows[s]};
      offset = band_end[s];
    end
  end

  // First step, one cycle after the shadow load
  logic [3:0][7:0] band_end_step;
  logic [8:0]      double_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_rows <= '0;
      first_row <= '0;
      band_end_step <= '0;
    end else begin
      band_rows <= rows;
      first_row <= first;
      band_end_step <= band_end;
    end
  end

  assign double_width = {1'b0, width, 1'b0};

  // Second step: rows read by each slice and the edges. A slice reads its
  // band, the row above unless it starts at row 0, and the row below unless
  // it ends at the last row.
  logic [3:0]      at_top;
  logic [3:0]      at_bottom;
  logic [3:0][6:0] read_rows;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      at_top[s] = first_row[s] == 8'd0;
      at_bottom[s] = band_end_step[s] == height;
      read_rows[s] = band_rows[s] == 7'd0 ? 7'd0 : band_rows[s] + {6'd0, !at_top[s]} + {6'd0, !at_bottom[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_steps <= 7'd0;
      input_rows <= '0;
      top_edge <= 4'd0;
      bottom_edge <= 4'd0;
      width_multiples <= '0;
    end else begin
      row_steps <= band_rows[0];
      input_rows <= read_rows;
      top_edge <= at_top;
      bottom_edge <= at_bottom;
      width_multiples[0] <= {2'd0, width};
      width_multiples[1] <= double_width;
      width_multiples[2] <= double_width + {2'd0, width};
      width_multiples[3] <= {double_width[7:0], 1'b0};
    end
  end

endmodule
