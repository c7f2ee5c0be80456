diff --git a/rtl/bimini_top.sv b/rtl/bimini_top.sv
index 2d5a84a..c8d9d4e 100644
--- a/rtl/bimini_top.sv
+++ b/rtl/bimini_top.sv
@@ -91,6 +91,8 @@ module bimini_top (
   logic       start_write;
   logic       clear_done;
   logic       clear_error;
+  logic       done_enable;
+  logic       error_enable;
   logic       status_busy;
   logic       status_done;
   logic       status_error;
@@ -115,6 +117,8 @@ module bimini_top (
     .start_write    (start_write),
     .clear_done     (clear_done),
     .clear_error    (clear_error),
+    .done_enable    (done_enable),
+    .error_enable   (error_enable),
     .width_setting  (width_setting),
     .height_setting (height_setting),
     .dmin_setting   (dmin_setting),
@@ -147,6 +151,8 @@ module bimini_top (
     .start_write        (start_write),
     .clear_done         (clear_done),
     .clear_error        (clear_error),
+    .done_enable        (done_enable),
+    .error_enable       (error_enable),
     .width_setting      (width_setting),
     .height_setting     (height_setting),
     .dmin_setting       (dmin_setting),
diff --git a/rtl/spine/bimini_band_sequencer.sv b/rtl/spine/bimini_band_sequencer.sv
index 5b8f009..d228859 100644
--- a/rtl/spine/bimini_band_sequencer.sv
+++ b/rtl/spine/bimini_band_sequencer.sv
@@ -3,6 +3,8 @@
 // steps; the start pulse to the slices and the stream units follows once that
 // is done and the link stages are out of reset. The pass ends when the merge reports its last beat
 // accepted and no slice is busy, and the sequencer keeps STATUS and irq.
+// The irq flop takes the status bits' next values, so that with only the
+// DONE cause enabled it equals DONE in every cycle.
 module bimini_band_sequencer (
   input  logic            clk,
   input  logic            rst_n,
@@ -11,6 +13,8 @@ module bimini_band_sequencer (
   input  logic            start_write,
   input  logic            clear_done,
   input  logic            clear_error,
+  input  logic            done_enable,
+  input  logic            error_enable,
   input  logic [6:0]      width_setting,
   input  logic [7:0]      height_setting,
   input  logic [7:0]      dmin_setting,
@@ -51,6 +55,8 @@ module bimini_band_sequencer (
   logic       shadow_settled;
   logic       last_seen;
   logic [3:0] slice_busy;
+  logic       done_next;
+  logic       error_next;
 
   assign setting_valid = width_setting != 7'd0 && width_setting <= 7'd120 && height_setting != 8'd0
                          && (!init_setting || (dstep_setting != 8'd0 && dmin_setting <= dmax_setting));
@@ -58,6 +64,8 @@ module bimini_band_sequencer (
   assign idle = !status_busy || pass_end;
   assign start_accept = start_write && idle && setting_valid;
   assign start_refuse = start_write && idle && !setting_valid;
+  assign done_next = !start_accept && (pass_end || (status_done && !clear_done));
+  assign error_next = !start_accept && (start_refuse || (status_error && !clear_error));
 
   // The end of a pass goes first: a START in the same cycle is accepted and
   // clears DONE again, while a STATUS clear of DONE in that cycle is lost.
@@ -70,19 +78,19 @@ module bimini_band_sequencer (
       shadow_settled <= 1'b0;
       last_seen <= 1'b0;
       pass_start <= 1'b0;
+      irq <= 1'b0;
     end else begin
       status_busy <= start_accept || (status_busy && !pass_end);
-      status_done <= !start_accept && (pass_end || (status_done && !clear_done));
-      status_error <= !start_accept && (start_refuse || (status_error && !clear_error));
+      status_done <= done_next;
+      status_error <= error_next;
       start_waiting <= start_accept || (start_waiting && !(shadow_settled && link_rst_n));
       shadow_settled <= !start_accept;
       last_seen <= !start_accept && (last_seen || pass_last_accepted);
       pass_start <= start_waiting && shadow_settled && link_rst_n;
+      irq <= (done_next && done_enable) || (error_next && error_enable);
     end
   end
 
-  assign irq = status_done;
-
   always_ff @(posedge clk) begin
     if (!link_rst_n) begin
       slice_busy <= 4'd0;
diff --git a/rtl/spine/bimini_registers.sv b/rtl/spine/bimini_registers.sv
index fda5c7f..d2289a5 100644
--- a/rtl/spine/bimini_registers.sv
+++ b/rtl/spine/bimini_registers.sv
@@ -1,4 +1,4 @@
-// Configuration and status registers on clk
+// Configuration, status and interrupt enable registers on clk
 module bimini_registers (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,6 +15,8 @@ module bimini_registers (
   output logic        start_write,
   output logic        clear_done,
   output logic        clear_error,
+  output logic        done_enable,
+  output logic        error_enable,
 
   output logic [6:0]  width_setting,
   output logic [7:0]  height_setting,
@@ -31,6 +33,7 @@ module bimini_registers (
   localparam logic [9:0] HEIGHT = 10'h003;
   localparam logic [9:0] DISPARITY = 10'h004;
   localparam logic [9:0] MODE = 10'h005;
+  localparam logic [9:0] IRQ_ENABLE = 10'h006;
 
   logic write_strobe;
 
@@ -47,6 +50,8 @@ module bimini_registers (
       dmax_setting <= 8'hFF;
       dstep_setting <= 8'h01;
       init_setting <= 1'b0;
+      done_enable <= 1'b1;
+      error_enable <= 1'b0;
     end else if (write_strobe) begin
       case (access_word)
         WIDTH: begin
@@ -63,6 +68,10 @@ module bimini_registers (
         MODE: begin
           init_setting <= access_wdata[0];
         end
+        IRQ_ENABLE: begin
+          done_enable <= access_wdata[0];
+          error_enable <= access_wdata[1];
+        end
         default: begin
         end
       endcase
@@ -77,6 +86,7 @@ module bimini_registers (
       HEIGHT: read_data = {16'd0, height_setting};
       DISPARITY: read_data = {dstep_setting, dmax_setting, dmin_setting};
       MODE: read_data = {23'd0, init_setting};
+      IRQ_ENABLE: read_data = {22'd0, error_enable, done_enable};
       default: read_data = 24'd0;
     endcase
   end
