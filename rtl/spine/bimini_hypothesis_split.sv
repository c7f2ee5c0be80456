// Hypothesis input split. A propagation pass streams the input rows by row
// slot, tile column first and then slice, two entries a beat. The split walks
// the slots with a mask of its own, tags each accepted beat with the slices of
// its two halves and queues each half for its own slice. Every slice's queue
// drains into its 64-bit link register, one entry a cycle and only against
// that slice's credit, so that no slice's entries wait for another slice's
// credit. Only d0 and the slopes are carried, since the slices score every
// entry again.
module bimini_hypothesis_split
  import bimini_spine_pkg::*;
  import bimini_pkg::PLANE_BITS;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             rst_early_n,

  input  logic             hyp_in_valid,
  output logic             hyp_in_ready,
  input  logic [127:0]     hyp_in_data,

  input  logic             pass_start,
  input  logic             pass_init,
  input  logic [3:0][8:0]  width_multiples,
  input  logic [3:0][6:0]  input_rows,

  output logic [3:0]       hin_valid,
  output logic [3:0][63:0] hin_data,
  input  logic [3:0]       hin_credit
);

  logic accept;
  logic ready_level;

  // The ready closes with the core reset's assertion, without a clock edge
  assign hyp_in_ready = ready_level && rst_early_n;
  assign accept = hyp_in_valid & hyp_in_ready;

  // Slot walk, at the next beat to accept
  logic       input_open;
  logic [6:0] slot;
  logic [3:0] slot_mask;
  logic [1:0] position;
  logic [8:0] remaining;

  logic [3:0] following_mask;
  logic [3:0] first_mask;
  logic [2:0] participants;
  logic [2:0] position_plus_one;
  logic [2:0] position_plus_two;
  logic [1:0] position_next;
  logic [1:0] position_high;
  logic       slot_done;
  logic       input_done;

  assign first_mask = active_slices(7'd0, input_rows);
  assign participants = slice_count(slot_mask);
  assign position_plus_one = {1'b0, position} + 3'd1;
  assign position_plus_two = {1'b0, position} + 3'd2;
  assign slot_done = remaining <= 9'd2;
  assign input_done = slot_done && following_mask == 4'd0;

  // Position of the high half, and of the next beat's low half
  always_comb begin
    position_high = position_plus_one[1:0];
    if (position_plus_one == participants) begin
      position_high = 2'd0;
    end
    position_next = position_plus_two[1:0];
    if (participants == 3'd1) begin
      position_next = 2'd0;
    end else if (position_plus_two >= participants) begin
      position_next = 2'(position_plus_two - participants);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      slot <= 7'd0;
      slot_mask <= 4'd0;
      following_mask <= 4'd0;
      position <= 2'd0;
      remaining <= 9'd0;
    end else if (pass_start) begin
      input_open <= !pass_init && first_mask != 4'd0;
      slot <= 7'd0;
      slot_mask <= first_mask;
      following_mask <= active_slices(7'd1, input_rows);
      position <= 2'd0;
      remaining <= row_entries(first_mask, width_multiples);
    end else if (accept) begin
      if (slot_done) begin
        input_open <= following_mask != 4'd0;
        slot <= slot + 7'd1;
        slot_mask <= following_mask;
        following_mask <= active_slices(slot + 7'd2, input_rows);
        position <= 2'd0;
        remaining <= row_entries(following_mask, width_multiples);
      end else begin
        remaining <= remaining - 9'd2;
        position <= position_next;
      end
    end
  end

  // Beat tags: slice of the low half, slice of the high half, high half used
  typedef struct packed {
    logic       high_used;
    logic [1:0] high_slice;
    logic [1:0] low_slice;
  } beat_tags_t;

  beat_tags_t walk_tags;

  assign walk_tags.low_slice = slice_at(slot_mask, position);
  assign walk_tags.high_slice = slice_at(slot_mask, position_high);
  assign walk_tags.high_used = remaining != 9'd1;

  // Port register
  logic [1:0][PLANE_BITS-1:0] port_data;
  beat_tags_t   port_tags;
  logic         port_valid;

  always_ff @(posedge clk) begin
    port_data[0] <= hyp_in_data[PLANE_BITS-1:0];
    port_data[1] <= hyp_in_data[64+PLANE_BITS-1:64];
    port_tags <= walk_tags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // Slice queues. A beat's two halves go to the queues of their slices, in
  // stream order; both go to one queue when a slot has a single slice.
  localparam int QUEUE_DEPTH = 3;

  logic [3:0][QUEUE_DEPTH-1:0][PLANE_BITS-1:0] queue_data;
  logic [3:0][1:0]                             queue_write;
  logic [3:0][1:0]                             queue_read;
  logic [3:0][1:0]                             queue_count;
  logic [3:0][2:0]                             queue_count_next;
  logic [3:0]                                  low_in;
  logic [3:0]                                  high_in;
  logic [3:0]                                  send;
  logic [3:0]                                  credit_free;

  // Queue slot a given number of places after a slot
  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [1:0] places);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, places};
    return (sum >= 3'(QUEUE_DEPTH)) ? 2'(sum - 3'(QUEUE_DEPTH)) : sum[1:0];
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_in[s] = port_valid && port_tags.low_slice == 2'(s);
      high_in[s] = port_valid && port_tags.high_used && port_tags.high_slice == 2'(s);
      send[s] = queue_count[s] != 2'd0 && credit_free[s];
      queue_count_next[s] = {1'b0, queue_count[s]} + {2'd0, low_in[s]} + {2'd0, high_in[s]} - {2'd0, send[s]};
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic [1:0] high_slot;

    assign high_slot = slot_after(queue_write[slice], {1'b0, low_in[slice]});

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (low_in[slice] && queue_write[slice] == 2'(entry)) begin
          queue_data[slice][entry] <= port_data[0];
        end else if (high_in[slice] && high_slot == 2'(entry)) begin
          queue_data[slice][entry] <= port_data[1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[slice] <= 2'd0;
        queue_read[slice] <= 2'd0;
        queue_count[slice] <= 2'd0;
      end else begin
        queue_write[slice] <= slot_after(queue_write[slice], {1'b0, low_in[slice]} + {1'b0, high_in[slice]});
        queue_read[slice] <= slot_after(queue_read[slice], {1'b0, send[slice]});
        queue_count[slice] <= queue_count_next[slice][1:0];
      end
    end

    // The ready keeps every queue within its depth
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count_next[slice] <= 3'(QUEUE_DEPTH));
  end

  // Ready for the next cycle. A beat accepted then is queued two cycles later,
  // so every queue keeps room for it beyond the beat now in the port register
  // and the one accepted in this cycle, if any. Such a beat puts one entry
  // into a queue, or two where its slot has a single slice.
  logic [3:0] walk_low;
  logic [3:0] walk_high;
  logic [2:0] room;
  logic       single_slots;
  logic       ready_kept;
  logic       ready_taken;

  // A pass has slots of a single slice only if one slice has more input rows
  // than any other; the room for the whole pass is set at its start.
  always_comb begin
    single_slots = 1'b0;
    for (int s = 0; s < 4; s++) begin
      logic most;
      most = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other != s && input_rows[other] >= input_rows[s]) begin
          most = 1'b0;
        end
      end
      single_slots = single_slots | most;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 3'(QUEUE_DEPTH - 2);
    end else if (pass_start) begin
      room <= single_slots ? 3'(QUEUE_DEPTH - 2) : 3'(QUEUE_DEPTH - 1);
    end
  end

  always_comb begin
    ready_kept = input_open;
    ready_taken = !input_done;
    for (int s = 0; s < 4; s++) begin
      walk_low[s] = walk_tags.low_slice == 2'(s);
      walk_high[s] = walk_tags.high_used && walk_tags.high_slice == 2'(s);
      if (queue_count_next[s] > room) begin
        ready_kept = 1'b0;
      end
      if (queue_count_next[s] + {2'd0, walk_low[s]} + {2'd0, walk_high[s]} > room) begin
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

  // Credits, granted anew by every slice at each start
  logic [3:0]      credit_return;
  logic [3:0][8:0] credit;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_free[s] = credit[s] != 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      credit_return <= 4'd0;
      credit <= '0;
    end else begin
      credit_return <= hin_credit;
      for (int s = 0; s < 4; s++) begin
        if (pass_start) begin
          credit[s] <= 9'd0;
        end else begin
          credit[s] <= credit[s] + {8'd0, credit_return[s]} - {8'd0, send[s]};
        end
      end
    end
  end

  // Link stage, loaded from the head of each slice's queue
  logic [3:0]                 stage_valid;
  logic [3:0][PLANE_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      case (queue_read[s])
        2'd1: stage_data[s] <= queue_data[s][1];
        2'd2: stage_data[s] <= queue_data[s][2];
        default: stage_data[s] <= queue_data[s][0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= send;
    end
  end

  assign hin_valid = stage_valid;

  // Cost and descriptor low
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hin_data[s] = {{(64 - PLANE_BITS){1'b0}}, stage_data[s]};
    end
  end

endmodule
