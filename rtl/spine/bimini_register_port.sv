// Register port. The reg_clk front end registers the port, holds the access
// and raises a request level that crosses into clk through a synchronizer.
// The clk side executes the access once, keeps its read data and returns a
// served level, on which the front end takes the read data and acknowledges.
// The clk side is reset only by the register port reset, and a core reset
// only holds execution back. reg_ack is gated by the reset synchronizer's
// early output, so that it falls with reg_rst_n (design review, row F1).
module bimini_register_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        port_early_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,
  input  logic [23:0] reg_wdata,
  output logic        reg_ack,
  output logic [23:0] reg_rdata,

  input  logic        clk,
  input  logic        crossing_rst_n,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [23:0] access_wdata,
  input  logic [23:0] read_data
);

  // Front end on reg_clk
  logic        request_port;
  logic        write_port;
  logic [9:0]  word_port;
  logic [23:0] wdata_port;
  logic        request_level;
  logic        served_sync;
  logic        request_start;
  logic [23:0] read_hold;
  logic        request_sync;
  logic        served;
  logic        armed;
  logic        settled;
  logic        ack_level;

  always_ff @(posedge reg_clk) begin
    write_port <= reg_write;
    word_port <= reg_word;
    wdata_port <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= reg_req;
    end
  end

  // A new access waits until the last one has returned to zero on both sides
  assign request_start = request_port && !request_level && !ack_level && !served_sync;

  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      access_write <= write_port;
      access_word <= word_port;
      access_wdata <= wdata_port;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_level <= 1'b0;
      ack_level <= 1'b0;
      reg_rdata <= 24'd0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (request_level && served_sync) begin
        request_level <= 1'b0;
      end
      if (request_level && served_sync) begin
        ack_level <= 1'b1;
        reg_rdata <= read_hold;
      end else if (ack_level && !request_port) begin
        ack_level <= 1'b0;
      end
    end
  end

  // The synchronous reset clears ack_level only at the reset's third edge.
  // The early output falls with reg_rst_n and rises two edges before the
  // synchronous reset ends, by which time ack_level is already low.
  assign reg_ack = ack_level && port_early_n;

  bimini_sync #(.WIDTH(1)) u_served_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (served),
    .q     (served_sync)
  );

  // Core side on clk
  bimini_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // A request found high after a crossing reset is one that the front end is
  // about to drop, so execution waits until the request level has been seen
  // low. The synchronizer shows its reset value until it has refilled, which a
  // second synchronizer of a constant high marks.
  bimini_sync #(.WIDTH(1)) u_settle_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (1'b1),
    .q     (settled)
  );

  assign access = request_sync && armed && !served && core_rst_n;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      armed <= 1'b0;
      served <= 1'b0;
      read_hold <= 24'd0;
    end else begin
      armed <= armed || (settled && !request_sync);
      served <= access || (served && request_sync);
      if (access) begin
        read_hold <= access_write ? 24'd0 : read_data;
      end
    end
  end

endmodule
