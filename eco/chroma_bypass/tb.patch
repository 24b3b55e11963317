--- a/tb/mctf_tb.sv
+++ b/tb/mctf_tb.sv
@@ -115,6 +115,7 @@
 
   // Run settings
   string test_name;
+  string cases_dir;
   int    seed;
   int    fail_limit;
   real   period_ns;
@@ -345,6 +346,13 @@
         latency_min = 0;
         gap_percent = 10;
       end
+      "chroma_switch": ;
+      "chroma_ignored": begin
+        pix_ready_percent = 80;
+        latency_min = 0;
+        gap_percent = 10;
+      end
+      "chroma_reset": ;
       default: return 1'b0;
     endcase
     return 1'b1;
@@ -365,10 +373,10 @@
       if (op == OP_END)
         return "";
       if (op == OP_UNREAD)
-        return $sformatf("tests/cases/%s/%s has no end entry before entry %0d (file missing or cut short?)",
-                         test_name, name, i);
+        return $sformatf("%s/%s/%s has no end entry before entry %0d (file missing or cut short?)",
+                         cases_dir, test_name, name, i);
     end
-    return $sformatf("tests/cases/%s/%s has no end entry", test_name, name);
+    return $sformatf("%s/%s/%s has no end entry", cases_dir, test_name, name);
   endfunction
 
   task automatic load_vectors();
@@ -388,7 +396,7 @@
       wb_vec[i] = {OP_UNREAD, 260'h0};
       req_matched[i] = 1'b0;
     end
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {cases_dir, "/", test_name};
     $readmemh({case_dir, "/in.hex"}, in_vec);
     $readmemh({case_dir, "/out.hex"}, out_vec);
     $readmemh({case_dir, "/req.hex"}, req_vec);
@@ -440,6 +448,8 @@
     cycle = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("fail_limit=%d", fail_limit))
@@ -447,8 +457,8 @@
     if (!choose_settings(test_name)) begin
       stop($sformatf("unknown test '%s'", test_name));
     end else begin
-      $display("bench: test %s, seed %0d, m_pix ready %0d%%, m_hist ready %0d%%, DMA latency %0d to %0d cycles",
-               test_name, seed, pix_ready_percent, hist_ready_percent, latency_min, latency_max);
+      $display("bench: test %s from %s, seed %0d, m_pix ready %0d%%, m_hist ready %0d%%, DMA latency %0d to %0d cycles",
+               test_name, cases_dir, seed, pix_ready_percent, hist_ready_percent, latency_min, latency_max);
       load_vectors();
     end
   end
