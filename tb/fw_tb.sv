`timescale 1ns/1ps

module fw_tb;

  import fw_pkg::*;
  import fw_model_pkg::*;
  import fw_stimulus_pkg::*;

  // CLOCK AND RESET

  real period_ns;
  logic clk;
  logic rst_n;
  logic test_mode;
  longint cycle;

  // rst_n starts high and falls a quarter period later, before the first
  // rising edge. The asynchronous resets act only on an edge, and a start
  // value of 0 from a random initial state would give them none.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.69;
    clk = 0;
    rst_n = 1;
    fork
      #(period_ns / 4.0) rst_n = 0;
    join_none
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN

  logic        hdr_valid[4];
  logic        hdr_first[4];
  logic [63:0] hdr_data[4];
  logic [10:0] hdr_len[4];
  logic [2:0]  hdr_port[4];
  wire         hdr_credit[4];
  wire         vrd_valid[4];
  wire         vrd_permit[4];
  wire [2:0]   vrd_reason[4];
  wire [2:0]   vrd_class[4];
  wire [6:0]   vrd_rule[4];
  wire         vrd_rule_hit[4];
  wire         vrd_flow_hit[4];
  wire         vrd_new_flow[4];
  wire [11:0]  vrd_flow_index[4];
  wire         vrd_exceed[4];
  wire [7:0]   vrd_seq[4];
  wire [19:0]  scan_out;

  fw_top dut (
    .hdr0_valid (hdr_valid[0]), .hdr0_first (hdr_first[0]), .hdr0_data (hdr_data[0]), .hdr0_len (hdr_len[0]),
    .hdr0_port (hdr_port[0]), .hdr0_credit (hdr_credit[0]),
    .vrd0_valid (vrd_valid[0]), .vrd0_permit (vrd_permit[0]), .vrd0_reason (vrd_reason[0]), .vrd0_class (vrd_class[0]),
    .vrd0_rule (vrd_rule[0]), .vrd0_rule_hit (vrd_rule_hit[0]), .vrd0_flow_hit (vrd_flow_hit[0]),
    .vrd0_new_flow (vrd_new_flow[0]), .vrd0_flow_index (vrd_flow_index[0]), .vrd0_exceed (vrd_exceed[0]), .vrd0_seq (vrd_seq[0]),
    .hdr1_valid (hdr_valid[1]), .hdr1_first (hdr_first[1]), .hdr1_data (hdr_data[1]), .hdr1_len (hdr_len[1]),
    .hdr1_port (hdr_port[1]), .hdr1_credit (hdr_credit[1]),
    .vrd1_valid (vrd_valid[1]), .vrd1_permit (vrd_permit[1]), .vrd1_reason (vrd_reason[1]), .vrd1_class (vrd_class[1]),
    .vrd1_rule (vrd_rule[1]), .vrd1_rule_hit (vrd_rule_hit[1]), .vrd1_flow_hit (vrd_flow_hit[1]),
    .vrd1_new_flow (vrd_new_flow[1]), .vrd1_flow_index (vrd_flow_index[1]), .vrd1_exceed (vrd_exceed[1]), .vrd1_seq (vrd_seq[1]),
    .hdr2_valid (hdr_valid[2]), .hdr2_first (hdr_first[2]), .hdr2_data (hdr_data[2]), .hdr2_len (hdr_len[2]),
    .hdr2_port (hdr_port[2]), .hdr2_credit (hdr_credit[2]),
    .vrd2_valid (vrd_valid[2]), .vrd2_permit (vrd_permit[2]), .vrd2_reason (vrd_reason[2]), .vrd2_class (vrd_class[2]),
    .vrd2_rule (vrd_rule[2]), .vrd2_rule_hit (vrd_rule_hit[2]), .vrd2_flow_hit (vrd_flow_hit[2]),
    .vrd2_new_flow (vrd_new_flow[2]), .vrd2_flow_index (vrd_flow_index[2]), .vrd2_exceed (vrd_exceed[2]), .vrd2_seq (vrd_seq[2]),
    .hdr3_valid (hdr_valid[3]), .hdr3_first (hdr_first[3]), .hdr3_data (hdr_data[3]), .hdr3_len (hdr_len[3]),
    .hdr3_port (hdr_port[3]), .hdr3_credit (hdr_credit[3]),
    .vrd3_valid (vrd_valid[3]), .vrd3_permit (vrd_permit[3]), .vrd3_reason (vrd_reason[3]), .vrd3_class (vrd_class[3]),
    .vrd3_rule (vrd_rule[3]), .vrd3_rule_hit (vrd_rule_hit[3]), .vrd3_flow_hit (vrd_flow_hit[3]),
    .vrd3_new_flow (vrd_new_flow[3]), .vrd3_flow_index (vrd_flow_index[3]), .vrd3_exceed (vrd_exceed[3]), .vrd3_seq (vrd_seq[3]),
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (test_mode), .scan_in (20'd0), .scan_out (scan_out)
  );

  // BENCH STATE

  TopModel model;
  Random random;
  KeyMaker keys;
  string test_name;
  int errors;
  longint watchdog;
  int header_count;

  // MAC side
  Header send_queue[4][$];
  Header current[4];
  int beat_index[4];
  int wait_left[4];
  int credits[4];
  int issued[4];
  int started[4];
  bit before_credit[4];
  bit junk[4];
  longint second_credit[4];
  longint stall_cycles[4];
  bit count_stalls;

  // Buffer manager side
  Header pending[4][$];
  int seq_expected[4];
  int verdicts;
  longint first_verdict;
  longint last_verdict;
  bit measure;
  int measured;
  int latency_max;
  bit latency_on;
  bit credit_check;
  bit verbose;
  longint last_beat_cycle[4][$];
  bit reset_acted;

  // Headers offered before the first credit, beat by beat from early_from on
  Header early[4];
  longint early_from[4];
  int early_beats[4];
  longint first_credit[4];
  longint rise_cycle;
  int release_cycles;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  // MAC AND BUFFER MANAGER

  function automatic void drive_idle(int g, bit noise);
    hdr_valid[g] = noise ? 1'(random.range(0, 1)) : 1'b0;
    hdr_first[g] = 1'(random.range(0, 1));
    hdr_data[g] = random.next();
    hdr_len[g] = 11'(random.range(0, 2047));
    hdr_port[g] = 3'(random.range(0, 7));
  endfunction

  // The block must ignore these beats, so they are neither queued nor judged.
  // A test ends each such header before the group's first credit.
  function automatic bit drive_early(int g);
    int index;
    if (early[g] == null || cycle < early_from[g])
      return 0;
    index = int'(cycle - early_from[g]);
    hdr_valid[g] = 1'b1;
    hdr_first[g] = index == 0;
    hdr_data[g] = early[g].beat(index);
    hdr_len[g] = 11'(early[g].len);
    hdr_port[g] = 3'(early[g].port);
    if (index == early_beats[g] - 1)
      early[g] = null;
    return 1;
  endfunction

  function automatic void drive(int g);
    Header h;
    if (!rst_n) begin
      credits[g] = 0;
      issued[g] = 0;
      started[g] = 0;
      before_credit[g] = 1;
      current[g] = null;
      pending[g].delete();
      last_beat_cycle[g].delete();
      seq_expected[g] = 0;
      if (!drive_early(g))
        drive_idle(g, junk[g]);
      return;
    end
    if (before_credit[g]) begin
      if (!drive_early(g))
        drive_idle(g, junk[g]);
      return;
    end
    if (early[g] != null) begin
      fail($sformatf("group %0d: the first credit came at cycle %0d, before the end of a header offered from cycle %0d",
                     g, first_credit[g], early_from[g]));
      early[g] = null;
    end
    if (current[g] == null && send_queue[g].size() > 0 && cycle >= send_queue[g][0].not_before) begin
      // The first header after reset waits for the second credit pulse
      if (credits[g] > 0 && issued[g] >= 2) begin
        current[g] = send_queue[g].pop_front();
        credits[g]--;
        started[g]++;
        beat_index[g] = 0;
        wait_left[g] = 0;
      end else if (count_stalls) begin
        stall_cycles[g]++;
      end
    end
    if (current[g] == null) begin
      drive_idle(g, 0);
      return;
    end
    h = current[g];
    if (wait_left[g] > 0) begin
      wait_left[g]--;
      drive_idle(g, 0);
      return;
    end
    hdr_valid[g] = 1'b1;
    hdr_first[g] = beat_index[g] == 0;
    hdr_data[g] = h.beat(beat_index[g]);
    hdr_len[g] = beat_index[g] == 0 ? 11'(h.len) : 11'(random.range(0, 2047));
    hdr_port[g] = beat_index[g] == 0 ? 3'(h.port) : 3'(random.range(0, 7));
    if (beat_index[g] == 0)
      h.first_cycle = cycle;
    if (beat_index[g] == 7) begin
      h.last_cycle = cycle;
      h.sent = 1;
      pending[g].push_back(h);
      last_beat_cycle[g].push_back(cycle);
      current[g] = null;
    end else begin
      beat_index[g]++;
      wait_left[g] = h.gap[beat_index[g]];
    end
  endfunction

  function automatic Verdict capture(int g);
    Verdict v;
    v = new;
    v.permit = vrd_permit[g];
    v.reason = vrd_reason[g];
    v.traffic_class = vrd_class[g];
    v.rule = vrd_rule[g];
    v.rule_hit = vrd_rule_hit[g];
    v.flow_hit = vrd_flow_hit[g];
    v.new_flow = vrd_new_flow[g];
    v.flow_index = vrd_flow_index[g];
    v.exceed = vrd_exceed[g];
    v.seq = vrd_seq[g];
    v.cycle = cycle;
    return v;
  endfunction

  function automatic void verdict(int g);
    Header h;
    Verdict v;
    string text;
    if (!rst_n) begin
      fail($sformatf("group %0d gives a verdict while rst_n is low", g));
      return;
    end
    if ($isunknown({vrd_permit[g], vrd_reason[g], vrd_class[g], vrd_rule[g], vrd_rule_hit[g], vrd_flow_hit[g],
                    vrd_new_flow[g], vrd_flow_index[g], vrd_exceed[g], vrd_seq[g]}))
      fail($sformatf("group %0d verdict has unknown bits", g));
    v = capture(g);
    if (pending[g].size() == 0) begin
      fail($sformatf("group %0d gives a verdict with no header waiting: %s", g, v.show()));
      return;
    end
    h = pending[g].pop_front();
    h.verdict = v;
    h.done = 1;
    if (v.seq != 8'(seq_expected[g]))
      fail($sformatf("%s: seq expected %0d, actual %0d", h.show(), 8'(seq_expected[g]), v.seq));
    seq_expected[g]++;
    verdicts++;
    if (measure) begin
      if (measured == 0)
        first_verdict = cycle;
      last_verdict = cycle;
      measured++;
    end
    if (latency_on && cycle - h.last_cycle > latency_max)
      latency_max = int'(cycle - h.last_cycle);
    text = model.check(h, v, cycle);
    if (verbose)
      $display("cycle %0d: %s -> %s", cycle, h.show(), v.show());
    if (text != "")
      fail($sformatf("%s\n    actual %s\n    %s", h.show(), v.show(), text));
  endfunction

  function automatic void credit(int g);
    longint beat;
    if (!rst_n) begin
      fail($sformatf("group %0d returns a credit while rst_n is low", g));
      return;
    end
    issued[g]++;
    credits[g]++;
    if (issued[g] == 1)
      first_credit[g] = cycle;
    if (issued[g] == 2)
      second_credit[g] = cycle;
    if (before_credit[g])
      before_credit[g] = 0;
    if (issued[g] - started[g] > 2)
      fail($sformatf("group %0d has issued %0d credits for %0d headers started since reset", g, issued[g], started[g]));
    if (issued[g] > 2 && credit_check) begin
      if (last_beat_cycle[g].size() == 0)
        fail($sformatf("group %0d returns a credit with no header received", g));
      else begin
        beat = last_beat_cycle[g].pop_front();
        if (cycle - beat > 6)
          fail($sformatf("group %0d returns a credit %0d cycles after the last beat", g, cycle - beat));
      end
    end else if (issued[g] > 2 && last_beat_cycle[g].size() > 0) begin
      void'(last_beat_cycle[g].pop_front());
    end
  endfunction

  // Outputs are judged at the rising edge, as the MAC and the buffer manager
  // sample them, so that a pulse cleared as rst_n falls is never counted.
  // Flops whose reset saw no edge at power-on are cleared by the first rising
  // edge, so the outputs are judged from the second one on.
  always @(posedge clk) begin
    if (reset_acted) begin
      for (int g = 0; g < 4; g++) begin
        if (vrd_valid[g] === 1'b1)
          verdict(g);
        else if (vrd_valid[g] !== 1'b0 && rst_n && !before_credit[g])
          fail($sformatf("vrd%0d_valid is unknown", g));
        if (hdr_credit[g] === 1'b1)
          credit(g);
      end
    end
    if (!rst_n)
      reset_acted <= 1;
  end

  always @(negedge clk) begin
    for (int g = 0; g < 4; g++)
      drive(g);
    if (cycle > watchdog) begin
      $display("BENCH FAIL cycle %0d: watchdog, the test did not finish", cycle);
      $finish;
    end
  end

  // TEST STEPS

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_dut(int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
    model.reset(cycle);
  endtask

  task automatic wait_ready();
    longint limit;
    limit = cycle + 2000;
    while ((issued[0] < 2 || issued[1] < 2 || issued[2] < 2 || issued[3] < 2) && cycle < limit)
      @(negedge clk);
    for (int g = 0; g < 4; g++)
      if (issued[g] < 2)
        fail($sformatf("group %0d has %0d credits 2000 cycles after reset", g, issued[g]));
  endtask

  function automatic void send(Header h);
    h.parse(h.group == 0);
    h.number = header_count++;
    send_queue[h.group].push_back(h);
  endfunction

  function automatic bit idle();
    for (int g = 0; g < 4; g++)
      if (send_queue[g].size() > 0 || current[g] != null || pending[g].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 20000);
    longint stop;
    stop = cycle + limit;
    while (!idle() && cycle < stop)
      @(negedge clk);
    if (!idle())
      for (int g = 0; g < 4; g++)
        if (send_queue[g].size() > 0 || current[g] != null || pending[g].size() > 0)
          fail($sformatf("group %0d: %0d headers unsent and %0d without a verdict after %0d cycles", g,
                         send_queue[g].size() + (current[g] != null), pending[g].size(), limit));
  endtask

  // Lets the queue run down to depth headers, so that the MAC keeps sending
  task automatic throttle(int g, int depth);
    while (send_queue[g].size() > depth)
      @(negedge clk);
  endtask

  function automatic void configure(bit [15:0] address, bit [63:0] data);
    send(config_frame(0, address, data));
  endfunction

  function automatic void set_register(int number, bit [63:0] data);
    configure({2'b01, 10'd0, 4'(number)}, data);
  endfunction

  function automatic void set_bucket(int b, bit [63:0] row);
    configure({2'b10, 5'd0, 9'(b)}, row);
  endfunction

  function automatic void set_default(int s, bit [15:0] value);
    configure({2'b00, 2'(s), 12'hC01}, {48'd0, value});
  endfunction

  function automatic void program_slice(int s, Policy p, Policy previous = null);
    bit [11:0] addresses[$];
    bit [63:0] data[$];
    p.writes(addresses, data, previous);
    foreach (addresses[i])
      configure({2'b00, 2'(s), addresses[i]}, data[i]);
  endfunction

  // Bucket time one tick back from now, so that a written row never lies ahead
  function automatic int bucket_now();
    return int'(((cycle - model.reset_cycle) / 128 - 1) & 16383);
  endfunction

  task automatic start();
    reset_dut(8);
    wait_ready();
  endtask

  // POLICIES

  localparam int B_WEB = 10;
  localparam int B_SERVICE = 11;
  localparam int B_PLAIN = 12;
  localparam int B_CATCH = 13;

  localparam bit [3:0] ANY = 4'b1111;

  function automatic Policy standard_policy();
    Policy p;
    p = new;
    p.bounds[0] = '{32'h0A000000, 32'h0B000000, 32'hC0A80000};
    p.bounds[1] = '{32'h0A000000, 32'h0B000000, 32'hC0A80000};
    p.bounds[2] = '{32'd1024, 32'd2000, 32'd60000};
    p.bounds[3] = '{32'd80, 32'd81, 32'd1024};
    p.rule(0, 4'b0010, 4'b1000, ANY, 4'b0010, action(1, 1, B_WEB, 3), action(1, 0, 0, 1));
    p.rule(3, 4'b0010, 4'b1000, ANY, 4'b0100, action(1, 1, B_SERVICE, 2), action(1, 0, 0, 1));
    p.rule(9, 4'b0100, ANY, ANY, ANY, action(1, 0, B_PLAIN, 4), action(1, 0, B_PLAIN, 4));
    p.rule(40, 4'b1000, 4'b0010, 4'b0001, ANY, action(0, 0, 0, 5), action(0, 0, 0, 5));
    p.rule(70, 4'b0001, ANY, ANY, 4'b1000, action(0, 1, 0, 6), action(0, 0, 0, 6));
    p.rule(127, ANY, ANY, ANY, ANY, action(1, 0, B_CATCH, 7), action(0, 0, 0, 7));
    p.default_action = action(1, 0, 0, 6);
    return p;
  endfunction

  // Another dport split, a changed web action, rule 9 gone, rule 5 new
  function automatic Policy changed_policy();
    Policy p;
    p = standard_policy();
    p.bounds[3] = '{32'd443, 32'd444, 32'd1024};
    p.rule(0, 4'b0010, 4'b1000, ANY, 4'b0010, action(1, 0, B_WEB, 1), action(1, 0, 0, 2));
    p.used[9] = 0;
    p.rule(5, 4'b0100, ANY, 4'b0110, ANY, action(0, 0, 0, 2), action(0, 0, 0, 3));
    return p;
  endfunction

  // TRAFFIC

  function automatic bit [31:0] some_address();
    case (random.range(0, 5))
      0: return 32'h09000000 | 32'(random.range(0, 65535));
      1, 2: return 32'h0A000000 | 32'(random.range(0, 65535));
      3: return 32'h0B000000 | 32'(random.range(0, 65535));
      4: return 32'hC0A80000 | 32'(random.range(0, 65535));
      default: return 32'hC8000000 | 32'(random.range(0, 65535));
    endcase
  endfunction

  function automatic bit [15:0] some_port();
    case (random.range(0, 7))
      0: return 16'd80;
      1: return 16'd443;
      2: return 16'(random.range(0, 79));
      3: return 16'(random.range(81, 1023));
      4: return 16'(random.range(1024, 1999));
      5: return 16'(random.range(2000, 59999));
      6: return 16'(random.range(60000, 65535));
      default: return 16'(random.range(0, 65535));
    endcase
  endfunction

  // Any frame the parser may meet, with lengths near each limit
  function automatic Header random_frame(int g, bit harmless_config = 1);
    Header h;
    int tags;
    int ihl;
    int offset;
    int l4_at;
    int len;
    bit [15:0] fragment;
    bit [7:0] protocol;
    bit [7:0] flags;
    bit [15:0] address;
    int port;
    tags = random.range(0, 9) < 7 ? 0 : random.range(1, 2);
    offset = 14 + 4 * tags;
    port = random.range(0, 6);
    case (random.range(0, 19))
      0: begin
        if (g == 0 && random.chance(50)) begin
          case (random.range(0, 2))
            0: address = 16'hC000 | 16'(random.range(0, 16383));
            1: address = 16'h4006 | 16'(random.range(0, 9));
            default: address = {2'b00, 2'(random.range(0, 3)), 12'hC02} | 16'(random.range(0, 1));
          endcase
          len = random.chance(30) ? offset + 9 + random.range(0, 1) : random.range(offset + 10, 1518);
          h = config_frame(g, address, random.next(), 7, len, tags);
        end else begin
          h = config_frame(g, 16'h4001, random.next(), port, random.range(offset + 10, 1518), tags);
        end
      end
      1: h = plain(g, random.chance(50) ? 16'h0806 : 16'h86DD, random.range(offset + 2, 1518), port, tags);
      2: h = plain(g, random.chance(50) ? 16'h8100 : 16'h88A8, random.range(26, 1518), port, 2);
      default: begin
        ihl = random.chance(80) ? 5 : random.range(4, 9);
        fragment = random.chance(85) ? 16'h4000 : (random.chance(50) ? 16'h2000 : 16'(random.range(1, 8191)));
        protocol = random.chance(45) ? 8'd6 : (random.chance(75) ? 8'd17 : 8'(random.choose(1, 8'h86, 8'h91)));
        flags = random.chance(60) ? 8'(random.range(0, 255)) : (random.chance(50) ? TCP_SYN : TCP_ACK);
        l4_at = offset + 4 * ihl;
        case (random.range(0, 5))
          0: len = random.range(offset + 17, offset + 21);
          1: len = random.range(l4_at + 2, l4_at + 5);
          2: len = random.range(l4_at + 12, l4_at + 15);
          default: len = random.range(60, 1518);
        endcase
        h = ipv4(g, port, some_address(), some_address(), protocol, some_port(), some_port(), flags, len, tags, ihl, fragment);
        if (random.chance(3))
          h.bytes[offset] = 8'h65;
      end
    endcase
    return h;
  endfunction

  // Idle cycles between beats, which the MAC may insert
  function automatic Header with_gaps(Header h);
    if (random.chance(30))
      for (int i = 1; i < 8; i++)
        h.gap[i] = random.chance(40) ? random.range(1, 3) : 0;
    return h;
  endfunction

  // TESTS

  task automatic test_init();
    Header first[4];
    Endpoint a;
    Endpoint b;
    reset_dut(4);
    a = endpoint(32'h0A000001, 16'd5000);
    b = endpoint(32'hC0A80001, 16'd80);
    first[0] = tcp(0, a, b, TCP_SYN);
    first[1] = udp(1, a, b);
    first[2] = plain(2, 16'h0806);
    first[3] = tcp(3, b, a, TCP_ACK);
    for (int g = 0; g < 4; g++) begin
      first[g].note = "first after reset";
      send(first[g]);
    end
    wait_ready();
    drain();
    for (int g = 0; g < 4; g++) begin
      if (!first[g].done)
        continue;
      if (first[g].verdict.exceed)
        fail($sformatf("group %0d: the first header after reset has exceed 1", g));
      if (first[g].first_cycle != second_credit[g] + 1)
        fail($sformatf("group %0d: the first header started at cycle %0d, the second credit came at %0d",
                       g, first[g].first_cycle, second_credit[g]));
    end
    for (int i = 0; i < 120; i++)
      send(with_gaps(random_frame(random.range(0, 3), 1)));
    drain();

    // Test mode with scan_en low takes the reset straight from rst_n, and
    // the block must still come up with two credits and screen headers
    test_mode = 1;
    reset_dut(4);
    for (int g = 0; g < 4; g++) begin
      first[g] = g % 2 ? udp(g, b, a) : tcp(g, a, b, TCP_SYN);
      first[g].note = "first after a reset in test mode";
      send(first[g]);
    end
    wait_ready();
    drain();
    for (int g = 0; g < 4; g++)
      if (first[g].done && first[g].first_cycle != second_credit[g] + 1)
        fail($sformatf("group %0d in test mode: the first header started at cycle %0d, the second credit came at %0d",
                       g, first[g].first_cycle, second_credit[g]));
    for (int i = 0; i < 40; i++)
      send(with_gaps(random_frame(random.range(0, 3), 1)));
    drain();
    test_mode = 0;
  endtask

  task automatic test_latency();
    Header h;
    int g;
    start();
    program_slice(0, standard_policy());
    for (int s = 1; s < 4; s++)
      set_default(s, action(1, 1, s == 2 ? B_PLAIN : 0, s));
    set_bucket(B_PLAIN, bucket_row(4000, 8, 300, bucket_now()));
    set_bucket(B_CATCH, bucket_row(2000, 4, 100, bucket_now()));
    drain();
    latency_on = 1;
    credit_check = 1;
    for (int group = 0; group < 4; group++)
      last_beat_cycle[group].delete();
    for (int i = 0; i < 360; i++) begin
      g = i % 4;
      h = with_gaps(random_frame(g, 1));
      send(h);
      drain(200);
      wait_cycles(random.range(0, 3));
    end
    latency_on = 0;
    credit_check = 0;
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    if (latency_max > 24)
      fail($sformatf("verdict latency %0d cycles, over the 24 allowed", latency_max));
  endtask

  // Traffic of every kind on every group, from a few hundred flows
  function automatic void random_traffic(int count, key_t flows[$]);
    key_t key;
    Header h;
    int g;
    bit [7:0] flags;
    for (int i = 0; i < count; i++) begin
      g = random.range(0, 3);
      if (random.chance(15)) begin
        h = with_gaps(random_frame(g, 1));
      end else begin
        key = flows[random.range(0, flows.size() - 1)];
        flags = random.chance(40) ? TCP_SYN : 8'(random.range(0, 31));
        if (key[7:0] == 8'd6)
          h = random.chance(50) ? tcp(g, client_of(key), server_of(key), flags) : tcp(g, server_of(key), client_of(key), flags);
        else
          h = random.chance(50) ? udp(g, client_of(key), server_of(key)) : udp(g, server_of(key), client_of(key));
      end
      send(h);
    end
  endfunction

  task automatic reset_setup(Policy p, bit full);
    if (full)
      program_slice(0, p);
    else
      configure(16'h0C00, 0);
    for (int s = 1; s < 4; s++)
      set_default(s, action(1, 1, s == 3 ? B_PLAIN : 0, s));
    set_bucket(B_PLAIN, bucket_row(6000, 8, 200, bucket_now()));
    set_register(1, {39'd0, 9'd30, 7'd0, 9'd60});
    set_register(5, {40'd0, 8'd4, 16'd300});
  endtask

  // Reset clears the admission counter, so right after the ADMIT3 write
  // group 3 has no token saved from before the reset
  task automatic admission_after_reset();
    key_t key;
    Header h[4];
    int inserted;
    inserted = 0;
    for (int i = 0; i < 4; i++) begin
      key = keys.base_key(random, 8'd17);
      h[i] = udp(3, client_of(key), server_of(key));
      h[i].note = "admission after reset";
      send(h[i]);
    end
    drain();
    for (int i = 0; i < 4; i++)
      if (h[i].done && h[i].verdict.new_flow)
        inserted++;
    if (inserted > 1)
      fail($sformatf("group 3 admitted %0d new flows at once after a reset", inserted));
  endtask

  task automatic test_reset();
    key_t flows[$];
    key_t key;
    Policy p;
    longint stop;
    Header h;
    Header late[4];
    Header admitted[$];
    int inserted;
    p = standard_policy();
    for (int i = 0; i < 200; i++) begin
      key = keys.base_key(random, random.chance(50) ? 8'd6 : 8'd17);
      key[23:8] = random.chance(50) ? 16'd80 : 16'(random.range(81, 1023));
      flows.push_back(key);
    end
    start();
    reset_setup(p, 1);
    drain();
    for (int round = 0; round < 6; round++) begin
      // Idle first, so that group 3's admission counter fills to its burst
      wait_cycles(1300);
      random_traffic(random.range(60, 200), flows);
      stop = cycle + random.range(40, 600);
      while (cycle < stop && !idle())
        @(negedge clk);
      for (int g = 0; g < 4; g++)
        junk[g] = random.chance(50);
      $display("reset %0d at cycle %0d: %0d %0d %0d %0d headers waiting", round, cycle,
               pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size());
      for (int g = 0; g < 4; g++)
        send_queue[g].delete();
      reset_dut(4);
      for (int g = 0; g < 4; g++) begin
        late[g] = random.chance(50) ? udp(g, client_of(flows[0]), server_of(flows[0])) : plain(g, 16'h0806);
        late[g].note = "first after reset";
        send(late[g]);
      end
      wait_cycles(random.range(0, 400));
      for (int g = 0; g < 4; g++)
        junk[g] = 0;
      wait_ready();
      drain();
      for (int g = 0; g < 4; g++)
        if (late[g].first_cycle != second_credit[g] + 1)
          fail($sformatf("group %0d: the first header started at cycle %0d, the second credit came at %0d",
                         g, late[g].first_cycle, second_credit[g]));
      // Flows from before the reset must be gone, and the old rules come back on a bare commit
      for (int i = 0; i < 8; i++) begin
        key = flows[random.range(0, flows.size() - 1)];
        h = key[7:0] == 8'd6 ? tcp(i % 4, client_of(key), server_of(key), TCP_ACK) : udp(i % 4, server_of(key), client_of(key));
        send(h);
      end
      drain();
      reset_setup(p, 0);
      drain();
      admission_after_reset();
    end

    // Admission tokens gathered before a reset are gone after it
    set_register(2, {40'd0, 8'd6, 16'd8});
    drain();
    wait_cycles(200);
    reset_dut(4);
    wait_ready();
    set_default(0, action(1, 1, 0, 3));
    set_register(2, {40'd0, 8'd6, 16'd4000});
    drain();
    for (int i = 0; i < 6; i++) begin
      key = keys.base_key(random, 8'd17);
      h = udp(0, client_of(key), server_of(key));
      h.note = "admission after reset";
      send(h);
      admitted.push_back(h);
    end
    drain();
    inserted = 0;
    foreach (admitted[i])
      if (admitted[i].done && admitted[i].verdict.new_flow)
        inserted++;
    if (inserted > 1)
      fail($sformatf("%0d flows were admitted after a reset, with at most one token gained since", inserted));
  endtask

  // RESET EDGES

  // rst_n falls at a random point of the clock period and stays low for
  // length periods, so it spans exactly length rising edges. Headers given
  // in offered are driven without a credit from offset edges after the first
  // edge that sees rst_n high.
  task automatic reset_at_phase(int length, Header offered[4], int beats[4], int offset[4], bit first_half = 0);
    int phase;
    phase = first_half || random.chance(50) ? random.range(5, 45) : random.range(55, 95);
    @(negedge clk);
    #(period_ns * phase / 100.0);
    rst_n = 0;
    rise_cycle = cycle + length;
    for (int g = 0; g < 4; g++) begin
      early[g] = offered[g];
      early_beats[g] = beats[g];
      early_from[g] = rise_cycle + offset[g];
    end
    #(period_ns * length);
    rst_n = 1;
    model.reset(cycle);
  endtask

  // Credits must come no sooner than 512 cycles after rst_n rose, at the
  // same distance in every group and after every reset, and the first header
  // must start in the cycle after the second credit
  task automatic check_release(Header first[4], string what);
    int distance;
    for (int g = 0; g < 4; g++) begin
      distance = int'(first_credit[g] - rise_cycle);
      if (distance < 512)
        fail($sformatf("%s: group %0d gave its first credit %0d cycles after rst_n rose, within the initialisation",
                       what, g, distance));
      if (release_cycles == 0)
        release_cycles = distance;
      else if (distance != release_cycles)
        fail($sformatf("%s: group %0d gave its first credit %0d cycles after rst_n rose, not %0d as before",
                       what, g, distance, release_cycles));
      if (first[g] != null && first[g].done && first[g].first_cycle != second_credit[g] + 1)
        fail($sformatf("%s: group %0d started its first header at cycle %0d, the second credit came at %0d",
                       what, g, first[g].first_cycle, second_credit[g]));
    end
  endtask

  function automatic Header flow_header(int g, key_t key);
    if (key[7:0] == 8'd6)
      return random.chance(50) ? tcp(g, client_of(key), server_of(key), TCP_SYN) : tcp(g, server_of(key), client_of(key), TCP_ACK);
    return udp(g, client_of(key), server_of(key));
  endfunction

  // Defaults, a bucket and registers from a random pick, then traffic, so
  // that each reset starts from another state
  task automatic random_setup(key_t flows[$]);
    for (int s = 0; s < 4; s++)
      if (random.chance(60))
        set_default(s, action(1, 1, random.chance(50) ? B_PLAIN : 0, random.range(0, 7)));
    set_bucket(B_PLAIN, bucket_row(random.range(0, 8000), random.range(1, 20), random.range(0, 400), bucket_now()));
    if (random.chance(50))
      set_register(1, {39'd0, 9'(random.range(5, 60)), 7'd0, 9'(random.range(20, 300))});
    for (int g = 0; g < 4; g++)
      if (random.chance(30))
        set_register(2 + g, {40'd0, 8'(random.range(1, 8)), 16'(random.range(0, 500))});
    random_traffic(random.range(20, 120), flows);
  endtask

  task automatic test_reset_edges();
    key_t flows[$];
    key_t key;
    Header first[4];
    Header offered[4];
    int beats[4];
    int offset[4];
    longint stop;
    bit pulse;

    for (int i = 0; i < 120; i++) begin
      key = keys.base_key(random, random.chance(50) ? 8'd6 : 8'd17);
      key[23:8] = random.chance(50) ? 16'd80 : 16'(random.range(81, 1023));
      flows.push_back(key);
    end
    release_cycles = 0;

    // Power-on reset at the minimum length
    for (int g = 0; g < 4; g++) begin
      first[g] = flow_header(g, flows[g]);
      first[g].note = "first after the power-on reset";
      send(first[g]);
    end
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    model.reset(cycle);
    rise_cycle = cycle;
    wait_ready();
    drain();
    check_release(first, "power-on reset");

    // RST_N ALONE IN MID-TRAFFIC
    // Each group offers a header from one of the first four edges with rst_n
    // high, the first edge included. It must get no verdict and no credit,
    // and the same header, sent again after the second credit, must get the
    // model's verdict. In the odd rounds rst_n falls while a credit pulse is
    // on a pin, which must drop at once.
    for (int round = 0; round < 4; round++) begin
      reset_setup(standard_policy(), round == 0);
      drain();
      wait_cycles(random.range(0, 800));
      random_traffic(random.range(60, 200), flows);
      stop = cycle + random.range(40, round % 2 ? 100 : 600);
      while (cycle < stop && !idle())
        @(negedge clk);
      // Until a credit pulse is on some pin, a little after its rising edge
      if (round % 2) begin
        pulse = 0;
        stop = cycle + 200;
        while (!pulse && cycle < stop) begin
          @(posedge clk);
          #(period_ns / 8.0);
          for (int g = 0; g < 4; g++)
            pulse |= hdr_credit[g] === 1'b1;
        end
        if (!pulse)
          fail("no credit pulse within 200 cycles of traffic");
      end
      $display("reset edges, traffic round %0d: reset at cycle %0d with %0d %0d %0d %0d headers waiting", round, cycle,
               pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size());
      for (int g = 0; g < 4; g++) begin
        send_queue[g].delete();
        junk[g] = random.chance(50);
        first[g] = random.chance(70) ? flow_header(g, flows[random.range(0, flows.size() - 1)]) : random_frame(g, 1);
        first[g].note = "offered right after rst_n rose, then sent after the second credit";
        offered[g] = first[g];
        beats[g] = 8;
        offset[g] = (g + round) % 4;
      end
      reset_at_phase(4, offered, beats, offset, round % 2);
      for (int g = 0; g < 4; g++)
        send(first[g]);
      wait_ready();
      for (int g = 0; g < 4; g++)
        junk[g] = 0;
      drain();
      check_release(first, $sformatf("traffic round %0d", round));
    end

    // MINIMUM LENGTH FROM RANDOM STATES
    // Each reset falls at a random point of config writes, traffic and junk.
    // Rule memories keep their contents over reset, so a rule set is written
    // whole before the reset can come. Reset clears the registers, defaults,
    // commit flags and table, which the model then expects of the first
    // headers and of a bare commit.
    for (int round = 0; round < 6; round++) begin
      if (random.chance(70)) begin
        program_slice(0, random.chance(50) ? standard_policy() : changed_policy());
        drain();
      end
      random_setup(flows);
      stop = cycle + random.range(10, 900);
      while (cycle < stop && !idle())
        @(negedge clk);
      for (int g = 0; g < 4; g++) begin
        send_queue[g].delete();
        junk[g] = random.chance(60);
        offered[g] = null;
        beats[g] = 0;
        offset[g] = 0;
      end
      reset_at_phase(4, offered, beats, offset);
      for (int g = 0; g < 4; g++) begin
        first[g] = flow_header(g, flows[random.range(0, flows.size() - 1)]);
        first[g].note = "first after a reset from a random state";
        send(first[g]);
      end
      wait_ready();
      for (int g = 0; g < 4; g++)
        junk[g] = 0;
      drain();
      check_release(first, $sformatf("random state round %0d", round));
      configure(16'h0C00, 0);
      for (int i = 0; i < 12; i++)
        send(flow_header(i % 4, flows[random.range(0, flows.size() - 1)]));
      drain();
    end

    // SLICE RELEASE
    // Every group offers a whole header that ends one to eight edges before
    // its first credit, or the first one to four beats of a header cut off
    // at the credit, with junk on the pins around it. None of it may start
    // a header.
    for (int round = 0; round < 12; round++) begin
      for (int g = 0; g < 4; g++) begin
        send_queue[g].delete();
        junk[g] = 1;
        offered[g] = random_frame(g, 1);
        beats[g] = round < 8 ? 8 : round - 7;
        offset[g] = release_cycles - beats[g] - (round < 8 ? round + 1 : 0);
      end
      reset_at_phase(4, offered, beats, offset);
      for (int g = 0; g < 4; g++) begin
        first[g] = flow_header(g, flows[random.range(0, flows.size() - 1)]);
        first[g].note = "first after a header offered before the credits";
        send(first[g]);
      end
      wait_ready();
      for (int g = 0; g < 4; g++)
        junk[g] = 0;
      drain();
      check_release(first, $sformatf("release round %0d", round));
    end
    $display("reset edges: first credit %0d cycles after rst_n rose, in every group and after every reset", release_cycles);
  endtask

  task automatic test_config();
    Policy old_policy;
    Policy new_policy;
    Policy other[4];
    bit [11:0] addresses[$];
    bit [63:0] data[$];
    Header traffic[$];
    Header h;
    RuleResult was;
    RuleResult will;
    int seen_old;
    int seen_default;
    int seen_new;
    int kind;
    Endpoint a;
    Endpoint b;
    old_policy = standard_policy();
    new_policy = changed_policy();
    start();
    program_slice(0, old_policy);
    set_bucket(B_WEB, bucket_row(100000, 4000, 1000, bucket_now()));
    drain();

    // Rule sets for slices 1 to 3, written through group 0
    for (int s = 1; s < 4; s++) begin
      other[s] = slice_policy(s, s);
      program_slice(s, other[s]);
    end
    drain();
    for (int i = 0; i < 160; i++)
      send(with_gaps(random_frame(1 + i % 3, 0)));
    drain();
    for (int s = 1; s < 4; s++) begin
      a = endpoint(32'h09000005, 16'd3000);
      b = endpoint(32'hC0A80009, s == 1 ? 16'd80 : (s == 2 ? 16'd100 : 16'd2000));
      h = udp(s, a, b);
      send(h);
      drain();
      if (!h.verdict.rule_hit || h.verdict.rule != 1)
        fail($sformatf("slice %0d: the rule written through group 0 did not match (rule_hit %0d, rule %0d)",
                       s, h.verdict.rule_hit, h.verdict.rule));
    end

    // Rule change on port 7 of group 0 while ports 0 to 6 send traffic
    new_policy.writes(addresses, data, old_policy);
    $display("rule change of %0d frames", addresses.size());
    foreach (addresses[i]) begin
      for (int t = 0; t < 3; t++) begin
        kind = random.range(0, 2);
        a = endpoint(some_address(), some_port());
        b = endpoint(32'hC0A80000 | 32'(random.range(0, 255)), random.chance(60) ? 16'(random.choose(79, 80, 443)) : some_port());
        a.addr = random.chance(70) ? 32'h0A000000 | 32'(random.range(0, 255)) : a.addr;
        h = kind == 0 ? tcp(0, a, b, TCP_SYN, 64, random.range(0, 6)) :
            kind == 1 ? udp(0, a, b, 64, random.range(0, 6)) :
                        ipv4(0, random.range(0, 6), a.addr, b.addr, 8'd1, 0, 0, 0);
        h.note = "during rule change";
        send(h);
        traffic.push_back(h);
      end
      configure({4'b0000, addresses[i]}, data[i]);
      throttle(0, 4);
    end
    for (int t = 0; t < 40; t++) begin
      a = endpoint(32'h0A000000 | 32'(random.range(0, 255)), some_port());
      b = endpoint(32'hC0A80000 | 32'(random.range(0, 255)), 16'(random.choose(79, 80, 443)));
      h = udp(0, a, b, 64, random.range(0, 6));
      send(h);
      traffic.push_back(h);
    end
    drain();
    seen_old = 0;
    seen_default = 0;
    seen_new = 0;
    foreach (traffic[i]) begin
      h = traffic[i];
      if (!h.done)
        continue;
      was = old_policy.decide(h);
      will = new_policy.decide(h);
      if (same_policy(h.verdict, was, h))
        seen_old++;
      else if (same_policy(h.verdict, will, h))
        seen_new++;
      else if (!h.verdict.rule_hit && h.verdict.traffic_class == old_policy.default_action[13:11])
        seen_default++;
      else
        fail($sformatf("%s: the verdict (%s) is neither the old policy's, the default action's nor the new policy's",
                       h.show(), h.verdict.show()));
    end
    $display("during the rule change: %0d verdicts of the old policy, %0d of the default action, %0d of the new policy",
             seen_old, seen_default, seen_new);
    if (seen_default == 0 || seen_new == 0)
      fail("the rule change was not seen in all three phases");

    // Refused frames change nothing
    for (int g = 1; g < 4; g++) begin
      send(config_frame(g, 16'h4001, 64'h0001_0001));
      send(config_frame(g, {2'b10, 5'd0, 9'(B_WEB)}, bucket_row(0, 0, 0, 0)));
      send(config_frame(g, {2'b00, 2'(g), 12'hC01}, 64'd0));
      send(config_frame(g, {2'b00, 2'd0, 12'hC01}, 64'd0));
    end
    for (int p = 0; p < 7; p++) begin
      send(config_frame(0, 16'h4001, 64'h0001_0001, p));
      send(config_frame(0, {2'b10, 5'd0, 9'(B_WEB)}, bucket_row(0, 0, 0, 0), p));
      send(config_frame(0, {2'b00, 2'd1, 12'h400}, 64'd0, p));
    end
    send(config_frame(0, {2'b10, 5'd0, 9'(B_WEB)}, bucket_row(0, 0, 0, 0), 7, 23));
    send(config_frame(0, {2'b00, 2'd2, 12'h400}, 64'd0, 7, 31, 2));
    drain();
    for (int i = 0; i < 200; i++)
      send(random_frame(random.range(0, 3), 1));
    for (int i = 0; i < 40; i++) begin
      a = endpoint(32'h0A000000 | 32'(random.range(0, 255)), 16'(random.range(1024, 65535)));
      b = endpoint(32'hC0A80000 | 32'(random.range(0, 255)), 16'd80);
      send(tcp(0, a, b, TCP_SYN, 1500));
    end
    drain();
    config_tagged();
    config_bursts(other);
    config_ladder();
  endtask

  // TAGGED CONFIG FRAMES
  // Each frame on port 7 of group 0 writes bucket B_CATCH, which rule 127
  // of slices 0 and 1 polices. A frame with one or two tags is refused and
  // must leave the bucket as it was, and only an untagged frame of at least
  // 24 bytes is taken. A UDP header on each slice then shows the bucket as
  // free (it conforms) or as empty (it exceeds and is dropped).
  task automatic config_tagged();
    Header h;
    Header probe;
    bit [63:0] empty;
    bit [63:0] free;
    bit expect_free;
    string what;
    empty = bucket_row(0, 0, 0, bucket_now());
    free = bucket_row(0, 0, 0, bucket_now(), 1);
    set_bucket(B_CATCH, free);
    drain();
    for (int step = 0; step < 6; step++) begin
      case (step)
        0: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 1); what = "one tag"; expect_free = 1; end
        1: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 2); what = "two tags"; expect_free = 1; end
        2: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, empty, 7, 64, 0); what = "no tag"; expect_free = 0; end
        3: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 28, 1); what = "one tag, 28 bytes"; expect_free = 0; end
        4: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 23, 0); what = "no tag, 23 bytes"; expect_free = 0; end
        default: begin h = config_frame(0, {2'b10, 5'd0, 9'(B_CATCH)}, free, 7, 24, 0); what = "no tag, 24 bytes"; expect_free = 1; end
      endcase
      h.note = $sformatf("config frame, %s", what);
      send(h);
      drain();
      if (h.done && (h.verdict.reason != REASON_CONFIG || h.verdict.permit))
        fail($sformatf("%s: expected reason config and permit 0, actual %s", h.show(), h.verdict.show()));
      for (int g = 0; g < 2; g++) begin
        probe = udp(g, endpoint(32'h0A000005, 16'd3000), endpoint(32'h09000009, 16'd500), 64);
        probe.note = $sformatf("on rule 127 after a config frame with %s", what);
        send(probe);
        drain();
        if (probe.done && (!probe.verdict.rule_hit || probe.verdict.rule != 127))
          fail($sformatf("%s: the header did not reach rule 127: %s", probe.show(), probe.verdict.show()));
        else if (probe.done && (probe.verdict.exceed == expect_free || probe.verdict.permit != expect_free))
          fail($sformatf("%s: bucket %0d should be %s after the config frame with %s: %s", probe.show(), B_CATCH,
                         expect_free ? "free" : "empty", what, probe.verdict.show()));
      end
    end
  endtask

  // Slices 1 to 3 take the standard policy and a rule 1 of their own, which
  // needs a low source address and the given interval of the destination port
  function automatic Policy slice_policy(int s, int interval);
    Policy p;
    p = standard_policy();
    p.rule(1, 4'b0001, ANY, ANY, 4'(1 << interval), action(1, 0, 0, s), action(1, 0, 0, s));
    p.default_action = action(0, 0, 0, 0);
    return p;
  endfunction

  // WRITE BURSTS
  // Group 0 moves rule 1 of a slice to another port interval, two vector
  // rows and a commit, after a plain frame that leaves group 0 last in the
  // round robin. One of the config frames ends in the same cycle as a header
  // of each other group, which the round robin then serves first, and the
  // next frame follows unhindered, so the two writes reach the slice a slot
  // apart. A later header of the slice's own group holds the vector memory
  // at a varied offset, so that a row write is still waiting when the second
  // row write or the commit comes.
  task automatic config_bursts(Policy start_policy[4]);
    Policy now_policy[4];
    Policy next_policy;
    int interval[4];
    bit [11:0] addresses[$];
    bit [63:0] data[$];
    Header frames[$];
    Header h;
    Endpoint a;
    Endpoint b;
    longint t;
    bit [15:0] interval_port[4] = '{16'd53, 16'd80, 16'd100, 16'd2000};
    for (int s = 1; s < 4; s++) begin
      now_policy[s] = start_policy[s];
      interval[s] = s;
    end
    for (int offset = 0; offset < 12; offset++)
      for (int aligned = 0; aligned < 2; aligned++)
        for (int s = 1; s < 4; s++) begin
          interval[s] = (interval[s] + 1 + offset % 3) % 4;
          next_policy = slice_policy(s, interval[s]);
          addresses.delete();
          data.delete();
          next_policy.writes(addresses, data, now_policy[s]);
          now_policy[s] = next_policy;
          if (addresses.size() != 3)
            fail($sformatf("a burst to slice %0d has %0d writes, not two rows and a commit", s, addresses.size()));
          t = cycle + 4;
          frames.delete();
          h = plain(0, 16'h0806);
          h.not_before = t;
          frames.push_back(h);
          foreach (addresses[i]) begin
            h = config_frame(0, {2'b00, 2'(s), addresses[i]}, data[i]);
            h.not_before = t + 8 * (i + 1);
            frames.push_back(h);
          end
          for (int g = 1; g < 4; g++) begin
            h = random_frame(g, 1);
            h.not_before = t + 8 * (aligned + 1);
            frames.push_back(h);
          end
          h = random_frame(s, 1);
          h.not_before = t + 8 * (aligned + 2) + 1 + offset;
          frames.push_back(h);
          foreach (frames[i])
            send(frames[i]);
          drain();

          // Rule 1 must now match in its new interval only, with a destination
          // port in each interval of the standard policy
          for (int i = 0; i < 4; i++) begin
            h = udp(s, endpoint(32'h09000005, 16'd3000), endpoint(32'hC0A80009, interval_port[i]));
            h.note = "after a write burst";
            send(h);
          end
          drain();
        end

    // Back to rule 1 on the slice's own interval
    for (int s = 1; s < 4; s++) begin
      next_policy = slice_policy(s, s);
      addresses.delete();
      data.delete();
      next_policy.writes(addresses, data, now_policy[s]);
      foreach (addresses[i])
        configure({2'b00, 2'(s), addresses[i]}, data[i]);
    end
    drain();
    for (int s = 1; s < 4; s++) begin
      a = endpoint(32'h09000005, 16'd3000);
      b = endpoint(32'hC0A80009, s == 1 ? 16'd80 : (s == 2 ? 16'd100 : 16'd2000));
      h = udp(s, a, b);
      h.note = "after the write bursts";
      send(h);
      drain();
      if (!h.verdict.rule_hit || h.verdict.rule != 1)
        fail($sformatf("slice %0d: rule 1 did not match after the write bursts (rule_hit %0d, rule %0d)",
                       s, h.verdict.rule_hit, h.verdict.rule));
    end
  endtask

  // LADDER
  // Every boundary of every slice gets a value of its own, and the vector
  // rows make the matching rule 32f + i, where i is the interval index of
  // field f and the fields below f sit above their last boundary.

  function automatic bit [31:0] ladder_bound(int s, int f, int b);
    case (f)
      0: return 32'h1000_0000 + 32'(b + 1) * 32'h0010_0000 + 32'(s) * 32'h100;
      1: return 32'h4000_0000 + 32'(b + 1) * 32'h0010_0000 + 32'(s) * 32'h100;
      2: return 32'(1000 + (b + 1) * 700 + s * 7);
      default: return 32'(21000 + (b + 1) * 1500 + s * 11);
    endcase
  endfunction

  function automatic Header ladder_header(int s, int f, bit [31:0] value);
    bit [31:0] field_value[4];
    for (int g = 0; g < 4; g++)
      if (g < f)
        field_value[g] = g < 2 ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      else
        field_value[g] = g < 2 ? 32'h2000_0000 : 32'd500;
    field_value[f] = value;
    return udp(s, endpoint(field_value[0], 16'(field_value[2])), endpoint(field_value[1], 16'(field_value[3])));
  endfunction

  // Every rule of the fields from first on was matched on every slice
  function automatic bit ladder_covered(Header sent[$], int first);
    bit [127:0] seen[4];
    foreach (seen[s])
      seen[s] = 0;
    foreach (sent[i])
      if (sent[i].done && sent[i].verdict.rule_hit)
        seen[sent[i].group][sent[i].verdict.rule] = 1;
    for (int s = 0; s < 4; s++)
      for (int f = first; f < 4; f++)
        for (int i = 0; i < K; i++)
          if (!seen[s][32 * f + i]) begin
            fail($sformatf("ladder: slice %0d never matched rule %0d (field %0d, interval %0d)", s, 32 * f + i, f, i));
            return 0;
          end
    return 1;
  endfunction

  task automatic config_ladder();
    bit [127:0] row;
    Header sent[$];
    if (K > 31) begin
      fail($sformatf("the ladder gives each field 32 rules, too few for K %0d", K));
      return;
    end
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 4; f++)
        for (int b = 0; b < K; b++)
          configure({2'b00, 2'(s), 4'd0, 2'(f), 6'(b)}, {32'd0, ladder_bound(s, f, b)});
      for (int f = 0; f < 4; f++)
        for (int i = 0; i <= K; i++) begin
          row = '1;
          row[32 * f +: 32] = i < K ? 32'd1 << i : 32'd0;
          configure({2'b00, 2'(s), 4'b0100, 2'(f), 6'(i)}, row[63:0]);
          configure({2'b00, 2'(s), 4'b0101, 2'(f), 6'(i)}, row[127:64]);
        end
      for (int f = 0; f < 4; f++)
        for (int i = 0; i < K; i++)
          configure({2'b00, 2'(s), 4'b1000, 1'b1, 7'(32 * f + i)}, {48'd0, action(1, 0, 0, (f + i) % 8)});
      configure({2'b00, 2'(s), 12'hC00}, 64'd0);
    end
    drain();

    // Just below and at every boundary, on every slice at once
    for (int f = 0; f < 4; f++)
      for (int b = 0; b < K; b++)
        for (int s = 0; s < 4; s++) begin
          sent.push_back(ladder_header(s, f, ladder_bound(s, f, b) - 1));
          sent.push_back(ladder_header(s, f, ladder_bound(s, f, b)));
        end
    foreach (sent[i])
      send(sent[i]);
    drain();
    if (!ladder_covered(sent, 0))
      return;

    // Field 3 was written last, so a boundary of it that also took the other
    // fields' writes still holds its own value. Field 2 is written again, with
    // the same values, and field 3 is checked once more.
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < K; b++)
        configure({2'b00, 2'(s), 4'd0, 2'd2, 6'(b)}, {32'd0, ladder_bound(s, 2, b)});
      configure({2'b00, 2'(s), 12'hC00}, 64'd0);
    end
    drain();
    sent.delete();
    for (int b = 0; b < K; b++)
      for (int s = 0; s < 4; s++) begin
        sent.push_back(ladder_header(s, 3, ladder_bound(s, 3, b) - 1));
        sent.push_back(ladder_header(s, 3, ladder_bound(s, 3, b)));
      end
    foreach (sent[i])
      send(sent[i]);
    drain();
    void'(ladder_covered(sent, 3));
  endtask

  function automatic bit same_policy(Verdict v, RuleResult r, Header h);
    if (v.rule_hit != r.hit || v.rule != (r.hit ? r.rule : 7'd0))
      return 0;
    return v.traffic_class == r.action[13:11];
  endfunction

  // TCP STATE

  function automatic Header tcp_at(int group, Endpoint from, Endpoint to, bit [7:0] flags, int tags, int ihl);
    return ipv4(group, 1, from.addr, to.addr, 8'd6, from.port, to.port, flags, 64, tags, ihl);
  endfunction

  task automatic exchange(Header h, bit [2:0] reason, bit permit, string what);
    send(h);
    drain();
    if (!h.done)
      return;
    if (h.verdict.reason != reason || h.verdict.permit != permit)
      fail($sformatf("%s: %s expected reason %0d permit %0d, actual %s", h.show(), what, reason, permit, h.verdict.show()));
  endtask

  task automatic test_tcp();
    Endpoint client;
    Endpoint server;
    Header h;
    Header syn;
    Header again;
    bit [11:0] first_index;
    start();
    program_slice(0, standard_policy());
    set_default(1, action(0, 0, 0, 0));
    set_register(0, 64'd63);
    set_register(1, {39'd0, 9'd10, 7'd0, 9'd40});
    drain();

    // Handshake, data, FIN from the initiator first, then reuse of the entry
    client = endpoint(32'h0A000010, 16'd40000);
    server = endpoint(32'hC0A80010, 16'd80);
    syn = tcp(0, client, server, TCP_SYN);
    exchange(syn, REASON_FLOW, 1, "SYN");
    first_index = syn.verdict.flow_index;
    if (!syn.verdict.new_flow)
      fail("the SYN did not open a flow");
    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK on the other group");
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
    exchange(tcp(1, server, client, TCP_ACK, 1500), REASON_FLOW, 1, "reply data");
    exchange(tcp(0, client, server, TCP_ACK, 900), REASON_FLOW, 1, "data");
    exchange(tcp(0, client, server, TCP_FIN | TCP_ACK), REASON_FLOW, 1, "FIN from the initiator");
    exchange(tcp(1, server, client, TCP_ACK), REASON_FLOW, 1, "ACK after FIN");
    exchange(tcp(1, server, client, TCP_FIN | TCP_ACK), REASON_FLOW, 1, "FIN from the responder");
    exchange(tcp(0, client, server, TCP_ACK), REASON_STATE, 0, "ACK after close");
    exchange(tcp(1, server, client, TCP_ACK), REASON_DEFAULT, 0, "reply after close");
    again = tcp(0, client, server, TCP_SYN);
    exchange(again, REASON_FLOW, 1, "SYN after close");
    if (!again.verdict.new_flow || again.verdict.flow_index != first_index)
      fail($sformatf("the closed entry at 0x%03h was not reused: %s", first_index, again.verdict.show()));

    // FIN from the responder first
    client = endpoint(32'h0A000011, 16'd40001);
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
    exchange(tcp(1, server, client, TCP_FIN | TCP_ACK), REASON_FLOW, 1, "FIN from the responder");
    exchange(tcp(1, server, client, TCP_FIN | TCP_ACK), REASON_FLOW, 1, "second FIN from the responder");
    exchange(tcp(0, client, server, TCP_FIN | TCP_ACK), REASON_FLOW, 1, "FIN from the initiator");
    exchange(tcp(0, client, server, TCP_ACK), REASON_STATE, 0, "ACK after close");

    // RST from either side, in several states
    client = endpoint(32'h0A000012, 16'd40002);
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
    exchange(tcp(1, server, client, TCP_RST | TCP_ACK), REASON_FLOW, 1, "RST from the responder");
    exchange(tcp(0, client, server, TCP_ACK), REASON_STATE, 0, "ACK after RST");
    client = endpoint(32'h0A000013, 16'd40003);
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
    exchange(tcp(0, client, server, TCP_RST), REASON_FLOW, 1, "RST from the initiator");
    exchange(tcp(1, server, client, TCP_ACK), REASON_DEFAULT, 0, "reply after RST");

    // Headers that may not open a flow
    client = endpoint(32'h0A000014, 16'd40004);
    exchange(tcp(0, client, server, TCP_ACK), REASON_STATE, 0, "bare ACK with no flow");
    exchange(tcp(0, client, server, TCP_SYN | TCP_ACK), REASON_STATE, 0, "SYN-ACK with no flow");
    exchange(tcp(0, client, server, TCP_RST), REASON_STATE, 0, "RST with no flow");
    exchange(tcp(0, client, server, TCP_FIN), REASON_STATE, 0, "FIN with no flow");
    exchange(tcp(0, client, server, TCP_SYN | TCP_FIN), REASON_STATE, 0, "SYN-FIN with no flow");
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN after the refused ones");

    // Short and long timeouts: 64-cycle ticks, 10 and 40 ticks
    client = endpoint(32'h0A000015, 16'd40005);
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
    h = tcp(0, endpoint(32'h0A000016, 16'd40006), server, TCP_SYN);
    exchange(h, REASON_FLOW, 1, "SYN left half open");
    h = tcp(0, endpoint(32'h0A000019, 16'd40009), server, TCP_SYN);
    exchange(h, REASON_FLOW, 1, "SYN answered but not completed");
    if (h.done && h.verdict.flow_index[11])
      fail($sformatf("the flow left in SYN_RCVD went to the stash (0x%03h), not to a way", h.verdict.flow_index));
    exchange(tcp(1, server, endpoint(32'h0A000019, 16'd40009), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK left unanswered");
    send(udp(0, endpoint(32'h0A000017, 16'd40007), endpoint(32'hC0A80010, 16'd53)));
    send(udp(0, endpoint(32'h0A000018, 16'd40008), endpoint(32'hC0A80010, 16'd53)));
    drain();
    send(udp(1, endpoint(32'hC0A80010, 16'd53), endpoint(32'h0A000018, 16'd40008)));
    drain();
    wait_cycles(64 * 14);
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "established flow after the short timeout");
    exchange(tcp(0, endpoint(32'h0A000016, 16'd40006), server, TCP_ACK), REASON_STATE, 0, "half-open flow after the short timeout");
    exchange(tcp(0, endpoint(32'h0A000019, 16'd40009), server, TCP_ACK), REASON_STATE, 0,
             "ACK to a SYN-ACK after the short timeout");
    send(udp(1, endpoint(32'hC0A80010, 16'd53), endpoint(32'h0A000017, 16'd40007)));
    send(udp(1, endpoint(32'hC0A80010, 16'd53), endpoint(32'h0A000018, 16'd40008)));
    drain();
    wait_cycles(64 * 44);
    exchange(tcp(0, client, server, TCP_ACK), REASON_STATE, 0, "established flow after the long timeout");

    // The whole life of a flow with the TCP header at every offset that
    // tags and IPv4 options allow below byte 64
    for (int tags = 0; tags <= 2; tags++)
      for (int ihl = 5; 14 + 4 * tags + 4 * ihl + 13 < 64; ihl++) begin
        client = endpoint(32'h0A000200 + 16 * tags + ihl, 16'(42000 + 16 * tags + ihl));
        exchange(tcp_at(0, client, server, TCP_SYN, tags, ihl), REASON_FLOW, 1, "SYN at an offset");
        exchange(tcp_at(1, server, client, TCP_SYN | TCP_ACK, tags, ihl), REASON_FLOW, 1, "SYN-ACK at an offset");
        exchange(tcp_at(0, client, server, TCP_ACK, tags, ihl), REASON_FLOW, 1, "ACK at an offset");
        exchange(tcp_at(0, client, server, TCP_FIN | TCP_ACK, tags, ihl), REASON_FLOW, 1, "FIN at an offset");
        exchange(tcp_at(1, server, client, TCP_FIN | TCP_ACK, tags, ihl), REASON_FLOW, 1, "FIN back at an offset");
        exchange(tcp_at(0, client, server, TCP_ACK, tags, ihl), REASON_STATE, 0, "ACK after close at an offset");
        exchange(tcp_at(0, client, server, TCP_SYN, tags, ihl), REASON_FLOW, 1, "SYN again at an offset");
        exchange(tcp_at(1, server, client, TCP_RST, tags, ihl), REASON_FLOW, 1, "RST at an offset");
        exchange(tcp_at(1, server, client, TCP_ACK, tags, ihl), REASON_DEFAULT, 0, "reply after RST at an offset");
      end

    // Back to back on two groups, in either order, and many flows at once
    for (int i = 0; i < 24; i++) begin
      client = endpoint(32'h0A000100 + i, 16'(41000 + i));
      send(tcp(0, client, server, TCP_SYN));
      send(tcp(1, server, client, TCP_SYN | TCP_ACK));
      send(tcp(0, client, server, TCP_ACK));
      send(tcp(1, server, client, TCP_ACK));
      send(tcp(random.range(0, 1) == 0 ? 0 : 1, i % 2 ? client : server, i % 2 ? server : client, i % 3 ? TCP_FIN : TCP_RST));
    end
    drain();
    for (int i = 0; i < 300; i++) begin
      client = endpoint(32'h0A000100 + random.range(0, 40), 16'(41000 + random.range(0, 40)));
      if (random.chance(50))
        send(tcp(0, client, server, 8'(random.range(0, 31))));
      else
        send(tcp(1, server, client, 8'(random.range(0, 31))));
    end
    drain();
    tcp_half_open_boundary();
    tcp_half_open_forwarded();
  endtask

  // A reset, then the tick and timeouts, and group 0 tracking every flow
  task automatic tcp_restart(int tick, int short_ticks, int long_ticks);
    start();
    set_register(0, 64'(tick));
    set_register(1, {39'd0, 9'(short_ticks), 7'd0, 9'(long_ticks)});
    set_default(0, action(1, 1, 0, 1));
    drain();
  endtask

  // HALF-OPEN BOUNDARY
  // With a tick of two cycles the flow time counts slots, so an ACK sees an
  // age of half its verdict's distance from the SYN-ACK's. The ACK is sent
  // at seven offsets around the short timeout, which must give it one tick
  // before the timeout and exactly at it.
  task automatic tcp_half_open_boundary();
    localparam int SHORT = 24;
    Endpoint client;
    Endpoint server;
    Header answer;
    Header ack;
    int latency;
    int distance;
    int age;
    int early;
    int at;
    tcp_restart(1, SHORT, 200);
    server = endpoint(32'hC0A80020, 16'd80);
    early = 0;
    at = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      client = endpoint(32'h0A000300 + 32'(offset + 3), 16'(43000 + offset + 3));
      exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
      answer = tcp(1, server, client, TCP_SYN | TCP_ACK);
      exchange(answer, REASON_FLOW, 1, "SYN-ACK");
      ack = tcp(0, client, server, TCP_ACK);
      ack.note = "ACK near the short timeout";
      latency = int'(answer.verdict.cycle - answer.first_cycle);
      ack.not_before = answer.verdict.cycle + 2 * (SHORT + offset) - latency;
      send(ack);
      drain();
      if (!answer.done || !ack.done)
        continue;
      distance = int'(ack.verdict.cycle - answer.verdict.cycle);
      age = distance / 2;
      if (distance % 2 != 0)
        fail($sformatf("verdicts %0d cycles apart, not a whole number of slots", distance));
      else if (age < SHORT && !ack.verdict.flow_hit)
        fail($sformatf("%s: the flow in SYN_RCVD was lost at age %0d, below the short timeout: %s", ack.show(), age,
                       ack.verdict.show()));
      else if (age >= SHORT && (ack.verdict.flow_hit || ack.verdict.reason != REASON_STATE))
        fail($sformatf("%s: the flow in SYN_RCVD was still live at age %0d, past the short timeout: %s", ack.show(), age,
                       ack.verdict.show()));
      early += age == SHORT - 1;
      at += age == SHORT;
      send(tcp(1, server, client, TCP_RST));
      drain();
    end
    $display("half-open boundary: %0d ACKs one tick before the short timeout, %0d at it", early, at);
    if (early == 0 || at == 0)
      fail("the ACKs did not reach both ages next to the short timeout");

    // An established flow outlives the short timeout
    client = endpoint(32'h0A000310, 16'd43010);
    exchange(tcp(0, client, server, TCP_SYN), REASON_FLOW, 1, "SYN");
    exchange(tcp(1, server, client, TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "ACK");
    wait_cycles(2 * (SHORT + 8));
    exchange(tcp(0, client, server, TCP_ACK), REASON_FLOW, 1, "established flow past the short timeout");
    send(tcp(1, server, client, TCP_RST));
    drain();
  endtask

  // HALF-OPEN IN THE FORWARDED WRITES
  // A tick of four cycles and a short timeout of one tick. A SYN-ACK that
  // finds the SYN's entry came in the same tick, so the initiator's ACK in
  // any later slot finds the entry past the short timeout. One slot later
  // the way reads it from the newer write, two slots later from the older
  // write, and later from the memory row. Established flows on the same rows
  // push the SYN into each way in turn.
  task automatic tcp_half_open_forwarded();
    key_t base;
    key_t filler[$];
    key_t key;
    Header h[3];
    longint t;
    int distance;
    int seen[WAYS][2];
    tcp_restart(3, 20, 400);
    for (int g = 1; g < 3; g++)
      set_default(g, action(1, 1, 0, g + 1));
    drain();
    base = keys.base_key(random, 8'd6);
    foreach (seen[w, d])
      seen[w][d] = 0;
    for (int w = 0; w < WAYS; w++) begin
      foreach (filler[i])
        send(tcp(0, client_of(filler[i]), server_of(filler[i]), TCP_ACK));
      if (w > 0) begin
        filler.push_back(keys.alike(base, random));
        key = filler[w - 1];
        exchange(tcp(0, client_of(key), server_of(key), TCP_SYN), REASON_FLOW, 1, "SYN of a flow that holds a row");
        exchange(tcp(1, server_of(key), client_of(key), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK");
        exchange(tcp(0, client_of(key), server_of(key), TCP_ACK), REASON_FLOW, 1, "ACK");
      end
      set_register(1, {39'd0, 9'd1, 7'd0, 9'd400});
      drain();
      for (int phase = 0; phase < 4; phase++)
        for (int later = 0; later < 2; later++) begin
          key = keys.alike(base, random);
          t = cycle + 8;
          t += (phase - t) & 3;
          h[0] = tcp(0, client_of(key), server_of(key), TCP_SYN);
          h[1] = tcp(1, server_of(key), client_of(key), TCP_SYN | TCP_ACK);
          h[2] = tcp(2, client_of(key), server_of(key), TCP_ACK);
          h[0].not_before = t;
          h[1].not_before = t + 1;
          h[2].not_before = t + (later ? 5 : 2);
          for (int i = 0; i < 3; i++) begin
            h[i].note = $sformatf("handshake in adjacent slots, way %0d", w);
            send(h[i]);
          end
          drain();
          send(tcp(1, server_of(key), client_of(key), TCP_RST));
          drain();
          if (!h[0].done || !h[1].done || !h[2].done || !h[1].verdict.flow_hit)
            continue;
          if (h[0].verdict.flow_index != {1'b0, 2'(w), 9'(model.hash.row(base, w))})
            fail($sformatf("the SYN went to 0x%03h, not to way %0d", h[0].verdict.flow_index, w));
          if (h[2].verdict.flow_hit || h[2].verdict.reason != REASON_STATE)
            fail($sformatf("%s: the ACK found the flow live in SYN_RCVD a tick after the SYN-ACK: %s", h[2].show(),
                           h[2].verdict.show()));
          distance = int'(h[2].verdict.cycle - h[1].verdict.cycle);
          if (distance == 2 || distance == 4)
            seen[w][distance / 2 - 1]++;
        end
      set_register(1, {39'd0, 9'd20, 7'd0, 9'd400});
      drain();
    end
    foreach (filler[i])
      send(tcp(1, server_of(filler[i]), client_of(filler[i]), TCP_RST));
    drain();
    $display("half-open in the forwarded writes, ACKs one and two slots after the SYN-ACK by way: %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             seen[0][0], seen[0][1], seen[1][0], seen[1][1], seen[2][0], seen[2][1], seen[3][0], seen[3][1]);
    foreach (seen[w, d])
      if (seen[w][d] == 0)
        fail($sformatf("no ACK came %0d slots after a SYN-ACK that found its flow in way %0d", d + 1, w));
  endtask

  // BUCKETS

  task automatic test_bucket();
    Header cfg;
    Header after[3];
    int gap_seen[8];
    int len;
    Endpoint a;
    Endpoint b;
    start();
    for (int s = 1; s < 4; s++)
      set_default(s, action(1, 0, 20, s));
    drain();

    // A bucket write, then lookups on it in the next slots
    a = endpoint(32'h0A000001, 16'd1111);
    b = endpoint(32'hC0A80001, 16'd2222);
    len = 100;
    foreach (gap_seen[i])
      gap_seen[i] = 0;
    for (int round = 0; round < 48; round++) begin
      cfg = config_frame(0, {2'b10, 5'd0, 9'd20}, bucket_row(round % 3 == 0 ? 16 * len : (round % 3 == 1 ? 0 : 16 * len * 2),
                                                                  400, 0, bucket_now()));
      send(cfg);
      for (int g = 1; g < 4; g++) begin
        after[g - 1] = udp(g, a, b, len);
        after[g - 1].not_before = cycle + 1 + (round % 4) - g / 2;
        send(after[g - 1]);
      end
      drain();
      for (int i = 0; i < 3; i++)
        if (after[i].done && after[i].verdict.cycle > cfg.verdict.cycle && after[i].verdict.cycle - cfg.verdict.cycle < 8)
          gap_seen[after[i].verdict.cycle - cfg.verdict.cycle]++;
    end
    $display("lookups after a bucket write, by verdict distance 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
             gap_seen[1], gap_seen[2], gap_seen[3], gap_seen[4], gap_seen[5], gap_seen[6], gap_seen[7]);
    if (gap_seen[2] == 0 || gap_seen[4] == 0)
      fail("no lookup came in the first and second slots after a bucket write");
    replay_config_row_forward();

    // One bucket from groups 0 and 2 in alternate slots, all groups busy
    set_default(0, action(1, 0, 21, 0));
    set_default(1, action(1, 0, 22, 1));
    set_default(2, action(1, 0, 21, 2));
    set_default(3, action(1, 0, 22, 3));
    set_bucket(21, bucket_row(16 * 64 * 20, 40, 200, bucket_now()));
    set_bucket(22, bucket_row(16 * 64 * 10, 20, 900, bucket_now()));
    drain();
    for (int i = 0; i < 240; i++)
      for (int g = 0; g < 4; g++)
        send(udp(g, a, b, random.range(60, 200)));
    drain();

    // All four groups on one bucket
    for (int g = 0; g < 4; g++)
      set_default(g, action(1, 0, 23, g));
    set_bucket(23, bucket_row(16 * 1500, 60, 3000, bucket_now()));
    drain();
    for (int i = 0; i < 300; i++)
      for (int g = 0; g < 4; g++)
        send(udp(g, a, b, random.range(60, 400)));
    drain();

    // A bucket written as free, with no tokens, burst or rate, conforms to
    // every header. Written again as policed, with none, it conforms to none.
    for (int g = 0; g < 4; g++)
      set_default(g, action(1, 0, 24, g));
    set_bucket(24, bucket_row(0, 0, 0, bucket_now(), 1));
    drain();
    for (int i = 0; i < 20; i++)
      for (int g = 0; g < 4; g++)
        send(udp(g, a, b, 1500));
    drain();
    set_bucket(24, bucket_row(0, 0, 0, bucket_now()));
    drain();
    for (int g = 0; g < 4; g++)
      send(udp(g, a, b, 1500));
    drain();
    $display("exceed in the model so far: %0d, tick offsets left %0d", model.count_exceed, model.beta_count());
    if (model.count_exceed == 0)
      fail("no header exceeded its bucket");
  endtask

  // Model case model_config_row_forward: a flow on bucket 1, a config write
  // makes the bucket policed with one header's tokens, and the flow's next
  // two headers, in the next two slots, conform and then exceed.
  task automatic replay_config_row_forward();
    Header cfg;
    Header first;
    Header second;
    Header after[2];
    Endpoint client;
    Endpoint server;
    int adjacent;
    client = endpoint(32'h0A000F00, 16'd4000);
    server = endpoint(32'hC0A80F00, 16'd80);
    set_default(0, action(1, 1, 1, 0));
    send(tcp(0, client, server, TCP_SYN));
    drain();
    adjacent = 0;
    for (int round = 0; round < 24; round++) begin
      cfg = config_frame(0, {2'b10, 5'd0, 9'd1}, bucket_row(1024, 16, 0, 0));
      cfg.note = "model_config_row_forward";
      send(cfg);
      for (int g = 1; g < 3; g++) begin
        after[g - 1] = tcp(g, client, server, TCP_ACK, 64);
        after[g - 1].note = "model_config_row_forward";
        after[g - 1].not_before = cycle + 1 + (round % 6) - g;
        send(after[g - 1]);
      end
      drain();
      if (!after[0].done || !after[1].done)
        continue;
      first = after[0].verdict.cycle < after[1].verdict.cycle ? after[0] : after[1];
      second = first == after[0] ? after[1] : after[0];
      if (first.verdict.cycle > cfg.verdict.cycle) begin
        if (!first.verdict.flow_hit || first.verdict.exceed || !first.verdict.permit)
          fail($sformatf("model_config_row_forward: the first header after the bucket write did not conform: %s", first.verdict.show()));
        if (!second.verdict.exceed || second.verdict.permit)
          fail($sformatf("model_config_row_forward: the second header after the bucket write conformed: %s", second.verdict.show()));
        if (first.verdict.cycle - cfg.verdict.cycle == 2 && second.verdict.cycle - first.verdict.cycle == 2)
          adjacent++;
      end
    end
    $display("model_config_row_forward: %0d rounds with both lookups in the two slots after the write", adjacent);
    if (adjacent == 0)
      fail("model_config_row_forward: the two lookups never came in the two slots after the write");
    set_default(0, 0);
    drain();
  endtask

  // Model case model_two_deep_way_forward: K0 is inserted, K1 with the same
  // rows follows in the next slot, and K0 in the slot after must hit the
  // entry that the first header inserted. Earlier flows on the same rows
  // make K0 land in each way in turn, and the round ends with every flow reset.
  task automatic replay_two_deep_way_forward(key_t avoid);
    bit apart;
    key_t k0;
    key_t earlier[$];
    Header h[3];
    int way;
    int adjacent[WAYS];
    for (int g = 0; g < 3; g++)
      set_default(g, action(1, 1, 0, g + 1));
    drain();
    foreach (adjacent[w])
      adjacent[w] = 0;
    for (int round = 0; round < 16; round++) begin
      way = round / 4;
      // Rows apart from the stash family's, which must find its four rows free
      do begin
        k0 = keys.base_key(random, 8'd6);
        apart = 1;
        for (int w = 0; w < WAYS; w++)
          if (model.hash.row(k0, w) == model.hash.row(avoid, w))
            apart = 0;
      end while (!apart);
      earlier.delete();
      for (int w = 0; w < way; w++) begin
        earlier.push_back(keys.alike(k0, random));
        send(tcp(0, client_of(earlier[w]), server_of(earlier[w]), TCP_SYN));
        drain();
      end
      earlier.push_back(keys.alike(k0, random));
      h[0] = tcp(0, client_of(k0), server_of(k0), TCP_SYN);
      h[1] = tcp(1, client_of(earlier[way]), server_of(earlier[way]), TCP_SYN);
      h[2] = tcp(2, client_of(k0), server_of(k0), TCP_SYN);
      for (int i = 0; i < 3; i++) begin
        h[i].note = "model_two_deep_way_forward";
        h[i].not_before = cycle + 2 + (i == 0 ? 0 : (round % 4) - (i == 1 ? 1 : 0));
        send(h[i]);
      end
      drain();
      foreach (earlier[i])
        send(tcp(0, client_of(earlier[i]), server_of(earlier[i]), TCP_RST));
      send(tcp(0, client_of(k0), server_of(k0), TCP_RST));
      drain();
      if (!h[0].done || !h[1].done || !h[2].done)
        continue;
      // K1 may win the first slot, and K0 then goes one way further
      if (h[0].verdict.cycle < h[1].verdict.cycle && h[0].verdict.flow_index != {1'b0, 2'(way), 9'(model.hash.row(k0, way))})
        fail($sformatf("model_two_deep_way_forward: K0 went to 0x%03h, not way %0d", h[0].verdict.flow_index, way));
      if (h[2].verdict.cycle > h[0].verdict.cycle &&
          (!h[2].verdict.flow_hit || h[2].verdict.new_flow || h[2].verdict.flow_index != h[0].verdict.flow_index))
        fail($sformatf("model_two_deep_way_forward: K0 again did not hit the entry at 0x%03h: %s",
                       h[0].verdict.flow_index, h[2].verdict.show()));
      if (h[1].verdict.cycle - h[0].verdict.cycle == 2 && h[2].verdict.cycle - h[1].verdict.cycle == 2)
        adjacent[way]++;
    end
    $display("model_two_deep_way_forward: rounds with K0, K1, K0 in three slots in a row, by K0's way: %0d %0d %0d %0d",
             adjacent[0], adjacent[1], adjacent[2], adjacent[3]);
    foreach (adjacent[w])
      if (adjacent[w] == 0)
        fail($sformatf("model_two_deep_way_forward: K0, K1 and K0 never came in three slots in a row with K0 in way %0d", w));
  endtask

  // FLOOD

  task automatic test_flood();
    Endpoint server;
    Endpoint client;
    Header legit;
    Header h;
    Header flood[$];
    key_t base;
    key_t key;
    int inserted;
    int refused_exceed;
    start();
    set_register(0, 64'd31);
    set_register(1, {39'd0, 9'd16, 7'd0, 9'd64});
    set_register(4, {40'd0, 8'd4, 16'd64});
    set_default(0, action(1, 1, 0, 3));
    set_default(2, action(1, 1, 30, 1));
    set_default(3, action(1, 1, 31, 2));
    set_bucket(30, bucket_row(16 * 64 * 6, 6, 4, bucket_now()));
    set_bucket(31, bucket_row(16 * 400 * 10, 300, 0, bucket_now()));
    drain();

    // SYN flood on group 2, random source ports, with a legitimate flow in the middle
    server = endpoint(32'hC0A80033, 16'd80);
    count_stalls = 0;
    for (int i = 0; i < 600; i++) begin
      client = endpoint(32'h0A000000 | 32'(random.range(0, 65535)), 16'(random.range(1024, 65535)));
      h = tcp(2, client, server, TCP_SYN);
      send(h);
      flood.push_back(h);
      if (i == 300) begin
        legit = tcp(0, endpoint(32'h0A0A0A0A, 16'd33333), server, TCP_SYN);
        legit.note = "legitimate";
        send(legit);
      end
      throttle(2, 4);
    end
    drain();
    if (!legit.done || !legit.verdict.new_flow)
      fail("the legitimate flow started during the flood was not tracked");
    inserted = 0;
    refused_exceed = 0;
    foreach (flood[i])
      if (flood[i].done) begin
        if (flood[i].verdict.new_flow)
          inserted++;
        if (flood[i].verdict.reason == REASON_UNTRACKED && flood[i].verdict.exceed)
          refused_exceed++;
      end
    $display("flood: %0d of %0d SYNs inserted, %0d refused and over the bucket", inserted, flood.size(), refused_exceed);
    if (refused_exceed == 0)
      fail("no SYN refused by admission was policed over its bucket");
    if (inserted > 4 + (flood[flood.size() - 1].verdict.cycle - flood[0].verdict.cycle) / 64 + 2)
      fail($sformatf("admission let %0d flood flows in", inserted));

    // The flood's entries are gone after the short timeout
    wait_cycles(32 * 20);
    foreach (flood[i])
      if (flood[i].done && flood[i].verdict.new_flow) begin
        h = tcp(2, endpoint(flood[i].src_addr, flood[i].src_port), server, TCP_ACK);
        send(h);
        drain();
        if (h.verdict.reason != REASON_STATE)
          fail($sformatf("flood flow %026h is still tracked after the short timeout", flood[i].key));
      end

    // A full stash refuses, and the refused headers still drain the bucket
    base = keys.base_key(random, 8'd17);
    for (int i = 0; i < 24; i++) begin
      key = i == 0 ? base : keys.alike(base, random);
      h = udp(3, client_of(key), server_of(key), 400);
      send(h);
      flood.push_back(h);
    end
    drain();
    refused_exceed = 0;
    for (int i = flood.size() - 24; i < flood.size(); i++)
      if (flood[i].done && flood[i].verdict.reason == REASON_UNTRACKED && flood[i].verdict.exceed)
        refused_exceed++;
    if (refused_exceed == 0)
      fail("no header refused by a full stash was policed over its bucket");
  endtask

  // REPLIES

  task automatic test_reply();
    Endpoint clients[$];
    Endpoint server;
    Header replies[$];
    Header h;
    int flood_exceed;
    start();
    set_default(0, action(1, 1, 40, 2));
    set_default(1, action(1, 0, 41, 7));
    set_default(2, action(1, 0, 41, 7));
    set_bucket(40, bucket_row(4000 * 256, 4000, 60000, bucket_now()));
    set_bucket(41, bucket_row(16 * 64 * 4, 4, 2, bucket_now()));
    drain();
    server = endpoint(32'hC0A80044, 16'd80);
    for (int i = 0; i < 16; i++) begin
      clients.push_back(endpoint(32'h0A000040 + i, 16'(50000 + i)));
      send(tcp(0, clients[i], server, TCP_SYN));
    end
    drain();
    count_stalls = 0;
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 16; i++) begin
        h = tcp(1, server, clients[i], round == 0 ? TCP_SYN | TCP_ACK : TCP_ACK, 200);
        h.note = "reply";
        send(h);
        replies.push_back(h);
        if (round > 0 && i % 4 == 0)
          send(tcp(0, clients[i], server, TCP_ACK, 64));
        send(udp(2, endpoint(32'h0B000000 | 32'(random.range(0, 65535)), 16'(random.range(1024, 65535))), server, 200));
      end
      throttle(1, 6);
    end
    drain();
    foreach (replies[i]) begin
      h = replies[i];
      if (h.done && (h.verdict.reason != REASON_FLOW || !h.verdict.permit || h.verdict.exceed))
        fail($sformatf("%s: a reply was not passed on its flow's bucket: %s", h.show(), h.verdict.show()));
    end
    flood_exceed = model.count_exceed;
    $display("replies %0d, headers over a bucket %0d", replies.size(), flood_exceed);
    if (flood_exceed == 0)
      fail("the catch-all flood never exceeded its bucket");
  endtask

  // AGING

  task automatic test_aging();
    key_t key;
    key_t used[key_t];
    Header h;
    Header late[$];
    longint fill_end;
    int missing;
    int g;
    start();
    set_register(0, 64'd63);
    set_register(1, {39'd0, 9'd90, 7'd0, 9'd200});
    for (int s = 0; s < 4; s++)
      set_default(s, action(1, 1, 0, s));
    drain();

    // Every row of every way, then the stash, then refusals
    count_stalls = 0;
    for (int w = 0; w < WAYS; w++) begin
      for (int r = 0; r < ROWS; r++) begin
        do
          key = keys.in_row(keys.base_key(random, 8'd17), w, r);
        while (used.exists(key));
        used[key] = 1;
        h = udp((r + w) % 4, client_of(key), server_of(key));
        h.note = $sformatf("fill way %0d row %0d", w, r);
        send(h);
        late.push_back(h);
        if (r % 64 == 63)
          throttle((r + w) % 4, 8);
      end
      // Every row of this way must be taken before keys for the next way go out
      drain();
    end
    for (int i = 0; i < 12; i++) begin
      key = keys.base_key(random, 8'd17);
      h = udp(i % 4, client_of(key), server_of(key));
      h.note = "past a full table";
      send(h);
      drain();
    end
    fill_end = cycle;
    missing = 0;
    foreach (late[i])
      if (late[i].done && late[i].verdict.flow_index != {1'b0, 2'(i / ROWS), 9'(i % ROWS)})
        missing++;
    if (missing > 0)
      fail($sformatf("%0d fill flows did not land in their chosen row", missing));
    $display("table filled at cycle %0d, stash inserts %0d, untracked %0d", fill_end, model.count_stash_inserts, model.count_untracked);
    if (model.count_stash_inserts != 8 || model.count_untracked != 4)
      fail("the full table did not fill the stash and then refuse");

    // Past the short timeout, new flows at 10% load are tracked at once
    wait_cycles(64 * 93);
    late.delete();
    for (int i = 0; i < 150; i++) begin
      key = keys.base_key(random, random.chance(50) ? 8'd6 : 8'd17);
      g = i % 4;
      h = key[7:0] == 8'd6 ? tcp(g, client_of(key), server_of(key), TCP_SYN) : udp(g, client_of(key), server_of(key));
      send(h);
      late.push_back(h);
      wait_cycles(20);
    end
    drain();
    foreach (late[i])
      if (late[i].done && !late[i].verdict.new_flow)
        fail($sformatf("%s: a new flow at 10%% load was not tracked: %s", late[i].show(), late[i].verdict.show()));
    aging_bucket_wrap();
    aging_sweep_wrap();
    aging_insert_view();
  endtask

  // A flow left in SYN_RCVD past the short timeout no longer holds its row,
  // so a new key that shares the row in way 0 takes that row, not way 1
  task automatic aging_insert_view();
    localparam int SHORT = 16;
    int rows[$];
    key_t held;
    key_t key;
    Header h;
    start();
    set_register(0, 64'd3);
    set_register(1, {39'd0, 9'(SHORT), 7'd0, 9'd200});
    set_default(0, action(1, 1, 0, 1));
    set_default(1, action(1, 1, 0, 2));
    drain();
    rows.push_back(0);
    rows.push_back(511);
    for (int i = 0; i < 4; i++)
      rows.push_back(random.range(1, 510));
    foreach (rows[i]) begin
      held = keys.in_row(keys.base_key(random, 8'd6), 0, rows[i]);
      h = tcp(0, client_of(held), server_of(held), TCP_SYN);
      h.note = $sformatf("held in way 0 row %0d", rows[i]);
      send(h);
      drain();
      if (h.done && h.verdict.flow_index != {1'b0, 2'd0, 9'(rows[i])})
        fail($sformatf("%s: the first flow on an empty table went to 0x%03h", h.show(), h.verdict.flow_index));
      exchange(tcp(1, server_of(held), client_of(held), TCP_SYN | TCP_ACK), REASON_FLOW, 1, "SYN-ACK left unanswered");
      wait_cycles(4 * (SHORT + 3));
      do
        key = keys.in_row(keys.base_key(random, 8'd6), 0, rows[i]);
      while (key == held);
      h = tcp(0, client_of(key), server_of(key), TCP_SYN);
      h.note = $sformatf("new flow on a half-open way 0 row %0d", rows[i]);
      send(h);
      drain();
      if (h.done && h.verdict.flow_index != {1'b0, 2'd0, 9'(rows[i])})
        fail($sformatf("%s: the new flow went to 0x%03h, not to the half-open flow's row in way 0: %s", h.show(),
                       h.verdict.flow_index, h.verdict.show()));
      exchange(tcp(0, client_of(held), server_of(held), TCP_ACK), REASON_STATE, 0, "ACK to the replaced half-open flow");
      send(tcp(1, server_of(key), client_of(key), TCP_RST));
      drain();
    end
  endtask

  // With free slots the sweep deletes an idle flow in any row before its age
  // wraps at 1,024 ticks, so the same key opens a new flow after the wrap.
  // Each key is sent again 1,029 ticks after it was inserted.
  task automatic aging_sweep_wrap();
    int rows[$];
    key_t key;
    Header first[$];
    Header again[$];
    Header h;
    start();
    set_register(0, 64'd3);
    set_register(1, {39'd0, 9'd10, 7'd0, 9'd20});
    set_default(0, action(1, 1, 0, 1));
    drain();
    rows.push_back(0);
    rows.push_back(511);
    for (int b = 0; b < 9; b++) begin
      rows.push_back(1 << b);
      rows.push_back(511 ^ (1 << b));
    end
    foreach (rows[i]) begin
      key = keys.in_row(keys.base_key(random, 8'd17), 0, rows[i]);
      h = udp(0, client_of(key), server_of(key));
      h.note = $sformatf("idle in way 0 row %0d", rows[i]);
      send(h);
      first.push_back(h);
    end
    drain();
    foreach (first[i]) begin
      h = udp(0, client_of(first[i].key), server_of(first[i].key));
      h.note = $sformatf("after the wrap, way 0 row %0d", rows[i]);
      h.not_before = first[i].first_cycle + 4 * 1029;
      send(h);
      again.push_back(h);
    end
    drain();
    foreach (again[i])
      if (again[i].done && !again[i].verdict.new_flow)
        fail($sformatf("%s: the flow idle since cycle %0d was not deleted by the sweep: %s", again[i].show(),
                       first[i].verdict.cycle, again[i].verdict.show()));
  endtask

  // An idle bucket keeps its refill over the 16,384-tick bucket time
  task automatic aging_bucket_wrap();
    Header h;
    int wrap_cycles;
    if (!$value$plusargs("wrap=%d", wrap_cycles))
      wrap_cycles = 0;
    if (wrap_cycles == 0) begin
      $display("bucket time wrap: not run (+wrap=CYCLES runs it; it needs 2,097,152 idle cycles)");
      return;
    end
    watchdog = cycle + wrap_cycles + 20000;
    set_default(1, action(1, 0, 50, 1));
    set_bucket(50, bucket_row(0, 8, 1, bucket_now()));
    drain();
    wait_cycles(wrap_cycles);
    h = udp(1, endpoint(32'h0A000001, 16'd1), endpoint(32'hC0A80001, 16'd2), 64);
    send(h);
    drain();
    if (h.verdict.exceed)
      fail("an idle bucket lost its refill over the bucket time wrap");
    else if (h.done)
      $display("bucket time wrap: %0d idle cycles, the header on the idle bucket conformed", wrap_cycles);
  endtask

  // STASH

  task automatic test_stash();
    key_t base;
    key_t family[$];
    key_t live[$];
    Header h;
    Header probes[$];
    key_t near;
    int near_hits;
    int table_count;
    int stash_count;
    bit [11:0] seen[$];
    bit [11:0] where[$];
    int closed;
    start();
    set_register(0, 64'd63);
    set_register(1, {39'd0, 9'd200, 7'd0, 9'd400});
    set_default(0, action(1, 1, 0, 1));
    set_default(1, action(1, 1, 0, 2));
    drain();
    base = keys.base_key(random, 8'd6);
    replay_two_deep_way_forward(base);
    set_default(2, 0);
    drain();

    // The replay leaves closed entries in other rows. A deletion anywhere
    // starts a failed chain again, so the sweep gets a full pass over the
    // 512 rows first, at worst one row every 4 cycles when it alternates
    // with relocation.
    wait_cycles(4 * 512);
    for (int i = 0; i < 14; i++) begin
      family.push_back(i == 0 ? base : keys.alike(base, random));
      for (int w = 0; w < WAYS; w++)
        if (model.hash.row(family[i], w) != model.hash.row(base, w))
          fail("a key from the null space does not share the rows");
    end

    // Four ways, eight stash slots, then untracked
    for (int i = 0; i < 14; i++) begin
      h = tcp(i % 2, client_of(family[i]), server_of(family[i]), TCP_SYN);
      send(h);
      drain();
      if (i < 4 && h.verdict.flow_index != {1'b0, 2'(i), 9'(model.hash.row(base, i))})
        fail($sformatf("flow %0d went to 0x%03h, not way %0d", i, h.verdict.flow_index, i));
      if (i >= 4 && i < 12 && h.verdict.flow_index != {1'b1, 8'd0, 3'(i - 4)})
        fail($sformatf("flow %0d went to 0x%03h, not stash slot %0d", i, h.verdict.flow_index, i - 4));
      if (i >= 12 && h.verdict.reason != REASON_UNTRACKED)
        fail($sformatf("flow %0d with a full stash: %s", i, h.verdict.show()));
      if (i < 12)
        live.push_back(family[i]);
    end

    // NEAR MISSES
    // Every key one bit away from a live flow's, in the addresses or ports,
    // must miss. A key compare that ignores part of its bits shows only here.
    // ACKs insert nothing, so the rounds below see the same table.
    wait_cycles(400);
    foreach (live[i])
      for (int b = 8; b < 104; b++) begin
        near = live[i] ^ (key_t'(1) << b);
        if (near inside {live})
          continue;
        h = tcp(b % 4, client_of(near), server_of(near), TCP_ACK);
        send(h);
        probes.push_back(h);
      end
    drain();
    near_hits = 0;
    foreach (probes[i])
      if (probes[i].done && probes[i].verdict.flow_hit)
        near_hits++;
    $display("near misses: %0d keys one bit from a live flow, %0d taken as hits", probes.size(), near_hits);
    if (near_hits != 0)
      fail($sformatf("%0d keys one bit from a live flow were taken as hits", near_hits));

    // Each round: after the chain has settled every flow is found in a place
    // of its own, the four rows are full, then two flows in rows are closed
    for (int round = 0; round < 4; round++) begin
      wait_cycles(400);
      seen.delete();
      where.delete();
      table_count = 0;
      stash_count = 0;
      foreach (live[i]) begin
        h = tcp(0, client_of(live[i]), server_of(live[i]), TCP_ACK);
        send(h);
        drain();
        where.push_back(h.verdict.flow_index);
        if (!h.verdict.flow_hit) begin
          fail($sformatf("flow %026h was lost: %s", live[i], h.verdict.show()));
          continue;
        end
        if (h.verdict.flow_index inside {seen})
          fail($sformatf("flow %026h is at 0x%03h, where another flow is", live[i], h.verdict.flow_index));
        seen.push_back(h.verdict.flow_index);
        if (h.verdict.flow_index[11])
          stash_count++;
        else
          table_count++;
      end
      $display("round %0d: %0d flows in the table, %0d in the stash", round, table_count, stash_count);
      if (table_count != (live.size() < 4 ? live.size() : 4))
        fail($sformatf("%0d flows in the table while %0d flows share its four rows", table_count, live.size()));
      if (round == 3)
        break;

      closed = 0;
      for (int i = live.size() - 1; i >= 0 && closed < 2; i--)
        if (!where[i][11]) begin
          send(tcp(1, server_of(live[i]), client_of(live[i]), TCP_RST));
          live.delete(i);
          closed++;
        end
      drain();
      // A lookup among the rows deletes the closed entries, which lets relocation start again
      send(tcp(0, client_of(family[13]), server_of(family[13]), TCP_ACK));
      drain();
    end

    foreach (live[i])
      send(tcp(1, server_of(live[i]), client_of(live[i]), TCP_RST));
    drain();
    send(tcp(0, client_of(family[13]), server_of(family[13]), TCP_ACK));
    drain();
    stash_chain_close(base);
    stash_long_timeout(base);
    stash_half_open();
  endtask

  // A TCP key whose four rows all differ from those of avoid
  function automatic key_t key_apart(key_t avoid);
    key_t key;
    bit apart;
    do begin
      key = keys.base_key(random, 8'd6);
      apart = 1;
      for (int w = 0; w < WAYS; w++)
        if (model.hash.row(key, w) == model.hash.row(avoid, w))
          apart = 0;
    end while (!apart);
    return key;
  endfunction

  // Five flows share four rows, so the fifth starts a chain of swaps through
  // stash slot 0. The four others are reset at once from the four groups,
  // after a delay that moves across the chain, so that one reset finds its
  // flow in the slot and the next lookup deletes it there. Every reset must
  // find its flow, and the fifth flow must be found afterwards. An
  // undisturbed chain after each round shows a swap count left behind.
  task automatic stash_chain_close(key_t avoid);
    key_t base;
    key_t members[5];
    Header fifth;
    Header close[4];
    Header h;
    longint t;
    int in_slot;
    base = key_apart(avoid);
    for (int i = 0; i < 5; i++)
      members[i] = i == 0 ? base : keys.alike(base, random);
    in_slot = 0;
    for (int delay = 0; delay < 32; delay += 2) begin
      for (int i = 0; i < 4; i++)
        send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_SYN));
      drain();
      t = cycle + 2;
      fifth = tcp(0, client_of(members[4]), server_of(members[4]), TCP_SYN);
      fifth.not_before = t;
      send(fifth);
      for (int g = 0; g < 4; g++) begin
        close[g] = tcp(g, server_of(members[g]), client_of(members[g]), TCP_RST);
        close[g].note = "reset during a chain";
        close[g].not_before = t + 8 + delay;
        send(close[g]);
      end
      drain();
      for (int g = 0; g < 4; g++)
        if (close[g].done) begin
          if (!close[g].verdict.flow_hit)
            fail($sformatf("flow %026h was lost during a chain: %s", members[g], close[g].verdict.show()));
          else if (close[g].verdict.flow_index[11])
            in_slot++;
        end
      h = tcp(0, client_of(members[4]), server_of(members[4]), TCP_ACK);
      h.note = "after resets during a chain";
      send(h);
      drain();
      if (h.done && !h.verdict.flow_hit)
        fail($sformatf("flow %026h was lost after resets during a chain: %s", members[4], h.verdict.show()));
      send(tcp(1, server_of(members[4]), client_of(members[4]), TCP_RST));
      drain();
      undisturbed_chain(members);
    end
    $display("resets during a chain that found their flow in the stash: %0d", in_slot);
    if (in_slot == 0)
      fail("no reset during a chain found its flow in the stash");
  endtask

  // An undisturbed chain starts from way 0 and fails after eight swaps, which
  // leaves each of the five flows in a place that the swap order gives
  task automatic undisturbed_chain(key_t members[5]);
    Header h;
    bit [11:0] place[5];
    bit [11:0] stash_place;
    int moving;
    int waiting;
    for (int i = 0; i < 5; i++) begin
      h = tcp(0, client_of(members[i]), server_of(members[i]), TCP_SYN);
      send(h);
      drain();
      place[i] = h.verdict.flow_index;
    end
    stash_place = place[4];
    if (!stash_place[11])
      fail($sformatf("the fifth flow on four full rows went to 0x%03h, not to the stash", stash_place));
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 5; i++)
        if (place[i] == {1'b0, 2'(n % 4), 9'(model.hash.row(members[0], n % 4))})
          moving = i;
      for (int i = 0; i < 5; i++)
        if (place[i] == stash_place)
          waiting = i;
      place[waiting] = place[moving];
      place[moving] = stash_place;
    end
    wait_cycles(200);
    for (int i = 0; i < 5; i++) begin
      h = tcp(0, client_of(members[i]), server_of(members[i]), TCP_ACK);
      h.note = "after an undisturbed chain";
      send(h);
      drain();
      if (h.done && h.verdict.flow_index != place[i])
        fail($sformatf("flow %0d of five is at 0x%03h after an undisturbed chain, not at 0x%03h", i, h.verdict.flow_index,
                       place[i]));
    end
    for (int i = 0; i < 5; i++)
      send(tcp(1, server_of(members[i]), client_of(members[i]), TCP_RST));
    drain();
  endtask

  // Established flows in the stash keep the long timeout, and a half-open
  // one there expires after the short timeout
  task automatic stash_long_timeout(key_t avoid);
    key_t base;
    key_t members[6];
    Header h;
    base = key_apart(avoid);
    for (int i = 0; i < 6; i++) begin
      members[i] = i == 0 ? base : keys.alike(base, random);
      send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_SYN));
      drain();
    end
    wait_cycles(200);
    for (int i = 0; i < 5; i++)
      send(tcp(1, server_of(members[i]), client_of(members[i]), TCP_SYN | TCP_ACK));
    drain();
    for (int i = 0; i < 5; i++)
      send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_ACK));
    drain();
    wait_cycles(64 * (model.short_timeout + 4));
    for (int i = 0; i < 6; i++) begin
      h = tcp(0, client_of(members[i]), server_of(members[i]), TCP_ACK);
      h.note = i < 5 ? "established, after the short timeout" : "half open, after the short timeout";
      send(h);
      drain();
      if (h.done && h.verdict.flow_hit != (i < 5))
        fail($sformatf("flow %0d of six on four rows after the short timeout: %s", i, h.verdict.show()));
    end
  endtask

  // Twelve flows on four rows fill the ways and every stash slot. In each
  // round one place keeps its flow in SYN_RCVD and the eleven others are
  // established, and the short timeout is then written below that flow's
  // age. Its initiator's ACK must find it gone. Nothing else expires, so
  // no deletion frees the relocation chain, and only the select of the
  // place that holds the flow can end it.
  task automatic stash_half_open();
    key_t base;
    key_t members[12];
    bit [11:0] places[12];
    bit [11:0] expected[$];
    int target;
    Header h;
    Header answers[12];
    start();
    set_register(0, 64'd3);
    set_default(0, action(1, 1, 0, 1));
    set_default(1, action(1, 1, 0, 2));
    drain();
    base = keys.base_key(random, 8'd6);
    for (int w = 0; w < WAYS; w++)
      expected.push_back({1'b0, 2'(w), 9'(model.hash.row(base, w))});
    for (int s = 0; s < SLOTS; s++)
      expected.push_back({1'b1, 8'd0, 3'(s)});
    for (int round = 0; round < 12; round++) begin
      set_register(1, {39'd0, 9'd300, 7'd0, 9'd300});
      for (int i = 0; i < 12; i++) begin
        members[i] = keys.alike(base, random);
        send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_SYN));
      end
      drain();
      // The relocation chain ends before the flows are shown
      wait_cycles(200);
      for (int i = 0; i < 12; i++) begin
        answers[i] = tcp(1, server_of(members[i]), client_of(members[i]), TCP_SYN | TCP_ACK);
        answers[i].note = "SYN-ACK in a full table";
        send(answers[i]);
      end
      drain();
      target = -1;
      for (int i = 0; i < 12; i++) begin
        places[i] = answers[i].verdict.flow_index;
        if (!answers[i].done || !answers[i].verdict.flow_hit)
          fail($sformatf("flow %0d of twelve on four rows was lost before its SYN-ACK: %s", i, answers[i].verdict.show()));
        else if (!(places[i] inside {expected}))
          fail($sformatf("flow %0d of twelve is at 0x%03h, outside its rows and the stash", i, places[i]));
        else if (places[i] == expected[round])
          target = i;
      end
      if (target < 0) begin
        fail($sformatf("no flow of twelve on four rows is at 0x%03h", expected[round]));
        continue;
      end
      for (int i = 0; i < 12; i++)
        if (i != target)
          send(tcp(0, client_of(members[i]), server_of(members[i]), TCP_ACK));
      drain();
      wait_cycles(4 * 10);
      set_register(1, {39'd0, 9'd6, 7'd0, 9'd300});
      h = tcp(0, client_of(members[target]), server_of(members[target]), TCP_ACK);
      h.note = $sformatf("ACK in SYN_RCVD at 0x%03h past the short timeout", places[target]);
      send(h);
      drain();
      if (h.done && (h.verdict.flow_hit || h.verdict.reason != REASON_STATE))
        fail($sformatf("%s: the flow left in SYN_RCVD was live past the short timeout: %s", h.show(), h.verdict.show()));
      for (int i = 0; i < 12; i++)
        send(tcp(1, server_of(members[i]), client_of(members[i]), TCP_RST));
      drain();
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    int per_group;
    key_t recent[4][$];
    key_t key;
    Header h;
    int choice;
    int tracked_new;
    int tried_new;
    start();
    program_slice(0, standard_policy());
    for (int s = 1; s < 4; s++)
      set_default(s, action(1, 1, s == 2 ? B_PLAIN : 0, s));
    set_register(0, 64'd127);
    set_register(1, {39'd0, 9'd3, 7'd0, 9'd8});
    set_bucket(B_WEB, bucket_row(16 * 1500 * 40, 2000, 30000, bucket_now()));
    set_bucket(B_SERVICE, bucket_row(16 * 600 * 10, 60, 3000, bucket_now()));
    set_bucket(B_PLAIN, bucket_row(16 * 900 * 10, 60, 5000, bucket_now()));
    set_bucket(B_CATCH, bucket_row(16 * 300 * 10, 40, 2000, bucket_now()));
    drain();
    if (!$value$plusargs("headers=%d", per_group))
      per_group = 8100;
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < 16; i++) begin
        key = keys.base_key(random, 8'd17);
        recent[g].push_back(key);
      end
    measured = 0;
    count_stalls = 0;
    for (int i = 0; i < per_group; i++) begin
      if (i == 40) begin
        measure = 1;
        count_stalls = 1;
        for (int g = 0; g < 4; g++)
          stall_cycles[g] = 0;
      end
      for (int g = 0; g < 4; g++) begin
        choice = random.range(0, 99);
        if (choice < 55) begin
          key = keys.base_key(random, random.chance(50) ? 8'd6 : 8'd17);
          key[23:8] = g == 0 ? (random.chance(50) ? 16'd80 : 16'(random.range(81, 1023))) : key[23:8];
          recent[g].push_back(key);
          if (recent[g].size() > 64)
            void'(recent[g].pop_front());
          h = key[7:0] == 8'd6 ? tcp(g, client_of(key), server_of(key), TCP_SYN, random.range(60, 1518))
                               : udp(g, client_of(key), server_of(key), random.range(60, 1518));
        end else if (choice < 85) begin
          key = recent[g][random.range(0, recent[g].size() - 1)];
          if (key[7:0] == 8'd6)
            h = random.chance(50) ? tcp(g, server_of(key), client_of(key), random.chance(70) ? TCP_SYN | TCP_ACK : TCP_ACK, random.range(60, 1518))
                                  : tcp(g, client_of(key), server_of(key), random.chance(90) ? TCP_ACK : TCP_FIN | TCP_ACK, random.range(60, 1518));
          else
            h = random.chance(50) ? udp(g, server_of(key), client_of(key), random.range(60, 1518))
                                  : udp(g, client_of(key), server_of(key), random.range(60, 1518));
        end else begin
          h = random_frame(g, 1);
          if (h.bytes[12] == 8'h88 && h.bytes[13] == 8'hB5)
            h = plain(g, 16'h0806, random.range(60, 1518));
        end
        send(h);
      end
      for (int g = 0; g < 4; g++)
        throttle(g, 3);
    end
    count_stalls = 0;
    measure = 0;
    drain();
    if (measured > 1)
      $display("FIGURE cycles_per_lookup %.3f", real'(last_verdict - first_verdict) / real'(measured - 1));
    $display("workload: %0d verdicts, %0d flows inserted (%.1f times the table), %0d untracked, %0d exceed, %0d stash inserts",
             measured, model.count_inserts, real'(model.count_inserts) / 2056.0, model.count_untracked,
             model.count_exceed, model.count_stash_inserts);
    $display("FIGURE tracked_fraction %.4f", real'(model.count_inserts) / real'(model.count_inserts + model.count_untracked));
    for (int g = 0; g < 4; g++)
      if (stall_cycles[g] > 0)
        fail($sformatf("group %0d waited %0d cycles for a credit at one header every 8 cycles", g, stall_cycles[g]));
  endtask

  // MAIN

  initial begin
    longint seed;
    errors = 0;
    cycle = 0;
    header_count = 0;
    verdicts = 0;
    latency_max = 0;
    latency_on = 0;
    credit_check = 0;
    measure = 0;
    count_stalls = 0;
    reset_acted = 0;
    test_mode = 0;
    for (int g = 0; g < 4; g++) begin
      hdr_valid[g] = 0;
      hdr_first[g] = 0;
      hdr_data[g] = 0;
      hdr_len[g] = 0;
      hdr_port[g] = 0;
      junk[g] = 0;
      before_credit[g] = 1;
      stall_cycles[g] = 0;
      current[g] = null;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random = new(seed);
    model = new;
    keys = new;
    watchdog = 150000;
    $display("test %s, seed %0d, K %0d", test_name, seed, K);
    case (test_name)
      "init": test_init();
      "latency": test_latency();
      "reset": test_reset();
      "reset_edges": test_reset_edges();
      "config": test_config();
      "tcp": test_tcp();
      "bucket": test_bucket();
      "flood": test_flood();
      "reply": test_reply();
      "aging": test_aging();
      "stash": test_stash();
      "workload": test_workload();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain();
    $display("%0d verdicts checked in %0d cycles: %0d hits, %0d inserts, %0d untracked, %0d state drops, %0d exceed",
             verdicts, cycle, model.count_hits, model.count_inserts, model.count_untracked, model.count_state, model.count_exceed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
