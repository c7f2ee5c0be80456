// The hypothesis rows keep three single-port row buffers. Input row i of the
// band goes to buffer i mod 3, in order, through a holding queue of four
// entries that writes into any cycle that the tile schedule leaves free on the
// target buffer; the schedule's reads and the winner's in-place write come
// first and never meet each other. A credit is granted for a free entry only
// while the holding queue has room for every entry already credited.
module bimini_hypothesis_rows
  import bimini_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [6:0]            cfg_width,

  input  logic                  entry_valid,
  input  logic [PLANE_BITS-1:0] entry_plane,
  output logic                  entry_credit,

  input  logic                  read_request,
  input  logic [1:0]            read_buffer,
  input  logic [6:0]            read_entry,
  input  logic                  read_frees,
  input  logic                  write_request,
  input  logic [1:0]            write_buffer,
  input  logic [6:0]            write_entry,
  input  logic [PLANE_BITS-1:0] write_plane,
  output logic [PLANE_BITS-1:0] read_plane,

  output logic [8:0]            written_row,
  output logic [6:0]            written_column
);

  localparam int HOLD_DEPTH = 4;

  // Holding queue
  logic [PLANE_BITS-1:0] hold [HOLD_DEPTH];
  logic [1:0]            hold_write;
  logic [1:0]            hold_read;
  logic [2:0]            hold_count;
  logic [1:0]            written_buffer;
  logic                  blocked;
  logic                  pop;

  assign blocked = (read_request && read_buffer == written_buffer) || (write_request && write_buffer == written_buffer);
  assign pop = hold_count != 3'd0 && !blocked;

  // Each entry is clocked only in the cycle that loads it
  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_hold
    logic hold_clk;

    bimini_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid && hold_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [PLANE_BITS-1:0] word;

    always_ff @(posedge hold_clk) begin
      word <= entry_plane;
    end

    assign hold[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write <= 2'd0;
      hold_read <= 2'd0;
      hold_count <= 3'd0;
    end else begin
      if (entry_valid) begin
        hold_write <= hold_write + 2'd1;
      end
      if (pop) begin
        hold_read <= hold_read + 2'd1;
      end
      hold_count <= hold_count + {2'd0, entry_valid} - {2'd0, pop};
    end
  end

  // Next input entry: row, column and buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_row <= 9'd0;
      written_column <= 7'd0;
      written_buffer <= 2'd0;
    end else if (start) begin
      written_row <= 9'd0;
      written_column <= 7'd0;
      written_buffer <= 2'd0;
    end else if (pop) begin
      if (written_column == cfg_width - 7'd1) begin
        written_row <= written_row + 9'd1;
        written_column <= 7'd0;
        written_buffer <= (written_buffer == 2'd2) ? 2'd0 : written_buffer + 2'd1;
      end else begin
        written_column <= written_column + 7'd1;
      end
    end
  end

  // Row buffer pins
  logic [2:0]                 ram_enable;
  logic [2:0]                 ram_write;
  logic [2:0][6:0]            ram_address;
  logic [2:0][PLANE_BITS-1:0] ram_write_plane;
  logic [2:0][63:0]           ram_read_data;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    logic scheduled_read;
    logic scheduled_write;
    logic queued_write;

    assign scheduled_read = read_request && read_buffer == 2'(buffer);
    assign scheduled_write = write_request && write_buffer == 2'(buffer);
    assign queued_write = pop && written_buffer == 2'(buffer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[buffer] <= 1'b0;
        ram_write[buffer] <= 1'b0;
      end else begin
        ram_enable[buffer] <= scheduled_read || scheduled_write || queued_write;
        ram_write[buffer] <= !scheduled_read && (scheduled_write || queued_write);
      end
    end

    always_ff @(posedge clk) begin
      if (scheduled_read) begin
        ram_address[buffer] <= read_entry;
      end else if (scheduled_write) begin
        ram_address[buffer] <= write_entry;
        ram_write_plane[buffer] <= write_plane;
      end else begin
        ram_address[buffer] <= written_column;
        ram_write_plane[buffer] <= hold[hold_read];
      end
    end

    bimini_hypothesis_ram u_row (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (ram_enable[buffer]),
      .write       (ram_write[buffer]),
      .address     (ram_address[buffer]),
      .write_data  ({28'd0, ram_write_plane[buffer]}),
      .read_data   (ram_read_data[buffer])
    );
  end

  // Read data in the cycle after the read
  logic [1:0] read_buffer_pin;
  logic [1:0] read_buffer_data;

  always_ff @(posedge clk) begin
    read_buffer_pin <= read_buffer;
    read_buffer_data <= read_buffer_pin;
  end

  always_comb begin
    case (read_buffer_data)
      2'd1: read_plane = ram_read_data[1][PLANE_BITS-1:0];
      2'd2: read_plane = ram_read_data[2][PLANE_BITS-1:0];
      default: read_plane = ram_read_data[0][PLANE_BITS-1:0];
    endcase
  end

  // Credits
  logic [8:0] pending;
  logic [2:0] reserved;
  logic       grant;

  assign grant = !start && pending != 9'd0 && reserved < 3'(HOLD_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 9'd0;
      reserved <= 3'd0;
    end else if (start) begin
      pending <= 9'd3 * {2'd0, cfg_width};
      reserved <= 3'd0;
    end else begin
      pending <= pending - {8'd0, grant} + {8'd0, read_request && read_frees};
      reserved <= reserved + {2'd0, grant} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_credit <= 1'b0;
    end else begin
      entry_credit <= grant;
    end
  end

  // The credits bound the queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(entry_valid && hold_count == 3'(HOLD_DEPTH) && !pop));

endmodule
