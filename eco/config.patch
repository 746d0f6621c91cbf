diff --git a/rtl/fw_parser.sv b/rtl/fw_parser.sv
index fd5a661..d28c879 100644
--- a/rtl/fw_parser.sv
+++ b/rtl/fw_parser.sv
@@ -120,7 +120,8 @@ module fw_parser (
     l4_q <= l4;
     tcp_q <= tcp;
     config_q <= type_valid && ethertype == 16'h88B5;
-    config_len_q <= {4'd0, frame_len} >= 15'(offset) + 15'd10;
+    // A config frame is honoured only untagged, so a tagged one fails the length test
+    config_len_q <= !tag0 && {4'd0, frame_len} >= 15'(offset) + 15'd10;
     protocol_q <= ipv4 ? protocol : 8'd0;
     for (int j = 0; j < 7; j++) begin
       port_at_q[j] <= l4_offset == 7'(34 + 4 * j);
diff --git a/tb/fw_model.sv b/tb/fw_model.sv
index 40e49d3..21746f0 100644
--- a/tb/fw_model.sv
+++ b/tb/fw_model.sv
@@ -162,7 +162,8 @@ package fw_model_pkg;
         cfg_addr = word(offset);
         for (int i = 0; i < 8; i++)
           cfg_data[63 - 8 * i -: 8] = bytes[offset + 2 + i];
-        kind = (cfg_allow && port == 7 && len >= offset + 10) ? KIND_CONFIG : KIND_REFUSED;
+        // Only an untagged frame is honoured
+        kind = (cfg_allow && port == 7 && offset == 14 && len >= offset + 10) ? KIND_CONFIG : KIND_REFUSED;
         key = 0;
         swapped = 0;
         return;
diff --git a/tb/fw_tb.sv b/tb/fw_tb.sv
index 1a9e054..7cb242b 100644
--- a/tb/fw_tb.sv
+++ b/tb/fw_tb.sv
@@ -1097,10 +1097,56 @@ module fw_tb;
       send(tcp(0, a, b, TCP_SYN, 1500));
     end
     drain();
+    config_tagged();
     config_bursts(other);
     config_ladder();
   endtask
 
+  // TAGGED CONFIG FRAMES
+  // Each frame on port 7 of group 0 writes bucket B_CATCH, which rule 127
+  // of slices 0 and 1 polices. A frame with one or two tags is refused and
+  // must leave the bucket as it was, and only an untagged frame of at least
+  // 24 bytes is taken. A UDP header on each slice then shows the bucket as
+  // free (it conforms) or as empty (it exceeds and is dropped).
+  task automatic config_tagged();
+    Header h;
+    Header probe;
+    bit [63:0] empty;
+    bit [63:0] free;
+    bit expect_free;
+    string what;
+    empty = bucket_row(0, 0, 0, bucket_now());
+    free = bucket_row(0, 0, 0, bucket_now(), 1);
+    set_bucket(B_CATCH, free);
+    drain();
+    for (int step = 0; step < 6; step++) begin
+      case (step)
+        0: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 1); what = "one tag"; expect_free = 1; end
+        1: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 2); what = "two tags"; expect_free = 1; end
+        2: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 0); what = "no tag"; expect_free = 0; end
+        3: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 28, 1); what = "one tag, 28 bytes"; expect_free = 0; end
+        4: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 23, 0); what = "no tag, 23 bytes"; expect_free = 0; end
+        default: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 24, 0); what = "no tag, 24 bytes"; expect_free = 1; end
+      endcase
+      h.note = $sformatf("config frame, %s", what);
+      send(h);
+      drain();
+      if (h.done && (h.verdict.reason != REASON_CONFIG || h.verdict.permit))
+        fail($sformatf("%s: expected reason config and permit 0, actual %s", h.show(), h.verdict.show()));
+      for (int g = 0; g < 2; g++) begin
+        probe = udp(g, endpoint(32'h0A000005, 16'd3000), endpoint(32'h09000009, 16'd500), 64);
+        probe.note = $sformatf("on rule 127 after a config frame with %s", what);
+        send(probe);
+        drain();
+        if (probe.done && (!probe.verdict.rule_hit || probe.verdict.rule != 127))
+          fail($sformatf("%s: the header did not reach rule 127: %s", probe.show(), probe.verdict.show()));
+        else if (probe.done && (probe.verdict.exceed == expect_free || probe.verdict.permit != expect_free))
+          fail($sformatf("%s: bucket %0d should be %s after the config frame with %s: %s", probe.show(), B_CATCH,
+                         expect_free ? "free" : "empty", what, probe.verdict.show()));
+      end
+    end
+  endtask
+
   // Slices 1 to 3 take the standard policy and a rule 1 of their own, which
   // needs a low source address and the given interval of the destination port
   function automatic Policy slice_policy(int s, int interval);
