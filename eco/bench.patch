diff --git a/tb/bimini_tb.sv b/tb/bimini_tb.sv
index cfa292e..abeafe8 100644
--- a/tb/bimini_tb.sv
+++ b/tb/bimini_tb.sv
@@ -36,10 +36,21 @@ module bimini_tb;
   localparam logic [11:0] HEIGHT = 12'h00C;
   localparam logic [11:0] DISPARITY = 12'h010;
   localparam logic [11:0] MODE = 12'h014;
+  localparam logic [11:0] IRQ_ENABLE = 12'h018;
 
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] DONE = 32'h2;
   localparam logic [31:0] ERROR = 32'h4;
+  localparam logic [31:0] DONE_ENABLE = 32'h1;
+  localparam logic [31:0] ERROR_ENABLE = 32'h2;
+
+  // ECO 1: latencies of release 1.0 at the bench's request phase and its
+  // default period, which release 1.1 keeps cycle for cycle with IRQ_ENABLE
+  // at its reset value: request to irq for a STATUS clear (whole clk edges
+  // after the request edge, which lies mid-way between two clk edges), and
+  // last output beat to irq
+  localparam int CLEAR_EDGES_1_0 = 7;
+  localparam int END_TO_IRQ_1_0 = 2;
 
   // DUT ports
   logic clk;
@@ -94,6 +105,7 @@ module bimini_tb;
 
   // Cases
   string test_name;
+  string case_name;
   real period_ns;
   logic [31:0] param_mem [0:1 + PASS_WORDS * MAX_PASSES - 1];
   logic [127:0] hin_mem [0:MAX_BEATS - 1];
@@ -538,12 +550,23 @@ module bimini_tb;
     reg_finish(read_data);
   endtask
 
