--- a/rtl/mctf_ingest.v
+++ b/rtl/mctf_ingest.v
@@ -36,6 +36,7 @@
   reg [6:0] height;
   reg bypass;
   reg history_valid;
+  reg chroma_bypass;
   reg [47:0] inverse_noise;
   reg [255:0] gate_table;
 
@@ -166,9 +167,11 @@
       if (!rst_n) begin
         bypass <= 1'b1;
         history_valid <= 1'b0;
+        chroma_bypass <= 1'b0;
       end else begin
         bypass <= data[0];
         history_valid <= data[1];
+        chroma_bypass <= data[2];
       end
     end
   end
@@ -208,7 +211,7 @@
   assign pix_first = beat_first;
   assign pix_last = beat_last;
   assign pix_fstart = beat_fstart;
-  assign cfg_w = {6'd0, width, height, bypass, history_valid, inverse_noise, gate_table};
+  assign cfg_w = {5'd0, chroma_bypass, width, height, bypass, history_valid, inverse_noise, gate_table};
   assign in_active = active;
 
 endmodule
--- a/rtl/mctf_sched.v
+++ b/rtl/mctf_sched.v
@@ -86,7 +86,7 @@
   reg  [6:0]  ingest_tx;
   reg  [6:0]  ingest_ty;
   reg  [15:0] ingest_tidx;
-  reg  [319:0] cfg_i;
+  reg  [320:0] cfg_i;
   reg         open_held;
 
   // MOTION stage
@@ -95,14 +95,14 @@
   reg         motion_w1_sent;
   reg         motion_w0_sent;
   reg         m_fstart;
-  reg  [319:0] cfg_m;
+  reg  [320:0] cfg_m;
 
   // BLEND stage
   reg         blend_full;
   reg         blend_finished;
   reg         blend_written;
   reg         blend_upper;
-  reg  [319:0] cfg_blend;
+  reg  [320:0] cfg_blend;
 
   wire        ingest_ready;
   wire        motion_ready;
@@ -178,7 +178,7 @@
       else if (row_end)
         ingest_ty <= next_row[6:0];
       ingest_fstart <= pix_fstart;
-      cfg_i <= cfg_w[319:0];
+      cfg_i <= cfg_w[320:0];
     end
   end
 
@@ -339,7 +339,7 @@
 
   assign b_width = cfg_blend[319:313];
   assign b_height = cfg_blend[312:306];
-  assign cfg_b = {6'd0, cfg_blend};
+  assign cfg_b = {5'd0, cfg_blend};
 
   // Clock each unit while its stage has work
   // The top level adds reset to every enable.
--- a/rtl/mctf_blend.v
+++ b/rtl/mctf_blend.v
@@ -255,6 +255,7 @@
   wire [7:0]   luma_noise = cfg[256 + 16 * issue_level +: 8];
   wire [7:0]   chroma_noise = cfg[264 + 16 * issue_level +: 8];
   wire         passthrough = cfg[305] || !cfg[304];
+  wire         chroma_passthrough = passthrough | cfg[320];
   wire         luma_new_valid;
   wire [11:0]  luma_new;
   wire [11:0]  chroma_new;
@@ -279,7 +280,7 @@
     .current(chroma_current),
     .predicted(chroma_prediction),
     .noise(chroma_noise),
-    .passthrough(passthrough),
+    .passthrough(chroma_passthrough),
     .gate(cfg[255:0]),
     .out_valid(),
     .out_data(chroma_new)
