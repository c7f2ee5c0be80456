// Self-checking testbench of bimini_top
module bimini_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bimini_scene_pkg::*;

  localparam int MAX_PASSES = 32;
  localparam int PASS_WORDS = 15;
  localparam int MAX_BEATS = 4096;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam realtime RUN_LIMIT_NS = 500000.0;
  localparam realtime REG_PERIOD_NS = 4.0;
  localparam realtime CLK_FIRST_EDGE_NS = 1.0;
  // Bench's own bound on the end of a pass after its last beat, far above any
  // latency the specification allows for the streams
  localparam int END_BOUND_CYCLES = 64;

  // Times in ps: clk edge k at CLK_FIRST_PS + k * clk_period_ps, reg_clk's
  // rising edge m at REG_FIRST_PS + m * REG_PERIOD_PS
  localparam longint CLK_FIRST_PS = 1000;
  localparam longint REG_FIRST_PS = 1300;
  localparam longint REG_PERIOD_PS = 4000;

  // per-pass words of the .param file
  localparam int P_WIDTH = 0;
  localparam int P_HEIGHT = 1;
  localparam int P_DMIN = 2;
  localparam int P_DMAX = 3;
  localparam int P_DSTEP = 4;
  localparam int P_MODE = 5;
  localparam int P_SEED = 6;
  localparam int P_BASE = 7;
  localparam int P_SLOPE_A = 8;
  localparam int P_SLOPE_B = 9;
  localparam int P_HIN_OFFSET = 10;
  localparam int P_HIN_BEATS = 11;
  localparam int P_HOUT_OFFSET = 12;
  localparam int P_HOUT_BEATS = 13;
  localparam int P_CHECKSUM = 14;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WIDTH = 12'h008;
  localparam logic [11:0] HEIGHT = 12'h00C;
  localparam logic [11:0] DISPARITY = 12'h010;
  localparam logic [11:0] MODE = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ERROR = 32'h4;
  localparam logic [31:0] DONE_ENABLE = 32'h1;
  localparam logic [31:0] ERROR_ENABLE = 32'h2;

  // DUT ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic feat_valid;
  logic feat_ready;
  logic [511:0] feat_data;
  logic hyp_in_valid;
  logic hyp_in_ready;
  logic [127:0] hyp_in_data;
  logic hyp_out_valid;
  logic hyp_out_ready;
  logic [127:0] hyp_out_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  bimini_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .hyp_in_valid(hyp_in_valid),
    .hyp_in_ready(hyp_in_ready),
    .hyp_in_data(hyp_in_data),
    .hyp_out_valid(hyp_out_valid),
    .hyp_out_ready(hyp_out_ready),
    .hyp_out_data(hyp_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cases
  string test_name;
  string case_name;
  real period_ns;
  logic [31:0] param_mem [0:1 + PASS_WORDS * MAX_PASSES - 1];
  logic [127:0] hin_mem [0:MAX_BEATS - 1];
  logic [127:0] hout_mem [0:MAX_BEATS - 1];
  int pass_count;

  function automatic int par(input int p, input int word);
    return int'(param_mem[1 + PASS_WORDS * p + word]);
  endfunction

  function automatic int feature_beats(input int p);
    return row_steps(par(p, P_HEIGHT)) * par(p, P_WIDTH) * 16;
  endfunction

  function automatic int active_slices(input int height, input int step);
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      if (step < band_rows(height, s)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [511:0] feature_beat(input int p, input int n);
    int width;
    int height;
    int step;
    int tx;
    int b;
    int ty;
    int line;
    int x;
    int seed;
    logic [511:0] beat;
    width = par(p, P_WIDTH);
    height = par(p, P_HEIGHT);
    seed = par(p, P_SEED);
    step = n / (16 * width);
    tx = (n / 16) % width;
    b = n % 16;
    for (int s = 0; s < 4; s++) begin
      if (step < band_rows(height, s)) begin
        ty = band_first(height, s) + step;
        line = 4 * ty + (b % 8) / 2;
        x = 4 * tx + 2 * (b % 2);
        if (b < 8) begin
          beat[128*s +: 64] = right_feature(x, line, seed);
          beat[128*s + 64 +: 64] = right_feature(x + 1, line, seed);
        end else begin
          beat[128*s +: 64] = left_feature(x, line, 4 * width, seed, par(p, P_BASE), par(p, P_SLOPE_A),
                                           par(p, P_SLOPE_B));
          beat[128*s + 64 +: 64] = left_feature(x + 1, line, 4 * width, seed, par(p, P_BASE),
                                                par(p, P_SLOPE_A), par(p, P_SLOPE_B));
        end
      end else begin
        beat[128*s +: 128] = filler(n, s, seed);
      end
    end
    return beat;
  endfunction

  function automatic logic [31:0] fold(input logic [511:0] beat);
    logic [31:0] value;
    value = 0;
    for (int word = 0; word < 16; word++) begin
      value ^= beat[32*word +: 32];
    end
    return value;
  endfunction

  // Errors and the end of a run
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    $display("run %s: %0d passes, %0d errors", test_name, pass_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // Clocks. The clk period is a whole number of ps, and period_ns is that
  // period, so that the bench counts the edges exactly.
  longint clk_period_ps;
  longint clk_high_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = (clk_period_ps + 1) / 2;
    period_ns = real'(clk_period_ps) / 1000.0;
    #(CLK_FIRST_EDGE_NS);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_period_ps - clk_high_ps) / 1000.0);
    end
  end

  // $realtime goes through a variable: in an expression the simulator takes
  // it as whole ns
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // last clk edge at or before t
  function automatic longint edge_at(input longint t);
    return (t - CLK_FIRST_PS) / clk_period_ps;
  endfunction

  // first clk edge at or after t
  function automatic longint edge_after(input longint t);
    return (t - CLK_FIRST_PS + clk_period_ps - 1) / clk_period_ps;
  endfunction

  // reg_clk starts off the core clock's edges
  initial begin
    reg_clk = 1'b0;
    #(1.3);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2);
    end
  end

  // Stream and pass state of the drivers, the monitors and the runs
  int feat_pass;
  int feat_beat;
  int feat_armed;
  int feat_gap;
  logic [31:0] feat_sum;
  int hin_pass;
  int hin_beat;
  int hin_gap;
  int out_pass;
  int out_beat;
  int ready_low;
  int started_upto;
  bit start_requested [MAX_PASSES];
  bit pass_started [MAX_PASSES];
  realtime first_feat_time [MAX_PASSES];
  realtime pass_end_time [MAX_PASSES];
  longint pass_end_edge [MAX_PASSES];
  bit pass_held [MAX_PASSES];
  realtime out_time [MAX_BEATS];
  bit quiet;
  bit judge;
  bit expect_idle;
  bit stall;
  bit hold_last;
  int released_pass;
  int release_pass;
  longint release_edge;
  int hold_last_cycles;
  int extra_reports;

  function automatic bit output_expected();
    return out_pass < pass_count && out_pass <= started_upto;
  endfunction

  function automatic bit pass_running(input realtime grace);
    return out_pass < pass_count && pass_started[out_pass] && $realtime - first_feat_time[out_pass] > grace;
  endfunction

  // Feature stream
  always @(posedge clk) begin
    if (quiet) begin
      feat_valid <= 1'b0;
      feat_gap = 0;
    end else begin
      if (feat_valid && feat_ready) begin
        if (!start_requested[feat_pass]) begin
          fail($sformatf("feature beat %0d of pass %0d accepted before its START", feat_beat, feat_pass));
        end
        if (!pass_started[feat_pass]) begin
          pass_started[feat_pass] = 1'b1;
          first_feat_time[feat_pass] = $realtime;
        end
        feat_sum = {feat_sum[30:0], feat_sum[31]} ^ fold(feat_data);
        feat_beat++;
        if (feat_beat == feature_beats(feat_pass)) begin
          if (feat_sum != param_mem[1 + PASS_WORDS * feat_pass + P_CHECKSUM]) begin
            fail($sformatf("bench feature stream of pass %0d differs from the model's (sum %h)", feat_pass,
                           feat_sum));
          end
          feat_sum = 0;
          feat_beat = 0;
          feat_pass++;
        end
      end
      if (!feat_valid || feat_ready) begin
        if (feat_gap > 0) begin
          feat_gap--;
          feat_valid <= 1'b0;
        end else if (feat_pass < pass_count && feat_pass <= feat_armed) begin
          feat_data <= feature_beat(feat_pass, feat_beat);
          feat_valid <= 1'b1;
          if (stall) begin
            feat_gap = draw_gap(2, 20, 60, 28, 1, 4);
          end
        end else begin
          feat_valid <= 1'b0;
        end
      end
    end
  end

  function automatic int draw_gap(input int long_percent, input int long_low, input int long_high,
                                  input int short_percent, input int short_low, input int short_high);
    int roll;
    roll = $urandom_range(99, 0);
    if (roll < long_percent) begin
      return $urandom_range(long_high, long_low);
    end
    if (roll < long_percent + short_percent) begin
      return $urandom_range(short_high, short_low);
    end
    return 0;
  endfunction

  // Hypothesis input stream, offered once its pass has taken a feature beat
  always @(posedge clk) begin
    if (quiet) begin
      hyp_in_valid <= 1'b0;
      hin_gap = 0;
    end else begin
      if (hyp_in_valid && hyp_in_ready) begin
        hin_beat++;
        if (hin_beat == par(hin_pass, P_HIN_BEATS)) begin
          hin_beat = 0;
          hin_pass++;
        end
      end
      while (hin_pass < pass_count && par(hin_pass, P_HIN_BEATS) == 0) begin
        hin_pass++;
      end
      if (!hyp_in_valid || hyp_in_ready) begin
        if (hin_gap > 0) begin
          hin_gap--;
          hyp_in_valid <= 1'b0;
        end else if (hin_pass < pass_count && pass_started[hin_pass]) begin
          hyp_in_data <= hin_mem[par(hin_pass, P_HIN_OFFSET) + hin_beat];
          hyp_in_valid <= 1'b1;
          if (stall) begin
            hin_gap = draw_gap(2, 30, 80, 33, 1, 6);
          end
        end else begin
          hyp_in_valid <= 1'b0;
        end
      end
    end
  end

  // Output stream
  function automatic string fields(input logic [63:0] word);
    return $sformatf("d0 %0d a %0d b %0d cost %0d source %0d row %0d rsv %0d", word[11:0],
                     $signed(word[23:12]), $signed(word[35:24]), word[50:36], word[53:51], word[61:54],
                     word[63:62]);
  endfunction

  task automatic accept_output();
    int index;
    logic [127:0] expected;
    if (!output_expected()) begin
      fail($sformatf("extra output beat %h", hyp_out_data));
      return;
    end
    index = par(out_pass, P_HOUT_OFFSET) + out_beat;
    expected = hout_mem[index];
    if (hyp_out_data !== expected) begin
      fail($sformatf("pass %0d output beat %0d: got %h expected %h", out_pass, out_beat, hyp_out_data, expected));
      for (int half = 0; half < 2; half++) begin
        if (hyp_out_data[64*half +: 64] !== expected[64*half +: 64] && errors <= 20) begin
          $display("    half %0d got      %s", half, fields(hyp_out_data[64*half +: 64]));
          $display("    half %0d expected %s", half, fields(expected[64*half +: 64]));
        end
      end
    end
    out_time[index] = $realtime;
    out_beat++;
    if (out_beat == par(out_pass, P_HOUT_BEATS)) begin
      pass_end_time[out_pass] = $realtime;
      pass_end_edge[out_pass] = edge_at(now_ps());
      out_pass++;
      out_beat = 0;
    end
  endtask

  function automatic bit at_held_beat();
    return out_pass < pass_count && out_beat == par(out_pass, P_HOUT_BEATS) - 1 &&
           ((hold_last && out_pass != released_pass) || hold_last_cycles > 0);
  endfunction

  // A held last beat is released by raising hyp_out_ready on the edge before
  // release_edge, so that it transfers on release_edge.
  always @(posedge clk) begin
    if (release_pass >= 0 && out_pass == release_pass && edge_at(now_ps()) + 1 >= release_edge) begin
      released_pass = release_pass;
      release_pass = -1;
    end
    if (at_held_beat()) begin
      pass_held[out_pass] = 1'b1;
    end
    if (judge) begin
      if (hyp_out_valid === 1'b1 && hyp_out_ready) begin
        accept_output();
      end else if (hyp_out_valid === 1'b1 && !output_expected()) begin
        extra_reports++;
        if (extra_reports <= 3) begin
          fail("hyp_out_valid high with no output expected");
        end
      end
    end
    if (at_held_beat()) begin
      if (hold_last_cycles > 0) begin
        hold_last_cycles--;
      end
      hyp_out_ready <= 1'b0;
    end else if (stall && ready_low > 0) begin
      ready_low--;
      hyp_out_ready <= 1'b0;
    end else if (stall) begin
      ready_low = draw_gap(2, 50, 150, 0, 0, 0);
      hyp_out_ready <= $urandom_range(99, 0) >= 35;
    end else begin
      hyp_out_ready <= 1'b1;
    end
  end

  // Port checks after reset
  bit ports_judged;
  logic irq_seen;
  realtime irq_rise_time;
  realtime irq_fall_time;

  always @(posedge clk) begin
    if (ports_judged) begin
      if ($isunknown({feat_ready, hyp_in_ready, hyp_out_valid, irq})) begin
        fail("unknown value on feat_ready, hyp_in_ready, hyp_out_valid or irq");
      end
      if (scan_out !== 4'b0) begin
        fail($sformatf("scan_out %b in functional mode", scan_out));
      end
      if (expect_idle && (feat_ready !== 1'b0 || hyp_in_ready !== 1'b0 || hyp_out_valid !== 1'b0)) begin
        fail($sformatf("ready %b/%b or hyp_out_valid %b high after a core reset, before a start", feat_ready,
                       hyp_in_ready, hyp_out_valid));
      end
      if (judge && irq !== 1'b0 && pass_running(4.5 * period_ns)) begin
        fail($sformatf("irq high during pass %0d", out_pass));
      end
      if (judge && hyp_in_ready !== 1'b0 && pass_running(4.5 * period_ns) && par(out_pass, P_MODE) == 1) begin
        fail($sformatf("hyp_in_ready high during initialization pass %0d", out_pass));
      end
      if (irq === 1'b1 && irq_seen !== 1'b1) begin
        irq_rise_time = $realtime;
      end
      if (irq === 1'b0 && irq_seen !== 1'b0) begin
        irq_fall_time = $realtime;
      end
    end
    irq_seen = irq;
  end

  // irq as the port shows it, sampled mid-cycle: a change is dated to the clk
  // edge before the sample, the edge on which the flop took it
  logic irq_mid;
  longint irq_rise_edge;
  longint irq_fall_edge;

  always @(negedge clk) begin
    if (irq === 1'b1 && irq_mid !== 1'b1) begin
      irq_rise_edge = edge_at(now_ps());
    end
    if (irq === 1'b0 && irq_mid !== 1'b0) begin
      irq_fall_edge = edge_at(now_ps());
    end
    irq_mid = irq;
  end

  // Progress watchdog and run limit. While the bench waits for a request
  // phase (pacing) it counts as progress: that wait has its own bound.
  int idle_cycles;
  logic ack_seen;
  bit pacing;

  always @(posedge clk) begin
    if (feat_valid && feat_ready || hyp_in_valid && hyp_in_ready || hyp_out_valid && hyp_out_ready ||
        reg_ack !== ack_seen || pacing) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    ack_seen = reg_ack;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fatal($sformatf("watchdog: no transfer for %0d cycles (feature pass %0d beat %0d, input pass %0d beat %0d, output pass %0d beat %0d)",
                      WATCHDOG_CYCLES, feat_pass, feat_beat, hin_pass, hin_beat, out_pass, out_beat));
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    fatal("watchdog: run time limit");
  end

  // Register port
  bit request_open;
  realtime request_time;
  int reg_reset_edges;
  logic ack_last;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
  end

  // Handshake checks, judged mid-cycle; reg_ack low from the first reg_clk
  // edge of a register port reset
  always @(negedge reg_clk) begin
    if (ports_judged) begin
      if (reg_reset_edges > 0 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack high after reg_clk edge %0d of a register port reset", reg_reset_edges));
      end
      if (reg_rst_n === 1'b1 && $isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      if (reg_ack === 1'b1 && ack_last !== 1'b1 && !request_open) begin
        fail("reg_ack raised with no request");
      end
      if (reg_ack === 1'b0 && ack_last === 1'b1 && reg_req === 1'b1 && reg_rst_n === 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
    end
    ack_last = reg_ack;
  end

  // The register port is driven and sampled on reg_clk's falling edge, away
  // from the edge on which the block samples and updates it.
  task automatic wait_ack(input logic level);
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        fatal($sformatf("register access to %h: reg_ack did not go to %b", reg_addr, level));
      end
    end while (reg_ack !== level);
  endtask

  // request_time is the first rising edge that samples the request
  task automatic reg_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime + REG_PERIOD_NS / 2;
    request_ps = now_ps() + REG_PERIOD_PS / 2;
    request_open = 1'b1;
  endtask

  // Aimed requests. The phase of a request is that of its sampling reg_clk
  // edge against the clk edge before it. Two requests whose reg_clk edges,
  // from one cycle before the sampling edge to AIM_SPAN_PS after it, fall in
  // the same order against clk's edges, none on one, meet the same sequence of
  // events in the simulation, so they cross in the same number of clk cycles
  // at any period. Every aimed request of a run has a phase of that kind to
  // the first's (aim_phase); the number of cycles is measured in the run.
  localparam longint AIM_SPAN_PS = 80000;
  longint aim_phase;
  longint request_ps;

  // the reg_clk edges around a sampling edge of the given phase, against clk
  function automatic longint edge_phase(input longint phase, input longint j);
    return ((phase + j * (REG_PERIOD_PS / 2)) % clk_period_ps + clk_period_ps) % clk_period_ps;
  endfunction

  // distance of the nearest of those edges to a clk edge
  function automatic longint phase_margin(input longint phase);
    longint margin;
    longint at;
    margin = clk_period_ps;
    for (longint j = -2; j <= 2 * AIM_SPAN_PS / REG_PERIOD_PS; j++) begin
      at = edge_phase(phase, j);
      margin = at < margin ? at : margin;
      margin = clk_period_ps - at < margin ? clk_period_ps - at : margin;
    end
    return margin;
  endfunction

  // a phase whose edges fall in the order of aim_phase's
  function automatic bit same_order(input longint phase);
    longint shift;
    longint at;
    shift = phase - aim_phase;
    if (shift == 0) begin
      return 1'b1;
    end
    for (longint j = -2; j <= 2 * AIM_SPAN_PS / REG_PERIOD_PS; j++) begin
      at = edge_phase(aim_phase, j);
      if (at == 0 || at + shift <= 0 || at + shift >= clk_period_ps) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits until just before the falling reg_clk edge on which reg_raise drives
  // a request whose sampling edge, at least three idle reg_clk cycles ahead,
  // has a phase of aim_phase's order. The first aimed request takes the phase
  // farthest from clk's edges among the next 64. The phases repeat within
  // clk_period_ps reg_clk cycles, which bounds the search.
  task automatic wait_aim_phase(output longint sample_ps);
    longint m;
    longint limit;
    longint best;
    pacing = 1'b1;
    m = (now_ps() - REG_FIRST_PS) / REG_PERIOD_PS + 4;
    if (aim_phase < 0) begin
      best = m;
      for (longint n = m; n < m + 64; n++) begin
        if (phase_margin(edge_phase(REG_FIRST_PS + n * REG_PERIOD_PS - CLK_FIRST_PS, 0)) >
            phase_margin(edge_phase(REG_FIRST_PS + best * REG_PERIOD_PS - CLK_FIRST_PS, 0))) begin
          best = n;
        end
      end
      m = best;
      aim_phase = edge_phase(REG_FIRST_PS + m * REG_PERIOD_PS - CLK_FIRST_PS, 0);
    end
    limit = m + clk_period_ps;
    while (m < limit && !same_order(edge_phase(REG_FIRST_PS + m * REG_PERIOD_PS - CLK_FIRST_PS, 0))) begin
      m++;
    end
    if (!same_order(edge_phase(REG_FIRST_PS + m * REG_PERIOD_PS - CLK_FIRST_PS, 0))) begin
      fatal($sformatf("no reg_clk edge in the order of the aimed phase of %0d ps", aim_phase));
    end
    sample_ps = REG_FIRST_PS + m * REG_PERIOD_PS;
    #(real'(sample_ps - REG_PERIOD_PS / 2 - 1 - now_ps()) / 1000.0);
    pacing = 1'b0;
  endtask

  // Raises an aimed request; reference is the first clk edge at or after its
  // sampling edge, from which its latencies are counted
  task automatic raise_aimed(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output longint reference);
    longint sample_ps;
    wait_aim_phase(sample_ps);
    reg_raise(write, address, data);
    if (request_ps != sample_ps) begin
      fatal($sformatf("aimed request sampled at %0d ps, not at %0d ps", request_ps, sample_ps));
    end
    reference = edge_after(request_ps);
  endtask

  task automatic reg_finish(output logic [31:0] read_data);
    wait_ack(1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    request_open = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_raise(write, address, data);
    reg_finish(read_data);
  endtask

  // ECO 1: the bench's copy of IRQ_ENABLE, kept by every acknowledged write
  // and returned to its reset value by a core reset
  logic [1:0] irq_enable_model;

  function automatic bit is_irq_enable(input logic [11:0] address);
    return address[11:2] == IRQ_ENABLE[11:2];
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    reg_access(1'b1, address, data, read_data);
    if (read_data !== 32'h0) begin
      fail($sformatf("write to %h returned read data %h", address, read_data));
    end
    if (is_irq_enable(address)) begin
      irq_enable_model = data[1:0];
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // Passes
  function automatic logic [31:0] disparity_word(input int p);
    return {8'h0, 8'(par(p, P_DSTEP)), 8'(par(p, P_DMAX)), 8'(par(p, P_DMIN))};
  endfunction

  task automatic configure(input int p);
    write_reg(WIDTH, par(p, P_WIDTH));
    write_reg(HEIGHT, par(p, P_HEIGHT));
    write_reg(DISPARITY, disparity_word(p));
    write_reg(MODE, par(p, P_MODE));
  endtask

  task automatic expect_config(input int p, input string what);
    expect_reg(WIDTH, par(p, P_WIDTH), what);
    expect_reg(HEIGHT, par(p, P_HEIGHT), what);
    expect_reg(DISPARITY, disparity_word(p), what);
    expect_reg(MODE, par(p, P_MODE), what);
  endtask

  task automatic arm(input int p);
    if (p > feat_armed) begin
      feat_armed = p;
    end
  endtask

  function automatic void mark_start(input int p);
    start_requested[p] = 1'b1;
    started_upto = p;
    expect_idle = 1'b0;
  endfunction

  task automatic start(input int p);
    mark_start(p);
    write_reg(CONTROL, 32'h1);
  endtask

  task automatic wait_end(input int p);
    while (out_pass <= p) begin
      @(posedge clk);
    end
  endtask

  // Cycles from the last beat's transfer to the end of the pass (irq's rise),
  // measured at every end that irq shows; a pass whose last beat was held
  // must give the same as every other held pass of its shape in the run.
  int end_cycles;
  int end_cycles_held [string];

  task automatic check_end(input int p);
    int cycles;
    string shape;
    cycles = 0;
    end_cycles = -1;
    if (irq_enable_model[0] !== 1'b1) begin
      // ECO 1: with DONE_ENABLE off, irq stays low at the end (ERROR is clear
      // since the start)
      repeat (END_BOUND_CYCLES) @(negedge clk);
      if (irq_mid !== 1'b0 || irq_rise_time >= pass_end_time[p]) begin
        fail($sformatf("irq rose at the end of pass %0d with DONE_ENABLE off", p));
      end
    end else begin
      while (irq_mid !== 1'b1 && cycles < END_BOUND_CYCLES) begin
        @(negedge clk);
        cycles++;
      end
      if (irq_mid !== 1'b1) begin
        fail($sformatf("irq did not rise within %0d cycles (the bench's bound) of the last output beat of pass %0d",
                       END_BOUND_CYCLES, p));
      end else begin
        end_cycles = int'(irq_rise_edge - pass_end_edge[p]);
        shape = $sformatf("%0dx%0d mode %0d seed %0d", par(p, P_WIDTH), par(p, P_HEIGHT), par(p, P_MODE),
                          par(p, P_SEED));
        if (pass_held[p]) begin
          if (end_cycles_held.exists(shape) && end_cycles_held[shape] != end_cycles) begin
            fail($sformatf("pass %0d (%s, last beat held) ended %0d cycles after its last beat, an earlier one %0d",
                           p, shape, end_cycles, end_cycles_held[shape]));
          end
          end_cycles_held[shape] = end_cycles;
        end
      end
    end
    expect_reg(STATUS, DONE, $sformatf("STATUS after pass %0d", p));
    if (feat_pass <= p || feat_beat != 0) begin
      fail($sformatf("pass %0d ended before taking all its feature beats", p));
    end
    if (par(p, P_HIN_BEATS) != 0 && hin_pass <= p) begin
      fail($sformatf("pass %0d ended before taking all its hypothesis input", p));
    end
    $display("%0.3f ns pass %0d done: %0dx%0d %s, %0d output beats, irq %0d cycles after the last", $realtime, p,
             par(p, P_WIDTH), par(p, P_HEIGHT), par(p, P_MODE) != 0 ? "init" : "prop", par(p, P_HOUT_BEATS),
             end_cycles);
  endtask

  task automatic run_pass(input int p);
    configure(p);
    arm(p);
    start(p);
    wait_end(p);
    check_end(p);
  endtask

  task automatic wait_output(input int p, input int beat);
    while (out_pass < p || out_pass == p && out_beat < beat) begin
      @(posedge clk);
    end
  endtask

  task automatic abort_pass(input int p);
    feat_pass = p + 1;
    feat_beat = 0;
    feat_sum = 0;
    hin_pass = p + 1;
    hin_beat = 0;
    out_pass = p + 1;
    out_beat = 0;
  endtask

  // Core reset of the given length in clk cycles, aborting pass p. The ready
  // signals and hyp_out_valid must be low from the third clk edge after rst_n
  // falls. The bench takes them up at the falling edge after it, when every
  // process of that edge has run, so that a beat transferred on the third
  // edge stays with the aborted pass.
  task automatic core_reset(input int cycles, input int p);
    @(negedge clk);
    rst_n = 1'b0;
    quiet = 1'b1;
    judge = 1'b0;
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        abort_pass(p);
        judge = 1'b1;
        expect_idle = 1'b1;
        irq_enable_model = DONE_ENABLE[1:0];
      end
    join
    quiet = 1'b0;
  endtask

  // Returns so that the next request is raised two reg_clk cycles after the
  // reset input rises, the earliest that the interface allows. The request is
  // then pending in the first cycle in which the front end is out of reset.
  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
  endtask

  // A point in (lo, hi) farthest from every clk and reg_clk edge, and its
  // distance to the nearest
  task automatic quiet_point(input longint lo, input longint hi, output longint point, output longint margin);
    longint points [$];
    longint at;
    point = lo;
    margin = 0;
    if (hi <= lo) begin
      return;
    end
    points.push_back(lo);
    points.push_back(hi);
    for (longint k = edge_after(lo); CLK_FIRST_PS + k * clk_period_ps <= hi; k++) begin
      points.push_back(CLK_FIRST_PS + k * clk_period_ps);
    end
    for (longint k = edge_after(lo) - 1; CLK_FIRST_PS + k * clk_period_ps + clk_high_ps <= hi; k++) begin
      at = CLK_FIRST_PS + k * clk_period_ps + clk_high_ps;
      if (at >= lo) begin
        points.push_back(at);
      end
    end
    for (longint m = (lo - REG_FIRST_PS) / (REG_PERIOD_PS / 2); REG_FIRST_PS + m * (REG_PERIOD_PS / 2) <= hi; m++) begin
      at = REG_FIRST_PS + m * (REG_PERIOD_PS / 2);
      if (at >= lo) begin
        points.push_back(at);
      end
    end
    points.sort();
    for (int i = 0; i + 1 < points.size(); i++) begin
      if ((points[i + 1] - points[i]) / 2 > margin) begin
        margin = (points[i + 1] - points[i]) / 2;
        point = points[i] + margin;
      end
    end
  endtask

  // Register port reset whose input falls at fall_ps, held for the given
  // reg_clk cycles; returns as reg_reset does. reg_ack must be at ack_level
  // just before the fall, or the case missed its phase.
  task automatic reg_reset_at(input longint fall_ps, input int cycles, input logic ack_level, input string what);
    if (fall_ps <= now_ps()) begin
      fatal($sformatf("%s: register port reset aimed at %0d ps, in the past", what, fall_ps));
    end
    #(real'(fall_ps - now_ps()) / 1000.0);
    if (reg_ack !== ack_level) begin
      fail($sformatf("%s: reg_ack %b as the register port reset falls, expected %b", what, reg_ack, ack_level));
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
  endtask

  // reg_ack stays low after a port reset until a new request
  task automatic expect_no_ack(input string what);
    repeat (8) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack high after the register port reset with no request", what));
      end
    end
  endtask

  // A register port reset half a reg_clk cycle at most after an access was
  // acknowledged, with reg_req still high or, given drop, after it fell
  task automatic reset_after_ack(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input bit drop, input string what);
    longint fall;
    longint margin;
    reg_raise(write, address, data);
    wait_ack(1'b1);
    if (drop) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
    quiet_point(now_ps(), now_ps() + REG_PERIOD_PS / 2, fall, margin);
    reg_reset_at(fall, 3, 1'b1, what);
    expect_no_ack(what);
  endtask

  // Reset values
  task automatic expect_reset_values(input string what);
    expect_reg(CONTROL, 32'h0, what);
    expect_reg(STATUS, 32'h0, what);
    expect_reg(WIDTH, 32'd120, what);
    expect_reg(HEIGHT, 32'd90, what);
    expect_reg(DISPARITY, 32'h01FF00, what);
    expect_reg(MODE, 32'h0, what);
  endtask

  // Runs

  task automatic run_workload();
    int width;
    int height;
    int step_start;
    int active;
    int first_tile;
    int last_tile;
    realtime first_time;
    realtime last_time;
    realtime pass_first_time;
    real tile_cycles;
    real pass_cycles;
    run_pass(0);
    width = par(0, P_WIDTH);
    height = par(0, P_HEIGHT);
    if (row_steps(height) < 3 || width < 40) begin
      fatal("workload case too small for a steady state");
    end
    // slice 0's winners of row step 1, tile columns 10 to WIDTH - 10
    step_start = (width * active_slices(height, 0) + 1) / 2;
    active = active_slices(height, 1);
    first_tile = 10;
    last_tile = width - 10;
    first_time = out_time[par(0, P_HOUT_OFFSET) + step_start + first_tile * active / 2];
    last_time = out_time[par(0, P_HOUT_OFFSET) + step_start + last_tile * active / 2];
    tile_cycles = (last_time - first_time) / period_ns / (last_tile - first_tile);
    pass_first_time = out_time[par(0, P_HOUT_OFFSET) + first_tile * active_slices(height, 0) / 2];
    pass_cycles = (last_time - pass_first_time) / period_ns / (width - first_tile + last_tile);
    $display("workload: %0.3f cycles a tile over row steps 0 and 1, including the change of row", pass_cycles);
    $display("FIGURE tile_cycles %0.3f", tile_cycles);
    $display("FIGURE workload_start_ns %0.3f", first_time);
    $display("FIGURE workload_end_ns %0.3f", last_time);
    if (tile_cycles > 24.0005) begin
      fail($sformatf("tile_cycles %0.3f above 24", tile_cycles));
    end
  endtask

  task automatic run_init();
    for (int p = 0; p < pass_count; p++) begin
      run_pass(p);
    end
  endtask

  task automatic run_stalls();
    logic [31:0] status;
    stall = 1'b1;
    for (int p = 0; p < pass_count; p++) begin
      configure(p);
      arm(p);
      hold_last_cycles = 300;
      start(p);
      // the last beat is held 300 cycles: the pass must not end before it
      wait_output(p, par(p, P_HOUT_BEATS) - 1);
      repeat (20) @(posedge clk);
      read_reg(STATUS, status);
      if (out_pass == p && status !== BUSY) begin
        fail($sformatf("STATUS %h while the last output beat of pass %0d is held", status, p));
      end
      wait_end(p);
      check_end(p);
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    expect_reset_values("reset values");

    // a write acknowledged before the reset, with reg_req held until after it
    run_start(0);
    wait_output(0, 20);
    reg_raise(1'b1, WIDTH, 32'd37);
    wait_ack(1'b1);
    core_reset(20, 0);
    arm(1);
    repeat (30) @(posedge clk);
    reg_finish(data);
    expect_reg(WIDTH, 32'd120, "WIDTH after a core reset that met an acknowledged write");
    expect_reset_values("after a core reset");
    if (irq !== 1'b0) begin
      fail("irq high after a core reset");
    end

    // a read raised during the reset waits for its end and returns the reset value
    configure(1);
    start(1);
    wait_output(1, 8);
    fork
      core_reset(60, 1);
      begin
        repeat (10) @(posedge clk);
        reg_raise(1'b0, WIDTH, 32'h0);
        while (rst_n === 1'b0) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            fail("a read raised during a core reset was executed before the reset ended");
          end
        end
      end
    join
    arm(2);
    reg_finish(data);
    if (data !== 32'd120) begin
      fail($sformatf("WIDTH read raised during a core reset returned %0d", data));
    end

    // one-cycle pulse, then a pass configured from the first possible cycle
    configure(2);
    start(2);
    wait_output(2, 8);
    core_reset(1, 2);
    arm(3);
    repeat (2) @(posedge clk);
    configure(3);
    expect_reg(STATUS, 32'h0, "STATUS after a one-cycle core reset");
    start(3);
    wait_end(3);
    check_end(3);
  endtask

  task automatic run_start(input int p);
    configure(p);
    arm(p);
    start(p);
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] old_disparity;
    run_start(0);
    old_disparity = disparity_word(0);

    // reset during a write not yet acknowledged: it is executed or dropped
    wait_output(0, 10);
    reg_raise(1'b1, DISPARITY, 32'h00070503);
    reg_reset(6);
    read_reg(DISPARITY, data);
    if (data !== old_disparity && data !== 32'h00070503) begin
      fail($sformatf("DISPARITY %h after a register port reset during its write", data));
    end
    write_reg(DISPARITY, old_disparity);

    // after an acknowledged read, reg_req high
    reset_after_ack(1'b0, STATUS, 32'h0, 1'b0, "STATUS read acknowledged, reg_req high");
    // after an acknowledged write, reg_req high, and after reg_req fell with
    // reg_ack still high
    reset_after_ack(1'b1, DISPARITY, 32'h00070503, 1'b0, "DISPARITY write acknowledged, reg_req high");
    expect_reg(DISPARITY, 32'h00070503, "DISPARITY after a register port reset after its write");
    reset_after_ack(1'b1, DISPARITY, old_disparity, 1'b1, "DISPARITY write acknowledged, reg_req low");
    expect_reg(DISPARITY, old_disparity, "DISPARITY after a register port reset after its write, reg_req low");
    reset_after_ack(1'b0, WIDTH, 32'h0, 1'b1, "WIDTH read acknowledged, reg_req low");
    expect_reg(WIDTH, par(0, P_WIDTH), "WIDTH after a register port reset");
    expect_reg(HEIGHT, par(0, P_HEIGHT), "HEIGHT after a register port reset");
    expect_reg(MODE, par(0, P_MODE), "MODE after a register port reset");
    expect_reg(STATUS, BUSY, "STATUS after a register port reset in a pass");
    wait_end(0);
    check_end(0);

    // reset while DONE is set
    reg_reset(5);
    if (irq !== 1'b1) begin
      fail("irq fell in a register port reset");
    end
    configure(1);
    expect_reg(STATUS, DONE, "STATUS after a register port reset with DONE set");
    arm(1);
    start(1);
    wait_end(1);
    check_end(1);
  endtask

  task automatic run_config_writes();
    run_start(0);
    for (int p = 0; p < pass_count; p++) begin
      if (p + 1 < pass_count) begin
        wait (pass_started[p]);
        configure(p + 1);
        expect_config(p + 1, $sformatf("configuration written in pass %0d", p));
        expect_reg(STATUS, BUSY, $sformatf("STATUS in pass %0d", p));
      end
      wait_end(p);
      check_end(p);
      if (p + 1 < pass_count) begin
        arm(p + 1);
        start(p + 1);
      end
    end
  endtask

  task automatic run_each_pass();
    for (int p = 0; p < pass_count; p++) begin
      run_pass(p);
    end
  endtask

  task automatic run_odd_packing();
    // every pass's feature beats are offered behind the previous pass's
    arm(pass_count - 1);
    for (int p = 0; p < pass_count; p++) begin
      configure(p);
      start(p);
      wait_end(p);
      check_end(p);
    end
  endtask

  // Registers and accesses meeting the end of a pass

  task automatic refused_start(input string what);
    logic [31:0] status;
    logic [31:0] earlier;
    read_reg(STATUS, earlier);
    write_reg(CONTROL, 32'h1);
    repeat (10) @(posedge clk);
    read_reg(STATUS, status);
    if (status !== ((earlier & DONE) | ERROR)) begin
      fail($sformatf("refused start (%s): STATUS %h, expected %h", what, status, (earlier & DONE) | ERROR));
    end
  endtask

  task automatic wait_held_beat(input int p);
    while (!(out_pass == p && at_held_beat() && hyp_out_valid === 1'b1)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // ECO 1: IRQ_ENABLE and irq

  // irq as the interface of release 1.1 gives it from STATUS and IRQ_ENABLE
  function automatic logic irq_of(input logic [31:0] status, input logic [1:0] enable);
    return status[1] && enable[0] || status[2] && enable[1];
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      WIDTH: return 32'd120;
      HEIGHT: return 32'd90;
      DISPARITY: return 32'h01FF00;
      IRQ_ENABLE: return DONE_ENABLE;
      default: return 32'h0;
    endcase
  endfunction

  // every register of release 1.1 at its reset value
  task automatic expect_reset_values_1_1(input string what);
    for (int word = 0; word < 7; word++) begin
      expect_reg(12'(4 * word), reset_value(12'(4 * word)), what);
    end
  endtask

  // IRQ_ENABLE against the bench's copy, and irq against STATUS and IRQ_ENABLE
  task automatic check_irq(input string what);
    logic [31:0] status;
    expect_reg(IRQ_ENABLE, {30'h0, irq_enable_model}, what);
    read_reg(STATUS, status);
    if (irq_seen !== irq_of(status, irq_enable_model)) begin
      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", what, irq_seen, status, irq_enable_model));
    end
  endtask

  // An aimed write that must take irq to level. Its latency is counted from
  // the request's reference edge to the edge on which irq changes; expected
  // below zero leaves it unjudged.
  task automatic measure_irq(input logic [11:0] address, input logic [31:0] data, input logic level,
                             input int expected, input string what, output int latency);
    logic [31:0] read_data;
    longint reference;
    int waited;
    if (irq_mid !== !level) begin
      fail($sformatf("%s: irq %b before the write", what, irq_mid));
    end
    raise_aimed(1'b1, address, data, reference);
    waited = 0;
    while (irq_mid !== level && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (irq_mid !== level) begin
      fail($sformatf("%s: irq did not go to %b", what, level));
      latency = -1;
    end else begin
      latency = int'((level ? irq_rise_edge : irq_fall_edge) - reference);
    end
    reg_finish(read_data);
    if (read_data !== 32'h0) begin
      fail($sformatf("write to %h returned read data %h", address, read_data));
    end
    if (is_irq_enable(address)) begin
      irq_enable_model = data[1:0];
    end
    $display("%0.3f ns %s: irq to %b %0d cycles after the request", $realtime, what, level, latency);
    if (expected >= 0 && latency != expected) begin
      fail($sformatf("%s: irq changed %0d cycles after the request, expected %0d", what, latency, expected));
    end
  endtask

  // A write that must leave irq as it is, in every cycle
  task automatic write_irq_steady(input logic [11:0] address, input logic [31:0] data, input string what);
    logic level;
    realtime rise;
    realtime fall;
    level = irq_seen;
    rise = irq_rise_time;
    fall = irq_fall_time;
    write_reg(address, data);
    repeat (20) @(posedge clk);
    if (irq_seen !== level || irq_rise_time != rise || irq_fall_time != fall) begin
      fail($sformatf("%s: irq did not stay %b", what, level));
    end
    check_irq(what);
  endtask

  // A refused start: ERROR rises, DONE stays, irq follows ERROR_ENABLE and
  // stays as it is if it does not change
  task automatic refused_start_irq(input string what);
    logic [31:0] status;
    logic level;
    realtime rise;
    realtime fall;
    level = irq_seen;
    rise = irq_rise_time;
    fall = irq_fall_time;
    refused_start(what);
    read_reg(STATUS, status);
    if (irq_seen !== irq_of(status, irq_enable_model)) begin
      fail($sformatf("refused start (%s): irq %b with STATUS %h and IRQ_ENABLE %h", what, irq_seen, status,
                     irq_enable_model));
    end else if (irq_seen === level && (irq_rise_time != rise || irq_fall_time != fall)) begin
      fail($sformatf("refused start (%s): irq did not stay %b", what, level));
    end
  endtask

  // The runs of ECO 1 hand each step to one process, the step server below,
  // which runs it with the tasks above and those of the 1.0 runs. A step is
  // then a few assignments in a run, and each kind of step is built once
  // into the simulation model, which keeps its build short.
  localparam int OP_WRITE = 1;      // write_reg(address, data)
  localparam int OP_EXPECT = 2;     // expect_reg(address, data, what)
  localparam int OP_RAISE = 3;      // reg_raise(arg, address, data)
  localparam int OP_FINISH = 4;     // reg_finish, into step_read_data
  localparam int OP_WAIT_ACK = 5;   // wait_ack(1)
  localparam int OP_CHECK = 6;      // check_irq(what)
  localparam int OP_MEASURE = 7;    // measure_irq(address, data, arg, arg2, what), into step_latency
  localparam int OP_STEADY = 8;     // write_irq_steady(address, data, what)
  localparam int OP_REFUSE = 9;     // refused_start_irq(what)
  localparam int OP_PASS = 10;      // run_pass(arg)
  localparam int OP_CONFIGURE = 11; // configure(arg)
  localparam int OP_CHECK_END = 12; // check_end(arg)
  localparam int OP_RESET_VALUES = 13; // expect_reset_values_1_1(what)
  localparam int OP_READ = 14;      // read_reg(address), into step_read_data

  int step_op = 0;
  logic [11:0] step_address;
  logic [31:0] step_data;
  int step_arg;
  int step_arg2;
  string step_what;
  logic [31:0] step_read_data;
  int step_latency;

  initial begin
    forever begin
      wait (step_op != 0);
      case (step_op)
        OP_WRITE: write_reg(step_address, step_data);
        OP_EXPECT: expect_reg(step_address, step_data, step_what);
        OP_RAISE: reg_raise(step_arg != 0, step_address, step_data);
        OP_FINISH: reg_finish(step_read_data);
        OP_WAIT_ACK: wait_ack(1'b1);
        OP_CHECK: check_irq(step_what);
        OP_MEASURE: measure_irq(step_address, step_data, step_arg != 0, step_arg2, step_what, step_latency);
        OP_STEADY: write_irq_steady(step_address, step_data, step_what);
        OP_REFUSE: refused_start_irq(step_what);
        OP_PASS: run_pass(step_arg);
        OP_CONFIGURE: configure(step_arg);
        OP_CHECK_END: check_end(step_arg);
        OP_READ: read_reg(step_address, step_read_data);
        default: expect_reset_values_1_1(step_what);
      endcase
      step_op = 0;
    end
  end

  task automatic step(input int op, input logic [11:0] address, input logic [31:0] data, input int arg,
                      input int arg2, input string what);
    step_address = address;
    step_data = data;
    step_arg = arg;
    step_arg2 = arg2;
    step_what = what;
    step_op = op;
    wait (step_op == 0);
  endtask

  task automatic s_write(input logic [11:0] address, input logic [31:0] data);
    step(OP_WRITE, address, data, 0, 0, "");
  endtask

  task automatic s_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    step(OP_EXPECT, address, expected, 0, 0, what);
  endtask

  task automatic s_check(input string what);
    step(OP_CHECK, 12'h0, 32'h0, 0, 0, what);
  endtask

  task automatic s_measure(input logic [11:0] address, input logic [31:0] data, input logic level, input int edges,
                           input string what);
    step(OP_MEASURE, address, data, int'(level), edges, what);
  endtask

  task automatic s_steady(input logic [11:0] address, input logic [31:0] data, input string what);
    step(OP_STEADY, address, data, 0, 0, what);
  endtask

  task automatic s_refuse(input string what);
    step(OP_REFUSE, 12'h0, 32'h0, 0, 0, what);
  endtask

  task automatic s_pass(input int p);
    step(OP_PASS, 12'h0, 32'h0, p, 0, "");
  endtask

  task automatic s_start(input int p);
    mark_start(p);
    s_write(CONTROL, 32'h1);
  endtask

  // The latencies of release 1.0, where the run applies its default period
  function automatic logic [31:0] neighbour_value(input logic [11:0] address);
    if (address == WIDTH || address == DISPARITY) begin
      return reset_value(address);
    end
    return 32'h0;
  endfunction


  task automatic run_registers();
    logic [11:0] address;
    int done_end_cycles;
    // every register at its reset value; IRQ_ENABLE at byte addresses 0x019
    // to 0x01B, its fields, and the addresses next to it
    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "reset values");
    for (int low = 1; low < 4; low++) begin
      s_expect(IRQ_ENABLE | 12'(low), DONE_ENABLE, "IRQ_ENABLE at a byte address inside its word");
    end

    // the two fields, with the bits outside them set and clear
    s_write(IRQ_ENABLE, 32'hFFFFFFFF);
    s_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE fields");
    s_write(IRQ_ENABLE, 32'hFFFFFFFC);
    s_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE fields");
    s_write(IRQ_ENABLE, 32'hAAAAAAAA);
    s_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE fields");
    s_write(IRQ_ENABLE, 32'h55555555);
    s_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE fields");
    s_write(12'h01B, 32'hFFFFFFFE);
    s_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE written at byte address 0x01B");
    s_write(12'h01A, 32'h3);
    s_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE written at byte address 0x01A");
    for (int word = 0; word < 6; word++) begin
      s_expect(12'(4 * word), reset_value(12'(4 * word)), "other registers after writes of IRQ_ENABLE");
    end

    // each address with one bit inverted from 0x018 reads its own register
    for (int b = 2; b < 12; b++) begin
      address = IRQ_ENABLE ^ (12'h1 << b);
      s_expect(address, neighbour_value(address), "read next to IRQ_ENABLE, with IRQ_ENABLE 0x3");
    end
    // and a write to it, or to another register, leaves IRQ_ENABLE
    for (int pattern = 1; pattern <= 2; pattern++) begin
      s_write(IRQ_ENABLE, 3 - pattern);
      for (int b = 2; b < 12; b++) begin
        address = IRQ_ENABLE ^ (12'h1 << b);
        s_write(address, address == WIDTH || address == DISPARITY ? neighbour_value(address) ^ pattern :
                         32'hFFFFFFFC | pattern);
      end
      s_write(STATUS, 32'hFFFFFFFC | pattern);
      s_write(HEIGHT, 32'd90 ^ pattern);
      s_write(MODE, pattern);
      s_write(CONTROL, 32'hFFFFFFFE);
      s_expect(IRQ_ENABLE, 3 - pattern, "IRQ_ENABLE after writes to other addresses");
      for (int word = 2; word < 6; word++) begin
        s_write(12'(4 * word), reset_value(12'(4 * word)));
      end
    end
    s_write(IRQ_ENABLE, DONE_ENABLE);
    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "after writes next to IRQ_ENABLE");

    // the other registers, with IRQ_ENABLE at its reset value
    // unmapped addresses and the ignored low address bits
    expect_reg(12'h018, 32'h1, "IRQ_ENABLE at its reset value (unmapped in release 1.0)");
    expect_reg(12'h01C, 32'h0, "unmapped address");
    expect_reg(12'h108, 32'h0, "unmapped address");
    expect_reg(12'h800, 32'h0, "unmapped address");
    expect_reg(12'hFFC, 32'h0, "unmapped address");
    write_reg(12'h018, 32'hFFFFFFFF);
    write_reg(12'h108, 32'hFFFFFFFF);
    write_reg(12'hFFC, 32'hFFFFFFFF);
    expect_reset_values("after writes to unmapped addresses");
    expect_reg(12'h00B, 32'd120, "WIDTH at byte address 0x00B");
    write_reg(12'h00D, 32'd77);
    expect_reg(HEIGHT, 32'd77, "HEIGHT written at byte address 0x00D");

    // read and write, with the bits outside each field set
    write_reg(WIDTH, 32'hFFFFFFAA);
    expect_reg(WIDTH, 32'h2A, "WIDTH field");
    write_reg(WIDTH, 32'h55);
    expect_reg(WIDTH, 32'h55, "WIDTH field");
    write_reg(HEIGHT, 32'hFFFFFFAA);
    expect_reg(HEIGHT, 32'hAA, "HEIGHT field");
    write_reg(HEIGHT, 32'h55);
    expect_reg(HEIGHT, 32'h55, "HEIGHT field");
    write_reg(DISPARITY, 32'hFFAA55AA);
    expect_reg(DISPARITY, 32'hAA55AA, "DISPARITY fields");
    write_reg(DISPARITY, 32'h55AA55);
    expect_reg(DISPARITY, 32'h55AA55, "DISPARITY fields");
    write_reg(MODE, 32'hFFFFFFFF);
    expect_reg(MODE, 32'h1, "MODE field");
    write_reg(MODE, 32'hFFFFFFFE);
    expect_reg(MODE, 32'h0, "MODE field");
    write_reg(CONTROL, 32'hFFFFFFFE);
    expect_reg(CONTROL, 32'h0, "CONTROL");
    write_reg(STATUS, 32'hFFFFFFFF);
    expect_reg(STATUS, 32'h0, "STATUS written when clear");

    // refused starts, with pass 0's beats offered
    configure(0);
    arm(0);
    write_reg(WIDTH, 32'd0);
    refused_start("WIDTH 0");
    write_reg(STATUS, ERROR);
    expect_reg(STATUS, 32'h0, "STATUS after clearing ERROR");
    write_reg(WIDTH, 32'd121);
    refused_start("WIDTH 121");
    write_reg(WIDTH, 32'd127);
    refused_start("WIDTH 127");
    write_reg(WIDTH, 32'd1);
    write_reg(HEIGHT, 32'd0);
    refused_start("HEIGHT 0");
    write_reg(HEIGHT, 32'd1);
    write_reg(MODE, 32'h1);
    write_reg(DISPARITY, 32'h000A00);
    refused_start("initialization with dstep 0");
    write_reg(DISPARITY, 32'h010A0B);
    refused_start("initialization with dmin above dmax");
    write_reg(STATUS, DONE);
    expect_reg(STATUS, ERROR, "STATUS after clearing DONE alone");
    if (pass_started[0]) begin
      fail("a refused start took feature beats");
    end

    // an accepted start clears ERROR; START while BUSY has no effect
    configure(0);
    hold_last = 1'b1;
    released_pass = -1;
    start(0);
    wait_held_beat(0);
    expect_reg(STATUS, BUSY, "STATUS in a pass started with ERROR set");
    arm(1);
    write_reg(CONTROL, 32'h1);
    write_reg(WIDTH, 32'd0);
    write_reg(CONTROL, 32'h1);
    expect_reg(STATUS, BUSY, "STATUS after START while BUSY");
    if (pass_started[1]) begin
      fail("START while BUSY started a pass");
    end
    write_reg(WIDTH, par(1, P_WIDTH));
    released_pass = 0;
    wait_end(0);
    check_end(0);

    // irq is a level until DONE is cleared
    repeat (50) @(posedge clk);
    if (irq !== 1'b1) begin
      fail("irq fell without a STATUS write");
    end
    write_reg(STATUS, ERROR);
    expect_reg(STATUS, DONE, "STATUS after clearing ERROR alone");
    write_reg(WIDTH, 32'd0);
    refused_start("WIDTH 0 with DONE set");
    write_reg(STATUS, ERROR);
    write_reg(WIDTH, par(1, P_WIDTH));
    if (irq !== 1'b1) begin
      fail("irq fell on a refused start");
    end
    hold_last = 1'b0;
    write_reg(STATUS, DONE);
    expect_reg(STATUS, 32'h0, "STATUS after clearing DONE");

    // ECO 1: DONE_ENABLE alone, the reset value. The first aimed STATUS clear
    // gives the run's request latency, against which irq is judged below: a
    // STATUS write and a START change it on the edge ending the access's
    // cycle, a write of IRQ_ENABLE one edge later.
    s_write(IRQ_ENABLE, DONE_ENABLE);
    s_pass(1);
    done_end_cycles = end_cycles;
    s_measure(STATUS, DONE, 1'b0, -1, "STATUS clear");
    clear_cycles = step_latency;
    s_check("after a STATUS clear");

    // a pending DONE masked, then unmasked: irq follows each write one cycle
    // later than a STATUS clear
    s_pass(2);
    s_measure(IRQ_ENABLE, 32'h0, 1'b0, clear_cycles + 1, "IRQ_ENABLE 0x0 with DONE pending");
    s_expect(STATUS, DONE, "STATUS with DONE masked");
    s_check("DONE pending and masked");
    s_measure(IRQ_ENABLE, DONE_ENABLE, 1'b1, clear_cycles + 1, "IRQ_ENABLE 0x1 with DONE pending");
    s_measure(STATUS, DONE, 1'b0, clear_cycles, "STATUS clear");

    // nothing enabled: neither the end of a pass nor a refused start raises irq
    s_write(IRQ_ENABLE, 32'h0);
    s_pass(3);
    s_write(WIDTH, 32'd0);
    s_refuse("WIDTH 0, IRQ_ENABLE 0x0");
    s_check("DONE and ERROR pending and masked");

    // ERROR_ENABLE alone, unmasking a pending ERROR
    s_measure(IRQ_ENABLE, ERROR_ENABLE, 1'b1, clear_cycles + 1, "IRQ_ENABLE 0x2 with ERROR pending");
    s_steady(STATUS, DONE, "DONE cleared with DONE_ENABLE off and ERROR pending and enabled");
    s_expect(STATUS, ERROR, "STATUS after clearing a masked DONE");
    s_measure(STATUS, ERROR, 1'b0, clear_cycles, "ERROR cleared with ERROR_ENABLE");
    // a refused start raises irq with ERROR_ENABLE set, on the edge of a STATUS write
    s_measure(CONTROL, 32'h1, 1'b1, clear_cycles, "refused start with ERROR_ENABLE");
    s_expect(STATUS, ERROR, "STATUS after a refused start");
    s_check("after a refused start with ERROR_ENABLE");
    // an accepted start clears ERROR and irq; the end leaves irq low
    s_write(WIDTH, par(4, P_WIDTH));
    arm(4);
    mark_start(4);
    s_measure(CONTROL, 32'h1, 1'b0, clear_cycles, "accepted start with ERROR pending and enabled");
    wait_end(4);
    step(OP_CHECK_END, 12'h0, 32'h0, 4, 0, "");
    s_check("end of a pass with ERROR_ENABLE alone");

    // both enabled
    s_measure(IRQ_ENABLE, 32'h3, 1'b1, clear_cycles + 1, "IRQ_ENABLE 0x3 with DONE pending");
    s_write(WIDTH, 32'd0);
    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
    s_steady(STATUS, DONE, "DONE cleared with both enabled and ERROR pending");
    s_measure(STATUS, ERROR, 1'b0, clear_cycles, "ERROR cleared with both enabled");
    s_pass(5);
    if (end_cycles != done_end_cycles) begin
      fail($sformatf("the end of a pass reached irq %0d cycles after its last beat with IRQ_ENABLE 0x3, %0d with 0x1",
                     end_cycles, done_end_cycles));
    end
    s_write(WIDTH, 32'd0);
    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
    s_steady(STATUS, ERROR, "ERROR cleared with both enabled and DONE pending");

    // DONE_ENABLE alone: clearing the masked ERROR with DONE pending
    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
    s_steady(IRQ_ENABLE, DONE_ENABLE, "ERROR_ENABLE removed with both pending");
    s_steady(STATUS, ERROR, "ERROR cleared with ERROR_ENABLE off and DONE pending and enabled");
    s_expect(STATUS, DONE, "STATUS after clearing a masked ERROR");

    // both pending, masked and unmasked in turn
    s_refuse("WIDTH 0, IRQ_ENABLE 0x1, DONE pending");
    s_measure(IRQ_ENABLE, 32'h0, 1'b0, clear_cycles + 1, "IRQ_ENABLE 0x0 with both pending");
    s_measure(IRQ_ENABLE, ERROR_ENABLE, 1'b1, clear_cycles + 1, "IRQ_ENABLE 0x2 with both pending");
    s_steady(IRQ_ENABLE, 32'h3, "IRQ_ENABLE 0x3 with both pending");
    s_steady(IRQ_ENABLE, DONE_ENABLE, "IRQ_ENABLE 0x1 with both pending");
    // a write of ones to each address one address bit away from STATUS
    // clears neither status bit: irq stays high
    s_steady(IRQ_ENABLE, 32'h3, "IRQ_ENABLE 0x3 with both pending");
    for (int b = 2; b < 12; b++) begin
      s_steady(STATUS ^ (12'h1 << b), 32'hFFFFFFFE, "write of ones next to STATUS with both pending");
    end
    s_expect(STATUS, DONE | ERROR, "STATUS after writes next to STATUS");
    s_write(HEIGHT, par(5, P_HEIGHT));
    s_steady(IRQ_ENABLE, DONE_ENABLE, "IRQ_ENABLE 0x1 with both pending");
    s_measure(STATUS, DONE | ERROR, 1'b0, clear_cycles, "DONE and ERROR cleared together");

    // DONE_ENABLE alone: a refused start leaves irq low
    s_refuse("WIDTH 0, IRQ_ENABLE 0x1, DONE clear");
    s_steady(STATUS, ERROR, "ERROR cleared with ERROR_ENABLE off");

    for (int p = 6; p < pass_count; p++) begin
      s_pass(p);
    end
    s_check("end of the run");
  endtask

  // Accesses meeting the end of a pass. Each is an aimed request, and the
  // pass's held last beat is released so that the pass ends offset cycles
  // after the cycle in which the access is executed (-1: one cycle before
  // it). The latencies come from the same run: request to execution of an
  // aimed STATUS write, which every access is taken to share, and last beat
  // to the end of the pass.
  localparam int MEET_CLEAR = 0;   // STATUS write clearing DONE
  localparam int MEET_START = 1;   // START of the next pass
  localparam int MEET_READ = 2;    // STATUS read
  localparam int MEET_SET = 3;     // IRQ_ENABLE from 0x2 to 0x1
  localparam int MEET_UNSET = 4;   // IRQ_ENABLE from 0x3 to 0x0

  int clear_cycles;
  int start_cycles;
  int enable_cycles;
  int held_end_cycles;
  // meeting cases whose landing the ports show exactly, by kind and offset
  bit meet_landed [5][3];

  function automatic string meet_name(input int kind);
    case (kind)
      MEET_CLEAR: return "STATUS clear";
      MEET_START: return "START";
      MEET_READ: return "STATUS read";
      MEET_SET: return "IRQ_ENABLE 0x2 -> 0x1";
      default: return "IRQ_ENABLE 0x3 -> 0x0";
    endcase
  endfunction

  // The edges on which irq rises and falls (-1: none) when the access's cycle
  // ends on edge exec and the pass's on edge finish, irq low before; the
  // interface's outcomes of Requests that meet
  task automatic meet_pattern(input int kind, input longint exec, input longint finish, output longint rise,
                              output longint fall);
    rise = finish;
    fall = -1;
    case (kind)
      MEET_CLEAR: begin
        // the end wins in its own cycle
        if (exec > finish) begin
          fall = exec;
        end
      end
      MEET_START: begin
        // a START in the end's cycle is accepted, one before it is ignored
        if (exec > finish) begin
          fall = exec;
        end else if (exec == finish) begin
          rise = -1;
        end
      end
      MEET_SET: begin
        // the new enables reach irq one edge after the write's cycle
        if (exec + 1 > finish) begin
          rise = exec + 1;
        end
      end
      MEET_UNSET: begin
        if (exec + 1 > finish) begin
          fall = exec + 1;
        end else begin
          rise = -1;
        end
      end
      default: begin
      end
    endcase
  endtask

  // an edge of irq against the end of the pass
  function automatic string edge_name(input longint at, input longint finish);
    if (at < 0) begin
      return "none";
    end
    return at < finish ? $sformatf("end-%0d", finish - at) : $sformatf("end+%0d", at - finish);
  endfunction

  // A STATUS read after the end returns DONE, before it BUSY, and in its cycle
  // each bit old or new
  function automatic bit read_fits(input int offset, input logic [31:0] data);
    if (offset < 0) begin
      return data === DONE;
    end
    if (offset > 0) begin
      return data === BUSY;
    end
    return (data & ~(BUSY | DONE)) === 32'h0;
  endfunction

  task automatic meet_case(input int kind, input int p, input int offset);
    longint sample_ps;
    longint first;
    longint exec;
    longint finish;
    longint release_at;
    longint rise;
    longint fall;
    longint want_rise;
    longint want_fall;
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] data;
    int fit_count;
    bit landed;
    string fits;
    wait_held_beat(p);
    if (irq_mid !== 1'b0) begin
      fail($sformatf("irq high before %s meets the end of pass %0d", meet_name(kind), p));
    end
    first = edge_at(now_ps());
    write = kind != MEET_READ;
    address = kind == MEET_START ? CONTROL : kind >= MEET_SET ? IRQ_ENABLE : STATUS;
    wdata = kind == MEET_CLEAR ? DONE : kind == MEET_START || kind == MEET_SET ? 32'h1 : 32'h0;
    wait_aim_phase(sample_ps);
    exec = edge_after(sample_ps) + clear_cycles;
    finish = exec + offset;
    release_at = finish - held_end_cycles;
    if (release_at <= edge_at(now_ps()) + 1) begin
      fatal($sformatf("%s at offset %0d can't land: its last beat would transfer on edge %0d, before edge %0d",
                      meet_name(kind), offset, release_at, edge_at(now_ps()) + 2));
    end
    release_edge = release_at;
    release_pass = p;
    if (kind == MEET_START) begin
      mark_start(p + 1);
    end
    step(OP_RAISE, address, wdata, int'(write), 0, "");
    if (request_ps != sample_ps) begin
      fatal($sformatf("aimed request sampled at %0d ps, not at %0d ps", request_ps, sample_ps));
    end
    step(OP_FINISH, 12'h0, 32'h0, 0, 0, "");
    data = step_read_data;
    if (write && data !== 32'h0) begin
      fail($sformatf("write to %h returned read data %h", address, data));
    end
    if (write && is_irq_enable(address)) begin
      irq_enable_model = wdata[1:0];
    end
    wait_end(p);
    if (pass_end_edge[p] != release_at) begin
      fail($sformatf("the last beat of pass %0d transferred on edge %0d, released for edge %0d", p,
                     pass_end_edge[p], release_at));
    end
    repeat (END_BOUND_CYCLES) @(negedge clk);

    // the offsets at which the ports' outcome fits
    rise = irq_rise_edge > first ? irq_rise_edge : -1;
    fall = rise >= 0 && irq_fall_edge > rise ? irq_fall_edge : -1;
    fit_count = 0;
    landed = 1'b0;
    fits = "";
    for (int at = -3; at <= 3; at++) begin
      meet_pattern(kind, finish - at, finish, want_rise, want_fall);
      if (want_rise == rise && want_fall == fall && (kind != MEET_READ || read_fits(at, data))) begin
        fit_count++;
        fits = {fits, $sformatf(" %0d", at)};
        landed = landed || at == offset;
      end
    end
    $display("%0.3f ns meet %s pass %0d offset %0d: access by edge %0d, end on edge %0d; irq rise %s, fall %s%s; fits offsets%s",
             $realtime, meet_name(kind), p, offset, exec, finish,
             edge_name(rise, finish), edge_name(fall, finish),
             write ? "" : $sformatf(", read %h", data), fit_count > 0 ? fits : " none");
    if (fit_count == 0) begin
      fail($sformatf("%s meeting the end of pass %0d at offset %0d: irq rise %s, fall %s%s, which fits no offset",
                     meet_name(kind), p, offset, edge_name(rise, finish), edge_name(fall, finish),
                     write ? "" : $sformatf(", read %h", data)));
    end else if (!landed) begin
      fail($sformatf("%s meeting the end of pass %0d: aimed at offset %0d, the ports show offset%s", meet_name(kind),
                     p, offset, fits));
    end else if (fit_count == 1) begin
      meet_landed[kind][offset + 1] = 1'b1;
    end

    // STATUS, and the start of the next pass
    if (kind == MEET_START && offset > 0 && pass_started[p + 1]) begin
      fail($sformatf("pass %0d took beats after a START that left DONE set", p + 1));
    end
    if (kind == MEET_START && offset <= 0 && !pass_started[p + 1]) begin
      fail($sformatf("START meeting the end of pass %0d was accepted but pass %0d did not start", p, p + 1));
    end
    s_expect(STATUS, kind == MEET_CLEAR && offset < 0 ? 32'h0 : kind == MEET_START && offset <= 0 ? BUSY : DONE,
             $sformatf("STATUS after %s meeting the end at offset %0d", meet_name(kind), offset));
    if (kind == MEET_START && offset > 0) begin
      start_requested[p + 1] = 1'b0;
      started_upto = p;
      s_start(p + 1);
    end
    if (kind >= MEET_SET) begin
      s_check("after a write of IRQ_ENABLE meeting the end");
    end
  endtask

  task automatic run_meet();
    int p;
    int kind;
    int offset;
    // the run's latencies: a START and, with DONE set, a write of IRQ_ENABLE and
    // a STATUS clear, each aimed; the end of a pass whose last beat is held
    s_pass(0);
    hold_last = 1'b1;
    released_pass = -1;
    arm(1);
    mark_start(1);
    s_measure(CONTROL, 32'h1, 1'b0, -1, "START with DONE set");
    start_cycles = step_latency;
    release_held(1);
    held_end_cycles = end_cycles;
    s_measure(IRQ_ENABLE, 32'h0, 1'b0, -1, "IRQ_ENABLE 0x0 with DONE set");
    // irq follows the new enables one edge after the write's cycle
    enable_cycles = step_latency - 1;
    s_write(IRQ_ENABLE, DONE_ENABLE);
    s_measure(STATUS, DONE, 1'b0, -1, "STATUS clear");
    clear_cycles = step_latency;
    $display("latencies at %0d ps, request phase %0d ps: request to execution: STATUS %0d, CONTROL %0d, IRQ_ENABLE %0d cycles; last beat to the end %0d cycles",
             clk_period_ps, aim_phase, clear_cycles, start_cycles, enable_cycles, held_end_cycles);
    if (held_end_cycles < 0 || clear_cycles < 0 || start_cycles < 0 || enable_cycles < 0) begin
      fatal("a latency of the meeting cases was not measured");
    end
    // every case is aimed from the STATUS clear: a START changes irq on the
    // same edge as a STATUS write aimed alike, a write of IRQ_ENABLE one later
    if (start_cycles != clear_cycles) begin
      fail($sformatf("irq followed a START %0d cycles after a STATUS write aimed alike, not on the same edge",
                     start_cycles - clear_cycles));
    end
    if (enable_cycles != clear_cycles) begin
      fail($sformatf("irq followed a write of IRQ_ENABLE %0d cycles after a STATUS write aimed alike, not one",
                     enable_cycles + 1 - clear_cycles));
    end

    // five kinds at three offsets; each START starts the pass of the next case
    p = 2;
    for (int index = 0; index < 15; index++) begin
      kind = index / 3;
      offset = index % 3 - 1;
      if (kind >= MEET_SET) begin
        s_write(IRQ_ENABLE, kind == MEET_SET ? ERROR_ENABLE : 32'h3);
      end
      arm(p);
      if (kind != MEET_START || offset < 0) begin
        s_start(p);
      end
      if (kind == MEET_START) begin
        arm(p + 1);
      end
      meet_case(kind, p, offset);
      p++;
      if (kind == MEET_START && offset > 0) begin
        release_held(p);
        p++;
      end
      if (kind != MEET_START || offset > 0) begin
        s_write(STATUS, DONE);
      end
    end
    hold_last = 1'b0;
    s_write(IRQ_ENABLE, DONE_ENABLE);

    // a case whose landing the ports can't show counts only if a sibling aimed
    // alike landed where the ports show it: the clear at -1 for every clear
    // and read, the same kind at 0 for START and IRQ_ENABLE at +1
    for (int index = 0; index < 15; index++) begin
      kind = index / 3;
      offset = index % 3 - 1;
      if (!meet_landed[kind][offset + 1] && !(kind == MEET_CLEAR || kind == MEET_READ ? meet_landed[MEET_CLEAR][0] :
                                               meet_landed[kind][1])) begin
        fail($sformatf("%s at offset %0d: its landing is not shown, and its sibling did not land where the ports show it",
                       meet_name(kind), offset));
      end
    end

    while (p < pass_count) begin
      s_pass(p);
      p++;
    end
  endtask

  // Releases pass p's held last beat a few cycles on and checks its end
  task automatic release_held(input int p);
    wait_held_beat(p);
    release_edge = edge_at(now_ps()) + 3;
    release_pass = p;
    wait_end(p);
    step(OP_CHECK_END, 12'h0, 32'h0, p, 0, "");
  endtask

  // ECO 1 in core resets, on passes 4 to 7 of core_reset's cases (a second
  // copy of its first four)
  task automatic run_irq_core_resets();
    // a core reset in mid-traffic returns IRQ_ENABLE to its reset value
    s_write(IRQ_ENABLE, ERROR_ENABLE);
    step(OP_CONFIGURE, 12'h0, 32'h0, 4, 0, "");
    arm(4);
    s_start(4);
    wait_output(4, 20);
    core_reset(20, 4);
    arm(5);
    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "after a core reset in mid-traffic");
    if (irq !== 1'b0) begin
      fail("irq high after a core reset");
    end

    // a read of IRQ_ENABLE raised during a core reset is executed in the first
    // cycle after it and returns the reset value
    s_write(IRQ_ENABLE, 32'h0);
    step(OP_CONFIGURE, 12'h0, 32'h0, 5, 0, "");
    s_start(5);
    wait_output(5, 8);
    fork
      core_reset(60, 5);
      begin
        repeat (10) @(posedge clk);
        step(OP_RAISE, IRQ_ENABLE, 32'h0, 0, 0, "");
        while (rst_n === 1'b0) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            fail("a read raised during a core reset was executed before the reset ended");
          end
        end
      end
    join
    arm(6);
    step(OP_FINISH, 12'h0, 32'h0, 0, 0, "");
    if (step_read_data !== DONE_ENABLE) begin
      fail($sformatf("IRQ_ENABLE read raised during a core reset returned %h", step_read_data));
    end

    // a write of IRQ_ENABLE raised during a core reset is executed after it and kept
    s_write(IRQ_ENABLE, 32'h3);
    step(OP_CONFIGURE, 12'h0, 32'h0, 6, 0, "");
    s_start(6);
    wait_output(6, 8);
    fork
      core_reset(30, 6);
      begin
        repeat (10) @(posedge clk);
        step(OP_RAISE, IRQ_ENABLE, ERROR_ENABLE, 1, 0, "");
      end
    join
    arm(7);
    step(OP_FINISH, 12'h0, 32'h0, 0, 0, "");
    irq_enable_model = ERROR_ENABLE[1:0];
    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE written during a core reset");

    // pass 7 with DONE masked, then ERROR pending and enabled
    s_pass(7);
    s_write(WIDTH, 32'd0);
    s_refuse("WIDTH 0, IRQ_ENABLE 0x2");
    s_write(WIDTH, par(7, P_WIDTH));
    s_check("DONE and ERROR pending, ERROR enabled");
  endtask

  // ECO 1 in register port resets, after reg_reset's passes: DONE and ERROR
  // pending with ERROR_ENABLE alone
  task automatic run_irq_port_resets();
    realtime fall_before;
    s_write(IRQ_ENABLE, ERROR_ENABLE);
    s_write(WIDTH, 32'd0);
    s_refuse("WIDTH 0, IRQ_ENABLE 0x2");
    s_write(WIDTH, par(1, P_WIDTH));
    s_check("DONE and ERROR pending, ERROR enabled");

    // a register port reset leaves IRQ_ENABLE and irq; IRQ_ENABLE read in the
    // first cycle after it
    fall_before = irq_fall_time;
    reg_reset(5);
    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE read first after a register port reset");
    if (irq !== 1'b1 || irq_fall_time != fall_before) begin
      fail("irq fell in a register port reset");
    end
    s_write(STATUS, ERROR);
    repeat (20) @(posedge clk);
    s_check("ERROR cleared with DONE masked");
    // written in the first cycle after a register port reset
    reg_reset(3);
    s_write(IRQ_ENABLE, DONE_ENABLE);
    repeat (20) @(posedge clk);
    s_check("IRQ_ENABLE written first after a register port reset");

    // reset during a write of IRQ_ENABLE not yet acknowledged: executed or dropped
    step(OP_RAISE, IRQ_ENABLE, 32'h0, 1, 0, "");
    reg_reset(6);
    step(OP_READ, IRQ_ENABLE, 32'h0, 0, 0, "");
    if (step_read_data !== DONE_ENABLE && step_read_data !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE %h after a register port reset during its write", step_read_data));
    end
    irq_enable_model = step_read_data[1:0];
    repeat (20) @(posedge clk);
    s_check("after a register port reset during a write of IRQ_ENABLE");

    // reset after an executed read of IRQ_ENABLE, with reg_req still high
    s_write(IRQ_ENABLE, ERROR_ENABLE);
    step(OP_RAISE, IRQ_ENABLE, 32'h0, 0, 0, "");
    step(OP_WAIT_ACK, 12'h0, 32'h0, 0, 0, "");
    reg_reset(3);
    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE after a register port reset after its read");
    s_write(IRQ_ENABLE, DONE_ENABLE);
    repeat (20) @(posedge clk);
    s_check("end of the run");
  endtask


  // Register port resets aimed at each phase of a handshake, with ERROR as
  // the witness: ERROR_ENABLE alone and WIDTH 0, so that an aimed STATUS
  // clear lowers irq, and an aimed START is refused and raises it, on the
  // edge that ends the access's cycle. The cycles to that edge and the
  // reg_clk cycles to reg_ack are measured in the run on requests of the
  // aimed phase order, as for the meeting cases.
  localparam int AT_RAISED = 0;     // reg_req raised, not yet sampled
  localparam int AT_TAKEN = 1;      // sampled, reset ahead of the core side's two-cycle lag
  localparam int AT_WINDOW = 2;     // in the clk cycle that ends with the execution edge
  localparam int AT_EXECUTED = 3;   // in the clk cycle after the execution edge
  localparam int AT_ACK_DUE = 4;    // in the half reg_clk cycle before reg_ack would rise

  int port_exec_cycles;
  longint port_ack_ps;

  function automatic longint edge_ps(input longint k);
    return CLK_FIRST_PS + k * clk_period_ps;
  endfunction

  // ERROR set or clear by a plain access, irq settled
  task automatic set_error(input logic level);
    logic [31:0] status;
    read_reg(STATUS, status);
    if (status[2] !== level) begin
      write_reg(level ? CONTROL : STATUS, level ? 32'h1 : ERROR);
    end
    repeat (20) @(negedge clk);
    if (irq_mid !== level) begin
      fail($sformatf("irq %b with ERROR %b and ERROR_ENABLE alone", irq_mid, level));
    end
  endtask

  // An aimed write that takes irq to level: cycles from the reference edge to
  // the execution edge, and reg_ack's rising edge after the sampling edge
  task automatic measure_port(input logic [11:0] address, input logic [31:0] data, input logic level,
                              input string what);
    longint reference;
    int cycles;
    logic [31:0] read_data;
    set_error(!level);
    raise_aimed(1'b1, address, data, reference);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    if (irq_mid !== level) begin
      fatal($sformatf("%s: irq not %b when reg_ack rose", what, level));
    end
    if (port_exec_cycles >= 0 && port_exec_cycles != int'((level ? irq_rise_edge : irq_fall_edge) - reference)) begin
      fail($sformatf("%s: irq changed %0d cycles after the request, an aimed STATUS clear %0d", what,
                     (level ? irq_rise_edge : irq_fall_edge) - reference, port_exec_cycles));
    end
    if (port_ack_ps >= 0 && port_ack_ps != (cycles - 1) * REG_PERIOD_PS) begin
      fail($sformatf("%s: reg_ack rose %0d ps after the sampling edge, an aimed STATUS clear's %0d ps", what,
                     (cycles - 1) * REG_PERIOD_PS, port_ack_ps));
    end
    port_exec_cycles = int'((level ? irq_rise_edge : irq_fall_edge) - reference);
    port_ack_ps = (cycles - 1) * REG_PERIOD_PS;
    reg_finish(read_data);
    $display("%0.3f ns %s: executed %0d cycles after the request, reg_ack %0d ps after its sampling edge", $realtime,
             what, port_exec_cycles, port_ack_ps);
  endtask

  // An aimed access met by a register port reset at the given phase. A write
  // (a STATUS clear with ERROR set, a START with ERROR clear) shows on irq
  // whether it was executed, and on which edge; a read shows nothing but
  // reg_ack. No reg_ack may follow; IRQ_ENABLE and WIDTH keep their values.
  task automatic port_reset_case(input logic write, input logic [11:0] address, input int at, input string what);
    longint reference;
    longint sample;
    longint exec_edge;
    longint lo;
    longint hi;
    longint fall;
    longint margin;
    logic level;
    logic irq_before;
    longint rise_before;
    longint fall_before;
    bit executed;
    string outcome;
    level = address == CONTROL;
    if (write) begin
      set_error(!level);
    end
    irq_before = irq_mid;
    rise_before = irq_rise_edge;
    fall_before = irq_fall_edge;
    raise_aimed(write, address, address == CONTROL ? 32'h1 : ERROR, reference);
    sample = request_ps;
    exec_edge = reference + port_exec_cycles;
    case (at)
      AT_RAISED: begin
        lo = now_ps();
        hi = sample;
      end
      AT_TAKEN: begin
        lo = edge_ps(exec_edge - 4) > sample ? edge_ps(exec_edge - 4) : sample;
        hi = edge_ps(exec_edge - 3);
      end
      AT_WINDOW: begin
        lo = edge_ps(exec_edge - 1);
        hi = edge_ps(exec_edge);
      end
      AT_EXECUTED: begin
        lo = edge_ps(exec_edge);
        hi = edge_ps(exec_edge + 1);
      end
      default: begin
        lo = sample + port_ack_ps - REG_PERIOD_PS / 2;
        hi = sample + port_ack_ps;
      end
    endcase
    quiet_point(lo, hi, fall, margin);
    if (hi > sample + port_ack_ps || margin < 100) begin
      fatal($sformatf("%s: no point for the reset from %0d to %0d ps (execution edge %0d ps, reg_ack %0d ps)", what, lo,
                      hi, edge_ps(exec_edge), sample + port_ack_ps));
    end
    reg_reset_at(fall, 3, 1'b0, what);
    expect_no_ack(what);
    repeat (10) @(negedge clk);
    executed = irq_mid !== irq_before;
    if (write && executed) begin
      if ((level ? irq_rise_edge : irq_fall_edge) != exec_edge) begin
        fail($sformatf("%s: irq changed %0d cycles after the request, not on the aimed edge %0d", what,
                       (level ? irq_rise_edge : irq_fall_edge) - reference, port_exec_cycles));
      end
      if (at < AT_WINDOW) begin
        fail($sformatf("%s: executed, not dropped", what));
      end
    end else if (write && at > AT_WINDOW) begin
      fail($sformatf("%s: executed before the reset, yet irq unchanged", what));
    end
    if (!write && (irq_rise_edge != rise_before || irq_fall_edge != fall_before)) begin
      fail($sformatf("%s: irq changed on a read", what));
    end
    outcome = !write ? "no reg_ack" : executed ? "executed, not acknowledged" : "dropped";
    $display("%0.3f ns %s: reset %0d ps after the sampling edge, %s", $realtime, what, fall - sample, outcome);
    check_irq(what);
    expect_reg(WIDTH, 32'h0, what);
  endtask

  // Each phase of the handshake met by a register port reset, on an idle engine
  // with DONE set
  task automatic run_port_reset_phases();
    logic [31:0] data;
    string phase [5] = '{"reg_req raised, not sampled", "sampled, not executed", "in the execution window",
                         "executed, not acknowledged", "reg_ack due"};
    write_reg(WIDTH, 32'h0);
    write_reg(IRQ_ENABLE, ERROR_ENABLE);
    measure_port(STATUS, ERROR, 1'b0, "aimed STATUS clear");
    measure_port(CONTROL, 32'h1, 1'b1, "aimed refused START");
    for (int at = AT_RAISED; at <= AT_ACK_DUE; at++) begin
      port_reset_case(1'b1, STATUS, at, {"STATUS clear, ", phase[at]});
      port_reset_case(1'b0, STATUS, at, {"STATUS read, ", phase[at]});
    end
    port_reset_case(1'b1, CONTROL, AT_WINDOW, {"START, ", phase[AT_WINDOW]});
    port_reset_case(1'b1, CONTROL, AT_ACK_DUE, {"START, ", phase[AT_ACK_DUE]});

    // reg_ack high, with reg_req high and after reg_req fell
    set_error(1'b1);
    reset_after_ack(1'b1, STATUS, ERROR, 1'b0, "STATUS clear acknowledged, reg_req high");
    expect_reg(STATUS, DONE, "STATUS after a reset met a STATUS clear acknowledged");
    check_irq("after a reset met a STATUS clear acknowledged");
    set_error(1'b1);
    reset_after_ack(1'b1, STATUS, ERROR, 1'b1, "STATUS clear acknowledged, reg_req low");
    expect_reg(STATUS, DONE, "STATUS after a reset met a STATUS clear, reg_req low");
    check_irq("after a reset met a STATUS clear, reg_req low");
    set_error(1'b1);
    reset_after_ack(1'b0, STATUS, 32'h0, 1'b1, "STATUS read acknowledged, reg_req low");
    expect_reg(STATUS, DONE | ERROR, "STATUS after a reset met a STATUS read, reg_req low");
    check_irq("after a reset met a STATUS read, reg_req low");

    write_reg(STATUS, ERROR);
    write_reg(WIDTH, par(1, P_WIDTH));
    write_reg(IRQ_ENABLE, DONE_ENABLE);
    repeat (20) @(posedge clk);
    check_irq("after the phase cases");
    expect_reg(STATUS, DONE, "STATUS after the phase cases");
  endtask

  // Main sequence
  initial begin
    // From a random start the design's assertions would judge registers that
    // no reset has cleared yet, so they stay off until both resets have been
    // held long enough to reach every register: the core reset clears the
    // slices at the sixth clk edge, and both are held for 12 reg_clk cycles,
    // about 50 clk edges. They are on again before either reset is released.
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    feat_valid = 1'b0;
    feat_data = '0;
    hyp_in_valid = 1'b0;
    hyp_in_data = '0;
    hyp_out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    feat_pass = 0;
    feat_beat = 0;
    feat_armed = -1;
    feat_gap = 0;
    feat_sum = 0;
    hin_pass = 0;
    hin_beat = 0;
    hin_gap = 0;
    out_pass = 0;
    out_beat = 0;
    ready_low = 0;
    started_upto = -1;
    quiet = 1'b0;
    judge = 1'b0;
    expect_idle = 1'b0;
    stall = 1'b0;
    hold_last = 1'b0;
    released_pass = -1;
    hold_last_cycles = 0;
    extra_reports = 0;
    ports_judged = 1'b0;
    irq_seen = 1'b0;
    irq_rise_time = 0.0;
    irq_fall_time = 0.0;
    idle_cycles = 0;
    ack_seen = 1'b0;
    request_open = 1'b0;
    request_time = 0.0;
    reg_reset_edges = 0;
    ack_last = 1'b0;
    irq_enable_model = DONE_ENABLE[1:0];
    irq_mid = 1'bx;
    irq_rise_edge = -1;
    irq_fall_edge = -1;
    pacing = 1'b0;
    aim_phase = -1;
    request_ps = 0;
    release_pass = -1;
    release_edge = -1;
    end_cycles = -1;
    clear_cycles = -1;
    start_cycles = -1;
    enable_cycles = -1;
    held_end_cycles = -1;
    port_exec_cycles = -1;
    port_ack_ps = -1;
    for (int p = 0; p < MAX_PASSES; p++) begin
      start_requested[p] = 1'b0;
      pass_started[p] = 1'b0;
      first_feat_time[p] = 0.0;
      pass_end_time[p] = 0.0;
      pass_end_edge[p] = -1;
      pass_held[p] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    param_mem[0] = 32'h0;
    case_name = test_name;
    $readmemh({"tests/cases/", case_name, ".param"}, param_mem);
    $readmemh({"tests/cases/", case_name, ".hin"}, hin_mem);
    $readmemh({"tests/cases/", case_name, ".hout"}, hout_mem);
    pass_count = int'(param_mem[0]);
    if (pass_count < 1 || pass_count > MAX_PASSES) begin
      fatal($sformatf("no cases for test %s", test_name));
    end

    // both resets from the start; nothing is judged before they have acted
    repeat (12) @(negedge reg_clk);
    $asserton;
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    judge = 1'b1;
    ports_judged = 1'b1;
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "workload": run_workload();
      "init": run_init();
      "stalls": run_stalls();
      "core_reset": begin
        run_core_reset();
        run_irq_core_resets();
      end
      "reg_reset": begin
        run_reg_reset();
        run_irq_port_resets();
        run_port_reset_phases();
      end
      "config_writes": run_config_writes();
      "borders_clamps": run_each_pass();
      "tall": run_each_pass();
      "odd_packing": run_odd_packing();
      "registers": run_registers();
      "meet": run_meet();
      "shapes": run_each_pass();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    repeat (50) @(posedge clk);
    if (out_pass != pass_count || feat_pass != pass_count || hin_pass != pass_count) begin
      fail($sformatf("run ended at output pass %0d, feature pass %0d, input pass %0d of %0d", out_pass, feat_pass,
                     hin_pass, pass_count));
    end
    if (irq !== 1'b1) begin
      fail("irq low at the end of the run");
    end
    finish_run();
  end

endmodule