+  // ECO 1: the bench's copy of IRQ_ENABLE, kept by every acknowledged write
+  // and returned to its reset value by a core reset
+  logic [1:0] irq_enable_model;
+
+  function automatic bit is_irq_enable(input logic [11:0] address);
+    return address[11:2] == IRQ_ENABLE[11:2];
+  endfunction
+
   task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] read_data;
     reg_access(1'b1, address, data, read_data);
     if (read_data !== 32'h0) begin
       fail($sformatf("write to %h returned read data %h", address, read_data));
     end
+    if (is_irq_enable(address)) begin
+      irq_enable_model = data[1:0];
+    end
   endtask
 
   task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
@@ -605,14 +628,23 @@ module bimini_tb;
   task automatic check_end(input int p);
     int cycles;
     cycles = 0;
-    while (irq_seen !== 1'b1 && cycles < 8) begin
-      @(posedge clk);
-      cycles++;
-    end
-    if (irq_seen !== 1'b1) begin
-      fail($sformatf("irq did not rise within 8 cycles of the last output beat of pass %0d", p));
+    if (irq_enable_model[0] !== 1'b1) begin
+      // ECO 1: with DONE_ENABLE off, irq stays low at the end (ERROR is clear
+      // since the start)
+      repeat (8) @(posedge clk);
+      if (irq_seen !== 1'b0 || irq_rise_time >= pass_end_time[p]) begin
+        fail($sformatf("irq rose at the end of pass %0d with DONE_ENABLE off", p));
+      end
     end else begin
-      end_to_irq = irq_rise_time - pass_end_time[p];
+      while (irq_seen !== 1'b1 && cycles < 8) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (irq_seen !== 1'b1) begin
+        fail($sformatf("irq did not rise within 8 cycles of the last output beat of pass %0d", p));
+      end else begin
+        end_to_irq = irq_rise_time - pass_end_time[p];
+      end
     end
     expect_reg(STATUS, DONE, $sformatf("STATUS after pass %0d", p));
     if (feat_pass <= p || feat_beat != 0) begin
@@ -668,6 +700,7 @@ module bimini_tb;
         abort_pass(p);
         judge = 1'b1;
         expect_idle = 1'b1;
+        irq_enable_model = DONE_ENABLE[1:0];
       end
     join
     quiet = 1'b0;
@@ -1053,7 +1086,7 @@ module bimini_tb;
     expect_reset_values("reset values");
 
     // unmapped addresses and the ignored low address bits
-    expect_reg(12'h018, 32'h0, "unmapped address");
+    expect_reg(12'h018, 32'h1, "IRQ_ENABLE at its reset value (unmapped in release 1.0)");
     expect_reg(12'h01C, 32'h0, "unmapped address");
     expect_reg(12'h108, 32'h0, "unmapped address");
     expect_reg(12'h800, 32'h0, "unmapped address");
@@ -1193,6 +1226,573 @@ module bimini_tb;
     end
   endtask
 
+  // ECO 1: IRQ_ENABLE and irq
+
+  // irq as the interface of release 1.1 gives it from STATUS and IRQ_ENABLE
+  function automatic logic irq_of(input logic [31:0] status, input logic [1:0] enable);
+    return status[1] && enable[0] || status[2] && enable[1];
+  endfunction
+
+  function automatic bit period_1_0();
+    return period_ns > 0.9429 && period_ns < 0.9431;
+  endfunction
+
+  function automatic logic [31:0] reset_value(input logic [11:0] address);
+    case (address)
+      WIDTH: return 32'd120;
+      HEIGHT: return 32'd90;
+      DISPARITY: return 32'h01FF00;
+      IRQ_ENABLE: return DONE_ENABLE;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // every register of release 1.1 at its reset value
+  task automatic expect_reset_values_1_1(input string what);
+    for (int word = 0; word < 7; word++) begin
+      expect_reg(12'(4 * word), reset_value(12'(4 * word)), what);
+    end
+  endtask
+
+  // IRQ_ENABLE against the bench's copy, and irq against STATUS and IRQ_ENABLE
+  task automatic check_irq(input string what);
+    logic [31:0] status;
+    expect_reg(IRQ_ENABLE, {30'h0, irq_enable_model}, what);
+    read_reg(STATUS, status);
+    if (irq_seen !== irq_of(status, irq_enable_model)) begin
+      fail($sformatf("%s: irq %b with STATUS %h and IRQ_ENABLE %h", what, irq_seen, status, irq_enable_model));
+    end
+  endtask
+
+  // A write raised at the request phase of measure_clear that must take irq to
+  // level on clk edge edges after the request edge (not judged if edges < 0);
+  // cycles is the time from the request edge to the change
+  task automatic measure_irq(input logic [11:0] address, input logic [31:0] data, input logic level,
+                             input int edges, input string what, output real cycles);
+    logic [31:0] read_data;
+    int waited;
+    if (irq_seen !== !level) begin
+      fail($sformatf("%s: irq %b before the write", what, irq_seen));
+    end
+    wait_request_phase();
+    reg_raise(1'b1, address, data);
+    waited = 0;
+    while (irq_seen !== level && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (irq_seen !== level) begin
+      fail($sformatf("%s: irq did not go to %b", what, level));
+      cycles = -1.0;
+    end else begin
+      cycles = ((level ? irq_rise_time : irq_fall_time) - request_time) / period_ns;
+    end
+    reg_finish(read_data);
+    if (read_data !== 32'h0) begin
+      fail($sformatf("write to %h returned read data %h", address, read_data));
+    end
+    if (is_irq_enable(address)) begin
+      irq_enable_model = data[1:0];
+    end
+    $display("%0.3f ns %s: irq to %b %0.1f cycles after the request", $realtime, what, level, cycles);
+    if (edges >= 0 && (cycles < 0.0 || int'($floor(cycles)) != edges)) begin
+      fail($sformatf("%s: irq changed %0.2f cycles after the request, expected on edge %0d", what, cycles, edges));
+    end
+  endtask
+
+  // A write that must leave irq as it is, in every cycle
+  task automatic write_irq_steady(input logic [11:0] address, input logic [31:0] data, input string what);
+    logic level;
+    realtime rise;
+    realtime fall;
+    level = irq_seen;
+    rise = irq_rise_time;
+    fall = irq_fall_time;
+    write_reg(address, data);
+    repeat (20) @(posedge clk);
+    if (irq_seen !== level || irq_rise_time != rise || irq_fall_time != fall) begin
+      fail($sformatf("%s: irq did not stay %b", what, level));
+    end
+    check_irq(what);
+  endtask
+
+  // A refused start: ERROR rises, DONE stays, irq follows ERROR_ENABLE and
+  // stays as it is if it does not change
+  task automatic refused_start_irq(input string what);
+    logic [31:0] status;
+    logic level;
+    realtime rise;
+    realtime fall;
+    level = irq_seen;
+    rise = irq_rise_time;
+    fall = irq_fall_time;
+    refused_start(what);
+    read_reg(STATUS, status);
+    if (irq_seen !== irq_of(status, irq_enable_model)) begin
+      fail($sformatf("refused start (%s): irq %b with STATUS %h and IRQ_ENABLE %h", what, irq_seen, status,
+                     irq_enable_model));
+    end else if (irq_seen === level && (irq_rise_time != rise || irq_fall_time != fall)) begin
+      fail($sformatf("refused start (%s): irq did not stay %b", what, level));
+    end
+  endtask
+
+  // The runs of ECO 1 hand each step to one process, the step server below,
+  // which runs it with the tasks above and those of the 1.0 runs. A step is
+  // then a few assignments in a run, and each kind of step is built once
+  // into the simulation model, which keeps its build short.
+  localparam int OP_WRITE = 1;      // write_reg(address, data)
+  localparam int OP_EXPECT = 2;     // expect_reg(address, data, what)
+  localparam int OP_RAISE = 3;      // reg_raise(arg, address, data)
+  localparam int OP_FINISH = 4;     // reg_finish, into step_read_data
+  localparam int OP_WAIT_ACK = 5;   // wait_ack(1)
+  localparam int OP_CHECK = 6;      // check_irq(what)
+  localparam int OP_MEASURE = 7;    // measure_irq(address, data, arg, arg2, what), into step_cycles
+  localparam int OP_STEADY = 8;     // write_irq_steady(address, data, what)
+  localparam int OP_REFUSE = 9;     // refused_start_irq(what)
+  localparam int OP_PASS = 10;      // run_pass(arg)
+  localparam int OP_CONFIGURE = 11; // configure(arg)
+  localparam int OP_CHECK_END = 12; // check_end(arg)
+  localparam int OP_RESET_VALUES = 13; // expect_reset_values_1_1(what)
+  localparam int OP_READ = 14;      // read_reg(address), into step_read_data
+
+  int step_op = 0;
+  logic [11:0] step_address;
+  logic [31:0] step_data;
+  int step_arg;
+  int step_arg2;
+  string step_what;
+  logic [31:0] step_read_data;
+  real step_cycles;
+
+  initial begin
+    forever begin
+      wait (step_op != 0);
+      case (step_op)
+        OP_WRITE: write_reg(step_address, step_data);
+        OP_EXPECT: expect_reg(step_address, step_data, step_what);
+        OP_RAISE: reg_raise(step_arg != 0, step_address, step_data);
+        OP_FINISH: reg_finish(step_read_data);
+        OP_WAIT_ACK: wait_ack(1'b1);
+        OP_CHECK: check_irq(step_what);
+        OP_MEASURE: measure_irq(step_address, step_data, step_arg != 0, step_arg2, step_what, step_cycles);
+        OP_STEADY: write_irq_steady(step_address, step_data, step_what);
+        OP_REFUSE: refused_start_irq(step_what);
+        OP_PASS: run_pass(step_arg);
+        OP_CONFIGURE: configure(step_arg);
+        OP_CHECK_END: check_end(step_arg);
+        OP_READ: read_reg(step_address, step_read_data);
+        default: expect_reset_values_1_1(step_what);
+      endcase
+      step_op = 0;
+    end
+  end
+
+  task automatic step(input int op, input logic [11:0] address, input logic [31:0] data, input int arg,
+                      input int arg2, input string what);
+    step_address = address;
+    step_data = data;
+    step_arg = arg;
+    step_arg2 = arg2;
+    step_what = what;
+    step_op = op;
+    wait (step_op == 0);
+  endtask
+
+  task automatic s_write(input logic [11:0] address, input logic [31:0] data);
+    step(OP_WRITE, address, data, 0, 0, "");
+  endtask
+
+  task automatic s_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
+    step(OP_EXPECT, address, expected, 0, 0, what);
+  endtask
+
+  task automatic s_check(input string what);
+    step(OP_CHECK, 12'h0, 32'h0, 0, 0, what);
+  endtask
+
+  task automatic s_measure(input logic [11:0] address, input logic [31:0] data, input logic level, input int edges,
+                           input string what);
+    step(OP_MEASURE, address, data, int'(level), edges, what);
+  endtask
+
+  task automatic s_steady(input logic [11:0] address, input logic [31:0] data, input string what);
+    step(OP_STEADY, address, data, 0, 0, what);
+  endtask
+
+  task automatic s_refuse(input string what);
+    step(OP_REFUSE, 12'h0, 32'h0, 0, 0, what);
+  endtask
+
+  task automatic s_pass(input int p);
+    step(OP_PASS, 12'h0, 32'h0, p, 0, "");
+  endtask
+
+  task automatic s_start(input int p);
+    mark_start(p);
+    s_write(CONTROL, 32'h1);
+  endtask
+
+  // The latencies of release 1.0, where the run applies its default period
+  task automatic compare_1_0(input int clear_edges);
+    if (period_1_0()) begin
+      if (clear_edges != CLEAR_EDGES_1_0) begin
+        fail($sformatf("a STATUS clear reached irq on edge %0d after the request, release 1.0 on edge %0d",
+                       clear_edges, CLEAR_EDGES_1_0));
+      end
+      if (int'(end_to_irq / period_ns + 0.5) != END_TO_IRQ_1_0) begin
+        fail($sformatf("irq rose %0.1f cycles after the last output beat, release 1.0 %0d", end_to_irq / period_ns,
+                       END_TO_IRQ_1_0));
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] neighbour_value(input logic [11:0] address);
+    if (address == WIDTH || address == DISPARITY) begin
+      return reset_value(address);
+    end
+    return 32'h0;
+  endfunction
+
+  task automatic run_irq_enable();
+    int clear_edges;
+    logic [11:0] address;
+    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "reset values");
+    for (int low = 1; low < 4; low++) begin
+      s_expect(IRQ_ENABLE | 12'(low), DONE_ENABLE, "IRQ_ENABLE at a byte address inside its word");
+    end
+
+    // the two fields, with the bits outside them set and clear
+    s_write(IRQ_ENABLE, 32'hFFFFFFFF);
+    s_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE fields");
+    s_write(IRQ_ENABLE, 32'hFFFFFFFC);
+    s_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE fields");
+    s_write(IRQ_ENABLE, 32'hAAAAAAAA);
+    s_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE fields");
+    s_write(IRQ_ENABLE, 32'h55555555);
+    s_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE fields");
+    s_write(12'h01B, 32'hFFFFFFFE);
+    s_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE written at byte address 0x01B");
+    s_write(12'h01A, 32'h3);
+    s_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE written at byte address 0x01A");
+    for (int word = 0; word < 6; word++) begin
+      s_expect(12'(4 * word), reset_value(12'(4 * word)), "other registers after writes of IRQ_ENABLE");
+    end
+
+    // each address with one bit inverted from 0x018 reads its own register
+    for (int b = 2; b < 12; b++) begin
+      address = IRQ_ENABLE ^ (12'h1 << b);
+      s_expect(address, neighbour_value(address), "read next to IRQ_ENABLE, with IRQ_ENABLE 0x3");
+    end
+    // and a write to it, or to another register, leaves IRQ_ENABLE
+    for (int pattern = 1; pattern <= 2; pattern++) begin
+      s_write(IRQ_ENABLE, 3 - pattern);
+      for (int b = 2; b < 12; b++) begin
+        address = IRQ_ENABLE ^ (12'h1 << b);
+        s_write(address, address == WIDTH || address == DISPARITY ? neighbour_value(address) ^ pattern :
+                         32'hFFFFFFFC | pattern);
+      end
+      s_write(STATUS, 32'hFFFFFFFC | pattern);
+      s_write(HEIGHT, 32'd90 ^ pattern);
+      s_write(MODE, pattern);
+      s_write(CONTROL, 32'hFFFFFFFE);
+      s_expect(IRQ_ENABLE, 3 - pattern, "IRQ_ENABLE after writes to other addresses");
+      for (int word = 2; word < 6; word++) begin
+        s_write(12'(4 * word), reset_value(12'(4 * word)));
+      end
+    end
+    s_write(IRQ_ENABLE, DONE_ENABLE);
+    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "after writes next to IRQ_ENABLE");
+
+    // DONE_ENABLE alone, the reset value: as in release 1.0
+    s_pass(0);
+    s_measure(STATUS, DONE, 1'b0, -1, "STATUS clear");
+    clear_latency = step_cycles * period_ns;
+    clear_edges = int'($floor(step_cycles));
+    compare_1_0(clear_edges);
+    s_check("after a STATUS clear");
+
+    // a pending DONE masked, then unmasked: irq follows each write one cycle
+    // later than a STATUS clear
+    s_pass(1);
+    s_measure(IRQ_ENABLE, 32'h0, 1'b0, clear_edges + 1, "IRQ_ENABLE 0x0 with DONE pending");
+    s_expect(STATUS, DONE, "STATUS with DONE masked");
+    s_check("DONE pending and masked");
+    s_measure(IRQ_ENABLE, DONE_ENABLE, 1'b1, clear_edges + 1, "IRQ_ENABLE 0x1 with DONE pending");
+    s_measure(STATUS, DONE, 1'b0, clear_edges, "STATUS clear");
+
+    // nothing enabled: neither the end of a pass nor a refused start raises irq
+    s_write(IRQ_ENABLE, 32'h0);
+    s_pass(2);
+    s_write(WIDTH, 32'd0);
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x0");
+    s_check("DONE and ERROR pending and masked");
+
+    // ERROR_ENABLE alone, unmasking a pending ERROR
+    s_measure(IRQ_ENABLE, ERROR_ENABLE, 1'b1, clear_edges + 1, "IRQ_ENABLE 0x2 with ERROR pending");
+    s_steady(STATUS, DONE, "DONE cleared with DONE_ENABLE off and ERROR pending and enabled");
+    s_expect(STATUS, ERROR, "STATUS after clearing a masked DONE");
+    s_measure(STATUS, ERROR, 1'b0, clear_edges, "ERROR cleared with ERROR_ENABLE");
+    // a refused start raises irq with ERROR_ENABLE set, on the edge of a STATUS write
+    s_measure(CONTROL, 32'h1, 1'b1, clear_edges, "refused start with ERROR_ENABLE");
+    s_expect(STATUS, ERROR, "STATUS after a refused start");
+    s_check("after a refused start with ERROR_ENABLE");
+    // an accepted start clears ERROR and irq; the end leaves irq low
+    s_write(WIDTH, par(3, P_WIDTH));
+    arm(3);
+    mark_start(3);
+    s_measure(CONTROL, 32'h1, 1'b0, clear_edges, "accepted start with ERROR pending and enabled");
+    wait_end(3);
+    step(OP_CHECK_END, 12'h0, 32'h0, 3, 0, "");
+    s_check("end of a pass with ERROR_ENABLE alone");
+
+    // both enabled
+    s_measure(IRQ_ENABLE, 32'h3, 1'b1, clear_edges + 1, "IRQ_ENABLE 0x3 with DONE pending");
+    s_write(WIDTH, 32'd0);
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
+    s_steady(STATUS, DONE, "DONE cleared with both enabled and ERROR pending");
+    s_measure(STATUS, ERROR, 1'b0, clear_edges, "ERROR cleared with both enabled");
+    s_pass(4);
+    s_write(WIDTH, 32'd0);
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
+    s_steady(STATUS, ERROR, "ERROR cleared with both enabled and DONE pending");
+
+    // DONE_ENABLE alone: clearing the masked ERROR with DONE pending
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x3, DONE pending");
+    s_steady(IRQ_ENABLE, DONE_ENABLE, "ERROR_ENABLE removed with both pending");
+    s_steady(STATUS, ERROR, "ERROR cleared with ERROR_ENABLE off and DONE pending and enabled");
+    s_expect(STATUS, DONE, "STATUS after clearing a masked ERROR");
+
+    // both pending, masked and unmasked in turn
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x1, DONE pending");
+    s_measure(IRQ_ENABLE, 32'h0, 1'b0, clear_edges + 1, "IRQ_ENABLE 0x0 with both pending");
+    s_measure(IRQ_ENABLE, ERROR_ENABLE, 1'b1, clear_edges + 1, "IRQ_ENABLE 0x2 with both pending");
+    s_steady(IRQ_ENABLE, 32'h3, "IRQ_ENABLE 0x3 with both pending");
+    s_steady(IRQ_ENABLE, DONE_ENABLE, "IRQ_ENABLE 0x1 with both pending");
+    // a write of ones to each address one address bit away from STATUS
+    // clears neither status bit: irq stays high
+    s_steady(IRQ_ENABLE, 32'h3, "IRQ_ENABLE 0x3 with both pending");
+    for (int b = 2; b < 12; b++) begin
+      s_steady(STATUS ^ (12'h1 << b), 32'hFFFFFFFE, "write of ones next to STATUS with both pending");
+    end
+    s_expect(STATUS, DONE | ERROR, "STATUS after writes next to STATUS");
+    s_write(HEIGHT, par(4, P_HEIGHT));
+    s_steady(IRQ_ENABLE, DONE_ENABLE, "IRQ_ENABLE 0x1 with both pending");
+    s_measure(STATUS, DONE | ERROR, 1'b0, clear_edges, "DONE and ERROR cleared together");
+
+    // DONE_ENABLE alone: a refused start leaves irq low
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x1, DONE clear");
+    s_steady(STATUS, ERROR, "ERROR cleared with ERROR_ENABLE off");
+
+    for (int p = 5; p < pass_count; p++) begin
+      s_pass(p);
+    end
+    s_check("end of the run");
+  endtask
+
+  // Aims the end of pass p, its last beat held, at the execution of a write of
+  // IRQ_ENABLE, as meet_end aims a STATUS clear: at offset 0 the write is
+  // executed in the cycle in which the pass ends, -1 ends the pass a cycle
+  // earlier and +1 a cycle later. The new enables reach irq one edge after a
+  // STATUS clear would, so irq follows the old DONE_ENABLE for 1 - offset
+  // cycles from the edge on which DONE reaches it (none at +1), then the new.
+  task automatic meet_enable(input int p, input int offset, input logic [1:0] enable);
+    realtime request_edge;
+    realtime target;
+    realtime end_time;
+    logic [1:0] old;
+    int old_cycles;
+    bit rose;
+    real rise_cycles;
+    int high_cycles;
+    string outcome;
+    old = irq_enable_model;
+    old_cycles = offset < 1 ? 1 - offset : 0;
+    wait_held_beat(p);
+    wait_request_phase();
+    request_edge = $realtime + 1.5 * REG_PERIOD_NS;
+    target = request_edge + clear_latency - end_to_irq + offset * period_ns;
+    fork
+      s_write(IRQ_ENABLE, {30'h0, enable});
+      begin
+        @(negedge clk);
+        while ($realtime + 2.0 * period_ns < target) begin
+          @(negedge clk);
+        end
+        released_pass = p;
+      end
+    join
+    wait_end(p);
+    end_time = pass_end_time[p];
+    repeat (40) @(posedge clk);
+    rose = irq_rise_time >= end_time;
+    rise_cycles = rose ? (irq_rise_time - end_time - end_to_irq) / period_ns : -1.0;
+    high_cycles = rose && irq_fall_time > irq_rise_time ? int'((irq_fall_time - irq_rise_time) / period_ns + 0.5) : 0;
+    if (!rose) begin
+      outcome = "irq did not rise";
+    end else if (high_cycles > 0) begin
+      outcome = $sformatf("irq rose %0.1f cycles late and stayed high %0d cycles", rise_cycles, high_cycles);
+    end else begin
+      outcome = $sformatf("irq rose %0.1f cycles late and stayed high", rise_cycles);
+    end
+    $display("%0.3f ns meet IRQ_ENABLE %h -> %h pass %0d offset %0d: end %0.1f cycles after the request, %s",
+             $realtime, old, enable, p, offset, (end_time - request_time) / period_ns, outcome);
+    if (request_time - request_edge > 0.01 || request_edge - request_time > 0.01 ||
+        (end_time - target) / period_ns > 0.55 || (target - end_time) / period_ns > 0.55) begin
+      fail($sformatf("meet of IRQ_ENABLE offset %0d missed its aim", offset));
+    end
+    if (old[0] && !enable[0]) begin
+      // high for the old enable's cycles, then low
+      if (old_cycles == 0 && rose || old_cycles > 0 && (!rose || rise_cycles > 0.1 || rise_cycles < -0.1 ||
+                                                        high_cycles != old_cycles)) begin
+        fail($sformatf("IRQ_ENABLE %h -> %h meeting the end of pass %0d at offset %0d: %s, expected high %0d cycles",
+                       old, enable, p, offset, outcome, old_cycles));
+      end
+    end else if (!old[0] && enable[0]) begin
+      // low for the old enable's cycles, then high
+      if (!rose || high_cycles != 0 || rise_cycles < old_cycles - 0.1 || rise_cycles > old_cycles + 0.1) begin
+        fail($sformatf("IRQ_ENABLE %h -> %h meeting the end of pass %0d at offset %0d: %s, expected a rise %0d cycles late",
+                       old, enable, p, offset, outcome, old_cycles));
+      end
+    end
+    s_expect(STATUS, DONE, "STATUS after a write of IRQ_ENABLE meeting the end");
+    s_check("after a write of IRQ_ENABLE meeting the end");
+  endtask
+
+  task automatic run_irq_meet();
+    int p;
+    s_pass(0);
+    s_measure(STATUS, DONE, 1'b0, -1, "STATUS clear");
+    clear_latency = step_cycles * period_ns;
+    compare_1_0(int'($floor(step_cycles)));
+    $display("latency to irq: STATUS clear %0.1f cycles, end of pass %0.1f cycles", clear_latency / period_ns,
+             end_to_irq / period_ns);
+    hold_last = 1'b1;
+    released_pass = -1;
+    p = 1;
+    // DONE_ENABLE set, then cleared, by a write meeting the end
+    for (int rise = 1; rise >= 0; rise--) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        s_write(IRQ_ENABLE, rise != 0 ? 32'h2 : 32'h3);
+        arm(p);
+        s_start(p);
+        meet_enable(p, offset, rise != 0 ? 2'b01 : 2'b00);
+        s_write(STATUS, DONE);
+        p++;
+      end
+    end
+    hold_last = 1'b0;
+    s_write(IRQ_ENABLE, DONE_ENABLE);
+    while (p < pass_count) begin
+      s_pass(p);
+      p++;
+    end
+  endtask
+
+  task automatic run_irq_resets();
+    realtime fall_before;
+    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "reset values");
+
+    // a core reset in mid-traffic returns IRQ_ENABLE to its reset value
+    s_write(IRQ_ENABLE, ERROR_ENABLE);
+    step(OP_CONFIGURE, 12'h0, 32'h0, 0, 0, "");
+    arm(0);
+    s_start(0);
+    wait_output(0, 20);
+    core_reset(20, 0);
+    arm(1);
+    step(OP_RESET_VALUES, 12'h0, 32'h0, 0, 0, "after a core reset in mid-traffic");
+    if (irq !== 1'b0) begin
+      fail("irq high after a core reset");
+    end
+
+    // a read of IRQ_ENABLE raised during a core reset is executed in the first
+    // cycle after it and returns the reset value
+    s_write(IRQ_ENABLE, 32'h0);
+    step(OP_CONFIGURE, 12'h0, 32'h0, 1, 0, "");
+    s_start(1);
+    wait_output(1, 8);
+    fork
+      core_reset(60, 1);
+      begin
+        repeat (10) @(posedge clk);
+        step(OP_RAISE, IRQ_ENABLE, 32'h0, 0, 0, "");
+        while (rst_n === 1'b0) begin
+          @(negedge reg_clk);
+          if (reg_ack === 1'b1) begin
+            fail("a read raised during a core reset was executed before the reset ended");
+          end
+        end
+      end
+    join
+    arm(2);
+    step(OP_FINISH, 12'h0, 32'h0, 0, 0, "");
+    if (step_read_data !== DONE_ENABLE) begin
+      fail($sformatf("IRQ_ENABLE read raised during a core reset returned %h", step_read_data));
+    end
+
+    // a write of IRQ_ENABLE raised during a core reset is executed after it and kept
+    s_write(IRQ_ENABLE, 32'h3);
+    step(OP_CONFIGURE, 12'h0, 32'h0, 2, 0, "");
+    s_start(2);
+    wait_output(2, 8);
+    fork
+      core_reset(30, 2);
+      begin
+        repeat (10) @(posedge clk);
+        step(OP_RAISE, IRQ_ENABLE, ERROR_ENABLE, 1, 0, "");
+      end
+    join
+    arm(3);
+    step(OP_FINISH, 12'h0, 32'h0, 0, 0, "");
+    irq_enable_model = ERROR_ENABLE[1:0];
+    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE written during a core reset");
+
+    // pass 3 with DONE masked, then ERROR pending and enabled
+    s_pass(3);
+    s_write(WIDTH, 32'd0);
+    s_refuse("WIDTH 0, IRQ_ENABLE 0x2");
+    s_write(WIDTH, par(3, P_WIDTH));
+    s_check("DONE and ERROR pending, ERROR enabled");
+
+    // a register port reset leaves IRQ_ENABLE and irq; IRQ_ENABLE read in the
+    // first cycle after it
+    fall_before = irq_fall_time;
+    reg_reset(5);
+    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE read first after a register port reset");
+    if (irq !== 1'b1 || irq_fall_time != fall_before) begin
+      fail("irq fell in a register port reset");
+    end
+    s_write(STATUS, ERROR);
+    repeat (20) @(posedge clk);
+    s_check("ERROR cleared with DONE masked");
+    // written in the first cycle after a register port reset
+    reg_reset(3);
+    s_write(IRQ_ENABLE, DONE_ENABLE);
+    repeat (20) @(posedge clk);
+    s_check("IRQ_ENABLE written first after a register port reset");
+
+    // reset during a write of IRQ_ENABLE not yet acknowledged: executed or dropped
+    step(OP_RAISE, IRQ_ENABLE, 32'h0, 1, 0, "");
+    reg_reset(6);
+    step(OP_READ, IRQ_ENABLE, 32'h0, 0, 0, "");
+    if (step_read_data !== DONE_ENABLE && step_read_data !== 32'h0) begin
+      fail($sformatf("IRQ_ENABLE %h after a register port reset during its write", step_read_data));
+    end
+    irq_enable_model = step_read_data[1:0];
+    repeat (20) @(posedge clk);
+    s_check("after a register port reset during a write of IRQ_ENABLE");
+
+    // reset after an executed read of IRQ_ENABLE, with reg_req still high
+    s_write(IRQ_ENABLE, ERROR_ENABLE);
+    step(OP_RAISE, IRQ_ENABLE, 32'h0, 0, 0, "");
+    step(OP_WAIT_ACK, 12'h0, 32'h0, 0, 0, "");
+    reg_reset(3);
+    s_expect(IRQ_ENABLE, ERROR_ENABLE, "IRQ_ENABLE after a register port reset after its read");
+    s_write(IRQ_ENABLE, DONE_ENABLE);
+    repeat (20) @(posedge clk);
+    s_check("end of the run");
+  endtask
+
   // Main sequence
   initial begin
     // From a random start the design's assertions would judge registers that
@@ -1246,6 +1846,7 @@ module bimini_tb;
     reg_reset_edges = 0;
     ack_last = 1'b0;
     end_to_irq = 0.0;
+    irq_enable_model = DONE_ENABLE[1:0];
     clear_latency = 0.0;
     start_latency = 0.0;
     for (int p = 0; p < MAX_PASSES; p++) begin
@@ -1259,9 +1860,15 @@ module bimini_tb;
       test_name = "workload";
     end
     param_mem[0] = 32'h0;
-    $readmemh({"tests/cases/", test_name, ".param"}, param_mem);
-    $readmemh({"tests/cases/", test_name, ".hin"}, hin_mem);
-    $readmemh({"tests/cases/", test_name, ".hout"}, hout_mem);
+    // the runs of ECO 1 use the cases of two 1.0 runs
+    case (test_name)
+      "irq_enable", "irq_meet": case_name = "registers";
+      "irq_resets": case_name = "core_reset";
+      default: case_name = test_name;
+    endcase
+    $readmemh({"tests/cases/", case_name, ".param"}, param_mem);
+    $readmemh({"tests/cases/", case_name, ".hin"}, hin_mem);
+    $readmemh({"tests/cases/", case_name, ".hout"}, hout_mem);
     pass_count = int'(param_mem[0]);
     if (pass_count < 1 || pass_count > MAX_PASSES) begin
       fatal($sformatf("no cases for test %s", test_name));
@@ -1291,6 +1898,9 @@ module bimini_tb;
       "odd_packing": run_odd_packing();
       "registers": run_registers();
       "extremes": run_each_pass();
+      "irq_enable": run_irq_enable();
+      "irq_meet": run_irq_meet();
+      "irq_resets": run_irq_resets();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
 
