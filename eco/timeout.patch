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
diff --git a/tb/fw_stimulus.sv b/tb/fw_stimulus.sv
index 70c441c..dcd960d 100644
--- a/tb/fw_stimulus.sv
+++ b/tb/fw_stimulus.sv
@@ -214,10 +214,16 @@ package fw_stimulus_pkg;
     // Slice addresses and data of every write that sets this policy up
     function void writes(ref bit [11:0] addresses[$], ref bit [63:0] data[$], input Policy previous = null);
       bit [63:0] value;
+      bit all;
+      // The sign-off bench's simulator may evaluate both sides of these ||,
+      // so previous never stays null
+      all = previous == null;
+      if (all)
+        previous = this;
       for (int f = 0; f < 4; f++)
         for (int b = 0; b < K; b++) begin
           value = b < 3 ? {32'd0, bounds[f][b]} : 64'd0;
-          if (previous == null || (b < 3 && previous.bounds[f][b] != bounds[f][b])) begin
+          if (all || (b < 3 && previous.bounds[f][b] != bounds[f][b])) begin
             addresses.push_back({2'd0, 2'd0, 2'(f), 6'(b)});
             data.push_back(value);
           end
@@ -226,23 +232,23 @@ package fw_stimulus_pkg;
         for (int i = 0; i <= 3; i++)
           for (int half = 0; half < 2; half++) begin
             value = row_bits(f, i, half);
-            if (previous == null || previous.row_bits(f, i, half) != value) begin
+            if (all || previous.row_bits(f, i, half) != value) begin
               addresses.push_back({2'd1, 1'b0, 1'(half), 2'(f), 6'(K - 3 + i)});
               data.push_back(value);
             end
           end
       for (int r = 0; r < 128; r++)
         if (used[r]) begin
-          if (previous == null || !previous.used[r] || previous.action_l4[r] != action_l4[r]) begin
+          if (all || !previous.used[r] || previous.action_l4[r] != action_l4[r]) begin
             addresses.push_back({2'd2, 2'd0, 1'b1, 7'(r)});
             data.push_back({48'd0, action_l4[r]});
           end
-          if (previous == null || !previous.used[r] || previous.action_plain[r] != action_plain[r]) begin
+          if (all || !previous.used[r] || previous.action_plain[r] != action_plain[r]) begin
             addresses.push_back({2'd2, 2'd0, 1'b0, 7'(r)});
             data.push_back({48'd0, action_plain[r]});
           end
         end
-      if (previous == null || previous.default_action != default_action) begin
+      if (all || previous.default_action != default_action) begin
         addresses.push_back(12'hC01);
         data.push_back({48'd0, default_action});
       end
diff --git a/tb/fw_tb.sv b/tb/fw_tb.sv
index 0891cb2..1a9e054 100644
--- a/tb/fw_tb.sv
+++ b/tb/fw_tb.sv
@@ -1399,6 +1399,11 @@ module fw_tb;
     exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
     h = tcp(0, endpoint(32'h0A000016, 16'd40006), server, TCP_SYN);
     exchange(h, REASON_FLOW, 1, "SYN left half open");
+    h = tcp(0, endpoint(32'h0A000019, 16'd40009), server, TCP_SYN);
+    exchange(h, REASON_FLOW, 1, "SYN answered but not completed");
+    if (h.done && h.verdict.flow_index[11])
+      fail($sformatf("the flow left in SYN_RCVD went to the stash (0x%03h), not to a way", h.verdict.flow_index));
+    exchange(tcp(1, server, endpoint(32'h0A000019, 16'd40009), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK left unanswered");
     send(udp(0, endpoint(32'h0A000017, 16'd40007), endpoint(32'hC0A80010, 16'd53)));
     send(udp(0, endpoint(32'h0A000018, 16'd40008), endpoint(32'hC0A80010, 16'd53)));
     drain();
@@ -1407,6 +1412,8 @@ module fw_tb;
     wait_cycles(64 * 14);
     exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "established flow after the short timeout");
     exchange(tcp(0, endpoint(32'h0A000016, 16'd40006), server, TCP_ACK), REASON_STATE, 0, "half-open flow after the short timeout");
+    exchange(tcp(0, endpoint(32'h0A000019, 16'd40009), server, TCP_ACK), REASON_STATE, 0,
+             "ACK to a SYN-ACK after the short timeout");
     send(udp(1, endpoint(32'hC0A80010, 16'd53), endpoint(32'h0A000017, 16'd40007)));
     send(udp(1, endpoint(32'hC0A80010, 16'd53), endpoint(32'h0A000018, 16'd40008)));
     drain();
@@ -1447,6 +1454,156 @@ module fw_tb;
         send(tcp(1, server, client, 8'(random.range(0, 31))));
     end
     drain();
+    tcp_half_open_boundary();
+    tcp_half_open_forwarded();
+  endtask
+
+  // A reset, then the tick and timeouts, and group 0 tracking every flow
+  task automatic tcp_restart(int tick, int short_ticks, int long_ticks);
+    start();
+    set_register(0, 64'(tick));
+    set_register(1, {39'd0, 9'(short_ticks), 7'd0, 9'(long_ticks)});
+    set_default(0, action(1, 1, 0, 1));
+    drain();
+  endtask
+
+  // HALF-OPEN BOUNDARY
+  // With a tick of two cycles the flow time counts slots, so an ACK sees an
+  // age of half its verdict's distance from the SYN-ACK's. The ACK is sent
+  // at seven offsets around the short timeout, which must give it one tick
+  // before the timeout and exactly at it.
+  task automatic tcp_half_open_boundary();
+    localparam int SHORT = 24;
+    Endpoint client;
+    Endpoint server;
+    Header answer;
+    Header ack;
+    int latency;
+    int distance;
+    int age;
+    int early;
+    int at;
+    tcp_restart(1, SHORT, 200);
+    server = endpoint(32'hC0A80020, 16'd80);
+    early = 0;
+    at = 0;
+    for (int offset = -3; offset <= 3; offset++) begin
+      client = endpoint(32'h0A000300 + 32'(offset + 3), 16'(43000 + offset + 3));
+      exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
+      answer = tcp(1, server, client, TCP_SYN | TCP_ACK);
+      exchange(answer, REASON_FLOW, 1, "SYN-ACK");
+      ack = tcp(0, client, server, TCP_ACK);
+      ack.note = "ACK near the short timeout";
+      latency = int'(answer.verdict.cycle - answer.first_cycle);
+      ack.not_before = answer.verdict.cycle + 2 * (SHORT + offset) - latency;
+      send(ack);
+      drain();
+      if (!answer.done || !ack.done)
+        continue;
+      distance = int'(ack.verdict.cycle - answer.verdict.cycle);
+      age = distance / 2;
+      if (distance % 2 != 0)
+        fail($sformatf("verdicts %0d cycles apart, not a whole number of slots", distance));
+      else if (age < SHORT && !ack.verdict.flow_hit)
+        fail($sformatf("%s: the flow in SYN_RCVD was lost at age %0d, below the short timeout: %s", ack.show(), age,
+                       ack.verdict.show()));
+      else if (age >= SHORT && (ack.verdict.flow_hit || ack.verdict.reason != REASON_STATE))
+        fail($sformatf("%s: the flow in SYN_RCVD was still live at age %0d, past the short timeout: %s", ack.show(), age,
+                       ack.verdict.show()));
+      early += age == SHORT - 1;
+      at += age == SHORT;
+      send(tcp(1, server, client, TCP_RST));
+      drain();
+    end
+    $display("half-open boundary: %0d ACKs one tick before the short timeout, %0d at it", early, at);
+    if (early == 0 || at == 0)
+      fail("the ACKs did not reach both ages next to the short timeout");
+
+    // An established flow outlives the short timeout
+    client = endpoint(32'h0A000310, 16'd43010);
+    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
+    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
+    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
+    wait_cycles(2 * (SHORT + 8));
+    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "established flow past the short timeout");
+    send(tcp(1, server, client, TCP_RST));
+    drain();
+  endtask
+
+  // HALF-OPEN IN THE FORWARDED WRITES
+  // A tick of four cycles and a short timeout of one tick. A SYN-ACK that
+  // finds the SYN's entry came in the same tick, so the initiator's ACK in
+  // any later slot finds the entry past the short timeout. One slot later
+  // the way reads it from the newer write, two slots later from the older
+  // write, and later from the memory row. Established flows on the same rows
+  // push the SYN into each way in turn.
+  task automatic tcp_half_open_forwarded();
+    key_t base;
+    key_t filler[$];
+    key_t key;
+    Header h[3];
+    longint t;
+    int distance;
+    int seen[WAYS][2];
+    tcp_restart(3, 20, 400);
+    for (int g = 1; g < 3; g++)
+      set_default(g, action(1, 1, 0, g + 1));
+    drain();
+    base = keys.base_key(random, 8'd6);
+    foreach (seen[w, d])
+      seen[w][d] = 0;
+    for (int w = 0; w < WAYS; w++) begin
+      foreach (filler[i])
+        send(tcp(0, client_of(filler[i]), server_of(filler[i]), TCP_ACK));
+      if (w > 0) begin
+        filler.push_back(keys.alike(base, random));
+        key = filler[w - 1];
+        exchange(tcp(0, client_of(key), server_of(key), TCP_SYN), REASON_FLOW, 1, "SYN of a flow that holds a row");
+        exchange(tcp(1, server_of(key), client_of(key), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
+        exchange(tcp(0, client_of(key), server_of(key), TCP_ACK), REASON_FLOW, 1, "ACK");
+      end
+      set_register(1, {39'd0, 9'd1, 7'd0, 9'd400});
+      drain();
+      for (int phase = 0; phase < 4; phase++)
+        for (int later = 0; later < 2; later++) begin
+          key = keys.alike(base, random);
+          t = cycle + 8;
+          t += (phase - t) & 3;
+          h[0] = tcp(0, client_of(key), server_of(key), TCP_SYN);
+          h[1] = tcp(1, server_of(key), client_of(key), TCP_SYN | TCP_ACK);
+          h[2] = tcp(2, client_of(key), server_of(key), TCP_ACK);
+          h[0].not_before = t;
+          h[1].not_before = t + 1;
+          h[2].not_before = t + (later ? 5 : 2);
+          for (int i = 0; i < 3; i++) begin
+            h[i].note = $sformatf("handshake in adjacent slots, way %0d", w);
+            send(h[i]);
+          end
+          drain();
+          send(tcp(1, server_of(key), client_of(key), TCP_RST));
+          drain();
+          if (!h[0].done || !h[1].done || !h[2].done || !h[1].verdict.flow_hit)
+            continue;
+          if (h[0].verdict.flow_index != {1'b0, 2'(w), 9'(model.hash.row(base, w))})
+            fail($sformatf("the SYN went to 0x%03h, not to way %0d", h[0].verdict.flow_index, w));
+          if (h[2].verdict.flow_hit || h[2].verdict.reason != REASON_STATE)
+            fail($sformatf("%s: the ACK found the flow live in SYN_RCVD a tick after the SYN-ACK: %s", h[2].show(),
+                           h[2].verdict.show()));
+          distance = int'(h[2].verdict.cycle - h[1].verdict.cycle);
+          if (distance == 2 || distance == 4)
+            seen[w][distance / 2 - 1]++;
+        end
+      set_register(1, {39'd0, 9'd20, 7'd0, 9'd400});
+      drain();
+    end
+    foreach (filler[i])
+      send(tcp(1, server_of(filler[i]), client_of(filler[i]), TCP_RST));
+    drain();
+    $display("half-open in the forwarded writes, ACKs one and two slots after the SYN-ACK by way: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
+             seen[0][0], seen[0][1], seen[1][0], seen[1][1], seen[2][0], seen[2][1], seen[3][0], seen[3][1]);
+    foreach (seen[w, d])
+      if (seen[w][d] == 0)
+        fail($sformatf("no ACK came %0d slots after a SYN-ACK that found its flow in way %0d", d + 1, w));
   endtask
 
   // BUCKETS
@@ -1845,6 +2002,51 @@ module fw_tb;
         fail($sformatf("%s: a new flow at 10%% load was not tracked: %s", late[i].show(), late[i].verdict.show()));
     aging_bucket_wrap();
     aging_sweep_wrap();
+    aging_insert_view();
+  endtask
+
+  // A flow left in SYN_RCVD past the short timeout no longer holds its row,
+  // so a new key that shares the row in way 0 takes that row, not way 1
+  task automatic aging_insert_view();
+    localparam int SHORT = 16;
+    int rows[$];
+    key_t held;
+    key_t key;
+    Header h;
+    start();
+    set_register(0, 64'd3);
+    set_register(1, {39'd0, 9'(SHORT), 7'd0, 9'd200});
+    set_default(0, action(1, 1, 0, 1));
+    set_default(1, action(1, 1, 0, 2));
+    drain();
+    rows.push_back(0);
+    rows.push_back(511);
+    for (int i = 0; i < 4; i++)
+      rows.push_back(random.range(1, 510));
+    foreach (rows[i]) begin
+      held = keys.in_row(keys.base_key(random, 8'd6), 0, rows[i]);
+      h = tcp(0, client_of(held), server_of(held), TCP_SYN);
+      h.note = $sformatf("held in way 0 row %0d", rows[i]);
+      send(h);
+      drain();
+      if (h.done && h.verdict.flow_index != {1'b0, 2'd0, 9'(rows[i])})
+        fail($sformatf("%s: the first flow on an empty table went to 0x%03h", h.show(), h.verdict.flow_index));
+      exchange(tcp(1, server_of(held), client_of(held), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK left unanswered");
+      wait_cycles(4 * (SHORT + 3));
+      do
+        key = keys.in_row(keys.base_key(random, 8'd6), 0, rows[i]);
+      while (key == held);
+      h = tcp(0, client_of(key), server_of(key), TCP_SYN);
+      h.note = $sformatf("new flow on a half-open way 0 row %0d", rows[i]);
+      send(h);
+      drain();
+      if (h.done && h.verdict.flow_index != {1'b0, 2'd0, 9'(rows[i])})
+        fail($sformatf("%s: the new flow went to 0x%03h, not to the half-open flow's row in way 0: %s", h.show(),
+                       h.verdict.flow_index, h.verdict.show()));
+      exchange(tcp(0, client_of(held), server_of(held), TCP_ACK), REASON_STATE, 0, "ACK to the replaced half-open flow");
+      send(tcp(1, server_of(key), client_of(key), TCP_RST));
+      drain();
+    end
   endtask
 
   // With free slots the sweep deletes an idle flow in any row before its age
@@ -2040,6 +2242,7 @@ module fw_tb;
     drain();
     stash_chain_close(base);
     stash_long_timeout(base);
+    stash_half_open();
   endtask
 
   // A TCP key whose four rows all differ from those of avoid
@@ -2153,8 +2356,8 @@ module fw_tb;
     drain();
   endtask
 
-  // Flows in the stash that have seen the responder keep the long timeout,
-  // and a half-open one there expires after the short timeout
+  // Established flows in the stash keep the long timeout, and a half-open
+  // one there expires after the short timeout
   task automatic stash_long_timeout(key_t avoid);
     key_t base;
     key_t members[6];
@@ -2183,6 +2386,77 @@ module fw_tb;
     end
   endtask
 
+  // Twelve flows on four rows fill the ways and every stash slot. In each
+  // round one place keeps its flow in SYN_RCVD and the eleven others are
+  // established, and the short timeout is then written below that flow's
+  // age. Its initiator's ACK must find it gone. Nothing else expires, so
+  // no deletion frees the relocation chain, and only the select of the
+  // place that holds the flow can end it.
+  task automatic stash_half_open();
+    key_t base;
+    key_t members[12];
+    bit [11:0] places[12];
+    bit [11:0] expected[$];
+    int target;
+    Header h;
+    Header answers[12];
+    start();
+    set_register(0, 64'd3);
+    set_default(0, action(1, 1, 0, 1));
+    set_default(1, action(1, 1, 0, 2));
+    drain();
+    base = keys.base_key(random, 8'd6);
+    for (int w = 0; w < WAYS; w++)
+      expected.push_back({1'b0, 2'(w), 9'(model.hash.row(base, w))});
+    for (int s = 0; s < SLOTS; s++)
+      expected.push_back({1'b1, 8'd0, 3'(s)});
+    for (int round = 0; round < 12; round++) begin
+      set_register(1, {39'd0, 9'd300, 7'd0, 9'd300});
+      for (int i = 0; i < 12; i++) begin
+        members[i] = keys.alike(base, random);
+        send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_SYN));
+      end
+      drain();
+      // The relocation chain ends before the flows are shown
+      wait_cycles(200);
+      for (int i = 0; i < 12; i++) begin
+        answers[i] = tcp(1, server_of(members[i]), client_of(members[i]), TCP_SYN | TCP_ACK);
+        answers[i].note = "SYN-ACK in a full table";
+        send(answers[i]);
+      end
+      drain();
+      target = -1;
+      for (int i = 0; i < 12; i++) begin
+        places[i] = answers[i].verdict.flow_index;
+        if (!answers[i].done || !answers[i].verdict.flow_hit)
+          fail($sformatf("flow %0d of twelve on four rows was lost before its SYN-ACK: %s", i, answers[i].verdict.show()));
+        else if (!(places[i] inside {expected}))
+          fail($sformatf("flow %0d of twelve is at 0x%03h, outside its rows and the stash", i, places[i]));
+        else if (places[i] == expected[round])
+          target = i;
+      end
+      if (target < 0) begin
+        fail($sformatf("no flow of twelve on four rows is at 0x%03h", expected[round]));
+        continue;
+      end
+      for (int i = 0; i < 12; i++)
+        if (i != target)
+          send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_ACK));
+      drain();
+      wait_cycles(4 * 10);
+      set_register(1, {39'd0, 9'd6, 7'd0, 9'd300});
+      h = tcp(0, client_of(members[target]), server_of(members[target]), TCP_ACK);
+      h.note = $sformatf("ACK in SYN_RCVD at 0x%03h past the short timeout", places[target]);
+      send(h);
+      drain();
+      if (h.done && (h.verdict.flow_hit || h.verdict.reason != REASON_STATE))
+        fail($sformatf("%s: the flow left in SYN_RCVD was live past the short timeout: %s", h.show(), h.verdict.show()));
+      for (int i = 0; i < 12; i++)
+        send(tcp(1, server_of(members[i]), client_of(members[i]), TCP_RST));
+      drain();
+    end
+  endtask
+
   // WORKLOAD
 
   task automatic test_workload();
