// Four-state check that no control output of bimini_top is unknown after a reset
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // 833 ps in whole picoseconds
  localparam realtime CLK_HIGH = 0.416;
  localparam realtime CLK_LOW = 0.417;
  localparam realtime REG_CLK_HALF = 2.0;

  // Cycles of a reset's own clock from its release to the first check
  localparam int SETTLE_CYCLES = 4;

  localparam int PASS_CYCLE_LIMIT = 20000;
  localparam int REG_CYCLE_LIMIT = 200;

  // Pass: 3 x 5 tiles, bands of 2, 1, 1 and 1 rows
  localparam int WIDTH = 3;
  localparam int HEIGHT = 5;
  localparam int DMIN = 0;
  localparam int DMAX = 15;
  localparam int DSTEP = 1;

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

  // Bands and stream lengths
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

  // Beats of the input by row slot, or of the output by row step
  function automatic int packed_beats(input bit output_stream);
    int beats;
    int entries;
    beats = 0;
    for (int k = 0; k < HEIGHT; k++) begin
      entries = 0;
      for (int s = 0; s < 4; s++) begin
        if (k < (output_stream ? band_rows(s) : input_rows(s))) begin
          entries += WIDTH;
        end
      end
      beats += (entries + 1) / 2;
    end
    return beats;
  endfunction

  localparam int FEATURE_BEATS = ((HEIGHT + 3) / 4) * WIDTH * 16;
  int input_beats;
  int output_beats;

  // Known stream contents; their values matter only in being known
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

  // Stream drivers; a core reset drops every stream
  logic streams_on;
  int   feature_count;
  int   input_count;
  int   output_count;
  int   feature_next;
  int   input_next;
  logic [3:0] ready_pattern;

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
      hyp_in_valid <= input_next < input_beats;
      hyp_in_data <= {hypothesis(2 * input_next + 1), hypothesis(2 * input_next)};
    end
  end

  // The output stream stalls one cycle in four
  always @(posedge clk) begin
    if (!streams_on) begin
      output_count <= 0;
      ready_pattern <= 4'b0111;
      hyp_out_ready <= 1'b0;
    end else begin
      output_count <= output_count + ((hyp_out_valid && hyp_out_ready) ? 1 : 0);
      ready_pattern <= {ready_pattern[0], ready_pattern[3:1]};
      hyp_out_ready <= ready_pattern[0];
    end
  end

  // Checks
  int errors;
  int core_checked;
  int port_checked;
  int core_settle;
  int port_settle;

  // The first unknown cycle of each output is reported, and all are counted
  int unknown_cycles [string];

  task automatic unknown(input string name);
    errors++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      $error("%0.3f ns: %s is unknown", $realtime, name);
    end
    unknown_cycles[name]++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_settle <= 0;
    end else if (core_settle < SETTLE_CYCLES) begin
      core_settle <= core_settle + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_settle <= 0;
    end else if (port_settle < SETTLE_CYCLES) begin
      port_settle <= port_settle + 1;
    end
  end

  // Outputs change after the rising edge, so each is sampled at the falling one
  always @(negedge clk) begin
    if (rst_n && core_settle == SETTLE_CYCLES) begin
      core_checked++;
      if ($isunknown(feat_ready)) unknown("feat_ready");
      if ($isunknown(hyp_in_ready)) unknown("hyp_in_ready");
      if ($isunknown(hyp_out_valid)) unknown("hyp_out_valid");
      if (hyp_out_valid === 1'b1 && $isunknown(hyp_out_data)) unknown("hyp_out_data");
      if ($isunknown(irq)) unknown("irq");
      if ($isunknown(scan_out)) unknown("scan_out");
      if ($isunknown(dut.u_slice_0.ctl_busy)) unknown("u_slice_0.ctl_busy");
      if ($isunknown(dut.u_slice_0.feed_credit)) unknown("u_slice_0.feed_credit");
      if ($isunknown(dut.u_slice_0.hin_credit)) unknown("u_slice_0.hin_credit");
      if ($isunknown(dut.u_slice_0.hout_valid)) unknown("u_slice_0.hout_valid");
      if ($isunknown(dut.u_slice_1.ctl_busy)) unknown("u_slice_1.ctl_busy");
      if ($isunknown(dut.u_slice_1.feed_credit)) unknown("u_slice_1.feed_credit");
      if ($isunknown(dut.u_slice_1.hin_credit)) unknown("u_slice_1.hin_credit");
      if ($isunknown(dut.u_slice_1.hout_valid)) unknown("u_slice_1.hout_valid");
      if ($isunknown(dut.u_slice_2.ctl_busy)) unknown("u_slice_2.ctl_busy");
      if ($isunknown(dut.u_slice_2.feed_credit)) unknown("u_slice_2.feed_credit");
      if ($isunknown(dut.u_slice_2.hin_credit)) unknown("u_slice_2.hin_credit");
      if ($isunknown(dut.u_slice_2.hout_valid)) unknown("u_slice_2.hout_valid");
      if ($isunknown(dut.u_slice_3.ctl_busy)) unknown("u_slice_3.ctl_busy");
      if ($isunknown(dut.u_slice_3.feed_credit)) unknown("u_slice_3.feed_credit");
      if ($isunknown(dut.u_slice_3.hin_credit)) unknown("u_slice_3.hin_credit");
      if ($isunknown(dut.u_slice_3.hout_valid)) unknown("u_slice_3.hout_valid");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n && port_settle == SETTLE_CYCLES) begin
      port_checked++;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // Register port, four-phase on reg_clk
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_value);
    int cycles;
    @(negedge reg_clk);
    reg_write = write;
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
      $error("no acknowledge of the access to %h", address);
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < REG_CYCLE_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic start_pass();
    write_register(WIDTH_REGISTER, 32'(WIDTH));
    write_register(HEIGHT_REGISTER, 32'(HEIGHT));
    write_register(DISPARITY, {8'd0, 8'(DSTEP), 8'(DMAX), 8'(DMIN)});
    write_register(MODE, 32'd0);
    write_register(CONTROL, 32'd1);
    @(negedge clk);
    streams_on = 1'b1;
  endtask

  task automatic finish_pass(input string name);
    int cycles;
    logic [31:0] status;
    cycles = 0;
    while (irq !== 1'b1 && cycles < PASS_CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (irq !== 1'b1) begin
      errors++;
      $error("pass %s did not end", name);
    end
    if (feature_count != FEATURE_BEATS || input_count != input_beats || output_count != output_beats) begin
      errors++;
      $error("pass %s moved %0d, %0d and %0d beats, not %0d, %0d and %0d", name, feature_count, input_count,
             output_count, FEATURE_BEATS, input_beats, output_beats);
    end
    register_access(1'b0, STATUS, 32'd0, status);
    if (status[1:0] !== 2'b10) begin
      errors++;
      $error("pass %s ended with STATUS %h", name, status);
    end
    write_register(STATUS, 32'h2);
    @(negedge clk);
    streams_on = 1'b0;
    $display("pass %s: %0d cycles to its end", name, cycles);
  endtask

  initial begin
    errors = 0;
    core_checked = 0;
    port_checked = 0;
    input_beats = packed_beats(1'b0);
    output_beats = packed_beats(1'b1);
    streams_on = 1'b0;
    feat_valid = 1'b0;
    hyp_in_valid = 1'b0;
    hyp_out_ready = 1'b0;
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

    start_pass();
    finish_pass("after power-up");

    // Core reset in the middle of a pass, once some winners have left
    start_pass();
    while (output_count < 2) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    streams_on = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);

    // Register port reset during a pass, which runs on to its end
    start_pass();
    while (feature_count < FEATURE_BEATS / 2) begin
      @(negedge clk);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    finish_pass("across a register port reset");

    $display("checked %0d core cycles and %0d register port cycles", core_checked, port_checked);
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    end
    if (core_checked < 200 || port_checked < 50) begin
      errors++;
      $error("too few cycles checked");
    end
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("time limit reached");
    $display("RESET-X FAIL: time limit");
    $finish;
  end

endmodule
