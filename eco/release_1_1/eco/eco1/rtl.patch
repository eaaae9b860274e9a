--- a/rtl/decorah_tmu.sv
+++ b/rtl/decorah_tmu.sv
@@ -58,6 +58,8 @@
   logic [11:0]  channel_bist_fail;
   logic         buffer_low_fail;
   logic         buffer_high_fail;
+  logic [1:0]   buffer_fail_delay;
+  logic         mbist_fail_seen;
 
   logic [14:0]  bist_cmd;
   logic         mbist_start;
@@ -322,7 +324,7 @@
     .mbist_mode  (mbist_mode),
     .start       (mbist_start),
     .bist_cmd    (bist_cmd),
-    .fail_vector ({buffer_high_fail, buffer_low_fail, channel_bist_fail}),
+    .fail_seen   (mbist_fail_seen),
     .busy        (mbist_busy),
     .done        (mbist_run_done),
     .fail        (mbist_run_fail),
@@ -396,6 +398,21 @@
     end
   end
 
+  // EARLY FAIL
+  // A channel collar's sticky fail reaches channel_bist_fail two edges after it is set, through the
+  // partition's bist_fail register and this level's own, while the buffer collars' reach the
+  // controller at once. Their OR is delayed by two registers here, so that every macro's first
+  // failing compare reaches mbist_fail after the same number of cycles.
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      buffer_fail_delay <= 2'b00;
+    end else begin
+      buffer_fail_delay <= {buffer_fail_delay[0], buffer_high_fail | buffer_low_fail};
+    end
+  end
+
+  assign mbist_fail_seen = buffer_fail_delay[1] || |channel_bist_fail;
+
   // Chains are stitched after placement.
   assign scan_out = '0;
 
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -7,16 +7,16 @@
   input  logic        mbist_mode,
   input  logic        start,
   output logic [14:0] bist_cmd,
-  input  logic [13:0] fail_vector,
+  input  logic        fail_seen,            // a collar's compare has failed, the same edges later for every macro
   output logic        busy,
   output logic        done,
   output logic        fail,
   output logic [31:0] cycles               // edges after the one that takes start, to done
 );
 
-  // The last read's compare reaches fail_vector seven edges after the read enters bist_cmd
+  // The last read's compare reaches fail_seen seven edges after the read enters bist_cmd
   // (partition north edge, collar, macro, capture register, sticky fail, partition bist_fail and
-  // the top's register), so done and fail are taken at the eighth.
+  // the top's register), so done is taken at the eighth.
   localparam int COMPARE_DEPTH = 7;
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
 
@@ -126,6 +126,13 @@
   assign busy = issuing || draining;
 
   // RESULT
+  // fail rises on the first failing compare of a run and holds until the next start or reset.
+  // fail_seen is taken only once the run has issued its first read: the sticky fails of an
+  // earlier run are cleared by the first command's clear, 256 writes before that read.
+  logic armed;
+
+  assign armed = draining || pass != 2'd0 || element != 3'd0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       done   <= 1'b0;
@@ -137,9 +144,11 @@
       cycles <= 32'd0;
     end else if (busy) begin
       cycles <= cycles + 32'd1;
+      if (armed && fail_seen) begin
+        fail <= 1'b1;
+      end
       if (finish) begin
         done <= 1'b1;
-        fail <= |fail_vector;
       end
     end
   end
