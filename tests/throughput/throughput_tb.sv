// Throughput of bimini_top at full stream rate: every tile step of a
// propagation pass takes 4 + 80/LANES cycles of clk, row changes included
module throughput_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // 833 ps in whole picoseconds
  localparam realtime CLK_HIGH = 0.416;
  localparam realtime CLK_LOW = 0.417;
  localparam realtime REG_CLK_HALF = 2.0;

  // The lanes of the build, set in bimini_pkg; the make target builds once a
  // value, from a copy of the package
  localparam int LANES = bimini_pkg::LANES;

  // Bimini-SDE plan, Tile schedule: a propagation tile takes 4 + 80/L cycles
  localparam int TILE_CYCLES = 4 + 80 / LANES;

  localparam int REG_CYCLE_LIMIT = 200;
  localparam int MAX_STEPS = 1024;

  // Disparity range: dmin 0, dmax 255, dstep 1 (the reset value)
  localparam int DMIN = 0;
  localparam int DMAX = 255;
  localparam int DSTEP = 1;

  // Cases, WIDTH x HEIGHT in tiles. HEIGHT is a multiple of 4, so that every
  // row step has four active slices and output beats 2m and 2m+1 carry the
  // four winners of tile step m.
  typedef struct packed {
    int width;
    int height;
  } pass_case_t;

  localparam int CASES = 13;
  localparam pass_case_t CASE_LIST [CASES] = '{
    '{  1,  8}, '{  1, 12}, '{  1, 16},
    '{  2,  8}, '{  2, 12}, '{  2, 16},
    '{  3,  8}, '{  3, 12}, '{  3, 16},
    '{  8,  8}, '{  8, 12}, '{  8, 16},
    '{120, 12}                             // the locked workload's size
  };

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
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

  // Clocks; reg_clk is asynchronous to clk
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

  // The pass of the current case
  int width;
  int height;

  // Bands and stream lengths (Bimini-SDE interface, Image, bands and row
  // steps; Hypothesis streams)
  function automatic int band_rows(input int slice);
    return height / 4 + ((slice < height % 4) ? 1 : 0);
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
    high = (band_first(slice) + band_rows(slice) < height - 1) ? band_first(slice) + band_rows(slice) : height - 1;
    return high - low + 1;
  endfunction

  // Beats of the input by row slot, or of the output by row step
  function automatic int packed_beats(input bit output_stream);
    int beats;
    int entries;
    beats = 0;
    for (int k = 0; k < height; k++) begin
      entries = 0;
      for (int s = 0; s < 4; s++) begin
        if (k < (output_stream ? band_rows(s) : input_rows(s))) begin
          entries += width;
        end
      end
      beats += (entries + 1) / 2;
    end
    return beats;
  endfunction

  // Contents are legal but otherwise arbitrary; only timing is judged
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

  // Streams at full rate: both sources offer a beat in every cycle until the
  // pass's last one has gone, and the sink is always ready
  logic streams_on;
  int   feature_total;
  int   input_total;
  int   feature_count;
  int   input_count;
  int   output_count;
  int   feature_next;
  int   input_next;

  always @(posedge clk) begin
    if (!streams_on) begin
      feature_count <= 0;
      feat_valid <= 1'b0;
    end else begin
      feature_next = feature_count + ((feat_valid && feat_ready) ? 1 : 0);
      feature_count <= feature_next;
      feat_valid <= feature_next < feature_total;
      feat_data <= feature_beat(feature_next);
    end
  end

  // Waits of the hypothesis source between its first beat and the last of
  // row slot 0, 2 x WIDTH beats with all four slices in it; every slice has
  // free rows for the whole slot then, so none is due
  int   slot_waits;

  always @(posedge clk) begin
    if (!streams_on) begin
      input_count <= 0;
      slot_waits <= 0;
      hyp_in_valid <= 1'b0;
    end else begin
      if (hyp_in_valid && !hyp_in_ready && input_count > 0 && input_count < 2 * width) begin
        slot_waits <= slot_waits + 1;
      end
      input_next = input_count + ((hyp_in_valid && hyp_in_ready) ? 1 : 0);
      input_count <= input_next;
      hyp_in_valid <= input_next < input_total;
      hyp_in_data <= {hypothesis(2 * input_next + 1), hypothesis(2 * input_next)};
    end
  end

  assign hyp_out_ready = 1'b1;

  // Output transfers, counted at the clk edge; a tile step's winners have all
  // left at the transfer of beat 2m+1, recorded in pair_cycle[m]
  int cycle;
  int pair_cycle [MAX_STEPS];

  always @(posedge clk) begin
    if (!streams_on) begin
      output_count <= 0;
    end else if (hyp_out_valid && hyp_out_ready) begin
      if (output_count % 2 == 1 && output_count / 2 < MAX_STEPS) begin
        pair_cycle[output_count / 2] = cycle;
      end
      output_count <= output_count + 1;
    end
    cycle <= cycle + 1;
  end

  // Register port, four-phase on reg_clk
  int errors;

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
      errors++;
      $display("ERROR: no acknowledge of the write to %h", address);
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < REG_CYCLE_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  // One pass from a core reset; returns 1 if it meets the rule
  task automatic run_case(input int case_width, input int case_height, output bit passed);
    int steps;
    int output_total;
    int cycle_limit;
    int cycles;
    int length;
    int longest;
    int sum;
    int measured;
    int misses;
    int first_miss;
    int first_miss_length;
    bit ended;
    string miss_text;
    string miss_list;

    width = case_width;
    height = case_height;
    steps = ((height + 3) / 4) * width;
    feature_total = steps * 16;
    input_total = packed_beats(1'b0);
    output_total = packed_beats(1'b1);
    cycle_limit = 2000 + 2 * steps * TILE_CYCLES;
    passed = 1'b1;
    for (int m = 0; m < MAX_STEPS; m++) begin
      pair_cycle[m] = -1;
    end
    if (height % 4 != 0 || steps > MAX_STEPS || output_total != 2 * steps) begin
      $fatal(1, "case %0d x %0d is outside what this bench measures", width, height);
    end

    // A core reset between cases, with the streams idle
    @(negedge clk);
    streams_on = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    write_register(WIDTH_REGISTER, 32'(width));
    write_register(HEIGHT_REGISTER, 32'(height));
    write_register(DISPARITY, {8'd0, 8'(DSTEP), 8'(DMAX), 8'(DMIN)});
    write_register(MODE, 32'd0);

    // The beats of the pass wait at the ports from before the start, so that
    // both sources are valid in every cycle from the first after the start
    @(negedge clk);
    streams_on = 1'b1;
    write_register(CONTROL, 32'd1);

    cycles = 0;
    while (irq !== 1'b1 && cycles < cycle_limit) begin
      @(negedge clk);
      cycles++;
    end
    ended = irq === 1'b1;
    @(negedge clk);

    // Tile step m after the first takes pair_cycle[m] - pair_cycle[m-1]
    longest = 0;
    sum = 0;
    measured = 0;
    misses = 0;
    first_miss = -1;
    first_miss_length = 0;
    miss_list = "";
    for (int m = 1; m < steps; m++) begin
      if (pair_cycle[m] < 0 || pair_cycle[m - 1] < 0) begin
        break;
      end
      length = pair_cycle[m] - pair_cycle[m - 1];
      sum += length;
      measured++;
      if (length > longest) begin
        longest = length;
      end
      if (length != TILE_CYCLES) begin
        misses++;
        if (misses <= 8) begin
          miss_list = {miss_list, $sformatf(" %0d:%0d", m, length)};
        end
        if (first_miss < 0) begin
          first_miss = m;
          first_miss_length = length;
        end
      end
    end
    if (first_miss < 0) begin
      miss_text = "first miss none";
    end else begin
      miss_text = $sformatf("first miss step %0d (row step %0d, column %0d) %0d cycles, %0d misses", first_miss,
                            first_miss / width, first_miss % width, first_miss_length, misses);
    end
    $display("CASE WIDTH %3d HEIGHT %2d LANES %0d: %3d tile steps, longest %0d, mean %0.3f cycles (rule %0d), %s",
             width, height, LANES, steps, longest, (measured > 0) ? real'(sum) / real'(measured) : 0.0, TILE_CYCLES,
             miss_text);
    if (misses > 8) begin
      miss_list = {miss_list, " ..."};
    end
    if (misses != 0) begin
      $display("MISSES WIDTH %3d HEIGHT %2d LANES %0d, step:cycles%s", width, height, LANES, miss_list);
    end

    if (misses != 0) begin
      passed = 1'b0;
    end
    if (slot_waits != 0) begin
      passed = 1'b0;
      $display("ERROR: case %0d x %0d: the hypothesis source waited %0d cycles within row slot 0", width, height,
               slot_waits);
    end
    if (!ended) begin
      passed = 1'b0;
      $display("ERROR: case %0d x %0d did not end within %0d cycles: %0d, %0d and %0d beats of %0d, %0d and %0d moved",
               width, height, cycle_limit, feature_count, input_count, output_count, feature_total, input_total,
               output_total);
    end else if (feature_count != feature_total || input_count != input_total || output_count != output_total) begin
      passed = 1'b0;
      $display("ERROR: case %0d x %0d moved %0d, %0d and %0d beats, not %0d, %0d and %0d", width, height,
               feature_count, input_count, output_count, feature_total, input_total, output_total);
    end

    // Clear DONE, so that irq is low for the next case
    streams_on = 1'b0;
    if (ended) begin
      write_register(STATUS, 32'h2);
      repeat (2) @(negedge clk);
      if (irq !== 1'b0) begin
        passed = 1'b0;
        $display("ERROR: irq high after DONE was cleared");
      end
    end
  endtask

  initial begin
    bit passed;
    int failed;
    errors = 0;
    failed = 0;
    cycle = 0;
    width = 1;
    height = 4;
    streams_on = 1'b0;
    feature_total = 0;
    input_total = 0;
    feat_valid = 1'b0;
    hyp_in_valid = 1'b0;
    feat_data = '0;
    hyp_in_data = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Power-up: both resets, the register port's released first
    repeat (16) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);

    $display("LANES %0d: a propagation tile step must take %0d cycles", LANES, TILE_CYCLES);
    for (int c = 0; c < CASES; c++) begin
      run_case(CASE_LIST[c].width, CASE_LIST[c].height, passed);
      if (!passed) begin
        failed++;
      end
    end

    if (failed == 0 && errors == 0) begin
      $display("THROUGHPUT PASS");
    end else begin
      $display("THROUGHPUT FAIL: %0d of %0d cases at LANES %0d", failed, CASES, LANES);
    end
    $finish;
  end

  // Watchdog, beyond the sum of the cases' limits
  initial begin
    #1ms;
    $display("THROUGHPUT FAIL: time limit");
    $finish;
  end

endmodule
