// Hypothesis output merge. Each slice's winners land in a four-entry buffer
// behind its link stage, against credits that the merge grants once after
// reset and returns as entries leave. The merge walks the pass by row step with
// a mask of its own, takes one winner a cycle in the order tile column, then
// active slice, and packs two into a beat; the odd last winner of a row step
// goes alone in the low half. It marks the pass's last beat and reports its
// acceptance to the band sequencer.
module bimini_hypothesis_merge
  import bimini_spine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             rst_early_n,

  output logic             hyp_out_valid,
  input  logic             hyp_out_ready,
  output logic [127:0]     hyp_out_data,

  input  logic             pass_start,
  input  logic [3:0][8:0]  width_multiples,
  input  logic [6:0]       row_steps,
  input  logic [3:0][6:0]  band_rows,
  output logic             pass_last_accepted,

  input  logic [3:0]       hout_valid,
  input  logic [3:0][63:0] hout_data,
  output logic [3:0]       hout_credit
);

  // Link stage
  logic [3:0]       link_valid;
  logic [3:0][63:0] link_data;

  always_ff @(posedge clk) begin
    link_data <= hout_data;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_valid <= 4'd0;
    end else begin
      link_valid <= hout_valid;
    end
  end

  // Winner buffers
  logic [3:0][3:0][63:0] buffer;
  logic [3:0][1:0]       write_pointer;
  logic [3:0][1:0]       read_pointer;
  logic [3:0][2:0]       fill;
  logic [3:0]            pop;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (link_valid[s]) begin
        buffer[s][write_pointer[s]] <= link_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        write_pointer[s] <= write_pointer[s] + {1'b0, link_valid[s]};
        read_pointer[s] <= read_pointer[s] + {1'b0, pop[s]};
        fill[s] <= fill[s] + {2'd0, link_valid[s]} - {2'd0, pop[s]};
      end
    end
  end

  // Credits: one a buffer entry after reset, then one for each entry taken
  logic [2:0] grants;
  logic       granting;

  assign granting = grants != 3'd4;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      grants <= 3'd0;
      hout_credit <= 4'd0;
    end else begin
      grants <= grants + {2'd0, granting};
      hout_credit <= pop | {4{granting}};
    end
  end

  // Walk, at the next winner to take
  logic       output_open;
  logic [6:0] step;
  logic [3:0] step_mask;
  logic [3:0] next_mask;
  logic [1:0] position;
  logic [1:0] target;
  logic [8:0] remaining;

  logic [3:0]  first_mask;
  logic [2:0]  participants;
  logic [2:0]  position_plus_one;
  logic [1:0]  position_next;
  logic        step_done;
  logic        last_step;
  logic        take_entry;
  logic [63:0] entry;

  assign first_mask = active_slices(7'd0, band_rows);
  assign participants = slice_count(step_mask);
  assign position_plus_one = {1'b0, position} + 3'd1;
  assign position_next = position_plus_one == participants ? 2'd0 : position_plus_one[1:0];
  assign step_done = remaining == 9'd1;
  assign last_step = step == row_steps - 7'd1;
  assign entry = buffer[target][read_pointer[target]];

  // target is the slice at position, kept in a register for the buffer select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_open <= 1'b0;
      step <= 7'd0;
      step_mask <= 4'd0;
      next_mask <= 4'd0;
      position <= 2'd0;
      target <= 2'd0;
      remaining <= 9'd0;
    end else if (pass_start) begin
      output_open <= 1'b1;
      step <= 7'd0;
      step_mask <= first_mask;
      next_mask <= active_slices(7'd1, band_rows);
      position <= 2'd0;
      target <= slice_at(first_mask, 2'd0);
      remaining <= row_entries(first_mask, width_multiples);
    end else if (take_entry) begin
      if (step_done) begin
        output_open <= !last_step;
        step <= step + 7'd1;
        step_mask <= next_mask;
        next_mask <= active_slices(step + 7'd2, band_rows);
        position <= 2'd0;
        target <= slice_at(next_mask, 2'd0);
        remaining <= row_entries(next_mask, width_multiples);
      end else begin
        remaining <= remaining - 9'd1;
        position <= position_next;
        target <= slice_at(step_mask, position_next);
      end
    end
  end

  // Packing. A complete beat that moved to the output register in the last
  // cycle is still held here; pending_moved marks it as free.
  logic [63:0] pending_low;
  logic [63:0] pending_high;
  logic        pending_low_valid;
  logic        pending_complete;
  logic        pending_last;
  logic        pending_moved;
  logic        building;
  logic        have_low;

  assign building = !pending_complete || pending_moved;
  assign have_low = pending_low_valid && !pending_moved;
  assign take_entry = output_open && building && fill[target] != 3'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = take_entry && target == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry && !have_low) begin
      pending_low <= entry;
      pending_high <= 64'd0;
    end
    if (take_entry && have_low) begin
      pending_high <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_low_valid <= 1'b0;
      pending_complete <= 1'b0;
      pending_last <= 1'b0;
    end else if (take_entry) begin
      pending_low_valid <= 1'b1;
      pending_complete <= have_low || step_done;
      pending_last <= step_done && last_step;
    end else if (pending_moved) begin
      pending_low_valid <= 1'b0;
      pending_complete <= 1'b0;
    end
  end

  // Output register. hyp_out_ready enters only the load select here; every
  // other use takes it through a register.
  logic out_valid;
  logic out_last;
  logic take;
  logic move;

  // The valid closes with the core reset's assertion, without a clock edge
  assign hyp_out_valid = out_valid && rst_early_n;
  assign take = !out_valid || (hyp_out_ready && rst_early_n);
  assign move = take && pending_complete && !pending_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hyp_out_data <= 128'd0;
      out_last <= 1'b0;
      pending_moved <= 1'b0;
      pass_last_accepted <= 1'b0;
    end else begin
      if (take) begin
        out_valid <= pending_complete && !pending_moved;
      end
      if (move) begin
        hyp_out_data <= {pending_high, pending_low};
        out_last <= pending_last;
      end
      pending_moved <= move;
      pass_last_accepted <= hyp_out_valid && hyp_out_ready && out_last;
    end
  end

endmodule
