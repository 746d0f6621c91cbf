package fw_model_pkg;

  import fw_pkg::*;

  typedef logic [103:0] key_t;

  localparam int WAYS = 4;
  localparam int ROWS = 512;
  localparam int SLOTS = 8;
  localparam int PLACES = WAYS * ROWS + SLOTS;
  localparam int BUCKETS = 512;

  // Bucket ticks are counted from a reset origin that the bench sees only to
  // within a few cycles, so every bucket keeps one state per candidate offset
  // and a verdict that one tick's refill decides removes the offsets that
  // disagree with it.
  localparam int BETA_SPAN = 49;
  localparam int BETA_LOW = -24;

  // CANDIDATE-ROW HASH

  typedef logic [103:0] mask_t;

  function automatic mask_t hash_mask(int way, int bit_index);
    logic [63:0] x;
    logic [63:0] low;
    x = 64'h9E3779B97F4A7C15 + 64'(way);
    for (int j = 0; j <= bit_index; j++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      low = x;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
    end
    return {x[39:0], low};
  endfunction

  class HashTable;
    mask_t masks[WAYS][9];

    function new();
      for (int w = 0; w < WAYS; w++)
        for (int j = 0; j < 9; j++)
          masks[w][j] = hash_mask(w, j);
    endfunction

    function int row(key_t key, int way);
      logic [8:0] r;
      for (int j = 0; j < 9; j++)
        r[j] = ^(key & masks[way][j]);
      return int'(r);
    endfunction
  endclass

  // HEADER AND VERDICT

  class Verdict;
    bit permit;
    bit [2:0] reason;
    bit [2:0] traffic_class;
    bit [6:0] rule;
    bit rule_hit;
    bit flow_hit;
    bit new_flow;
    bit [11:0] flow_index;
    bit exceed;
    bit [7:0] seq;
    longint cycle;

    function string show();
      return $sformatf("permit=%0d reason=%0d class=%0d rule=%0d rule_hit=%0d flow_hit=%0d new_flow=%0d flow_index=0x%03h exceed=%0d seq=%0d",
                       permit, reason, traffic_class, rule, rule_hit, flow_hit, new_flow, flow_index, exceed, seq);
    endfunction
  endclass

  class Header;
    byte unsigned bytes[64];
    int len;
    int port;
    int group;
    int number;
    string note;

    bit [1:0] kind;
    key_t key;
    bit swapped;
    bit [3:0] flags;
    bit l4;
    bit [31:0] src_addr;
    bit [31:0] dst_addr;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    bit [7:0] protocol;
    bit [15:0] cfg_addr;
    bit [63:0] cfg_data;

    int gap[8];                       // idle cycles before each beat
    longint not_before;               // earliest cycle for beat 0
    longint first_cycle;
    longint last_cycle;
    bit sent;
    bit done;
    Verdict verdict;

    function new();
      foreach (bytes[i]) bytes[i] = 0;
      foreach (gap[i]) gap[i] = 0;
      len = 64;
      not_before = 0;
    endfunction

    function bit [63:0] beat(int index);
      bit [63:0] data;
      for (int i = 0; i < 8; i++)
        data[63 - 8 * i -: 8] = bytes[8 * index + i];
      return data;
    endfunction

    function bit [15:0] word(int at);
      return {bytes[at], bytes[at + 1]};
    endfunction

    function bit [31:0] long_word(int at);
      return {bytes[at], bytes[at + 1], bytes[at + 2], bytes[at + 3]};
    endfunction

    // Ethernet II, two tags at most, IPv4, then TCP or UDP ports
    function void parse(bit cfg_allow);
      int offset;
      int ihl;
      int l4_at;
      bit [15:0] ether_type;
      bit [15:0] fragment;
      bit [47:0] source_pair;
      bit [47:0] destination_pair;
      byte unsigned tcp_flags;

      src_addr = 0;
      dst_addr = 0;
      src_port = 0;
      dst_port = 0;
      protocol = 0;
      flags = 0;
      l4 = 0;
      cfg_addr = 0;
      cfg_data = 0;

      offset = 14;
      ether_type = word(12);
      if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
        ether_type = word(16);
        offset = 18;
        if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
          ether_type = word(20);
          offset = 22;
        end
      end

      if (ether_type == 16'h88B5) begin
        cfg_addr = word(offset);
        for (int i = 0; i < 8; i++)
          cfg_data[63 - 8 * i -: 8] = bytes[offset + 2 + i];
        // Only an untagged frame is honoured
        kind = (cfg_allow && port == 7 && offset == 14 && len >= offset + 10) ? KIND_CONFIG : KIND_REFUSED;
        key = 0;
        swapped = 0;
        return;
      end

      if (ether_type == 16'h0800 && bytes[offset][7:4] == 4 && bytes[offset][3:0] >= 5 && len >= offset + 20) begin
        ihl = bytes[offset][3:0];
        protocol = bytes[offset + 9];
        src_addr = long_word(offset + 12);
        dst_addr = long_word(offset + 16);
        fragment = word(offset + 6);
        l4_at = offset + 4 * ihl;
        if (!fragment[13] && fragment[12:0] == 0 && (protocol == 6 || protocol == 17) && l4_at + 3 < 64 && l4_at + 3 < len) begin
          if (protocol == 17 || (l4_at + 13 < 64 && l4_at + 13 < len)) begin
            l4 = 1;
            src_port = word(l4_at);
            dst_port = word(l4_at + 2);
            if (protocol == 6) begin
              tcp_flags = bytes[l4_at + 13];
              flags = {tcp_flags[1], tcp_flags[4], tcp_flags[0], tcp_flags[2]};
            end
          end
        end
      end

      kind = l4 ? KIND_LOOKUP : KIND_PASS;
      source_pair = {src_addr, src_port};
      destination_pair = {dst_addr, dst_port};
      swapped = source_pair > destination_pair;
      if (swapped)
        key = {dst_addr, src_addr, dst_port, src_port, protocol};
      else
        key = {src_addr, dst_addr, src_port, dst_port, protocol};
    endfunction

    function string show();
      if (kind == KIND_CONFIG || kind == KIND_REFUSED)
        return $sformatf("group %0d header %0d (%s) kind=%0d address=0x%04h data=0x%016h len=%0d port=%0d",
                         group, number, note, kind, cfg_addr, cfg_data, len, port);
      return $sformatf("group %0d header %0d (%s) kind=%0d key=%026h swapped=%0d flags=%04b len=%0d port=%0d",
                       group, number, note, kind, key, swapped, flags, len, port);
    endfunction
  endclass

  // SLICE RULE STATE

  class RuleResult;
    bit [15:0] action;
    bit [6:0] rule;
    bit hit;
    string fault;
  endclass

  class SliceWrite;
    int target;                       // 0 boundary, 1 vector half, 2 action, 3 commit, 4 default
    int field;
    int index;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit old_known;
    bit old_commit;
    bit new_commit;
    longint cycle;
  endclass

  class SliceModel;
    int number;
    bit [31:0] boundary[4][64];
    bit boundary_known[4][64];
    bit [63:0] vector[256][2];
    bit vector_known[256][2];
    bit [15:0] action[256];
    bit action_known[256];
    bit [15:0] default_action;
    bit commit;
    SliceWrite log[$];

    function new(int number);
      this.number = number;
      for (int f = 0; f < 4; f++)
        for (int b = 0; b < 64; b++)
          boundary_known[f][b] = 0;
      for (int r = 0; r < 256; r++) begin
        vector_known[r][0] = 0;
        vector_known[r][1] = 0;
        action_known[r] = 0;
      end
      reset();
    endfunction

    // Memories and boundaries keep their contents over reset
    function void reset();
      default_action = 0;
      commit = 0;
      log.delete();
    endfunction

    function void set(SliceWrite w, bit to_new);
      bit [63:0] value;
      bit known;
      value = to_new ? w.new_value : w.old_value;
      known = to_new ? 1'b1 : w.old_known;
      case (w.target)
        0: begin
          boundary[w.field][w.index] = value[31:0];
          boundary_known[w.field][w.index] = known;
        end
        1: begin
          vector[w.index][w.field] = value;
          vector_known[w.index][w.field] = known;
        end
        2: begin
          action[w.index] = value[15:0];
          action_known[w.index] = known;
        end
        4: default_action = value[15:0];
        default: ;
      endcase
      commit = to_new ? w.new_commit : w.old_commit;
    endfunction

    function void write(bit [11:0] address, bit [63:0] data, longint cycle);
      SliceWrite w;
      w = new;
      w.cycle = cycle;
      w.old_commit = commit;
      w.new_commit = 0;
      w.old_known = 1;
      case (address[11:10])
        2'd0: begin
          w.target = 0;
          w.field = address[7:6];
          w.index = address[5:0];
          if (w.index >= K)
            return;
          w.old_value = {32'd0, boundary[w.field][w.index]};
          w.old_known = boundary_known[w.field][w.index];
          w.new_value = w.field < 2 ? {32'd0, data[31:0]} : {48'd0, data[15:0]};
        end
        2'd1: begin
          w.target = 1;
          w.field = address[8];
          w.index = address[7:0];
          w.old_value = vector[w.index][w.field];
          w.old_known = vector_known[w.index][w.field];
          w.new_value = data;
        end
        2'd2: begin
          w.target = 2;
          w.index = address[7:0];
          w.old_value = {48'd0, action[w.index]};
          w.old_known = action_known[w.index];
          w.new_value = {48'd0, data[15:0]};
        end
        default: begin
          if (address[1:0] == 2'd0) begin
            w.target = 3;
            w.new_commit = 1;
          end else if (address[1:0] == 2'd1) begin
            w.target = 4;
            w.old_value = {48'd0, default_action};
            w.new_value = {48'd0, data[15:0]};
            w.new_commit = commit;
          end else begin
            return;
          end
        end
      endcase
      set(w, 1);
      log.push_back(w);
      while (log.size() > 0 && log[0].cycle < cycle - 2000)
        void'(log.pop_front());
    endfunction

    function RuleResult lookup(Header h);
      RuleResult result;
      bit [31:0] value[4];
      bit [127:0] match;
      int index;
      int row;
      result = new;
      result.fault = "";
      result.hit = 0;
      result.rule = 0;
      result.action = default_action;
      if (!commit)
        return result;
      value[0] = h.src_addr;
      value[1] = h.dst_addr;
      value[2] = {16'd0, h.src_port};
      value[3] = {16'd0, h.dst_port};
      match = '1;
      for (int f = 0; f < 4; f++) begin
        index = 0;
        for (int b = 0; b < K; b++) begin
          if (!boundary_known[f][b])
            result.fault = $sformatf("slice %0d boundary %0d of field %0d was never written", number, b, f);
          if (boundary[f][b] <= value[f])
            index++;
        end
        row = f * 64 + index;
        if (!vector_known[row][0] || !vector_known[row][1])
          result.fault = $sformatf("slice %0d vector row %0d was never written", number, row);
        match &= {vector[row][1], vector[row][0]};
      end
      if (match == 0)
        return result;
      for (int r = 127; r >= 0; r--)
        if (match[r])
          result.rule = 7'(r);
      row = {h.l4, result.rule};
      if (!action_known[row])
        result.fault = $sformatf("slice %0d action row %0d was never written", number, row);
      result.hit = 1;
      result.action = action[row];
      return result;
    endfunction

    // A header whose first beat entered before a write's verdict may see the
    // rule state before or after it. The model takes the writes it may have
    // missed as a tail of the write order.
    function void alternatives(Header h, ref RuleResult results[$]);
      int sure;
      RuleResult one;
      bit seen;
      results.delete();
      sure = log.size();
      while (sure > 0 && h.first_cycle <= log[sure - 1].cycle + 1)
        sure--;
      for (int n = log.size(); n >= sure; n--) begin
        for (int i = log.size() - 1; i >= n; i--)
          set(log[i], 0);
        one = lookup(h);
        for (int i = n; i < log.size(); i++)
          set(log[i], 1);
        seen = 0;
        foreach (results[i])
          if (results[i].action == one.action && results[i].rule == one.rule && results[i].hit == one.hit)
            seen = 1;
        if (!seen)
          results.push_back(one);
      end
    endfunction
  endclass

  // TABLE STATE

  class Flow;
    key_t key;
    int rows[WAYS];
    bit tcp;
    bit [2:0] state;
    int bucket;
    bit initiator_side;
    longint last_seen;                // verdict cycle of the last hit or insert
    bit [11:0] places;                // ways 0-3 at their rows, then stash slots 0-7
    int id;
    bit dead;
    int stamp;
    int expiry;                       // this operation: 0 live, 1 expired, 2 depends on the tick phase
    int ambiguous_index;
  endclass

  class Scenario;
    longint signature;
    int phases[$];
  endclass

  class TopModel;
    HashTable hash;
    SliceModel slices[4];

    Flow by_key[key_t];
    Flow holders[WAYS * ROWS][$];     // flows that may be at each table entry
    Flow roaming[int];                // flows that may be in the stash, by id
    int flow_count;

    // Top registers
    int tick;
    int long_timeout;
    int short_timeout;
    int admit_interval[4];
    int admit_burst[4];

    // Flow time. After the single TICK write the flow time is 0 until the
    // first tick and then counts every TICK+1 cycles. When that first tick
    // falls, and how far before its verdict an operation reads the time, are
    // not given, so the model keeps every phase that all verdicts so far allow.
    longint reset_cycle;
    bit tick_written;
    longint tick_cycle;
    longint tick_period;
    int phases[$];

    // Buckets, one state per tick offset
    bit bucket_free[BUCKETS];
    longint bucket_burst[BUCKETS];
    longint bucket_rate[BUCKETS];
    longint bucket_tokens[BUCKETS][BETA_SPAN];
    longint bucket_time[BUCKETS][BETA_SPAN];
    bit beta_alive[BETA_SPAN];

    // Admission, one candidate per gain phase and count
    longint admit_written[4];
    int admit_phase[4][$];
    int admit_count[4][$];
    longint admit_seen[4][$];

    int operation;
    string fault;

    // Coverage counts
    int count_hits;
    int count_inserts;
    int count_untracked;
    int count_untracked_exceed;
    int count_state;
    int count_exceed;
    int count_stash_inserts;
    int count_ambiguous_phase;
    int count_ambiguous_beta;

    function new();
      hash = new;
      for (int s = 0; s < 4; s++)
        slices[s] = new(s);
      reset(0);
    endfunction

    function void reset(longint cycle);
      Flow all[$];
      foreach (by_key[key])
        all.push_back(by_key[key]);
      foreach (all[i])
        all[i].dead = 1;
      by_key.delete();
      for (int p = 0; p < WAYS * ROWS; p++)
        holders[p].delete();
      roaming.delete();
      tick = 65535;
      long_timeout = 300;
      short_timeout = 20;
      for (int g = 0; g < 4; g++) begin
        admit_interval[g] = 0;
        admit_burst[g] = 0;
        admit_phase[g].delete();
        admit_count[g].delete();
        admit_seen[g].delete();
        slices[g].reset();
      end
      reset_cycle = cycle;
      tick_written = 0;
      tick_period = 65536;
      phases.delete();
      for (int p = -8; p <= 48; p++)
        phases.push_back(p);
      for (int b = 0; b < BUCKETS; b++)
        bucket_free[b] = 1;
      for (int i = 0; i < BETA_SPAN; i++)
        beta_alive[i] = 1;
    endfunction

    // FLOW TIME AND EXPIRY

    function longint flow_time(longint at);
      if (tick_written)
        return at < tick_cycle ? 0 : 1 + (at - tick_cycle) / tick_period;
      return at < reset_cycle ? 0 : (at - reset_cycle) / 65536;
    endfunction

    // A TCP flow keeps the short timeout until its handshake completes
    function int timeout_of(Flow f);
      if (f.state == STATE_SYN_SENT || f.state == STATE_SYN_RCVD || f.state == STATE_UDP_NEW)
        return short_timeout;
      return long_timeout;
    endfunction

    // Ages are not taken modulo 1,024. The runs leave the sweep free slots,
    // or read the flow's rows often enough, that an entry is deleted before
    // its age wraps, after which the block may find it again.
    function bit expired_at(Flow f, longint now, int phase);
      if (f.state == STATE_CLOSED)
        return 1;
      return flow_time(now - phase) - flow_time(f.last_seen - phase) >= timeout_of(f);
    endfunction

    // The phases are not kept in order
    function void phase_range(output int first, output int last);
      first = phases[0];
      last = phases[0];
      foreach (phases[i]) begin
        if (phases[i] < first)
          first = phases[i];
        if (phases[i] > last)
          last = phases[i];
      end
    endfunction

    // 0 live for every phase, 1 expired for every phase, 2 depends on it
    function int expiry_class(Flow f, longint now);
      longint low;
      longint high;
      int first;
      int last;
      bit any_live;
      bit any_expired;
      if (f.dead || f.state == STATE_CLOSED)
        return 1;
      phase_range(first, last);
      low = flow_time(now - last) - flow_time(f.last_seen - first);
      high = flow_time(now - first) - flow_time(f.last_seen - last);
      if (low >= timeout_of(f))
        return 1;
      if (high < timeout_of(f))
        return 0;
      any_live = 0;
      any_expired = 0;
      foreach (phases[i])
        if (expired_at(f, now, phases[i]))
          any_expired = 1;
        else
          any_live = 1;
      return any_live && any_expired ? 2 : (any_expired ? 1 : 0);
    endfunction

    function void set_tick(int value, longint cycle);
      if (tick_written)
        fault = "the bench writes TICK once after each reset, and this is a second write";
      if (cycle - reset_cycle > 60000)
        fault = "the bench writes TICK within 60000 cycles of reset, and this write is later";
      tick = value;
      tick_written = 1;
      tick_cycle = cycle;
      tick_period = longint'(value) + 1;
      phases.delete();
      for (longint p = -16; p <= tick_period + 40; p++)
        phases.push_back(int'(p));
    endfunction

    // PLACES

    function int place_of_bit(Flow f, int b);
      return b < WAYS ? b * ROWS + f.rows[b] : WAYS * ROWS + (b - WAYS);
    endfunction

    function int bit_of_place(Flow f, int place);
      if (place >= WAYS * ROWS)
        return WAYS + place - WAYS * ROWS;
      if (f.rows[place / ROWS] == place % ROWS)
        return place / ROWS;
      return -1;
    endfunction

    function int place_of_index(bit [11:0] index);
      if (index[11])
        return WAYS * ROWS + index[2:0];
      return index[10:9] * ROWS + index[8:0];
    endfunction

    function string index_fault(key_t key, bit [11:0] index);
      if (index[11]) begin
        if (index[10:3] != 0)
          return $sformatf("flow_index 0x%03h is neither a table entry nor a stash slot", index);
        return "";
      end
      if (hash.row(key, index[10:9]) != index[8:0])
        return $sformatf("flow_index 0x%03h names row %0d of way %0d, but the key's row there is %0d",
                         index, index[8:0], index[10:9], hash.row(key, index[10:9]));
      return "";
    endfunction

    // The simulator loses entries when a queue inside the array of places
    // is changed in place, so every change goes through a copy. Stash slots
    // keep no lists, because a chain can leave hundreds of flows possibly in
    // every slot. The flows with any slot bit are kept in roaming instead.
    function void hold(int place, Flow f);
      Flow list[$];
      if (place >= WAYS * ROWS)
        return;
      list = holders[place];
      list.push_back(f);
      holders[place] = list;
    endfunction

    function void drop_place(Flow f, int place);
      Flow list[$];
      if (place >= WAYS * ROWS)
        return;
      list = holders[place];
      for (int i = list.size() - 1; i >= 0; i--)
        if (list[i] == f)
          list.delete(i);
      holders[place] = list;
    endfunction

    function void settle(Flow f);
      if (slots_of(f) != 0 && !f.dead)
        roaming[f.id] = f;
      else if (roaming.exists(f.id))
        roaming.delete(f.id);
    endfunction

    function void list_at(int place, ref Flow list[$]);
      list.delete();
      if (place < WAYS * ROWS) begin
        list = holders[place];
        return;
      end
      foreach (roaming[id])
        if (has(roaming[id], WAYS + place - WAYS * ROWS))
          list.push_back(roaming[id]);
    endfunction

    // Bits of a flow's places are read and written through a copy, which
    // the simulator compiles correctly for class members.
    function bit has(Flow f, int b);
      bit [11:0] copy;
      copy = f.places;
      return copy[b];
    endfunction

    function void mark(Flow f, int b, bit value);
      bit [11:0] copy;
      copy = f.places;
      copy[b] = value;
      f.places = copy;
      settle(f);
    endfunction

    function bit [7:0] slots_of(Flow f);
      bit [11:0] copy;
      copy = f.places;
      return copy[11:4];
    endfunction

    function bit holds_at(int place, Flow f);
      if (place >= WAYS * ROWS)
        return has(f, WAYS + place - WAYS * ROWS);
      foreach (holders[place][i])
        if (holders[place][i] == f)
          return 1;
      return 0;
    endfunction

    function void add_place(Flow f, int b);
      int place;
      if (!has(f, b)) begin
        mark(f, b, 1);
        place = place_of_bit(f, b);
        hold(place, f);
      end
    endfunction

    function void kill(Flow f);
      if (f.dead)
        return;
      for (int b = 0; b < 12; b++)
        if (has(f, b))
          drop_place(f, place_of_bit(f, b));
      f.places = 0;
      f.dead = 1;
      settle(f);
      if (by_key.exists(f.key) && by_key[f.key] == f)
        by_key.delete(f.key);
    endfunction

    function bit definitely_at(Flow f, int place);
      int b;
      b = bit_of_place(f, place);
      return b >= 0 && f.places == (12'd1 << b);
    endfunction

    // The flow was seen at place: it is there alone, and nowhere else
    function void pin(Flow f, int place, longint now);
      Flow others[$];
      Flow other;
      bit [11:0] left;
      int b;
      list_at(place, others);
      foreach (others[i]) begin
        other = others[i];
        if (other == f)
          continue;
        b = bit_of_place(other, place);
        drop_place(other, place);
        left = other.places;
        left[b] = 0;
        other.places = left;
        settle(other);
        if (left == 0 && !other.dead) begin
          if (expiry_class(other, now) == 1)
            kill(other);
          else
            fault = $sformatf("flow %026h was last placed at 0x%03h, which now holds flow %026h, and it cannot be anywhere else",
                              other.key, index_of_place(place), f.key);
        end
      end
      for (int c = 0; c < 12; c++)
        if (has(f, c) && place_of_bit(f, c) != place)
          drop_place(f, place_of_bit(f, c));
      b = bit_of_place(f, place);
      left = 0;
      left[b] = 1;
      f.places = left;
      settle(f);
      if (!holds_at(place, f))
        hold(place, f);
    endfunction

    function bit [11:0] index_of_place(int place);
      if (place >= WAYS * ROWS)
        return {1'b1, 8'd0, 3'(place - WAYS * ROWS)};
      return {1'b0, 2'(place / ROWS), 9'(place % ROWS)};
    endfunction

    // Relocation runs at times that the ports do not show. While any flow may
    // be in the stash, every flow that a chain could reach is given every
    // place that the chain could leave it in, and a verdict that shows the
    // flow pins it again.
    function void spread(longint now);
      Flow work[$];
      Flow here[$];
      Flow victim;
      Flow mover;
      bit queued[int];
      int place;
      bit [7:0] slots;
      bit [7:0] extra;
      foreach (roaming[id])
        here.push_back(roaming[id]);
      foreach (here[i]) begin
        mover = here[i];
        if (expiry_class(mover, now) == 1) begin
          kill(mover);
        end else begin
          work.push_back(mover);
          queued[mover.id] = 1;
        end
      end

      // Every flow whose slots grow is visited again, until nothing grows
      while (work.size() > 0) begin
        mover = work.pop_front();
        queued.delete(mover.id);
        slots = slots_of(mover);
        if (slots == 0 || mover.dead)
          continue;
        for (int w = 0; w < WAYS; w++) begin
          add_place(mover, w);
          place = w * ROWS + mover.rows[w];
          here = holders[place];
          foreach (here[i]) begin
            victim = here[i];
            if (victim == mover || victim.dead)
              continue;
            if (expiry_class(victim, now) == 1) begin
              kill(victim);
              continue;
            end
            extra = slots & ~slots_of(victim);
            if (extra != 0) begin
              for (int s = 0; s < SLOTS; s++)
                if (extra[s])
                  add_place(victim, WAYS + s);
              if (!queued.exists(victim.id)) begin
                work.push_back(victim);
                queued[victim.id] = 1;
              end
            end
          end
        end
      end
    endfunction

    // BUCKETS

    function longint bucket_tick(longint now, int beta_index);
      longint at;
      at = now - 5 - reset_cycle - (beta_index + BETA_LOW);
      return at >= 0 ? at / 128 : -((-at + 127) / 128);
    endfunction

    function void write_bucket(int b, bit [63:0] row, longint now);
      longint t;
      if (b == 0)
        return;
      bucket_free[b] = row[63];
      bucket_burst[b] = row[45:34];
      bucket_rate[b] = row[61:46];
      for (int i = 0; i < BETA_SPAN; i++) begin
        t = bucket_tick(now, i);
        bucket_tokens[b][i] = row[33:14];
        bucket_time[b][i] = t - ((t - longint'(row[13:0])) & 16383);
      end
    endfunction

    function bit conforms(int b, int i, int len, longint now, output longint tokens, output longint t);
      longint cap;
      t = bucket_tick(now, i);
      cap = bucket_burst[b] * 256;
      tokens = bucket_tokens[b][i] + (t - bucket_time[b][i]) * bucket_rate[b];
      if (tokens > cap)
        tokens = cap;
      return tokens >= 16 * len;
    endfunction

    // bit 0: the header may conform, bit 1: it may exceed
    function bit [1:0] bucket_outcomes(int b, int len, longint now);
      bit [1:0] seen;
      longint tokens;
      longint t;
      if (b == 0 || bucket_free[b])
        return 2'b01;
      seen = 0;
      for (int i = 0; i < BETA_SPAN; i++)
        if (beta_alive[i]) begin
          if (conforms(b, i, len, now, tokens, t))
            seen[0] = 1;
          else
            seen[1] = 1;
        end
      return seen;
    endfunction

    function void police(int b, int len, longint now, bit exceed);
      longint tokens;
      longint t;
      bit ok;
      if (b == 0 || bucket_free[b])
        return;
      if (bucket_outcomes(b, len, now) == 2'b11)
        count_ambiguous_beta++;
      for (int i = 0; i < BETA_SPAN; i++)
        if (beta_alive[i]) begin
          ok = conforms(b, i, len, now, tokens, t);
          if (ok == exceed) begin
            beta_alive[i] = 0;
          end else begin
            bucket_tokens[b][i] = ok ? tokens - 16 * len : tokens;
            bucket_time[b][i] = t;
          end
        end
    endfunction

    // ADMISSION

    // The counter starts from no token after reset and gains one every
    // interval cycles, at a phase that the ports do not show. Every phase,
    // and every count up to the burst that survives a rewrite, is kept until
    // an insert or a refusal rules it out.
    function void write_admit(int g, bit [63:0] data, longint now);
      int top;
      admit_interval[g] = data[15:0];
      admit_burst[g] = data[23:16];
      top = 0;
      foreach (admit_count[g][i])
        if (admit_count[g][i] > top)
          top = admit_count[g][i];
      if (top > admit_burst[g])
        top = admit_burst[g];
      admit_phase[g].delete();
      admit_count[g].delete();
      admit_seen[g].delete();
      admit_written[g] = now;
      if (admit_interval[g] == 0)
        return;
      for (int p = -24; p < admit_interval[g] + 24; p++)
        for (int c = 0; c <= top; c++) begin
          admit_phase[g].push_back(p);
          admit_count[g].push_back(c);
          admit_seen[g].push_back(now);
        end
    endfunction

    function int tokens_at(int g, int i, longint now);
      longint base;
      longint gained_now;
      longint gained_before;
      longint count;
      base = admit_written[g] + admit_phase[g][i];
      gained_now = now < base ? 0 : (now - base) / admit_interval[g] + 1;
      gained_before = admit_seen[g][i] < base ? 0 : (admit_seen[g][i] - base) / admit_interval[g] + 1;
      count = admit_count[g][i] + gained_now - gained_before;
      return count > admit_burst[g] ? admit_burst[g] : int'(count);
    endfunction

    // bit 0: a token may be there, bit 1: none may be there
    function bit [1:0] admit_outcomes(int g, longint now);
      bit [1:0] seen;
      if (admit_interval[g] == 0)
        return 2'b01;
      seen = 0;
      foreach (admit_phase[g][i])
        if (tokens_at(g, i, now) > 0)
          seen[0] = 1;
        else
          seen[1] = 1;
      return seen;
    endfunction

    function void admit(int g, longint now, bit inserted, bit place_known_free);
      int count;
      if (admit_interval[g] == 0)
        return;
      for (int i = admit_phase[g].size() - 1; i >= 0; i--) begin
        count = tokens_at(g, i, now);
        if ((inserted && count == 0) || (!inserted && place_known_free && count > 0)) begin
          admit_phase[g].delete(i);
          admit_count[g].delete(i);
          admit_seen[g].delete(i);
        end else begin
          admit_count[g][i] = inserted ? count - 1 : count;
          admit_seen[g][i] = now;
        end
      end
    endfunction

    // TCP STATE

    function bit [2:0] next_state(bit [2:0] state, bit initiator, bit [3:0] flags);
      bit syn;
      bit ack;
      bit fin;
      bit rst;
      {syn, ack, fin, rst} = flags;
      if (rst)
        return STATE_CLOSED;
      case (state)
        STATE_SYN_SENT: if (!initiator && syn && ack) return STATE_SYN_RCVD;
        STATE_SYN_RCVD: if (initiator && ack && !syn) return STATE_ESTABLISHED;
        STATE_ESTABLISHED: if (fin) return initiator ? STATE_FIN_I : STATE_FIN_R;
        STATE_FIN_I: if (fin && !initiator) return STATE_CLOSED;
        STATE_FIN_R: if (fin && initiator) return STATE_CLOSED;
        STATE_UDP_NEW: if (!initiator) return STATE_UDP_OPEN;
        default: ;
      endcase
      return state;
    endfunction

    function bit may_open(Header h);
      if (h.protocol == 17)
        return 1;
      return h.flags == 4'b1000;
    endfunction

    // ONE OPERATION

    Flow related[$];
    Flow own;
    int own_rows[WAYS];
    Scenario scenarios[$];

    function bit dead_in(Flow f, Scenario s);
      if (f == null || f.dead || f.stamp != operation)
        return f == null || f.dead;
      if (f.expiry == 2)
        return s.signature[f.ambiguous_index];
      return f.expiry == 1;
    endfunction

    function void relate(Flow f);
      if (f.stamp == operation)
        return;
      f.stamp = operation;
      related.push_back(f);
    endfunction

    function void prepare(Header h, longint now);
      Flow ambiguous[$];
      Scenario s;
      longint signature;
      bit found;
      operation++;
      related.delete();
      scenarios.delete();
      spread(now);
      own = by_key.exists(h.key) ? by_key[h.key] : null;
      for (int w = 0; w < WAYS; w++)
        own_rows[w] = hash.row(h.key, w);
      if (own != null)
        relate(own);
      for (int w = 0; w < WAYS; w++)
        foreach (holders[w * ROWS + own_rows[w]][i])
          relate(holders[w * ROWS + own_rows[w]][i]);
      foreach (roaming[id])
        relate(roaming[id]);
      foreach (related[i]) begin
        related[i].expiry = expiry_class(related[i], now);
        if (related[i].expiry == 2) begin
          related[i].ambiguous_index = ambiguous.size();
          ambiguous.push_back(related[i]);
        end
      end
      if (ambiguous.size() > 60)
        fault = "more flows depend on the tick phase in one operation than the model can follow";
      if (ambiguous.size() == 0) begin
        s = new;
        s.signature = 0;
        s.phases = phases;
        scenarios.push_back(s);
        return;
      end
      count_ambiguous_phase++;
      foreach (phases[p]) begin
        signature = 0;
        foreach (ambiguous[a])
          if (a < 60 && expired_at(ambiguous[a], now, phases[p]))
            signature[a] = 1;
        found = 0;
        foreach (scenarios[i])
          if (scenarios[i].signature == signature) begin
            scenarios[i].phases.push_back(phases[p]);
            found = 1;
          end
        if (!found) begin
          s = new;
          s.signature = signature;
          s.phases.push_back(phases[p]);
          scenarios.push_back(s);
        end
      end
    endfunction

    // occupied[i]: some live flow may be there, taken[i]: one surely is
    function void occupancy(Scenario s, output bit [11:0] occupied, output bit [11:0] taken);
      int place;
      Flow here[$];
      occupied = 0;
      taken = 0;
      for (int i = 0; i < 12; i++) begin
        place = i < WAYS ? i * ROWS + own_rows[i] : WAYS * ROWS + (i - WAYS);
        list_at(place, here);
        foreach (here[j])
          if (!dead_in(here[j], s)) begin
            occupied[i] = 1;
            if (definitely_at(here[j], place))
              taken[i] = 1;
          end
      end
    endfunction

    function int place_choice(bit [11:0] index);
      int place;
      place = place_of_index(index);
      if (place < WAYS * ROWS)
        return index[10:9];
      return WAYS + index[2:0];
    endfunction

    function string field(string name, longint expected, longint actual);
      if (expected == actual)
        return "";
      return $sformatf("%s: expected %0d, actual %0d; ", name, expected, actual);
    endfunction

    function string police_fault(int b, Header h, Verdict v, longint now, bit policed);
      bit [1:0] outcomes;
      outcomes = policed ? bucket_outcomes(b, h.len, now) : 2'b01;
      if (outcomes == 0)
        return "no tick offset is left for the bucket; ";
      if (v.exceed && !outcomes[1])
        return $sformatf("exceed: expected 0 (bucket %0d%s), actual 1; ", b, policed ? "" : ", not policed");
      if (!v.exceed && !outcomes[0])
        return $sformatf("exceed: expected 1 (bucket %0d), actual 0; ", b);
      return "";
    endfunction

    function string consistent(Header h, Verdict v, RuleResult r, Scenario s, longint now);
      string message;
      bit permit;
      bit track;
      int bucket;
      bit [11:0] occupied;
      bit [11:0] taken;
      int choice;
      bit [1:0] admission;
      permit = r.action[ACTION_PERMIT];
      track = r.action[ACTION_TRACK];
      bucket = r.action[10:2];
      message = "";
      message = {message, field("class", r.action[13:11], v.traffic_class)};
      message = {message, field("rule_hit", r.hit, v.rule_hit)};
      message = {message, field("rule", r.hit ? r.rule : 0, v.rule)};

      if (h.kind == KIND_LOOKUP && !dead_in(own, s)) begin
        message = {message, field("reason", REASON_FLOW, v.reason)};
        message = {message, field("flow_hit", 1, v.flow_hit)};
        message = {message, field("new_flow", 0, v.new_flow)};
        if (v.flow_hit) begin
          if (index_fault(h.key, v.flow_index) != "")
            message = {message, index_fault(h.key, v.flow_index), "; "};
          else if (!has(own, place_choice(v.flow_index)))
            message = {message, $sformatf("flow_index: the flow is at %s, actual 0x%03h; ", places_text(own), v.flow_index)};
        end
        message = {message, police_fault(own.bucket, h, v, now, 1)};
        message = {message, field("permit", !v.exceed, v.permit)};
        return message;
      end

      if (h.kind == KIND_LOOKUP && permit && track && may_open(h)) begin
        occupancy(s, occupied, taken);
        admission = admit_outcomes(h.group, now);
        message = {message, field("flow_hit", 0, v.flow_hit)};
        if (v.new_flow) begin
          message = {message, field("reason", REASON_FLOW, v.reason)};
          if (index_fault(h.key, v.flow_index) != "") begin
            message = {message, index_fault(h.key, v.flow_index), "; "};
          end else begin
            choice = place_choice(v.flow_index);
            if (taken[choice])
              message = {message, $sformatf("flow_index: 0x%03h is held by a live flow; ", v.flow_index)};
            for (int i = 0; i < choice; i++)
              if (!occupied[i])
                message = {message, $sformatf("flow_index: 0x%03h is taken although %s is free; ", v.flow_index,
                                      i < WAYS ? $sformatf("way %0d row %0d", i, own_rows[i]) : $sformatf("stash slot %0d", i - WAYS))};
          end
          if (!admission[0])
            message = {message, $sformatf("new_flow: group %0d has no admission token, actual 1; ", h.group)};
        end else begin
          message = {message, field("reason", REASON_UNTRACKED, v.reason)};
          message = {message, field("flow_index", 0, v.flow_index)};
          if (occupied != 12'hfff && !admission[1])
            message = {message, $sformatf("new_flow: expected 1 (a place is free and a token is there), actual 0; ")};
        end
        message = {message, police_fault(bucket, h, v, now, 1)};
        message = {message, field("permit", !v.exceed, v.permit)};
        return message;
      end

      message = {message, field("flow_hit", 0, v.flow_hit)};
      message = {message, field("new_flow", 0, v.new_flow)};
      message = {message, field("flow_index", 0, v.flow_index)};
      if (h.kind == KIND_LOOKUP && permit && track) begin
        message = {message, field("reason", REASON_STATE, v.reason)};
        message = {message, field("permit", 0, v.permit)};
        message = {message, field("exceed", 0, v.exceed)};
        return message;
      end
      message = {message, field("reason", r.hit ? REASON_RULE : REASON_DEFAULT, v.reason)};
      message = {message, police_fault(bucket, h, v, now, permit)};
      message = {message, field("permit", permit && !v.exceed, v.permit)};
      return message;
    endfunction

    function string places_text(Flow f);
      string text;
      text = "";
      for (int b = 0; b < 12; b++)
        if (has(f, b))
          text = {text, text == "" ? "" : " or ", $sformatf("0x%03h", index_of_place(place_of_bit(f, b)))};
      return text == "" ? "nowhere" : text;
    endfunction

    function void apply(Header h, Verdict v, RuleResult r, Scenario s, longint now);
      Flow f;
      bit [11:0] occupied;
      bit [11:0] taken;
      int bucket;
      bucket = r.action[10:2];
      occupancy(s, occupied, taken);
      foreach (related[i])
        if (dead_in(related[i], s) && expiry_class(related[i], now) == 1)
          kill(related[i]);
      if (h.kind == KIND_LOOKUP && v.flow_hit) begin
        count_hits++;
        own.state = next_state(own.state, h.swapped == own.initiator_side, h.flags);
        own.last_seen = now;
        pin(own, place_of_index(v.flow_index), now);
        police(own.bucket, h.len, now, v.exceed);
      end else if (h.kind == KIND_LOOKUP && v.new_flow) begin
        count_inserts++;
        if (v.flow_index[11])
          count_stash_inserts++;
        if (own != null)
          kill(own);
        f = new;
        f.key = h.key;
        f.rows = own_rows;
        f.tcp = h.protocol == 6;
        f.state = f.tcp ? STATE_SYN_SENT : STATE_UDP_NEW;
        f.bucket = bucket;
        f.initiator_side = h.swapped;
        f.last_seen = now;
        f.places = 0;
        f.dead = 0;
        f.stamp = 0;
        f.id = flow_count++;
        by_key[h.key] = f;
        mark(f, place_choice(v.flow_index), 1);
        hold(place_of_index(v.flow_index), f);
        pin(f, place_of_index(v.flow_index), now);
        admit(h.group, now, 1, 0);
        police(bucket, h.len, now, v.exceed);
      end else if (h.kind == KIND_LOOKUP && v.reason == REASON_UNTRACKED) begin
        count_untracked++;
        if (v.exceed)
          count_untracked_exceed++;
        admit(h.group, now, 0, occupied != 12'hfff);
        police(bucket, h.len, now, v.exceed);
      end else if (v.reason == REASON_STATE) begin
        count_state++;
      end else if (r.action[ACTION_PERMIT]) begin
        police(bucket, h.len, now, v.exceed);
      end
      if (v.exceed)
        count_exceed++;
    endfunction

    function void configure(Header h, longint now);
      bit [15:0] address;
      bit [63:0] data;
      address = h.cfg_addr;
      data = h.cfg_data;
      case (address[15:14])
        2'd0: slices[address[13:12]].write(address[11:0], data, now);
        2'd1: begin
          case (address[3:0])
            4'd0: set_tick(data[23:0], now);
            4'd1: begin
              long_timeout = data[8:0];
              short_timeout = data[24:16];
            end
            4'd2, 4'd3, 4'd4, 4'd5: write_admit(address[3:0] - 2, data, now);
            default: ;
          endcase
        end
        2'd2: write_bucket(address[8:0], data, now);
        default: ;
      endcase
    endfunction

    // Checks one verdict against the model and moves the model on. Returns
    // an empty string when the block may give that verdict.
    // Verdicts are taken in the order they leave the block, which is the
    // order of the top's operations, so the arbiter's order between groups
    // needs no guess.
    function string check(Header h, Verdict v, longint now);
      RuleResult results[$];
      string first;
      string message;
      Scenario matched[$];
      RuleResult chosen;
      int kept[$];

      fault = "";
      slices[h.group].alternatives(h, results);
      foreach (results[i])
        if (results[i].fault != "")
          return {"the bench left the rule state unknown: ", results[i].fault};

      // A config frame is classified like any frame that is not IPv4, so
      // its rule fields are the slice's lookup of all-zero fields, and only
      // its class is forced to 0.
      if (h.kind == KIND_CONFIG || h.kind == KIND_REFUSED) begin
        message = "";
        foreach (results[i]) begin
          message = "";
          message = {message, field("reason", REASON_CONFIG, v.reason)};
          message = {message, field("permit", 0, v.permit)};
          message = {message, field("class", 0, v.traffic_class)};
          message = {message, field("rule_hit", results[i].hit, v.rule_hit)};
          message = {message, field("rule", results[i].hit ? results[i].rule : 0, v.rule)};
          message = {message, field("flow_hit", 0, v.flow_hit)};
          message = {message, field("new_flow", 0, v.new_flow)};
          message = {message, field("flow_index", 0, v.flow_index)};
          message = {message, field("exceed", 0, v.exceed)};
          if (message == "")
            break;
        end
        if (h.kind == KIND_CONFIG)
          configure(h, now);
        return {message, fault};
      end

      prepare(h, now);
      first = "";
      chosen = null;
      foreach (results[a]) begin
        foreach (scenarios[s]) begin
          message = consistent(h, v, results[a], scenarios[s], now);
          if (message == "")
            matched.push_back(scenarios[s]);
          else if (first == "")
            first = message;
        end
        if (matched.size() > 0) begin
          chosen = results[a];
          break;
        end
      end
      if (chosen == null)
        return {first, fault, explain(now)};

      foreach (matched[i])
        foreach (matched[i].phases[p])
          kept.push_back(matched[i].phases[p]);
      phases = kept;
      apply(h, v, chosen, matched[0], now);
      return fault;
    endfunction

    // What the model knew of the header's flow and time, for a failure report
    function string explain(longint now);
      string text;
      int first;
      int last;
      phase_range(first, last);
      text = $sformatf("\n    model: flow time phases %0d to %0d (%0d left), TICK written at cycle %0d", first, last,
                       phases.size(), tick_written ? tick_cycle : -1);
      if (own != null)
        text = {text, $sformatf("; flow state %0d, last seen at cycle %0d, dead %0d, at %s", own.state, own.last_seen,
                                own.dead, places_text(own))};
      return text;
    endfunction

    // TEST HELPERS

    function bit tracked(key_t key, longint now);
      if (!by_key.exists(key))
        return 0;
      return expiry_class(by_key[key], now) != 1;
    endfunction

    function int beta_count();
      int count;
      count = 0;
      foreach (beta_alive[i])
        count += beta_alive[i];
      return count;
    endfunction
  endclass

endpackage
