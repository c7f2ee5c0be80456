// Four-state check that no stream of bimini_top transfers a beat once the
// core reset is asserted: feat_ready, hyp_in_ready and hyp_out_valid fall
// with rst_n, without a clock edge, and stay low until the next start
module reset_streams_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // 833 ps in whole picoseconds
  localparam realtime CLK_HIGH = 0.416;
  localparam realtime CLK_LOW = 0.417;
  localparam realtime REG_CLK_HALF = 2.0;

  // rst_n falls this long after a falling clk edge, between two rising ones,
  // and the outputs are judged this long after rst_n falls, still before the
  // next rising edge
  localparam realtime RESET_OFFSET = 0.2;
  localparam realtime LOW_CHECK_OFFSET = 0.1;

  localparam int RESET_CYCLES = 8;
  localparam int AFTER_RESET_CYCLES = 16;
  localparam int WAIT_CYCLE_LIMIT = 2000;
  localparam int WAITING_CYCLES = 4;
  localparam int PASS_CYCLE_LIMIT = 20000;
  localparam int REG_CYCLE_LIMIT = 200;

  // Pass: 3 x 5 tiles, bands of 2, 1, 1 and 1 rows
  localparam int WIDTH = 3;
  localparam int HEIGHT = 5;
  localparam int DMIN = 0;
  localparam int DMAX = 15;
  localparam int DSTEP = 1;

  // Where each stopped stream stops: the feature source after three tiles,
  // the hypothesis source after four beats, the sink after one tile step
  localparam int FEATURE_STOP = 3 * 16;
  localparam int INPUT_STOP = 4;
  localparam int OUTPUT_STOP = 2;
  localparam int NO_STOP = 1 << 30;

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

  // Known stream contents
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

  // Stream drivers. While driving, each source offers its beats in order up to
  // its stop, and the sink takes beats up to its stop; otherwise the bench
  // drives the streams itself.
  logic driving;
  int   feature_stop;
  int   input_stop;
  int   output_stop;
  int   feature_count;
  int   input_count;
  int   output_count;
  int   feature_next;
  int   input_next;
  int   output_next;

  always @(posedge clk) begin
    if (driving) begin
      feature_next = feature_count + ((feat_valid && feat_ready) ? 1 : 0);
      feature_count <= feature_next;
      feat_valid <= feature_next < feature_stop;
      feat_data <= feature_beat(feature_next);
    end
  end

  always @(posedge clk) begin
    if (driving) begin
      input_next = input_count + ((hyp_in_valid && hyp_in_ready) ? 1 : 0);
      input_count <= input_next;
      hyp_in_valid <= input_next < input_stop;
      hyp_in_data <= {hypothesis(2 * input_next + 1), hypothesis(2 * input_next)};
    end
  end

  always @(posedge clk) begin
    if (driving) begin
      output_next = output_count + ((hyp_out_valid && hyp_out_ready) ? 1 : 0);
      output_count <= output_next;
      hyp_out_ready <= output_next < output_stop;
    end
  end

  // Checks
  int    errors;
  string case_name;

  // From the fall of rst_n to the next START request, no clk edge may see a
  // transfer; an unknown ready or valid counts as one
  logic  watching;
  int    edge_count;
  int    transfer_edges [string][$];

  task automatic transfer(input string stream, input string handshake, input logic value);
    errors++;
    transfer_edges[stream].push_back(edge_count);
    if (transfer_edges[stream].size() <= 4) begin
      $error("case %s: %s transfer at clk edge %0d after rst_n fell (%s %b)", case_name, stream, edge_count,
             handshake, value);
    end
  endtask

  // The three outputs at the first edges after the fall, as the case line shows them
  localparam int TRACE_EDGES = 4;
  string edge_trace;

  always @(posedge clk) begin
    if (watching) begin
      edge_count++;
      if (edge_count <= TRACE_EDGES) begin
        edge_trace = {edge_trace, $sformatf(" %0d:%b%b%b", edge_count, feat_ready, hyp_in_ready, hyp_out_valid)};
      end
      if (feat_valid === 1'b1 && feat_ready !== 1'b0) transfer("feat", "feat_ready", feat_ready);
      if (hyp_in_valid === 1'b1 && hyp_in_ready !== 1'b0) transfer("hyp_in", "hyp_in_ready", hyp_in_ready);
      if (hyp_out_ready === 1'b1 && hyp_out_valid !== 1'b0) transfer("hyp_out", "hyp_out_valid", hyp_out_valid);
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

  // Configures a pass and starts it. The drivers take over before the START
  // request, from the first beat of each stream, and the watch of a core
  // reset ends there.
  task automatic start_pass(input int feature_limit, input int input_limit, input int output_limit);
    write_register(WIDTH_REGISTER, 32'(WIDTH));
    write_register(HEIGHT_REGISTER, 32'(HEIGHT));
    write_register(DISPARITY, {8'd0, 8'(DSTEP), 8'(DMAX), 8'(DMIN)});
    write_register(MODE, 32'd0);
    @(negedge clk);
    watching = 1'b0;
    feature_count = 0;
    input_count = 0;
    output_count = 0;
    feature_stop = feature_limit;
    input_stop = input_limit;
    output_stop = output_limit;
    driving = 1'b1;
    write_register(CONTROL, 32'd1);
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
    @(negedge clk);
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
  endtask

  // A pass whose stopped stream leaves its handshake output waiting high; a
  // core reset then falls between two clk edges while every stream offers a
  // beat, and a full pass follows
  task automatic reset_case(input string name, input string waiting_name, input int feature_limit,
                            input int input_limit, input int output_limit);
    int    cycles;
    int    waited;
    logic  waiting;
    string low_text;
    string transfer_text;
    int    edges [$];

    case_name = name;
    transfer_edges.delete();
    start_pass(feature_limit, input_limit, output_limit);

    // The stopped stream's handshake output waits high
    cycles = 0;
    waited = 0;
    while (waited < WAITING_CYCLES && cycles < WAIT_CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
      case (waiting_name)
        "feat_ready": waiting = feat_ready === 1'b1 && feat_valid === 1'b0;
        "hyp_in_ready": waiting = hyp_in_ready === 1'b1 && hyp_in_valid === 1'b0;
        default: waiting = hyp_out_valid === 1'b1 && hyp_out_ready === 1'b0;
      endcase
      waited = waiting ? waited + 1 : 0;
    end
    if (waited < WAITING_CYCLES) begin
      errors++;
      $error("case %s: %s never waited high for %0d cycles", name, waiting_name, WAITING_CYCLES);
    end

    // rst_n falls between two edges, and every stream offers a beat: the first
    // beat of the next pass on each source, and a ready sink
    driving = 1'b0;
    #RESET_OFFSET;
    edge_count = 0;
    edge_trace = "";
    watching = 1'b1;
    rst_n = 1'b0;
    feat_valid = 1'b1;
    feat_data = feature_beat(0);
    hyp_in_valid = 1'b1;
    hyp_in_data = {hypothesis(1), hypothesis(0)};
    hyp_out_ready = 1'b1;

    #LOW_CHECK_OFFSET;
    if (edge_count != 0) begin
      $fatal(1, "the check of the outputs after rst_n's fall is not before the next clk edge");
    end
    low_text = "";
    if (feat_ready !== 1'b0) begin
      errors++;
      low_text = {low_text, $sformatf(" feat_ready %b", feat_ready)};
      $error("case %s: feat_ready is %b between rst_n's fall and the next clk edge", name, feat_ready);
    end
    if (hyp_in_ready !== 1'b0) begin
      errors++;
      low_text = {low_text, $sformatf(" hyp_in_ready %b", hyp_in_ready)};
      $error("case %s: hyp_in_ready is %b between rst_n's fall and the next clk edge", name, hyp_in_ready);
    end
    if (hyp_out_valid !== 1'b0) begin
      errors++;
      low_text = {low_text, $sformatf(" hyp_out_valid %b", hyp_out_valid)};
      $error("case %s: hyp_out_valid is %b between rst_n's fall and the next clk edge", name, hyp_out_valid);
    end

    // The reset is released between two edges too; the offers stay up until
    // the next START request
    repeat (RESET_CYCLES) @(negedge clk);
    #RESET_OFFSET;
    rst_n = 1'b1;
    repeat (AFTER_RESET_CYCLES) @(negedge clk);
    start_pass(NO_STOP, NO_STOP, NO_STOP);

    transfer_text = "";
    foreach (transfer_edges[stream]) begin
      transfer_text = {transfer_text, (transfer_text == "") ? "" : ",", $sformatf(" %s at edges", stream)};
      edges = transfer_edges[stream];
      foreach (edges[i]) begin
        transfer_text = {transfer_text, $sformatf(" %0d", edges[i])};
      end
    end
    $display("case %s: %0d clk edges watched; transfers:%s; not low after rst_n's fall:%s", name, edge_count,
             (transfer_text == "") ? " none" : transfer_text, (low_text == "") ? " none" : low_text);
    $display("case %s: feat_ready, hyp_in_ready, hyp_out_valid at edges%s", name, edge_trace);

    finish_pass({"after the reset of case ", name});
  endtask

  initial begin
    errors = 0;
    watching = 1'b0;
    edge_count = 0;
    driving = 1'b0;
    case_name = "";
    input_beats = packed_beats(1'b0);
    output_beats = packed_beats(1'b1);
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

    reset_case("feature source stopped", "feat_ready", FEATURE_STOP, NO_STOP, NO_STOP);
    reset_case("hypothesis source stopped", "hyp_in_ready", NO_STOP, INPUT_STOP, NO_STOP);
    reset_case("output sink stopped", "hyp_out_valid", NO_STOP, NO_STOP, OUTPUT_STOP);

    if (errors == 0) begin
      $display("RESET-STREAMS PASS");
    end else begin
      $display("RESET-STREAMS FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("time limit reached");
    $display("RESET-STREAMS FAIL: time limit");
    $finish;
  end

endmodule
