// Abovyan-FW block: four slices, connection table, token buckets and verdict outputs.
module fw_top (
  // Group 0
  input  logic         hdr0_valid,
  input  logic         hdr0_first,
  input  logic [63:0]  hdr0_data,
  input  logic [10:0]  hdr0_len,
  input  logic [2:0]   hdr0_port,
  output logic         hdr0_credit,
  output logic         vrd0_valid,
  output logic         vrd0_permit,
  output logic [2:0]   vrd0_reason,
  output logic [2:0]   vrd0_class,
  output logic [6:0]   vrd0_rule,
  output logic         vrd0_rule_hit,
  output logic         vrd0_flow_hit,
  output logic         vrd0_new_flow,
  output logic [11:0]  vrd0_flow_index,
  output logic         vrd0_exceed,
  output logic [7:0]   vrd0_seq,

  // Group 1
  input  logic         hdr1_valid,
  input  logic         hdr1_first,
  input  logic [63:0]  hdr1_data,
  input  logic [10:0]  hdr1_len,
  input  logic [2:0]   hdr1_port,
  output logic         hdr1_credit,
  output logic         vrd1_valid,
  output logic         vrd1_permit,
  output logic [2:0]   vrd1_reason,
  output logic [2:0]   vrd1_class,
  output logic [6:0]   vrd1_rule,
  output logic         vrd1_rule_hit,
  output logic         vrd1_flow_hit,
  output logic         vrd1_new_flow,
  output logic [11:0]  vrd1_flow_index,
  output logic         vrd1_exceed,
  output logic [7:0]   vrd1_seq,

  // Group 2
  input  logic         hdr2_valid,
  input  logic         hdr2_first,
  input  logic [63:0]  hdr2_data,
  input  logic [10:0]  hdr2_len,
  input  logic [2:0]   hdr2_port,
  output logic         hdr2_credit,
  output logic         vrd2_valid,
  output logic         vrd2_permit,
  output logic [2:0]   vrd2_reason,
  output logic [2:0]   vrd2_class,
  output logic [6:0]   vrd2_rule,
  output logic         vrd2_rule_hit,
  output logic         vrd2_flow_hit,
  output logic         vrd2_new_flow,
  output logic [11:0]  vrd2_flow_index,
  output logic         vrd2_exceed,
  output logic [7:0]   vrd2_seq,

  // Group 3
  input  logic         hdr3_valid,
  input  logic         hdr3_first,
  input  logic [63:0]  hdr3_data,
  input  logic [10:0]  hdr3_len,
  input  logic [2:0]   hdr3_port,
  output logic         hdr3_credit,
  output logic         vrd3_valid,
  output logic         vrd3_permit,
  output logic [2:0]   vrd3_reason,
  output logic [2:0]   vrd3_class,
  output logic [6:0]   vrd3_rule,
  output logic         vrd3_rule_hit,
  output logic         vrd3_flow_hit,
  output logic         vrd3_new_flow,
  output logic [11:0]  vrd3_flow_index,
  output logic         vrd3_exceed,
  output logic [7:0]   vrd3_seq,

  // Clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESET
  // The top's flops take the synchronised reset asynchronously. The slices
  // stay in reset until the table and buckets are initialised, so their
  // header credits come out only after that.
  //
  // Every clock gate at the top is also open while the reset is asserted.
  // The clear needs no clock, but a simulator that starts its flops from a
  // random state may see the reset low from the first instant with no edge,
  // and then clears a register only at a clock edge, which a closed gate
  // would withhold.
  logic rst_sync_n;
  logic rst_early_n;
  logic init_busy;
  logic [8:0] init_row;
  logic init_done;
  logic slice_rst_n;

  fw_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .rst_early_n (rst_early_n)
  );

  fw_init u_init (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .busy    (init_busy),
    .row     (init_row),
    .done    (init_done)
  );

  // The slices take their reset as synchronous, so it must change only at a
  // clock edge. Two flops without a reset sample init_done, which falls at
  // once with the synchronised reset, gated with the synchroniser's last
  // stage ahead of the reset tree: the slices' reset falls at the second
  // edge after rst_n falls and rises two edges after the initialisation
  // ends. Until then the slices run on. Their header credits are gated at
  // the pins below, and the top's receive queues are in reset and drop
  // their requests.
  //
  // The slice write registers in u_cfg have no reset and can sample the
  // write decode while the clear spreads through the reset tree. The gate
  // reaches the first flop before the clear reaches that decode, so any edge
  // that samples a partly cleared decode also samples the reset here, and
  // the slices, which take a write only while their reset is high, drop it.
  logic [1:0] slice_rst_q;

  always_ff @(posedge clk) begin
    slice_rst_q <= {slice_rst_q[0], init_done && rst_early_n};
  end

  assign slice_rst_n = slice_rst_q[1];

  // Chains 0 to 3 belong to the top and are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // HEADER CREDITS
  // Each slice drives its credit pin from its own register. The MAC clears
  // its credit count as soon as rst_n falls, while the slices' reset comes
  // two edges later, so each credit passes a gate enabled by a register
  // that the synchronised reset clears at once and that follows init_done.
  // The gates are kit cells, so that the layout can keep each one beside
  // its port's buffer: written as logic, placement remapped them into the
  // spine, 1.4 mm from the slices' pins and the ports.
  logic [3:0] slice_credit;
  logic [3:0] credit_enable;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      credit_enable <= 4'd0;
    end else begin
      credit_enable <= {4{init_done}};
    end
  end

  sg13g2_and2_1 u_credit_gate0 (.A (slice_credit[0]), .B (credit_enable[0]), .X (hdr0_credit));
  sg13g2_and2_1 u_credit_gate1 (.A (slice_credit[1]), .B (credit_enable[1]), .X (hdr1_credit));
  sg13g2_and2_1 u_credit_gate2 (.A (slice_credit[2]), .B (credit_enable[2]), .X (hdr2_credit));
  sg13g2_and2_1 u_credit_gate3 (.A (slice_credit[3]), .B (credit_enable[3]), .X (hdr3_credit));

  // SLICES AND RECEIVE QUEUES
  logic [3:0]   req_valid;
  logic [1:0]   req_kind [4];
  logic [103:0] req_key [4];
  logic [3:0]   req_swapped;
  logic [3:0]   req_tcp_flags [4];
  logic [15:0]  req_action [4];         // 15:14 reserved, left unread
  logic [6:0]   req_rule [4];
  logic [3:0]   req_rule_hit;
  logic [10:0]  req_len [4];
  logic [3:0]   req_credit;
  logic [3:0]   slice_wr_valid;
  logic [11:0]  slice_wr_addr;
  logic [63:0]  slice_wr_data;

  logic [3:0]   pop;
  logic [3:0]   head_valid;
  logic [1:0]   head_kind [4];
  logic [103:0] head_key [4];
  logic         head_swapped [4];
  logic [3:0]   head_tcp_flags [4];
  logic [fw_pkg::ACTION_BITS-1:0] head_action [4];
  logic [6:0]   head_rule [4];
  logic         head_rule_hit [4];
  logic [10:0]  head_len [4];

  fw_slice u_slice0 (
    .hdr_valid     (hdr0_valid),
    .hdr_first     (hdr0_first),
    .hdr_data      (hdr0_data),
    .hdr_len       (hdr0_len),
    .hdr_port      (hdr0_port),
    .hdr_credit    (slice_credit[0]),
    .req_valid     (req_valid[0]),
    .req_kind      (req_kind[0]),
    .req_key       (req_key[0]),
    .req_swapped   (req_swapped[0]),
    .req_tcp_flags (req_tcp_flags[0]),
    .req_action    (req_action[0]),
    .req_rule      (req_rule[0]),
    .req_rule_hit  (req_rule_hit[0]),
    .req_len       (req_len[0]),
    .req_credit    (req_credit[0]),
    .cfg_wr_valid  (slice_wr_valid[0]),
    .cfg_wr_addr   (slice_wr_addr),
    .cfg_wr_data   (slice_wr_data),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cfg_allow     (1'b1)
  );

  fw_req_rx u_req_rx0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid[0]),
    .req_kind       (req_kind[0]),
    .req_key        (req_key[0]),
    .req_swapped    (req_swapped[0]),
    .req_tcp_flags  (req_tcp_flags[0]),
    .req_action     (req_action[0][fw_pkg::ACTION_BITS-1:0]),
    .req_rule       (req_rule[0]),
    .req_rule_hit   (req_rule_hit[0]),
    .req_len        (req_len[0]),
    .req_credit     (req_credit[0]),
    .pop            (pop[0]),
    .head_valid     (head_valid[0]),
    .head_kind      (head_kind[0]),
    .head_key       (head_key[0]),
    .head_swapped   (head_swapped[0]),
    .head_tcp_flags (head_tcp_flags[0]),
    .head_action    (head_action[0]),
    .head_rule      (head_rule[0]),
    .head_rule_hit  (head_rule_hit[0]),
    .head_len       (head_len[0])
  );

  fw_slice u_slice1 (
    .hdr_valid     (hdr1_valid),
    .hdr_first     (hdr1_first),
    .hdr_data      (hdr1_data),
    .hdr_len       (hdr1_len),
    .hdr_port      (hdr1_port),
    .hdr_credit    (slice_credit[1]),
    .req_valid     (req_valid[1]),
    .req_kind      (req_kind[1]),
    .req_key       (req_key[1]),
    .req_swapped   (req_swapped[1]),
    .req_tcp_flags (req_tcp_flags[1]),
    .req_action    (req_action[1]),
    .req_rule      (req_rule[1]),
    .req_rule_hit  (req_rule_hit[1]),
    .req_len       (req_len[1]),
    .req_credit    (req_credit[1]),
    .cfg_wr_valid  (slice_wr_valid[1]),
    .cfg_wr_addr   (slice_wr_addr),
    .cfg_wr_data   (slice_wr_data),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cfg_allow     (1'b0)
  );

  fw_req_rx u_req_rx1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid[1]),
    .req_kind       (req_kind[1]),
    .req_key        (req_key[1]),
    .req_swapped    (req_swapped[1]),
    .req_tcp_flags  (req_tcp_flags[1]),
    .req_action     (req_action[1][fw_pkg::ACTION_BITS-1:0]),
    .req_rule       (req_rule[1]),
    .req_rule_hit   (req_rule_hit[1]),
    .req_len        (req_len[1]),
    .req_credit     (req_credit[1]),
    .pop            (pop[1]),
    .head_valid     (head_valid[1]),
    .head_kind      (head_kind[1]),
    .head_key       (head_key[1]),
    .head_swapped   (head_swapped[1]),
    .head_tcp_flags (head_tcp_flags[1]),
    .head_action    (head_action[1]),
    .head_rule      (head_rule[1]),
    .head_rule_hit  (head_rule_hit[1]),
    .head_len       (head_len[1])
  );

  fw_slice u_slice2 (
    .hdr_valid     (hdr2_valid),
    .hdr_first     (hdr2_first),
    .hdr_data      (hdr2_data),
    .hdr_len       (hdr2_len),
    .hdr_port      (hdr2_port),
    .hdr_credit    (slice_credit[2]),
    .req_valid     (req_valid[2]),
    .req_kind      (req_kind[2]),
    .req_key       (req_key[2]),
    .req_swapped   (req_swapped[2]),
    .req_tcp_flags (req_tcp_flags[2]),
    .req_action    (req_action[2]),
    .req_rule      (req_rule[2]),
    .req_rule_hit  (req_rule_hit[2]),
    .req_len       (req_len[2]),
    .req_credit    (req_credit[2]),
    .cfg_wr_valid  (slice_wr_valid[2]),
    .cfg_wr_addr   (slice_wr_addr),
    .cfg_wr_data   (slice_wr_data),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cfg_allow     (1'b0)
  );

  fw_req_rx u_req_rx2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid[2]),
    .req_kind       (req_kind[2]),
    .req_key        (req_key[2]),
    .req_swapped    (req_swapped[2]),
    .req_tcp_flags  (req_tcp_flags[2]),
    .req_action     (req_action[2][fw_pkg::ACTION_BITS-1:0]),
    .req_rule       (req_rule[2]),
    .req_rule_hit   (req_rule_hit[2]),
    .req_len        (req_len[2]),
    .req_credit     (req_credit[2]),
    .pop            (pop[2]),
    .head_valid     (head_valid[2]),
    .head_kind      (head_kind[2]),
    .head_key       (head_key[2]),
    .head_swapped   (head_swapped[2]),
    .head_tcp_flags (head_tcp_flags[2]),
    .head_action    (head_action[2]),
    .head_rule      (head_rule[2]),
    .head_rule_hit  (head_rule_hit[2]),
    .head_len       (head_len[2])
  );

  fw_slice u_slice3 (
    .hdr_valid     (hdr3_valid),
    .hdr_first     (hdr3_first),
    .hdr_data      (hdr3_data),
    .hdr_len       (hdr3_len),
    .hdr_port      (hdr3_port),
    .hdr_credit    (slice_credit[3]),
    .req_valid     (req_valid[3]),
    .req_kind      (req_kind[3]),
    .req_key       (req_key[3]),
    .req_swapped   (req_swapped[3]),
    .req_tcp_flags (req_tcp_flags[3]),
    .req_action    (req_action[3]),
    .req_rule      (req_rule[3]),
    .req_rule_hit  (req_rule_hit[3]),
    .req_len       (req_len[3]),
    .req_credit    (req_credit[3]),
    .cfg_wr_valid  (slice_wr_valid[3]),
    .cfg_wr_addr   (slice_wr_addr),
    .cfg_wr_data   (slice_wr_data),
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cfg_allow     (1'b0)
  );

  fw_req_rx u_req_rx3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid[3]),
    .req_kind       (req_kind[3]),
    .req_key        (req_key[3]),
    .req_swapped    (req_swapped[3]),
    .req_tcp_flags  (req_tcp_flags[3]),
    .req_action     (req_action[3][fw_pkg::ACTION_BITS-1:0]),
    .req_rule       (req_rule[3]),
    .req_rule_hit   (req_rule_hit[3]),
    .req_len        (req_len[3]),
    .req_credit     (req_credit[3]),
    .pop            (pop[3]),
    .head_valid     (head_valid[3]),
    .head_kind      (head_kind[3]),
    .head_key       (head_key[3]),
    .head_swapped   (head_swapped[3]),
    .head_tcp_flags (head_tcp_flags[3]),
    .head_action    (head_action[3]),
    .head_rule      (head_rule[3]),
    .head_rule_hit  (head_rule_hit[3]),
    .head_len       (head_len[3])
  );

  // TOP REGISTERS, TIMES AND SLICE WRITES
  logic        odd;
  logic        top_write;
  logic [3:0]  top_register;
  logic [63:0] config_data;
  logic [9:0]  flow_time;
  logic        flow_step;
  logic        timeout_write;
  logic [13:0] bucket_time;
  logic [8:0]  timeout_long;
  logic [8:0]  timeout_short;
  logic [3:0]  admit_ok;
  logic [3:0]  admit_spend;
  logic        early_config_write;

  // STAGE G
  logic         relocate_ready;
  logic [2:0]   relocate_slot;
  logic [103:0] relocate_key;
  logic [8:0]   sweep_row;
  logic         sweep_issue;
  logic         g_valid;
  logic         g_verdict;
  logic [1:0]   g_kind;
  logic [1:0]   g_group;
  logic         g_table;
  logic         g_relocate;
  logic         g_sweep;
  logic         g_refresh;
  logic [2:0]   g_slot;
  logic [8:0]   g_sweep_row;
  logic [103:0] g_key;
  logic         g_swapped;
  logic [3:0]   g_tcp_flags;
  logic [fw_pkg::ACTION_BITS-1:0] g_action;
  logic [6:0]   g_rule;
  logic         g_rule_hit;
  logic [10:0]  g_len;

  fw_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .odd            (odd),
    .enable         (init_done),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_key       (head_key),
    .head_swapped   (head_swapped),
    .head_tcp_flags (head_tcp_flags),
    .head_action    (head_action),
    .head_rule      (head_rule),
    .head_rule_hit  (head_rule_hit),
    .head_len       (head_len),
    .pop            (pop),
    .relocate_ready (relocate_ready),
    .relocate_slot  (relocate_slot),
    .relocate_key   (relocate_key),
    .sweep_row      (sweep_row),
    .sweep_issue    (sweep_issue),
    .g_valid        (g_valid),
    .g_verdict      (g_verdict),
    .g_kind         (g_kind),
    .g_group        (g_group),
    .g_table        (g_table),
    .g_relocate     (g_relocate),
    .g_sweep        (g_sweep),
    .g_refresh      (g_refresh),
    .g_slot         (g_slot),
    .g_sweep_row    (g_sweep_row),
    .g_key          (g_key),
    .g_swapped      (g_swapped),
    .g_tcp_flags    (g_tcp_flags),
    .g_action       (g_action),
    .g_rule         (g_rule),
    .g_rule_hit     (g_rule_hit),
    .g_len          (g_len)
  );

  // STAGE H
  logic [35:0] row;
  logic        table_read;

  fw_hash u_hash (
    .sweep     (g_sweep),
    .sweep_row (g_sweep_row),
    .key       (g_key),
    .row       (row)
  );

  assign table_read = g_valid && g_table;
  assign early_config_write = !odd && g_verdict && g_kind == fw_pkg::KIND_CONFIG;

  fw_top_cfg u_top_cfg (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .write          (top_write),
    .write_register (top_register),
    .write_data     (config_data[24:0]),
    .early_write    (early_config_write),
    .early_addr     (g_key[fw_pkg::CFG_ADDR_LSB +: 16]),
    .early_data     (g_key[fw_pkg::CFG_DATA_LSB +: 64]),
    .odd            (odd),
    .flow_time      (flow_time),
    .flow_step      (flow_step),
    .timeout_write  (timeout_write),
    .bucket_time    (bucket_time),
    .timeout_long   (timeout_long),
    .timeout_short  (timeout_short),
    .admit_ok       (admit_ok),
    .admit_spend    (admit_spend),
    .slice_wr_valid (slice_wr_valid),
    .slice_wr_addr  (slice_wr_addr),
    .slice_wr_data  (slice_wr_data)
  );

  // WAYS
  logic [3:0]   way_match;
  logic [3:0]   way_live;
  logic [3:0]   way_stale;
  logic [8:0]   way_bucket [4];
  logic [2:0]   way_state [4];
  logic [3:0]   way_initiator;
  logic [3:0]   victim_select;
  logic [103:0] victim_key [4];
  logic [9:0]   victim_last_seen [4];
  logic [3:0]   victim_older;
  logic [3:0]   way_write;
  logic [3:0]   way_write_valid;
  logic [3:0]   way_write_key;
  logic [8:0]   entry_bucket;
  logic [2:0]   entry_state;
  logic         entry_initiator;
  logic [9:0]   entry_last_seen;
  logic [3:0]   way_mem_read;
  logic [3:0]   way_mem_key_write;
  logic [3:0]   way_mem_state_write;
  logic [8:0]   way_mem_addr [4];
  logic [63:0]  way_mem_key_wdata [4];
  logic [63:0]  way_mem_state_wdata [4];
  logic [63:0]  way_mem_key_rdata [4];
  logic [63:0]  way_mem_state_rdata [4];

  fw_way u_way0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .odd               (odd),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .read              (table_read),
    .read_row          (row[8:0]),
    .key               (g_key),
    .flow_step         (flow_step),
    .timeout_write     (timeout_write),
    .match             (way_match[0]),
    .live              (way_live[0]),
    .stale             (way_stale[0]),
    .bucket            (way_bucket[0]),
    .state             (way_state[0]),
    .initiator         (way_initiator[0]),
    .victim_select     (victim_select[0]),
    .victim_key_in     (104'd0),
    .victim_last_seen_in (10'd0),
    .victim_key        (victim_key[0]),
    .victim_last_seen  (victim_last_seen[0]),
    .victim_older      (victim_older[0]),
    .write             (way_write[0]),
    .write_valid       (way_write_valid[0]),
    .write_key         (way_write_key[0]),
    .write_bucket      (entry_bucket),
    .write_state       (entry_state),
    .write_initiator   (entry_initiator),
    .write_last_seen   (entry_last_seen),
    .mem_read          (way_mem_read[0]),
    .mem_key_write     (way_mem_key_write[0]),
    .mem_state_write   (way_mem_state_write[0]),
    .mem_addr          (way_mem_addr[0]),
    .mem_key_wdata     (way_mem_key_wdata[0]),
    .mem_state_wdata   (way_mem_state_wdata[0]),
    .mem_key_rdata     (way_mem_key_rdata[0]),
    .mem_state_rdata   (way_mem_state_rdata[0])
  );

  fw_sram_512x64 u_way0_key (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[0]),
    .write   (way_mem_key_write[0]),
    .addr    (way_mem_addr[0]),
    .wdata   (way_mem_key_wdata[0]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_key_rdata[0])
  );

  fw_sram_512x64 u_way0_state (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[0]),
    .write   (way_mem_state_write[0]),
    .addr    (way_mem_addr[0]),
    .wdata   (way_mem_state_wdata[0]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_state_rdata[0])
  );

  fw_way u_way1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .odd               (odd),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .read              (table_read),
    .read_row          (row[17:9]),
    .key               (g_key),
    .flow_step         (flow_step),
    .timeout_write     (timeout_write),
    .match             (way_match[1]),
    .live              (way_live[1]),
    .stale             (way_stale[1]),
    .bucket            (way_bucket[1]),
    .state             (way_state[1]),
    .initiator         (way_initiator[1]),
    .victim_select     (victim_select[1]),
    .victim_key_in     (victim_key[0]),
    .victim_last_seen_in (victim_last_seen[0]),
    .victim_key        (victim_key[1]),
    .victim_last_seen  (victim_last_seen[1]),
    .victim_older      (victim_older[1]),
    .write             (way_write[1]),
    .write_valid       (way_write_valid[1]),
    .write_key         (way_write_key[1]),
    .write_bucket      (entry_bucket),
    .write_state       (entry_state),
    .write_initiator   (entry_initiator),
    .write_last_seen   (entry_last_seen),
    .mem_read          (way_mem_read[1]),
    .mem_key_write     (way_mem_key_write[1]),
    .mem_state_write   (way_mem_state_write[1]),
    .mem_addr          (way_mem_addr[1]),
    .mem_key_wdata     (way_mem_key_wdata[1]),
    .mem_state_wdata   (way_mem_state_wdata[1]),
    .mem_key_rdata     (way_mem_key_rdata[1]),
    .mem_state_rdata   (way_mem_state_rdata[1])
  );

  fw_sram_512x64 u_way1_key (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[1]),
    .write   (way_mem_key_write[1]),
    .addr    (way_mem_addr[1]),
    .wdata   (way_mem_key_wdata[1]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_key_rdata[1])
  );

  fw_sram_512x64 u_way1_state (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[1]),
    .write   (way_mem_state_write[1]),
    .addr    (way_mem_addr[1]),
    .wdata   (way_mem_state_wdata[1]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_state_rdata[1])
  );

  fw_way u_way2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .odd               (odd),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .read              (table_read),
    .read_row          (row[26:18]),
    .key               (g_key),
    .flow_step         (flow_step),
    .timeout_write     (timeout_write),
    .match             (way_match[2]),
    .live              (way_live[2]),
    .stale             (way_stale[2]),
    .bucket            (way_bucket[2]),
    .state             (way_state[2]),
    .initiator         (way_initiator[2]),
    .victim_select     (victim_select[2]),
    .victim_key_in     (victim_key[3]),
    .victim_last_seen_in (victim_last_seen[3]),
    .victim_key        (victim_key[2]),
    .victim_last_seen  (victim_last_seen[2]),
    .victim_older      (victim_older[2]),
    .write             (way_write[2]),
    .write_valid       (way_write_valid[2]),
    .write_key         (way_write_key[2]),
    .write_bucket      (entry_bucket),
    .write_state       (entry_state),
    .write_initiator   (entry_initiator),
    .write_last_seen   (entry_last_seen),
    .mem_read          (way_mem_read[2]),
    .mem_key_write     (way_mem_key_write[2]),
    .mem_state_write   (way_mem_state_write[2]),
    .mem_addr          (way_mem_addr[2]),
    .mem_key_wdata     (way_mem_key_wdata[2]),
    .mem_state_wdata   (way_mem_state_wdata[2]),
    .mem_key_rdata     (way_mem_key_rdata[2]),
    .mem_state_rdata   (way_mem_state_rdata[2])
  );

  fw_sram_512x64 u_way2_key (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[2]),
    .write   (way_mem_key_write[2]),
    .addr    (way_mem_addr[2]),
    .wdata   (way_mem_key_wdata[2]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_key_rdata[2])
  );

  fw_sram_512x64 u_way2_state (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[2]),
    .write   (way_mem_state_write[2]),
    .addr    (way_mem_addr[2]),
    .wdata   (way_mem_state_wdata[2]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_state_rdata[2])
  );

  fw_way u_way3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .odd               (odd),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .read              (table_read),
    .read_row          (row[35:27]),
    .key               (g_key),
    .flow_step         (flow_step),
    .timeout_write     (timeout_write),
    .match             (way_match[3]),
    .live              (way_live[3]),
    .stale             (way_stale[3]),
    .bucket            (way_bucket[3]),
    .state             (way_state[3]),
    .initiator         (way_initiator[3]),
    .victim_select     (victim_select[3]),
    .victim_key_in     (104'd0),
    .victim_last_seen_in (10'd0),
    .victim_key        (victim_key[3]),
    .victim_last_seen  (victim_last_seen[3]),
    .victim_older      (victim_older[3]),
    .write             (way_write[3]),
    .write_valid       (way_write_valid[3]),
    .write_key         (way_write_key[3]),
    .write_bucket      (entry_bucket),
    .write_state       (entry_state),
    .write_initiator   (entry_initiator),
    .write_last_seen   (entry_last_seen),
    .mem_read          (way_mem_read[3]),
    .mem_key_write     (way_mem_key_write[3]),
    .mem_state_write   (way_mem_state_write[3]),
    .mem_addr          (way_mem_addr[3]),
    .mem_key_wdata     (way_mem_key_wdata[3]),
    .mem_state_wdata   (way_mem_state_wdata[3]),
    .mem_key_rdata     (way_mem_key_rdata[3]),
    .mem_state_rdata   (way_mem_state_rdata[3])
  );

  fw_sram_512x64 u_way3_key (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[3]),
    .write   (way_mem_key_write[3]),
    .addr    (way_mem_addr[3]),
    .wdata   (way_mem_key_wdata[3]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_key_rdata[3])
  );

  fw_sram_512x64 u_way3_state (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (way_mem_read[3]),
    .write   (way_mem_state_write[3]),
    .addr    (way_mem_addr[3]),
    .wdata   (way_mem_state_wdata[3]),
    .wmask   ({64{1'b1}}),
    .rdata   (way_mem_state_rdata[3])
  );

  // KEY OF THE WRITES
  // Every way writes the key of stage C one slot later, and its older
  // write register would hold the same key one cycle after that, so that
  // copy is kept here once, for the victim bus.
  logic [103:0] c_key;
  logic [103:0] newer_key;
  logic [103:0] older_key;

  logic newer_clk;

  fw_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (odd || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      newer_key <= 104'd0;
    end else begin
      newer_key <= c_key;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      older_key <= 104'd0;
    end else begin
      older_key <= newer_key;
    end
  end

  // VICTIM BUS
  // Only the selected way drives its entry. Way 0 passes its entry through
  // way 1 and way 3 through way 2, so one bus crosses the macro rows on
  // each side of the band.
  logic [103:0] victim_key_bus;
  logic [9:0]   victim_last_seen_bus;

  assign victim_key_bus = (|victim_older) ? older_key : (victim_key[1] | victim_key[2]);
  assign victim_last_seen_bus = victim_last_seen[1] | victim_last_seen[2];

  // STASH
  logic         c_valid;
  logic [7:0]   stash_match;
  logic [7:0]   stash_holds;
  logic [7:0]   stash_stale;
  logic [8:0]   stash_bucket;
  logic [2:0]   stash_state;
  logic         stash_initiator;
  logic [9:0]   stash_last_seen;
  logic [2:0]   stash_free_slot;
  logic         stash_any_free;
  logic [7:0]   stash_valid;
  logic         stash_update;
  logic [7:0]   stash_expire;
  logic [7:0]   stash_vacate;
  logic         stash_may_load;
  logic         stash_load;
  logic         stash_fill;
  logic [2:0]   stash_fill_slot;
  logic [103:0] stash_fill_key;
  logic [8:0]   stash_fill_bucket;
  logic [2:0]   stash_fill_state;
  logic         stash_fill_initiator;
  logic [9:0]   stash_fill_last_seen;
  logic         stash_touch;
  logic [2:0]   stash_touch_slot;

  fw_stash u_stash (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .odd             (odd),
    .key             (c_key),
    .flow_time       (flow_time),
    .timeout_long    (timeout_long),
    .timeout_short   (timeout_short),
    .match           (stash_match),
    .holds           (stash_holds),
    .stale           (stash_stale),
    .hit_bucket      (stash_bucket),
    .hit_state       (stash_state),
    .hit_initiator   (stash_initiator),
    .hit_last_seen   (stash_last_seen),
    .free_slot       (stash_free_slot),
    .any_free        (stash_any_free),
    .valid           (stash_valid),
    .read_slot       (relocate_slot),
    .read_key        (relocate_key),
    .update          (stash_update),
    .expire          (stash_expire),
    .vacate          (stash_vacate),
    .may_load        (stash_may_load),
    .load            (stash_load),
    .fill            (stash_fill),
    .fill_slot       (stash_fill_slot),
    .fill_key        (stash_fill_key),
    .fill_bucket     (stash_fill_bucket),
    .fill_state      (stash_fill_state),
    .fill_initiator  (stash_fill_initiator),
    .fill_last_seen  (stash_fill_last_seen),
    .touch           (stash_touch),
    .touch_slot      (stash_touch_slot),
    .touch_state     (entry_state),
    .touch_last_seen (entry_last_seen)
  );

  // FLOW UPDATE, STAGES C AND D
  logic        relocate_blocked;
  logic [1:0]  relocate_way;
  logic [2:0]  relocate_c_slot;
  logic        relocate_moved;
  logic        relocate_swapped;
  logic        relocate_ended;
  logic [3:0]  own_write;
  logic [3:0]  way_clear;
  logic        deleted;
  logic [1:0]  police_mode;
  logic [8:0]  police_index;
  logic [10:0] police_len;
  logic        d_valid;
  logic [1:0]  d_group;
  logic        d_permit;
  logic [2:0]  d_reason;
  logic [2:0]  d_class;
  logic [6:0]  d_rule;
  logic        d_rule_hit;
  logic        d_flow_hit;
  logic        d_new_flow;
  logic [11:0] d_flow_index;

  fw_flow_update u_flow_update (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .odd                  (odd),
    .g_valid              (g_valid),
    .g_verdict            (g_verdict),
    .g_kind               (g_kind),
    .g_group              (g_group),
    .g_relocate           (g_relocate),
    .g_sweep              (g_sweep),
    .g_refresh            (g_refresh),
    .g_slot               (g_slot),
    .g_key                (g_key),
    .g_swapped            (g_swapped),
    .g_tcp_flags          (g_tcp_flags),
    .g_action             (g_action),
    .g_rule               (g_rule),
    .g_rule_hit           (g_rule_hit),
    .g_len                (g_len),
    .row                  (row),
    .flow_time            (flow_time),
    .c_valid              (c_valid),
    .c_key                (c_key),
    .way_match            (way_match),
    .way_live             (way_live),
    .way_bucket           (way_bucket),
    .way_state            (way_state),
    .way_initiator        (way_initiator),
    .victim_select        (victim_select),
    .victim_key           (victim_key_bus),
    .victim_last_seen     (victim_last_seen_bus),
    .stash_match          (stash_match),
    .stash_holds          (stash_holds),
    .stash_bucket         (stash_bucket),
    .stash_state          (stash_state),
    .stash_initiator      (stash_initiator),
    .stash_last_seen      (stash_last_seen),
    .stash_free_slot      (stash_free_slot),
    .stash_any_free       (stash_any_free),
    .stash_update         (stash_update),
    .stash_vacate         (stash_vacate),
    .stash_may_load       (stash_may_load),
    .stash_load           (stash_load),
    .stash_fill           (stash_fill),
    .stash_fill_slot      (stash_fill_slot),
    .stash_fill_key       (stash_fill_key),
    .stash_fill_bucket    (stash_fill_bucket),
    .stash_fill_state     (stash_fill_state),
    .stash_fill_initiator (stash_fill_initiator),
    .stash_fill_last_seen (stash_fill_last_seen),
    .stash_touch          (stash_touch),
    .stash_touch_slot     (stash_touch_slot),
    .admit_ok             (admit_ok),
    .admit_spend          (admit_spend),
    .relocate_blocked     (relocate_blocked),
    .relocate_way         (relocate_way),
    .relocate_slot        (relocate_c_slot),
    .relocate_moved       (relocate_moved),
    .relocate_swapped     (relocate_swapped),
    .relocate_ended       (relocate_ended),
    .own_write            (own_write),
    .way_clear            (way_clear),
    .way_write            (way_write),
    .way_write_valid      (way_write_valid),
    .way_write_key        (way_write_key),
    .entry_bucket         (entry_bucket),
    .entry_state          (entry_state),
    .entry_initiator      (entry_initiator),
    .entry_last_seen      (entry_last_seen),
    .top_write            (top_write),
    .top_register         (top_register),
    .config_data          (config_data),
    .police_mode          (police_mode),
    .police_index         (police_index),
    .police_len           (police_len),
    .d_valid              (d_valid),
    .d_group              (d_group),
    .d_permit             (d_permit),
    .d_reason             (d_reason),
    .d_class              (d_class),
    .d_rule               (d_rule),
    .d_rule_hit           (d_rule_hit),
    .d_flow_hit           (d_flow_hit),
    .d_new_flow           (d_new_flow),
    .d_flow_index         (d_flow_index)
  );

  // AGING
  fw_age u_age (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .sweep_issue  (sweep_issue),
    .sweep_row    (sweep_row),
    .c_valid      (c_valid),
    .way_stale    (way_stale),
    .own_write    (own_write),
    .stash_stale  (stash_stale),
    .way_clear    (way_clear),
    .stash_expire (stash_expire),
    .deleted      (deleted)
  );

  // RELOCATION
  fw_relocate u_relocate (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .odd         (odd),
    .stash_valid (stash_valid),
    .ready       (relocate_ready),
    .slot        (relocate_slot),
    .blocked     (relocate_blocked),
    .way         (relocate_way),
    .c_slot      (relocate_c_slot),
    .moved       (relocate_moved),
    .swapped     (relocate_swapped),
    .ended       (relocate_ended),
    .deleted     (deleted)
  );

  // BUCKETS
  logic        exceed;
  logic        bucket_mem_read;
  logic        bucket_mem_write;
  logic [8:0]  bucket_mem_addr;
  logic [63:0] bucket_mem_wdata;
  logic [63:0] bucket_mem_wmask;
  logic [63:0] bucket_mem_rdata;

  fw_police u_police (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .odd         (odd),
    .init_busy   (init_busy),
    .init_row    (init_row),
    .c_valid     (c_valid),
    .c_mode      (police_mode),
    .c_index     (police_index),
    .c_len       (police_len),
    .config_row  (config_data),
    .bucket_time (bucket_time),
    .exceed      (exceed),
    .mem_read    (bucket_mem_read),
    .mem_write   (bucket_mem_write),
    .mem_addr    (bucket_mem_addr),
    .mem_wdata   (bucket_mem_wdata),
    .mem_wmask   (bucket_mem_wmask),
    .mem_rdata   (bucket_mem_rdata)
  );

  fw_sram_512x64 u_bucket (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (bucket_mem_read),
    .write   (bucket_mem_write),
    .addr    (bucket_mem_addr),
    .wdata   (bucket_mem_wdata),
    .wmask   (bucket_mem_wmask),
    .rdata   (bucket_mem_rdata)
  );

  // VERDICTS
  logic [3:0]  vrd_valid;
  logic [3:0]  vrd_permit;
  logic [11:0] vrd_reason;
  logic [11:0] vrd_class;
  logic [27:0] vrd_rule;
  logic [3:0]  vrd_rule_hit;
  logic [3:0]  vrd_flow_hit;
  logic [3:0]  vrd_new_flow;
  logic [47:0] vrd_flow_index;
  logic [3:0]  vrd_exceed;
  logic [31:0] vrd_seq;

  fw_verdict u_verdict (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .odd            (odd),
    .d_valid        (d_valid),
    .d_group        (d_group),
    .d_permit       (d_permit),
    .d_reason       (d_reason),
    .d_class        (d_class),
    .d_rule         (d_rule),
    .d_rule_hit     (d_rule_hit),
    .d_flow_hit     (d_flow_hit),
    .d_new_flow     (d_new_flow),
    .d_flow_index   (d_flow_index),
    .exceed         (exceed),
    .vrd_valid      (vrd_valid),
    .vrd_permit     (vrd_permit),
    .vrd_reason     (vrd_reason),
    .vrd_class      (vrd_class),
    .vrd_rule       (vrd_rule),
    .vrd_rule_hit   (vrd_rule_hit),
    .vrd_flow_hit   (vrd_flow_hit),
    .vrd_new_flow   (vrd_new_flow),
    .vrd_flow_index (vrd_flow_index),
    .vrd_exceed     (vrd_exceed),
    .vrd_seq        (vrd_seq)
  );

  assign vrd0_valid = vrd_valid[0];
  assign vrd0_permit = vrd_permit[0];
  assign vrd0_reason = vrd_reason[2:0];
  assign vrd0_class = vrd_class[2:0];
  assign vrd0_rule = vrd_rule[6:0];
  assign vrd0_rule_hit = vrd_rule_hit[0];
  assign vrd0_flow_hit = vrd_flow_hit[0];
  assign vrd0_new_flow = vrd_new_flow[0];
  assign vrd0_flow_index = vrd_flow_index[11:0];
  assign vrd0_exceed = vrd_exceed[0];
  assign vrd0_seq = vrd_seq[7:0];

  assign vrd1_valid = vrd_valid[1];
  assign vrd1_permit = vrd_permit[1];
  assign vrd1_reason = vrd_reason[5:3];
  assign vrd1_class = vrd_class[5:3];
  assign vrd1_rule = vrd_rule[13:7];
  assign vrd1_rule_hit = vrd_rule_hit[1];
  assign vrd1_flow_hit = vrd_flow_hit[1];
  assign vrd1_new_flow = vrd_new_flow[1];
  assign vrd1_flow_index = vrd_flow_index[23:12];
  assign vrd1_exceed = vrd_exceed[1];
  assign vrd1_seq = vrd_seq[15:8];

  assign vrd2_valid = vrd_valid[2];
  assign vrd2_permit = vrd_permit[2];
  assign vrd2_reason = vrd_reason[8:6];
  assign vrd2_class = vrd_class[8:6];
  assign vrd2_rule = vrd_rule[20:14];
  assign vrd2_rule_hit = vrd_rule_hit[2];
  assign vrd2_flow_hit = vrd_flow_hit[2];
  assign vrd2_new_flow = vrd_new_flow[2];
  assign vrd2_flow_index = vrd_flow_index[35:24];
  assign vrd2_exceed = vrd_exceed[2];
  assign vrd2_seq = vrd_seq[23:16];

  assign vrd3_valid = vrd_valid[3];
  assign vrd3_permit = vrd_permit[3];
  assign vrd3_reason = vrd_reason[11:9];
  assign vrd3_class = vrd_class[11:9];
  assign vrd3_rule = vrd_rule[27:21];
  assign vrd3_rule_hit = vrd_rule_hit[3];
  assign vrd3_flow_hit = vrd_flow_hit[3];
  assign vrd3_new_flow = vrd_new_flow[3];
  assign vrd3_flow_index = vrd_flow_index[47:36];
  assign vrd3_exceed = vrd_exceed[3];
  assign vrd3_seq = vrd_seq[31:24];

  // ASSERTIONS
  // Each way's flow time and timeouts must equal the band's, which the
  // stash and the flow update read
  way0_flow_time: assert property (@(posedge clk) disable iff (!rst_sync_n) u_way0.flow_time == flow_time);
  way1_flow_time: assert property (@(posedge clk) disable iff (!rst_sync_n) u_way1.flow_time == flow_time);
  way2_flow_time: assert property (@(posedge clk) disable iff (!rst_sync_n) u_way2.flow_time == flow_time);
  way3_flow_time: assert property (@(posedge clk) disable iff (!rst_sync_n) u_way3.flow_time == flow_time);

  way0_timeouts: assert property (@(posedge clk) disable iff (!rst_sync_n)
    u_way0.timeout_long == timeout_long && u_way0.timeout_short == timeout_short);
  way1_timeouts: assert property (@(posedge clk) disable iff (!rst_sync_n)
    u_way1.timeout_long == timeout_long && u_way1.timeout_short == timeout_short);
  way2_timeouts: assert property (@(posedge clk) disable iff (!rst_sync_n)
    u_way2.timeout_long == timeout_long && u_way2.timeout_short == timeout_short);
  way3_timeouts: assert property (@(posedge clk) disable iff (!rst_sync_n)
    u_way3.timeout_long == timeout_long && u_way3.timeout_short == timeout_short);

endmodule
