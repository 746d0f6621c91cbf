package fw_stimulus_pkg;

  import fw_pkg::*;
  import fw_model_pkg::*;

  // RANDOM NUMBERS

  class Random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h2545F4914F6CDD1D ^ 64'(seed * 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Inclusive range
    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int choose(int a, int b, int c);
      case (range(0, 2))
        0: return a;
        1: return b;
        default: return c;
      endcase
    endfunction
  endclass

  // FRAMES

  localparam bit [7:0] TCP_FIN = 8'h01;
  localparam bit [7:0] TCP_SYN = 8'h02;
  localparam bit [7:0] TCP_RST = 8'h04;
  localparam bit [7:0] TCP_ACK = 8'h10;

  class Endpoint;
    bit [31:0] addr;
    bit [15:0] port;
  endclass

  function automatic int ethernet(Header h, int tags, bit [15:0] ether_type);
    int at;
    for (int i = 0; i < 6; i++) begin
      h.bytes[i] = 8'h02;
      h.bytes[6 + i] = 8'(8'h10 + i);
    end
    at = 12;
    for (int t = 0; t < tags; t++) begin
      h.bytes[at] = t == 0 ? 8'h88 : 8'h81;
      h.bytes[at + 1] = t == 0 ? 8'hA8 : 8'h00;
      h.bytes[at + 2] = 8'h00;
      h.bytes[at + 3] = 8'(t + 5);
      at += 4;
    end
    h.bytes[at] = ether_type[15:8];
    h.bytes[at + 1] = ether_type[7:0];
    return at + 2;
  endfunction

  function automatic Header ipv4(int group, int port, bit [31:0] source, bit [31:0] destination, bit [7:0] protocol,
                                 bit [15:0] source_port, bit [15:0] destination_port, bit [7:0] tcp_flags,
                                 int len = 64, int tags = 0, int ihl = 5, bit [15:0] fragment = 16'h4000);
    Header h;
    int at;
    int l4_at;
    h = new;
    h.group = group;
    h.port = port;
    h.len = len;
    at = ethernet(h, tags, 16'h0800);
    h.bytes[at] = {4'd4, 4'(ihl)};
    h.bytes[at + 2] = 8'(len >> 8);
    h.bytes[at + 3] = 8'(len);
    h.bytes[at + 6] = fragment[15:8];
    h.bytes[at + 7] = fragment[7:0];
    h.bytes[at + 8] = 8'd64;
    h.bytes[at + 9] = protocol;
    for (int i = 0; i < 4; i++) begin
      h.bytes[at + 12 + i] = source[31 - 8 * i -: 8];
      h.bytes[at + 16 + i] = destination[31 - 8 * i -: 8];
    end
    l4_at = at + 4 * ihl;
    if (l4_at + 1 < 64) begin
      h.bytes[l4_at] = source_port[15:8];
      h.bytes[l4_at + 1] = source_port[7:0];
    end
    if (l4_at + 3 < 64) begin
      h.bytes[l4_at + 2] = destination_port[15:8];
      h.bytes[l4_at + 3] = destination_port[7:0];
    end
    if (protocol == 6 && l4_at + 13 < 64) begin
      h.bytes[l4_at + 12] = 8'h50;
      h.bytes[l4_at + 13] = tcp_flags;
    end
    // UDP payload with every bit set, so that the bytes where TCP keeps its
    // flags are never empty in a UDP header
    if (protocol == 17) begin
      for (int i = l4_at + 8; i < 64; i++)
        h.bytes[i] = 8'hFF;
    end
    return h;
  endfunction

  function automatic Header tcp(int group, Endpoint from, Endpoint to, bit [7:0] tcp_flags, int len = 64, int port = 1);
    return ipv4(group, port, from.addr, to.addr, 8'd6, from.port, to.port, tcp_flags, len);
  endfunction

  function automatic Header udp(int group, Endpoint from, Endpoint to, int len = 64, int port = 1);
    return ipv4(group, port, from.addr, to.addr, 8'd17, from.port, to.port, 8'd0, len);
  endfunction

  function automatic Header plain(int group, bit [15:0] ether_type, int len = 64, int port = 2, int tags = 0);
    Header h;
    int at;
    h = new;
    h.group = group;
    h.port = port;
    h.len = len;
    at = ethernet(h, tags, ether_type);
    for (int i = at; i < 64; i++)
      h.bytes[i] = 8'(i * 7);
    return h;
  endfunction

  function automatic Header config_frame(int group, bit [15:0] address, bit [63:0] data, int port = 7, int len = 64, int tags = 0);
    Header h;
    int at;
    h = new;
    h.group = group;
    h.port = port;
    h.len = len;
    at = ethernet(h, tags, 16'h88B5);
    h.bytes[at] = address[15:8];
    h.bytes[at + 1] = address[7:0];
    for (int i = 0; i < 8; i++)
      h.bytes[at + 2 + i] = data[63 - 8 * i -: 8];
    return h;
  endfunction

  function automatic Endpoint endpoint(bit [31:0] addr, bit [15:0] port);
    Endpoint e;
    e = new;
    e.addr = addr;
    e.port = port;
    return e;
  endfunction

  // ACTIONS AND BUCKET ROWS

  function automatic bit [15:0] action(bit permit, bit track, int bucket, int traffic_class);
    return {2'b00, 3'(traffic_class), 9'(bucket), track, permit};
  endfunction

  function automatic bit [63:0] bucket_row(longint tokens, int burst, int rate, int time_value, bit free = 0);
    return {free, 1'b0, 16'(rate), 12'(burst), 20'(tokens), 14'(time_value)};
  endfunction

  // RULE POLICY

  // Each field uses three boundaries. The other boundaries are written as 0,
  // so they count for every value and the interval index runs from K-3 to K.
  class Policy;
    bit [31:0] bounds[4][3];
    bit [3:0] accepts[128][4];
    bit [15:0] action_l4[128];
    bit [15:0] action_plain[128];
    bit used[128];
    bit [15:0] default_action;

    function new();
      foreach (used[r])
        used[r] = 0;
      default_action = 0;
    endfunction

    function void rule(int r, bit [3:0] source, bit [3:0] destination, bit [3:0] source_port, bit [3:0] destination_port,
                       bit [15:0] with_ports, bit [15:0] without_ports);
      used[r] = 1;
      accepts[r][0] = source;
      accepts[r][1] = destination;
      accepts[r][2] = source_port;
      accepts[r][3] = destination_port;
      action_l4[r] = with_ports;
      action_plain[r] = without_ports;
    endfunction

    function int interval(int f, bit [31:0] value);
      int n;
      n = 0;
      for (int b = 0; b < 3; b++)
        if (bounds[f][b] <= value)
          n++;
      return n;
    endfunction

    function bit [63:0] row_bits(int f, int index, int half);
      bit [63:0] bits;
      bits = 0;
      for (int r = 0; r < 64; r++)
        if (used[half * 64 + r] && accepts[half * 64 + r][f][index])
          bits[r] = 1;
      return bits;
    endfunction

    // Slice addresses and data of every write that sets this policy up
    function void writes(ref bit [11:0] addresses[$], ref bit [63:0] data[$], input Policy previous = null);
      bit [63:0] value;
      bit all;
      // The sign-off bench's simulator may evaluate both sides of these ||,
      // so previous never stays null
      all = previous == null;
      if (all)
        previous = this;
      for (int f = 0; f < 4; f++)
        for (int b = 0; b < K; b++) begin
          value = b < 3 ? {32'd0, bounds[f][b]} : 64'd0;
          if (all || (b < 3 && previous.bounds[f][b] != bounds[f][b])) begin
            addresses.push_back({2'd0, 2'd0, 2'(f), 6'(b)});
            data.push_back(value);
          end
        end
      for (int f = 0; f < 4; f++)
        for (int i = 0; i <= 3; i++)
          for (int half = 0; half < 2; half++) begin
            value = row_bits(f, i, half);
            if (all || previous.row_bits(f, i, half) != value) begin
              addresses.push_back({2'd1, 1'b0, 1'(half), 2'(f), 6'(K - 3 + i)});
              data.push_back(value);
            end
          end
      for (int r = 0; r < 128; r++)
        if (used[r]) begin
          if (all || !previous.used[r] || previous.action_l4[r] != action_l4[r]) begin
            addresses.push_back({2'd2, 2'd0, 1'b1, 7'(r)});
            data.push_back({48'd0, action_l4[r]});
          end
          if (all || !previous.used[r] || previous.action_plain[r] != action_plain[r]) begin
            addresses.push_back({2'd2, 2'd0, 1'b0, 7'(r)});
            data.push_back({48'd0, action_plain[r]});
          end
        end
      if (all || previous.default_action != default_action) begin
        addresses.push_back(12'hC01);
        data.push_back({48'd0, default_action});
      end
      addresses.push_back(12'hC00);
      data.push_back(64'd0);
    endfunction

    function RuleResult decide(Header h);
      RuleResult result;
      bit [31:0] value[4];
      bit all;
      result = new;
      result.hit = 0;
      result.rule = 0;
      result.action = default_action;
      value[0] = h.src_addr;
      value[1] = h.dst_addr;
      value[2] = {16'd0, h.src_port};
      value[3] = {16'd0, h.dst_port};
      for (int r = 0; r < 128; r++) begin
        if (!used[r])
          continue;
        all = 1;
        for (int f = 0; f < 4; f++)
          if (!accepts[r][f][interval(f, value[f])])
            all = 0;
        if (all) begin
          result.hit = 1;
          result.rule = 7'(r);
          result.action = h.l4 ? action_l4[r] : action_plain[r];
          return result;
        end
      end
      return result;
    endfunction
  endclass

  // KEYS WITH CHOSEN ROWS

  // Free key bits: the low halves of both addresses and both ports. The
  // client is 10.0.0.0/16 and the server 192.168.0.0/16, so the client pair
  // stays the lower one and the frame's source is the key's first pair.
  function automatic int free_bit(int k);
    if (k < 16)
      return 72 + k;
    if (k < 32)
      return 40 + (k - 16);
    if (k < 48)
      return 24 + (k - 32);
    return 8 + (k - 48);
  endfunction

  function automatic key_t spread_bits(logic [63:0] x);
    key_t key;
    key = 0;
    for (int k = 0; k < 64; k++)
      key[free_bit(k)] = x[k];
    return key;
  endfunction

  class KeyMaker;
    HashTable hash;
    logic [63:0] equations[WAYS][9];
    logic [63:0] null_space[$];
    logic [63:0] unit[WAYS][9];

    function new();
      hash = new;
      for (int w = 0; w < WAYS; w++)
        for (int j = 0; j < 9; j++)
          for (int k = 0; k < 64; k++)
            equations[w][j][k] = hash.masks[w][j][free_bit(k)];
      find_null_space();
      for (int w = 0; w < WAYS; w++)
        for (int j = 0; j < 9; j++)
          unit[w][j] = solve_rows(w, 9'(1 << j));
    endfunction

    function void find_null_space();
      logic [63:0] rows[$];
      int pivot[$];
      int row;
      logic [63:0] swap;
      logic [63:0] v;
      bit is_pivot[64];
      for (int w = 0; w < WAYS; w++)
        for (int j = 0; j < 9; j++)
          rows.push_back(equations[w][j]);
      row = 0;
      foreach (is_pivot[c])
        is_pivot[c] = 0;
      for (int c = 0; c < 64 && row < rows.size(); c++) begin
        for (int r = row; r < rows.size(); r++)
          if (rows[r][c]) begin
            swap = rows[r];
            rows[r] = rows[row];
            rows[row] = swap;
            for (int o = 0; o < rows.size(); o++)
              if (o != row && rows[o][c])
                rows[o] ^= rows[row];
            pivot.push_back(c);
            is_pivot[c] = 1;
            row++;
            break;
          end
      end
      for (int c = 0; c < 64; c++) begin
        if (is_pivot[c])
          continue;
        v = 0;
        v[c] = 1;
        foreach (pivot[i])
          if (rows[i][c])
            v[pivot[i]] = 1;
        null_space.push_back(v);
      end
    endfunction

    // A free-bit vector whose rows in way w are target
    function logic [63:0] solve_rows(int w, logic [8:0] target);
      logic [63:0] rows[9];
      logic [8:0] right_side;
      int pivot[9];
      int row;
      logic [63:0] swap;
      bit swap_bit;
      logic [63:0] x;
      rows = equations[w];
      right_side = target;
      row = 0;
      for (int c = 0; c < 64 && row < 9; c++) begin
        for (int r = row; r < 9; r++)
          if (rows[r][c]) begin
            swap = rows[r];
            rows[r] = rows[row];
            rows[row] = swap;
            swap_bit = right_side[r];
            right_side[r] = right_side[row];
            right_side[row] = swap_bit;
            for (int o = 0; o < 9; o++)
              if (o != row && rows[o][c]) begin
                rows[o] ^= rows[row];
                right_side[o] ^= right_side[row];
              end
            pivot[row] = c;
            row++;
            break;
          end
      end
      x = 0;
      for (int r = 0; r < row; r++)
        x[pivot[r]] = right_side[r];
      return x;
    endfunction

    function key_t base_key(Random random, bit [7:0] protocol);
      return {16'h0A00, 16'(random.range(0, 65535)), 16'hC0A8, 16'(random.range(0, 65535)),
              16'(random.range(1024, 65535)), 16'(random.range(1, 65535)), protocol};
    endfunction

    // A key whose row in way w is row
    function key_t in_row(key_t base, int w, int row);
      logic [8:0] need;
      key_t key;
      need = 9'(row ^ hash.row(base, w));
      key = base;
      for (int j = 0; j < 9; j++)
        if (need[j])
          key ^= spread_bits(unit[w][j]);
      return key;
    endfunction

    // A key with the same four rows as base
    function key_t alike(key_t base, Random random);
      key_t key;
      key = base;
      foreach (null_space[i])
        if (random.chance(50))
          key ^= spread_bits(null_space[i]);
      return key;
    endfunction
  endclass

  function automatic Endpoint client_of(key_t key);
    return endpoint(key[103:72], key[39:24]);
  endfunction

  function automatic Endpoint server_of(key_t key);
    return endpoint(key[71:40], key[23:8]);
  endfunction

endpackage
