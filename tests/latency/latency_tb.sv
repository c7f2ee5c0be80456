// Feature latency and winner loop of bimini_top over one propagation pass
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // 833 ps in whole picoseconds
  localparam realtime CLK_HIGH = 0.416;
  localparam realtime CLK_LOW = 0.417;
  localparam realtime REG_CLK_HALF = 2.0;

  localparam int FEATURE_LATENCY = 4;
  localparam int WINNER_LOOP_LIMIT = 12;
  localparam int PASS_CYCLE_LIMIT = 20000;
  localparam int REG_CYCLE_LIMIT = 200;

  // Pass: 4 x 8 tiles, two rows a slice
  localparam int WIDTH = 4;
  localparam int HEIGHT = 8;
  localparam int DMIN = 0;
  localparam int DMAX = 15;
  localparam int DSTEP = 1;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] WIDTH_REGISTER = 12'h008;
  localparam logic [11:0] HEIGHT_REGISTER = 12'h00C;
  localparam logic [11:0] DISPARITY = 12'h010;
  localparam logic [11:0] MODE = 12'h014;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         feat_valid;
  logic         feat_ready;
  logic [511:0] feat_data;
  logic         hyp_in_valid;
  logic         hyp_in_ready;
  logic [127:0] hyp_in_data;
  logic         hyp_out_valid;
  logic         hyp_out_ready;
  logic [127:0] hyp_out_data;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bimini_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .feat_data     (feat_data),
    .hyp_in_valid  (hyp_in_valid),
    .hyp_in_ready  (hyp_in_ready),
    .hyp_in_data   (hyp_in_data),
    .hyp_out_valid (hyp_out_valid),
    .hyp_out_ready (hyp_out_ready),
    .hyp_out_data  (hyp_out_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #0.3;
    forever begin
      #REG_CLK_HALF reg_clk = ~reg_clk;
    end
  end

  // Bands
  function automatic int band_rows(input int slice);
    return HEIGHT / 4 + ((slice < HEIGHT % 4) ? 1 : 0);
  endfunction

  function automatic int band_first(input int slice);
    int first;
    first = 0;
    for (int s = 0; s < slice; s++) begin
      first += band_rows(s);
    end
    return first;
  endfunction

  function automatic int input_rows(input int slice);
    int low;
    int high;
    if (band_rows(slice) == 0) begin
      return 0;
    end
    low = (band_first(slice) > 0) ? band_first(slice) - 1 : 0;
    high = (band_first(slice) + band_rows(slice) < HEIGHT - 1) ? band_first(slice) + band_rows(slice) : HEIGHT - 1;
    return high - low + 1;
  endfunction

  function automatic int input_beats();
    int beats;
    int entries;
    beats = 0;
    for (int slot = 0; slot < HEIGHT; slot++) begin
      entries = 0;
      for (int s = 0; s < 4; s++) begin
        if (slot < input_rows(s)) begin
          entries += WIDTH;
        end
      end
      beats += (entries + 1) / 2;
    end
    return beats;
  endfunction

  localparam int ROW_STEPS = (HEIGHT + 3) / 4;
  localparam int FEATURE_BEATS = ROW_STEPS * WIDTH * 16;

  // Every 128-bit lane of the feature stream is distinct, so that each slice
  // capture names its beat
  function automatic logic [511:0] feature_beat(input int n);
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = 32'(n * 16 + word) * 32'h9E37_79B9;
    end
    return beat;
  endfunction

  function automatic logic [63:0] hypothesis(input int n);
    logic [63:0] entry;
    entry = '0;
    entry[11:0] = 12'((n * 37) % (16 * DMAX));
    entry[23:12] = 12'((n * 11) % 128 - 64);
    entry[35:24] = 12'((n * 5) % 96 - 48);
    return entry;
  endfunction

  // Streams
  logic streams_on;
  int   feature_count;
  int   input_count;
  int   output_count;
  int   feature_next;
  int   input_next;
  int   input_total;

  always @(posedge clk) begin
    if (!streams_on) begin
      feature_count <= 0;
      feat_valid <= 1'b0;
    end else begin
      feature_next = feature_count + ((feat_valid && feat_ready) ? 1 : 0);
      feature_count <= feature_next;
      feat_valid <= feature_next < FEATURE_BEATS;
      feat_data <= feature_beat(feature_next);
    end
  end

  always @(posedge clk) begin
    if (!streams_on) begin
      input_count <= 0;
      hyp_in_valid <= 1'b0;
    end else begin
      input_next = input_count + ((hyp_in_valid && hyp_in_ready) ? 1 : 0);
      input_count <= input_next;
      hyp_in_valid <= input_next < input_total;
      hyp_in_data <= {hypothesis(2 * input_next + 1), hypothesis(2 * input_next)};
    end
  end

  always @(posedge clk) begin
    if (!streams_on) begin
      output_count <= 0;
    end else begin
      output_count <= output_count + ((hyp_out_valid && hyp_out_ready) ? 1 : 0);
    end
  end

  // Measurements, each sampled at the falling edge in the middle of its cycle
  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Feature latency: accepted lanes wait in one queue a slice
  int            accept_cycle [4][$];
  logic [127:0]  accept_lane [4][$];
  int            feature_beats_seen [4];
  int            feature_latency_low [4];
  int            feature_latency_high [4];
  logic [3:0]    capture_valid;
  logic [127:0]  capture_data [4];

  assign capture_valid = {dut.u_slice_3.feed_valid_q, dut.u_slice_2.feed_valid_q, dut.u_slice_1.feed_valid_q,
                          dut.u_slice_0.feed_valid_q};
  assign capture_data[0] = dut.u_slice_0.feed_data_q;
  assign capture_data[1] = dut.u_slice_1.feed_data_q;
  assign capture_data[2] = dut.u_slice_2.feed_data_q;
  assign capture_data[3] = dut.u_slice_3.feed_data_q;

  always @(negedge clk) begin
    int step;
    int latency;
    if (streams_on && feat_valid && feat_ready) begin
      step = feature_count / (16 * WIDTH);
      for (int s = 0; s < 4; s++) begin
        if (step < band_rows(s)) begin
          accept_cycle[s].push_back(cycle);
          accept_lane[s].push_back(feat_data[128*s +: 128]);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (capture_valid[s]) begin
        if (accept_cycle[s].size() == 0) begin
          fail($sformatf("slice %0d took a feature beat that was never accepted", s));
        end else begin
          latency = cycle - accept_cycle[s].pop_front();
          if (capture_data[s] != accept_lane[s].pop_front()) begin
            fail($sformatf("slice %0d took a feature beat out of order", s));
          end
          feature_beats_seen[s]++;
          if (latency < feature_latency_low[s]) begin
            feature_latency_low[s] = latency;
          end
          if (latency > feature_latency_high[s]) begin
            feature_latency_high[s] = latency;
          end
        end
      end
    end
  end

  // Winner loop of each slice
  logic [3:0]      last_read;
  logic [3:0]      winner_valid;
  logic [3:0]      winner_source_load;

  assign last_read[0] = |dut.u_slice_0.u_warp.bank_enable && !(|dut.u_slice_0.u_warp.bank_write)
                        && dut.u_slice_0.u_warp.lane_valid && dut.u_slice_0.u_warp.lane_last
                        && dut.u_slice_0.u_warp.lane_tile_last;
  assign last_read[1] = |dut.u_slice_1.u_warp.bank_enable && !(|dut.u_slice_1.u_warp.bank_write)
                        && dut.u_slice_1.u_warp.lane_valid && dut.u_slice_1.u_warp.lane_last
                        && dut.u_slice_1.u_warp.lane_tile_last;
  assign last_read[2] = |dut.u_slice_2.u_warp.bank_enable && !(|dut.u_slice_2.u_warp.bank_write)
                        && dut.u_slice_2.u_warp.lane_valid && dut.u_slice_2.u_warp.lane_last
                        && dut.u_slice_2.u_warp.lane_tile_last;
  assign last_read[3] = |dut.u_slice_3.u_warp.bank_enable && !(|dut.u_slice_3.u_warp.bank_write)
                        && dut.u_slice_3.u_warp.lane_valid && dut.u_slice_3.u_warp.lane_last
                        && dut.u_slice_3.u_warp.lane_tile_last;

  assign winner_valid = {dut.u_slice_3.hout_valid, dut.u_slice_2.hout_valid, dut.u_slice_1.hout_valid,
                         dut.u_slice_0.hout_valid};
  assign winner_source_load[0] = dut.u_slice_0.u_warp.source_load
                                 && dut.u_slice_0.u_warp.source_select == bimini_pkg::FROM_WINNER;
  assign winner_source_load[1] = dut.u_slice_1.u_warp.source_load
                                 && dut.u_slice_1.u_warp.source_select == bimini_pkg::FROM_WINNER;
  assign winner_source_load[2] = dut.u_slice_2.u_warp.source_load
                                 && dut.u_slice_2.u_warp.source_select == bimini_pkg::FROM_WINNER;
  assign winner_source_load[3] = dut.u_slice_3.u_warp.source_load
                                 && dut.u_slice_3.u_warp.source_select == bimini_pkg::FROM_WINNER;

  int          read_cycle [4];
  bit          read_pending [4];
  bit          winner_known [4];
  int          tiles_measured [4];
  int          left_loads [4];
  int          winner_loop_high [4];
  int          left_source_high [4];

  always @(negedge clk) begin
    int loop;
    for (int s = 0; s < 4; s++) begin
      if (last_read[s]) begin
        if (read_pending[s]) begin
          fail($sformatf("slice %0d read a tile to its end before the last tile's winner", s));
        end
        read_cycle[s] = cycle;
        read_pending[s] = 1'b1;
      end
      if (winner_valid[s]) begin
        if (!read_pending[s]) begin
          fail($sformatf("slice %0d sent a winner without a tile read", s));
        end else begin
          // The warp's source register can take the winner at the end of this cycle
          loop = cycle + 1 - read_cycle[s];
          tiles_measured[s]++;
          if (loop > winner_loop_high[s]) begin
            winner_loop_high[s] = loop;
          end
        end
        read_pending[s] = 1'b0;
        winner_known[s] = 1'b1;
      end
      if (winner_source_load[s]) begin
        if (read_pending[s] || !winner_known[s]) begin
          fail($sformatf("slice %0d loaded a left candidate before the last tile's winner arrived", s));
        end else begin
          left_loads[s]++;
          loop = cycle + 1 - read_cycle[s];
          if (loop > left_source_high[s]) begin
            left_source_high[s] = loop;
          end
        end
      end
    end
  end

  // Register port, four-phase on reg_clk
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < REG_CYCLE_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge of the write to %h", address));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  initial begin
    int cycles;
    int feature_latency;
    errors = 0;
    cycle = 0;
    input_total = input_beats();
    for (int s = 0; s < 4; s++) begin
      feature_latency_low[s] = PASS_CYCLE_LIMIT;
      feature_latency_high[s] = -1;
      feature_beats_seen[s] = 0;
      read_pending[s] = 1'b0;
      winner_known[s] = 1'b0;
      tiles_measured[s] = 0;
      left_loads[s] = 0;
      winner_loop_high[s] = -1;
      left_source_high[s] = -1;
    end
    streams_on = 1'b0;
    feat_valid = 1'b0;
    hyp_in_valid = 1'b0;
    hyp_out_ready = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    feat_data = '0;
    hyp_in_data = '0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    write_register(WIDTH_REGISTER, 32'(WIDTH));
    write_register(HEIGHT_REGISTER, 32'(HEIGHT));
    write_register(DISPARITY, {8'd0, 8'(DSTEP), 8'(DMAX), 8'(DMIN)});
    write_register(MODE, 32'd0);
    write_register(CONTROL, 32'd1);
    @(negedge clk);
    streams_on = 1'b1;

    cycles = 0;
    while (irq !== 1'b1 && cycles < PASS_CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (irq !== 1'b1) begin
      fail("the pass did not end");
    end
    if (feature_count != FEATURE_BEATS || input_count != input_total) begin
      fail($sformatf("the pass took %0d and %0d beats, not %0d and %0d", feature_count, input_count,
                     FEATURE_BEATS, input_total));
    end

    // Feature latency: the same in every beat and every slice
    feature_latency = feature_latency_high[0];
    for (int s = 1; s < 4; s++) begin
      if (feature_latency_high[s] > feature_latency) begin
        feature_latency = feature_latency_high[s];
      end
    end
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE feature_latency_cycles_slice_%0d %0d", s, feature_latency_high[s]);
      if (feature_beats_seen[s] != band_rows(s) * WIDTH * 16 || accept_cycle[s].size() != 0) begin
        fail($sformatf("slice %0d took %0d feature beats, not %0d", s, feature_beats_seen[s],
                       band_rows(s) * WIDTH * 16));
      end
      if (feature_latency_low[s] != feature_latency_high[s]) begin
        fail($sformatf("slice %0d feature latency varies from %0d to %0d cycles", s, feature_latency_low[s],
                       feature_latency_high[s]));
      end
      if (feature_latency_low[s] != feature_latency) begin
        fail($sformatf("slice %0d feature latency %0d cycles, another slice's %0d", s, feature_latency_low[s],
                       feature_latency));
      end
    end
    $display("FIGURE feature_latency_cycles %0d", feature_latency);
    if (feature_latency != FEATURE_LATENCY) begin
      fail($sformatf("feature latency %0d cycles, the specification's is %0d", feature_latency, FEATURE_LATENCY));
    end

    // Winner loop: the longest of every tile of every slice
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE winner_loop_cycles_slice_%0d %0d", s, winner_loop_high[s]);
      $display("slice %0d: %0d tiles measured, %0d left candidates from the winner, loaded %0d cycles after the read",
               s, tiles_measured[s], left_loads[s], left_source_high[s]);
      if (tiles_measured[s] != band_rows(s) * WIDTH) begin
        fail($sformatf("slice %0d: %0d tiles measured, not %0d", s, tiles_measured[s], band_rows(s) * WIDTH));
      end
      if (left_loads[s] != band_rows(s) * (WIDTH - 1)) begin
        fail($sformatf("slice %0d: %0d left candidates from the winner, not %0d", s, left_loads[s],
                       band_rows(s) * (WIDTH - 1)));
      end
      if (winner_loop_high[s] > winner_loop_high[0]) begin
        winner_loop_high[0] = winner_loop_high[s];
      end
    end
    $display("FIGURE winner_loop_cycles %0d", winner_loop_high[0]);
    if (winner_loop_high[0] < 0 || winner_loop_high[0] > WINNER_LOOP_LIMIT) begin
      fail($sformatf("winner loop %0d cycles, the specification's limit is %0d", winner_loop_high[0],
                     WINNER_LOOP_LIMIT));
    end

    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: time limit");
    $finish;
  end

endmodule
