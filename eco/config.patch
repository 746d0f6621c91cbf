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
