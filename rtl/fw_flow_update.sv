// Stages C and D: hit, insert, relocation and delete decisions, TCP state and verdict fields.
module fw_flow_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd,

  // Stage G
  input  logic         g_valid,
  input  logic         g_verdict,
  input  logic [1:0]   g_kind,
  input  logic [1:0]   g_group,
  input  logic         g_relocate,
  input  logic         g_sweep,
  input  logic         g_refresh,
  input  logic [2:0]   g_slot,
  input  logic [103:0] g_key,
  input  logic         g_swapped,
  input  logic [3:0]   g_tcp_flags,
  input  logic [fw_pkg::ACTION_BITS-1:0] g_action,
  input  logic [6:0]   g_rule,
  input  logic         g_rule_hit,
  input  logic [10:0]  g_len,
  input  logic [35:0]  row,
  input  logic [9:0]   flow_time,

  // Stage C
  output logic         c_valid,
  output logic [103:0] c_key,

  // Ways
  input  logic [3:0]   way_match,
  input  logic [3:0]   way_live,
  input  logic [8:0]   way_bucket [4],
  input  logic [2:0]   way_state [4],
  input  logic [3:0]   way_initiator,
  output logic [3:0]   victim_select,
  input  logic [103:0] victim_key,
  input  logic [9:0]   victim_last_seen,

  // Stash
  input  logic [7:0]   stash_match,
  input  logic [7:0]   stash_holds,
  input  logic [8:0]   stash_bucket,
  input  logic [2:0]   stash_state,
  input  logic         stash_initiator,
  input  logic [9:0]   stash_last_seen,
  input  logic [2:0]   stash_free_slot,
  input  logic         stash_any_free,
  output logic         stash_update,
  output logic [7:0]   stash_vacate,
  output logic         stash_may_load,
  output logic         stash_load,
  output logic         stash_fill,
  output logic [2:0]   stash_fill_slot,
  output logic [103:0] stash_fill_key,
  output logic [8:0]   stash_fill_bucket,
  output logic [2:0]   stash_fill_state,
  output logic         stash_fill_initiator,
  output logic [9:0]   stash_fill_last_seen,
  output logic         stash_touch,
  output logic [2:0]   stash_touch_slot,

  // Admission
  input  logic [3:0]   admit_ok,
  output logic [3:0]   admit_spend,

  // Relocation
  input  logic         relocate_blocked,
  input  logic [1:0]   relocate_way,
  output logic [2:0]   relocate_slot,
  output logic         relocate_moved,
  output logic         relocate_swapped,
  output logic         relocate_ended,

  // Aging
  output logic [3:0]   own_write,
  input  logic [3:0]   way_clear,

  // Way writes, stage D
  output logic [3:0]   way_write,
  output logic [3:0]   way_write_valid,
  output logic [3:0]   way_write_key,
  output logic [8:0]   entry_bucket,
  output logic [2:0]   entry_state,
  output logic         entry_initiator,
  output logic [9:0]   entry_last_seen,

  // Config write, stage C
  output logic         top_write,
  output logic [3:0]   top_register,
  output logic [63:0]  config_data,

  // Bucket, stage C
  output logic [1:0]   police_mode,
  output logic [8:0]   police_index,
  output logic [10:0]  police_len,

  // Verdict, stage D
  output logic         d_valid,
  output logic [1:0]   d_group,
  output logic         d_permit,
  output logic [2:0]   d_reason,
  output logic [2:0]   d_class,
  output logic [6:0]   d_rule,
  output logic         d_rule_hit,
  output logic         d_flow_hit,
  output logic         d_new_flow,
  output logic [11:0]  d_flow_index
);

  import fw_pkg::*;

  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_POLICE  = 2'd1;
  localparam logic [1:0] MODE_REFRESH = 2'd2;
  localparam logic [1:0] MODE_CONFIG  = 2'd3;

  // STAGE CLOCKS
  // Stage C's inputs load on odd edges and stage D's on even ones
  logic odd_clk;
  logic even_clk;

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  fw_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (!odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  // STAGE C INPUTS, edge R+1
  logic         c_verdict;
  logic [1:0]   c_kind;
  logic [1:0]   c_group;
  logic         c_relocate;
  logic         c_sweep;
  logic         c_refresh;
  logic [2:0]   c_slot;
  logic         c_swapped;
  logic [3:0]   c_flags;
  logic [ACTION_BITS-1:0] c_action;
  logic [6:0]   c_rule;
  logic         c_rule_hit;
  logic [10:0]  c_len;
  logic [35:0]  c_row;

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_verdict <= 1'b0;
      c_kind <= 2'd0;
      c_group <= 2'd0;
      c_relocate <= 1'b0;
      c_sweep <= 1'b0;
      c_refresh <= 1'b0;
      c_slot <= 3'd0;
      c_key <= 104'd0;
      c_swapped <= 1'b0;
      c_flags <= 4'd0;
      c_action <= '0;
      c_rule <= 7'd0;
      c_rule_hit <= 1'b0;
      c_len <= 11'd0;
      c_row <= 36'd0;
    end else begin
      c_valid <= g_valid;
      c_verdict <= g_valid && g_verdict;
      c_kind <= g_kind;
      c_group <= g_group;
      c_relocate <= g_valid && g_relocate;
      c_sweep <= g_valid && g_sweep;
      c_refresh <= g_refresh;
      c_slot <= g_slot;
      c_key <= g_key;
      c_swapped <= g_swapped;
      c_flags <= g_tcp_flags;
      c_action <= g_action;
      c_rule <= g_rule;
      c_rule_hit <= g_rule_hit;
      c_len <= g_len;
      c_row <= row;
    end
  end

  // STAGE C
  logic       lookup;
  logic       pass;
  logic       config_op;
  logic       bucket_write;
  logic       a_permit;
  logic       a_track;
  logic [8:0] a_bucket;
  logic [2:0] a_class;

  assign lookup = c_verdict && c_kind == KIND_LOOKUP;
  assign pass = c_verdict && c_kind == KIND_PASS;
  assign config_op = c_verdict && c_kind == KIND_CONFIG;
  assign bucket_write = config_op && c_key[CFG_ADDR_LSB + 14 +: 2] == CFG_BUCKET;
  assign a_permit = c_action[ACTION_PERMIT];
  assign a_track = c_action[ACTION_TRACK];
  assign a_bucket = c_action[ACTION_BUCKET_LSB +: 9];
  assign a_class = c_action[ACTION_CLASS_LSB +: 3];

  // Hit
  logic [3:0] way_hit;
  logic [7:0] stash_hit;
  logic       hit;
  logic       hit_in_stash;
  logic [1:0] hit_way;
  logic [8:0] hit_bucket;
  logic [2:0] hit_state;
  logic       hit_initiator;

  assign way_hit = lookup ? way_match : 4'd0;
  assign stash_hit = lookup ? stash_match : 8'd0;
  assign hit_in_stash = stash_hit != 8'd0;
  assign hit = way_hit != 4'd0 || hit_in_stash;

  always_comb begin
    hit_way = 2'd0;
    hit_bucket = hit_in_stash ? stash_bucket : 9'd0;
    hit_state = hit_in_stash ? stash_state : 3'd0;
    hit_initiator = hit_in_stash && stash_initiator;
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w]) begin
        hit_way = hit_way | 2'(w);
        hit_bucket = hit_bucket | way_bucket[w];
        hit_state = hit_state | way_state[w];
        hit_initiator = hit_initiator | way_initiator[w];
      end
    end
  end

  // Free row, lowest way first
  logic [3:0] free_way;
  logic       any_free_way;
  logic [1:0] first_free_way;

  assign free_way = ~way_live;
  assign any_free_way = free_way != 4'd0;

  always_comb begin
    first_free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (free_way[w]) begin
        first_free_way = 2'(w);
      end
    end
  end

  // Miss: may the header open a flow
  logic tcp;
  logic udp;
  logic syn;
  logic ack;
  logic fin;
  logic rst;
  logic may_open;
  logic wants;
  logic refuse;
  logic insert;
  logic insert_way;
  logic insert_stash;

  assign tcp = c_key[7:0] == PROTOCOL_TCP;
  assign udp = c_key[7:0] == PROTOCOL_UDP;
  assign syn = c_flags[FLAG_SYN];
  assign ack = c_flags[FLAG_ACK];
  assign fin = c_flags[FLAG_FIN];
  assign rst = c_flags[FLAG_RST];
  assign may_open = udp || (tcp && syn && !ack && !fin && !rst);

  assign wants = lookup && !hit && a_permit && a_track;
  assign refuse = wants && !may_open;
  assign insert = wants && may_open && admit_ok[c_group] && (any_free_way || stash_any_free);
  assign insert_way = insert && any_free_way;
  assign insert_stash = insert && !any_free_way;

  for (genvar g = 0; g < 4; g++) begin : g_spend
    assign admit_spend[g] = !odd && insert && c_group == 2'(g);
  end

  // Relocation step: the grant chose the slot while the operation ahead
  // was still in stage C, so the slot must still hold the key
  logic relocate_present;
  logic relocate_live;
  logic relocate_move;
  logic relocate_swap;

  assign relocate_present = c_relocate && stash_holds[c_slot] && !relocate_blocked;
  assign relocate_live = relocate_present && stash_match[c_slot];
  assign relocate_move = relocate_live && any_free_way;
  assign relocate_swap = relocate_live && !any_free_way;

  assign relocate_slot = c_slot;
  assign relocate_moved = relocate_move;
  assign relocate_swapped = relocate_swap;
  assign relocate_ended = relocate_present && !stash_match[c_slot];

  for (genvar w = 0; w < 4; w++) begin : g_victim
    assign victim_select[w] = c_relocate && relocate_way == 2'(w);
  end

  // Own entry: the way that the operation writes with its own result. A
  // hit, a swap and a move or insert exclude each other, so the three
  // one-hot terms merge by OR.
  logic [3:0] first_free;
  logic       place_free;

  assign place_free = insert_way || relocate_move;

  for (genvar w = 0; w < 4; w++) begin : g_own
    if (w == 0) begin : g_lowest
      assign first_free[w] = free_way[w];
    end else begin : g_higher
      assign first_free[w] = free_way[w] && free_way[w-1:0] == '0;
    end
    assign own_write[w] = way_hit[w] || (relocate_swap && relocate_way == 2'(w)) || (place_free && first_free[w]);
  end

  // Stash changes at the end of stage C
  assign stash_update = c_valid;
  assign stash_vacate = relocate_move ? 8'(1) << c_slot : 8'd0;
  assign stash_may_load = (lookup && stash_any_free) || c_relocate;
  assign stash_load = (lookup && stash_any_free) || relocate_present;
  assign stash_fill = insert_stash || relocate_swap;
  // The data is chosen by the operation type, which is known early, and
  // only the fill itself waits for the way results.
  assign stash_fill_slot = c_relocate ? c_slot : stash_free_slot;
  assign stash_fill_key = c_relocate ? victim_key : c_key;
  assign stash_fill_bucket = c_relocate ? way_bucket[relocate_way] : a_bucket;
  assign stash_fill_state = c_relocate ? way_state[relocate_way] : (tcp ? STATE_SYN_SENT : STATE_UDP_NEW);
  assign stash_fill_initiator = c_relocate ? way_initiator[relocate_way] : c_swapped;
  assign stash_fill_last_seen = c_relocate ? victim_last_seen : flow_time;

  // Top register write. A bucket row goes through the bucket pipeline instead.
  assign top_write = !odd && config_op && c_key[CFG_ADDR_LSB + 14 +: 2] == CFG_TOP;
  assign top_register = c_key[CFG_ADDR_LSB +: 4];
  assign config_data = c_key[CFG_DATA_LSB +: 64];

  // Bucket, read at R+2. The header is policed by its flow's bucket on a
  // hit, else by its action's bucket whenever it may pass. Whether the index
  // is 0 is judged beside the index itself, not after it.
  logic policed;
  logic refresh_step;
  logic hit_bucket_set;
  logic index_set;

  assign refresh_step = c_sweep && c_refresh;
  assign policed = (lookup && (hit || (a_permit && !(a_track && !may_open)))) || (pass && a_permit);

  always_comb begin
    hit_bucket_set = hit_in_stash && stash_bucket != 9'd0;
    for (int w = 0; w < 4; w++) begin
      hit_bucket_set = hit_bucket_set || (way_hit[w] && way_bucket[w] != 9'd0);
    end
  end

  always_comb begin
    if (refresh_step) begin
      police_index = c_row[8:0];
      index_set = c_row[8:0] != 9'd0;
    end else if (bucket_write) begin
      police_index = c_key[CFG_ADDR_LSB +: 9];
      index_set = c_key[CFG_ADDR_LSB +: 9] != 9'd0;
    end else if (hit) begin
      police_index = hit_bucket;
      index_set = hit_bucket_set;
    end else begin
      police_index = a_bucket;
      index_set = a_bucket != 9'd0;
    end
  end

  always_comb begin
    police_mode = MODE_NONE;
    if (index_set) begin
      if (refresh_step) begin
        police_mode = MODE_REFRESH;
      end else if (bucket_write) begin
        police_mode = MODE_CONFIG;
      end else if (policed) begin
        police_mode = MODE_POLICE;
      end
    end
  end

  assign police_len = c_len;

  // Place of the hit or insert, formed in stage D from these
  logic [2:0] stash_slot;
  logic [1:0] table_way;

  always_comb begin
    stash_slot = stash_free_slot;
    for (int s = 0; s < 8; s++) begin
      if (stash_hit[s]) begin
        stash_slot = 3'(s);
      end
    end
  end

  assign table_way = way_hit != 4'd0 ? hit_way : first_free_way;

  // STAGE D INPUTS, edge R+2
  logic [3:0] d_write;
  logic [3:0] d_write_valid;
  logic [3:0] d_write_key;
  logic       d_follow;                      // the entry takes the header's TCP flags
  logic [8:0] d_bucket;
  logic [2:0] d_state;
  logic       d_initiator;
  logic [9:0] d_last_seen;
  logic       d_swapped;
  logic [3:0] d_flags;
  logic       d_touch;
  logic [2:0] d_touch_slot;
  logic       d_config;
  logic       d_refuse;
  logic       d_wants;
  logic       d_action_permit;
  logic       d_in_table;
  logic       d_in_stash;
  logic [1:0] d_way;
  logic [2:0] d_slot;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_write <= 4'd0;
      d_write_valid <= 4'd0;
      d_write_key <= 4'd0;
      d_follow <= 1'b0;
      d_bucket <= 9'd0;
      d_state <= 3'd0;
      d_initiator <= 1'b0;
      d_last_seen <= 10'd0;
      d_swapped <= 1'b0;
      d_flags <= 4'd0;
      d_touch <= 1'b0;
      d_touch_slot <= 3'd0;
      d_valid <= 1'b0;
      d_group <= 2'd0;
      d_config <= 1'b0;
      d_refuse <= 1'b0;
      d_wants <= 1'b0;
      d_action_permit <= 1'b0;
      d_class <= 3'd0;
      d_rule <= 7'd0;
      d_rule_hit <= 1'b0;
      d_flow_hit <= 1'b0;
      d_new_flow <= 1'b0;
      d_in_table <= 1'b0;
      d_in_stash <= 1'b0;
      d_way <= 2'd0;
      d_slot <= 3'd0;
    end else begin
      d_write <= c_valid ? own_write | way_clear : 4'd0;
      d_write_valid <= own_write;
      d_write_key <= (insert_way || relocate_live) ? own_write : 4'd0;
      d_follow <= hit;
      if (hit) begin
        d_bucket <= hit_bucket;
        d_state <= hit_state;
        d_initiator <= hit_initiator;
        d_last_seen <= flow_time;
      end else if (c_relocate) begin
        d_bucket <= stash_bucket;
        d_state <= stash_state;
        d_initiator <= stash_initiator;
        d_last_seen <= stash_last_seen;
      end else begin
        d_bucket <= a_bucket;
        d_state <= tcp ? STATE_SYN_SENT : STATE_UDP_NEW;
        d_initiator <= c_swapped;
        d_last_seen <= flow_time;
      end
      d_swapped <= c_swapped;
      d_flags <= c_flags;
      d_touch <= c_valid && hit_in_stash;
      d_touch_slot <= stash_slot;
      d_valid <= c_verdict;
      d_group <= c_group;
      d_config <= c_kind == KIND_CONFIG || c_kind == KIND_REFUSED;
      d_refuse <= refuse;
      d_wants <= wants;
      d_action_permit <= a_permit;
      d_class <= (c_kind == KIND_CONFIG || c_kind == KIND_REFUSED) ? 3'd0 : a_class;
      d_rule <= c_rule_hit ? c_rule : 7'd0;
      d_rule_hit <= c_rule_hit;
      d_flow_hit <= hit;
      d_new_flow <= insert;
      d_in_table <= way_hit != 4'd0 || insert_way;
      d_in_stash <= hit_in_stash || insert_stash;
      d_way <= table_way;
      d_slot <= stash_slot;
    end
  end

  // VERDICT FIELDS
  // Formed in stage D, before the verdict pipeline takes them at R+3. The
  // candidate rows are still in the stage C register until that edge.
  always_comb begin
    if (d_config) begin
      d_permit = 1'b0;
      d_reason = REASON_CONFIG;
    end else if (d_flow_hit || d_new_flow) begin
      d_permit = 1'b1;
      d_reason = REASON_FLOW;
    end else if (d_refuse) begin
      d_permit = 1'b0;
      d_reason = REASON_STATE;
    end else if (d_wants) begin
      d_permit = d_action_permit;
      d_reason = REASON_UNTRACKED;
    end else begin
      d_permit = d_action_permit;
      d_reason = d_rule_hit ? REASON_RULE : REASON_DEFAULT;
    end
  end

  always_comb begin
    d_flow_index = 12'd0;
    if (d_in_stash) begin
      d_flow_index = {1'b1, 8'd0, d_slot};
    end else if (d_in_table) begin
      d_flow_index = {1'b0, d_way, c_row[9*d_way +: 9]};
    end
  end

  // STAGE D
  // One header makes at most one transition.
  logic from_initiator;
  logic d_syn;
  logic d_ack;
  logic d_fin;
  logic d_rst;
  logic [2:0] next_state;

  assign from_initiator = d_swapped == d_initiator;
  assign d_syn = d_flags[FLAG_SYN];
  assign d_ack = d_flags[FLAG_ACK];
  assign d_fin = d_flags[FLAG_FIN];
  assign d_rst = d_flags[FLAG_RST];

  always_comb begin
    next_state = d_state;
    if (d_rst) begin
      next_state = STATE_CLOSED;
    end else begin
      case (d_state)
        STATE_SYN_SENT: if (!from_initiator && d_syn && d_ack) next_state = STATE_SYN_RCVD;
        STATE_SYN_RCVD: if (from_initiator && d_ack && !d_syn) next_state = STATE_ESTABLISHED;
        STATE_ESTABLISHED: if (d_fin) next_state = from_initiator ? STATE_FIN_I : STATE_FIN_R;
        STATE_FIN_I: if (d_fin && !from_initiator) next_state = STATE_CLOSED;
        STATE_FIN_R: if (d_fin && from_initiator) next_state = STATE_CLOSED;
        STATE_UDP_NEW: if (!from_initiator) next_state = STATE_UDP_OPEN;
        default: next_state = d_state;
      endcase
    end
  end

  assign way_write = d_write;
  assign way_write_valid = d_write_valid;
  assign way_write_key = d_write_key;
  assign entry_bucket = d_bucket;
  assign entry_state = d_follow ? next_state : d_state;
  assign entry_initiator = d_initiator;
  assign entry_last_seen = d_last_seen;
  assign stash_touch = d_touch;
  assign stash_touch_slot = d_touch_slot;

  // ASSERTIONS
  // Sampled at the end of stage C, when the way outputs are meaningful.
  one_place: assert property (@(posedge clk) disable iff (!rst_n) !odd && (lookup || relocate_present) |-> $onehot0({way_match, stash_match}));
  no_table_hit_on_move: assert property (@(posedge clk) disable iff (!rst_n) !odd && relocate_present |-> way_match == 4'd0);

endmodule
