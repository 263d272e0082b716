diff --git a/rtl/pge.sv b/rtl/pge.sv
index 955d42e..abc365b 100644
--- a/rtl/pge.sv
+++ b/rtl/pge.sv
@@ -84,6 +84,7 @@ module pge (
   logic         pass_done;
   logic [1:0]   pass_done_mask;
   logic         read_error;
+  logic         underrun;
 
   logic         datapath_arvalid;
   logic         datapath_rready;
@@ -160,7 +161,8 @@ module pge (
     .mask_address     (mask_address),
     .mask_write_data  (mask_write_data),
     .mask_read_data   (mask_read_data),
-    .read_error       (read_error)
+    .read_error       (read_error),
+    .underrun         (underrun)
   );
 
   // Pass sequencer
@@ -224,7 +226,8 @@ module pge (
     .dp_idle       (dp_idle),
     .pass_done     (pass_done),
     .pass_done_mask(pass_done_mask),
-    .rd_err        (read_error)
+    .rd_err        (read_error),
+    .underrun      (underrun)
   );
 
   // Port gates: these fall as soon as their domain's reset pin does
diff --git a/rtl/pge_bridge.sv b/rtl/pge_bridge.sv
index c22ae2c..7e4508b 100644
--- a/rtl/pge_bridge.sv
+++ b/rtl/pge_bridge.sv
@@ -33,7 +33,8 @@ module pge_bridge (
   output logic [7:0]   mask_address,
   output logic [127:0] mask_write_data,
   input  logic [127:0] mask_read_data,
-  input  logic         read_error
+  input  logic         read_error,
+  input  logic         underrun
 );
 
   typedef enum logic [2:0] {
@@ -66,6 +67,7 @@ module pge_bridge (
   logic         status_clear;
   logic         done_flag;
   logic         error_flag;
+  logic         underrun_flag;
   logic [1:0]   int_enable;
   logic [31:0]  register_value;
 
@@ -94,7 +96,7 @@ module pge_bridge (
     case (address[3:2])
       2'd0: register_value[13:8] = first_entry;
       2'd1: register_value[0] = busy;
-      2'd2: register_value[1:0] = {error_flag, done_flag};
+      2'd2: register_value[2:0] = {underrun_flag, error_flag, done_flag};
       default: register_value[1:0] = int_enable;
     endcase
   end
@@ -244,4 +246,10 @@ module pge_bridge (
     end
   end
 
+  // Underrun status, which raises no interrupt
+  // It sits on a spare flip-flop without reset on an ungated leaf, so the reset and the hold are in its D logic.
+  always_ff @(posedge clk) begin
+    underrun_flag <= !rst && (underrun || (underrun_flag && !(status_clear && data[2])));
+  end
+
 endmodule
diff --git a/rtl/pge_datapath.sv b/rtl/pge_datapath.sv
index 47d1f17..a1daab4 100644
--- a/rtl/pge_datapath.sv
+++ b/rtl/pge_datapath.sv
@@ -38,7 +38,8 @@ module pge_datapath (
   output logic         dp_idle,
   output logic         pass_done,
   output logic [1:0]   pass_done_mask,
-  output logic         rd_err
+  output logic         rd_err,
+  output logic         underrun
 );
 
   logic         write_enable;
@@ -85,6 +86,7 @@ module pge_datapath (
   logic         out_idle;
   logic         second_due;
   logic         drained;
+  logic         startup_window;
 
   pge_fill u_fill (
     .clk            (clk),
@@ -174,7 +176,8 @@ module pge_datapath (
     .dp_idle        (dp_idle),
     .drained        (drained),
     .xpose_empty    (xpose_empty),
-    .second_due     (second_due)
+    .second_due     (second_due),
+    .startup_window (startup_window)
   );
 
   pge_mask u_mask (
@@ -232,4 +235,14 @@ module pge_datapath (
     end
   end
 
+  // Output underrun: the sink is ready and no beat is offered (out_ready, out_valid) while a run still holds
+  // beats or gathers (drained low), outside the start-up window of the transpose (startup_window). out_ready
+  // arrives late in the cycle from the east pins, so the term is registered here, beside the output register,
+  // and the sticky flag in the bridge takes it one cycle later. The register has no reset: in reset the datapath
+  // is idle and the window open, so it holds 0 from the third reset cycle on, and the flag is held clear by the
+  // reset itself.
+  always_ff @(posedge clk) begin
+    underrun <= out_ready && !out_valid && !drained && !startup_window;
+  end
+
 endmodule
diff --git a/rtl/pge_fill.sv b/rtl/pge_fill.sv
index d62616d..b829420 100644
--- a/rtl/pge_fill.sv
+++ b/rtl/pge_fill.sv
@@ -80,6 +80,8 @@ module pge_fill (
   logic        credit_available;
   logic [31:0] credit_free;
   logic [5:0]  credit_count;
+  logic [5:0]  credit_count_next;
+  logic        credit_upper;
   logic [4:0]  credit_id;
   logic        credit_return;
 
@@ -189,14 +191,26 @@ module pge_fill (
   // Issue decision
   // The first gather of a tile allocates the next group in turn, and it waits until that group holds neither an
   // unfinished tile nor a waiting one. Otherwise a beat of a later tile could block the skid head for a group
-  // whose tile never completes.
-  assign credit_available = |credit_count;
+  // whose tile never completes. A first gather also waits for four free credits, any other gather for one.
+  // The four-credit test |credit_count[5:2] is read from credit_upper, a register loaded every cycle from the
+  // count's next value, so the decision takes it straight from a register. credit_upper implies a nonzero count,
+  // so the one-credit test stays in front of both.
+  assign credit_available = |credit_count && (!queue_head.first || credit_upper);
   assign alloc_state = group_state[alloc_group];
   assign group_free = alloc_state == GROUP_IDLE || alloc_state == GROUP_FULL;
   assign issue = queue_head_valid && credit_available && ar_space && (!queue_head.first || group_free);
   assign issue_group = queue_head.first ? alloc_group : !alloc_group;
   assign credit_return = input_valid && input_last;
 
+  // The count's next value, 32 in reset, and its four-credit test one register ahead. credit_upper has no reset of
+  // its own: it loads |credit_count_next[5:2] in every cycle, reset cycles included, so it equals
+  // |credit_count[5:2] from the first clock edge of reset on.
+  assign credit_count_next = rst ? 6'd32 : credit_count - {5'd0, issue} + {5'd0, credit_return};
+
+  always_ff @(posedge clk) begin
+    credit_upper <= |credit_count_next[5:2];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       credit_free <= '1;
@@ -210,7 +224,7 @@ module pge_fill (
           credit_free[i] <= 1'b1;
         end
       end
-      credit_count <= credit_count - {5'd0, issue} + {5'd0, credit_return};
+      credit_count <= credit_count_next;
       if (issue && queue_head.first) begin
         alloc_group <= !alloc_group;
       end
diff --git a/rtl/pge_xpose.sv b/rtl/pge_xpose.sv
index dda0a14..db2f1d7 100644
--- a/rtl/pge_xpose.sv
+++ b/rtl/pge_xpose.sv
@@ -45,7 +45,8 @@ module pge_xpose (
   input  logic         dp_idle,
   input  logic         drained,
   output logic         xpose_empty,
-  output logic         second_due
+  output logic         second_due,
+  output logic         startup_window
 );
 
   typedef struct packed {
@@ -158,6 +159,7 @@ module pge_xpose (
 
   logic         run_start;
   logic         second_due_q;
+  logic         second_strip0_out;
 
   // Our copy of the fill side's complete flags, so that the read decision starts from local registers
   for (genvar g = 0; g < 2; g++) begin : g_full
@@ -552,4 +554,17 @@ module pge_xpose (
   assign xpose_empty = !reader_busy && lines_pending == 3'd0 && !through_valid && !drain_valid && fill_lines == 5'd0
                        && !fill_taken && staged == 64'd0 && !beat_valid;
 
+  // Start-up window for the underrun status
+  // second_due falls when the second tile is taken, a few beats before the start-up pause, so the window has a
+  // flip-flop of its own. It opens while the datapath is idle and closes once beat 3 of the second tile's strip 0
+  // has left the staging. Only four registers lie between the staging and the port, so that tile's first beat is at
+  // the port by then. The second tile is the first one taken with run_start and second_due both low, and
+  // drain_strip[3] tells its strip 0 from strips 14 and 15 of the first tile. The first tile's beats, which the
+  // window also spans, leave without a gap once begun. The reset sets dp_idle, which opens the window.
+  assign second_strip0_out = beats_passed[3] && !drain_strip[3] && !second_due_q && !run_start;
+
+  always_ff @(posedge clk) begin
+    startup_window <= dp_idle || (startup_window && !second_strip0_out);
+  end
+
 endmodule
