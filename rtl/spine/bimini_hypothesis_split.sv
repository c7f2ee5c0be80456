// Hypothesis input split. A propagation pass streams the input rows by row
// slot, tile column first and then slice, two entries a beat. The split walks
// the slots with a mask of its own and tags each accepted beat with the slices
// of its two halves, then sends the halves from a two-beat queue onto the four
// 64-bit links, one entry a link and cycle and only against a credit. Halves
// for two slices leave together; halves for one slice take two cycles. Only
// d0 and the slopes are carried, since the slices score every entry again.
module bimini_hypothesis_split
  import bimini_spine_pkg::*;
  import bimini_pkg::PLANE_BITS;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,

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

  // Beat queue
  logic [1:0][1:0][PLANE_BITS-1:0] queue_data;
  beat_tags_t [1:0]                queue_tags;
  logic                            write_index;
  logic                            read_index;
  logic [1:0]                      queue_count;
  logic [1:0]                      queue_count_next;
  logic                            queue_pop;

  assign queue_count_next = queue_count + {1'b0, port_valid} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_data[write_index] <= port_data;
      queue_tags[write_index] <= port_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      write_index <= write_index ^ port_valid;
      read_index <= read_index ^ queue_pop;
      queue_count <= queue_count_next;
    end
  end

  // A beat accepted in the next cycle is queued two cycles later, so it needs a
  // free queue slot even if nothing leaves the queue meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp_in_ready <= 1'b0;
    end else if (pass_start) begin
      hyp_in_ready <= 1'b0;
    end else if (accept) begin
      hyp_in_ready <= !input_done && queue_count_next == 2'd0;
    end else begin
      hyp_in_ready <= input_open && queue_count_next <= 2'd1;
    end
  end

  // Dispatch
  logic [1:0][PLANE_BITS-1:0] head_data;
  beat_tags_t   head_tags;
  logic         head_valid;
  logic         low_sent;
  logic [3:0]   credit_free;
  logic         send_low;
  logic         send_high;
  logic [3:0]   low_here;
  logic [3:0]   high_here;

  logic [3:0]      credit_return;
  logic [3:0][8:0] credit;

  assign head_data = queue_data[read_index];
  assign head_tags = queue_tags[read_index];
  assign head_valid = queue_count != 2'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_free[s] = credit[s] != 9'd0;
    end
  end

  assign send_low = head_valid && !low_sent && credit_free[head_tags.low_slice];
  assign send_high = head_valid && head_tags.high_used && credit_free[head_tags.high_slice]
                     && (low_sent || (send_low && head_tags.high_slice != head_tags.low_slice));
  assign queue_pop = send_high || (send_low && !head_tags.high_used);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      low_here[s] = send_low && head_tags.low_slice == 2'(s);
      high_here[s] = send_high && head_tags.high_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_sent <= 1'b0;
    end else if (queue_pop) begin
      low_sent <= 1'b0;
    end else if (send_low) begin
      low_sent <= 1'b1;
    end
  end

  // Credits, granted anew by every slice at each start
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
          credit[s] <= credit[s] + {8'd0, credit_return[s]} - {8'd0, low_here[s] | high_here[s]};
        end
      end
    end
  end

  // Link stages
  logic [3:0]                 stage_a_valid;
  logic [3:0][PLANE_BITS-1:0] stage_a_data;
  logic [3:0]                 stage_b_valid;
  logic [3:0][PLANE_BITS-1:0] stage_b_data;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      stage_a_data[s] <= high_here[s] ? head_data[1] : head_data[0];
    end
    stage_b_data <= stage_a_data;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stage_a_valid <= 4'd0;
      stage_b_valid <= 4'd0;
    end else begin
      stage_a_valid <= low_here | high_here;
      stage_b_valid <= stage_a_valid;
    end
  end

  assign hin_valid = stage_b_valid;

  // Cost and descriptor low
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hin_data[s] = {{(64 - PLANE_BITS){1'b0}}, stage_b_data[s]};
    end
  end

endmodule
