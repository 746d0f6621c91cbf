diff --git a/rtl/fw_stash.sv b/rtl/fw_stash.sv
index 774fecc..3836587 100644
--- a/rtl/fw_stash.sv
+++ b/rtl/fw_stash.sv
@@ -65,7 +65,8 @@ module fw_stash (
       logic [8:0] timeout;
       logic       expired;
       age = flow_time - slot_last_seen[s];
-      timeout = (slot_state[s] == STATE_SYN_SENT || slot_state[s] == STATE_UDP_NEW) ? timeout_short : timeout_long;
+      timeout = (slot_state[s] == STATE_SYN_SENT || slot_state[s] == STATE_SYN_RCVD || slot_state[s] == STATE_UDP_NEW) ?
+                timeout_short : timeout_long;
       expired = slot_state[s] == STATE_CLOSED || age >= {1'b0, timeout};
       holds[s] = valid[s] && slot_key[s] == key;
       live[s] = valid[s] && !expired;
diff --git a/rtl/fw_way.sv b/rtl/fw_way.sv
index b044e1d..793fa46 100644
--- a/rtl/fw_way.sv
+++ b/rtl/fw_way.sv
@@ -198,7 +198,7 @@ module fw_way (
   assign source_key[1] = c_newer_key;
   assign source_key[2] = c_older_key;
 
-  // An entry that has not seen its responder keeps the short timeout
+  // An entry that has not completed its handshake keeps the short timeout
   for (genvar i = 0; i < 3; i++) begin : g_source
     logic [2:0] source_state;
     logic [9:0] age;
@@ -206,7 +206,8 @@ module fw_way (
 
     assign source_state = source[i][ENTRY_STATE_LSB +: 3];
     assign age = flow_time - source[i][ENTRY_LAST_SEEN_LSB +: 10];
-    assign timeout = (source_state == STATE_SYN_SENT || source_state == STATE_UDP_NEW) ? timeout_short : timeout_long;
+    assign timeout = (source_state == STATE_SYN_SENT || source_state == STATE_SYN_RCVD || source_state == STATE_UDP_NEW) ?
+                     timeout_short : timeout_long;
     assign source_expired[i] = source_state == STATE_CLOSED || age >= {1'b0, timeout};
     assign source_valid[i] = source[i][ENTRY_VALID];
   end
diff --git a/tb/fw_model.sv b/tb/fw_model.sv
index e0222cf..40e49d3 100644
--- a/tb/fw_model.sv
+++ b/tb/fw_model.sv
@@ -533,8 +533,9 @@ package fw_model_pkg;
       return at < reset_cycle ? 0 : (at - reset_cycle) / 65536;
     endfunction
 
+    // A TCP flow keeps the short timeout until its handshake completes
     function int timeout_of(Flow f);
-      if (f.state == STATE_SYN_SENT || f.state == STATE_UDP_NEW)
+      if (f.state == STATE_SYN_SENT || f.state == STATE_SYN_RCVD || f.state == STATE_UDP_NEW)
         return short_timeout;
       return long_timeout;
     endfunction
