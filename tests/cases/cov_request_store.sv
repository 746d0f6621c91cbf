// Proof harness: a slice's request queue never holds a finished request at a send inside fw_top.
module cov_request_store #(
  parameter int POSITION = 0,                // arbiter input that the slice's queue takes
  parameter bit STALL = 0                    // let the arbiter's enable fall after the initialisation
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Header pins of the slice, unconstrained, protocol errors included
  input  logic         hdr_valid,
  input  logic         hdr_first,
  input  logic [63:0]  hdr_data,
  input  logic [10:0]  hdr_len,
  input  logic [2:0]   hdr_port,

  // Rule inputs that the proof leaves free
  input  logic [3:0][fw_pkg::INDEX_BITS-1:0] index,
  input  logic         l4_present,
  input  logic         commit,
  input  logic [15:0]  default_action,
  input  logic [63:0]  vec_lo_rdata,
  input  logic [63:0]  vec_hi_rdata,
  input  logic [15:0]  act_rdata,
  input  logic         enqueue,
  input  logic [1:0]   kind,
  input  logic [103:0] key,

  // Queue heads of the other three slices, any pattern
  input  logic [3:0]   other_valid,
  input  logic         stall,

  output logic         straight
);

  // RESET AND INITIALISATION
  logic rst_sync_n;
  logic init_busy;
  logic [8:0] init_row;
  logic init_done;
  logic slice_rst_n;
  logic enable;

  fw_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  fw_init u_init (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .scan_en (1'b0),
    .busy  (init_busy),
    .row   (init_row),
    .done  (init_done)
  );

  // The slices' reset as fw_top makes it: init_done sampled by two flops
  logic [1:0] slice_rst_q;

  always_ff @(posedge clk) begin
    slice_rst_q <= {slice_rst_q[0], init_done};
  end

  assign slice_rst_n = slice_rst_q[1];
  assign enable = STALL ? init_done && !stall : init_done;

  // SLOT PHASE
  logic odd;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // SLICE
  logic         header_done;
  logic         req_valid;
  logic [1:0]   req_kind;
  logic [103:0] req_key;
  logic         req_swapped;
  logic [3:0]   req_tcp_flags;
  logic [15:0]  req_action;
  logic [6:0]   req_rule;
  logic         req_rule_hit;
  logic [10:0]  req_len;
  logic         req_credit;
  logic         result_valid;
  logic [15:0]  result_action;
  logic [6:0]   result_rule;
  logic         result_hit;

  fw_hdr_rx u_hdr_rx (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .hdr_valid    (hdr_valid),
    .hdr_first    (hdr_first),
    .hdr_data     (hdr_data),
    .hdr_len      (hdr_len),
    .hdr_port     (hdr_port),
    .hdr_credit   (),
    .request_sent (req_valid),
    .header       (),
    .header_done  (header_done),
    .frame_len    (),
    .frame_port   ()
  );

  fw_rule u_rule (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (1'b0),
    .header_done    (header_done),
    .index          (index),
    .l4_present     (l4_present),
    .commit         (commit),
    .default_action (default_action),
    .write_valid    (1'b0),
    .write_target   (2'd0),
    .write_row      (8'd0),
    .write_data     (64'd0),
    .write_taken    (),
    .vec_read       (),
    .vec_lo_write   (),
    .vec_hi_write   (),
    .vec_addr       (),
    .vec_wdata      (),
    .vec_lo_rdata   (vec_lo_rdata),
    .vec_hi_rdata   (vec_hi_rdata),
    .act_read       (),
    .act_write      (),
    .act_addr       (),
    .act_wdata      (),
    .act_rdata      (act_rdata),
    .result_valid   (result_valid),
    .result_action  (result_action),
    .result_rule    (result_rule),
    .result_hit     (result_hit)
  );

  fw_req_tx u_req_tx (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (1'b0),
    .enqueue       (enqueue),
    .kind          (kind),
    .key           (key),
    .swapped       (1'b0),
    .tcp_flags     (4'd0),
    .len           (11'd0),
    .result_valid  (result_valid),
    .result_action (result_action),
    .result_rule   (result_rule),
    .result_hit    (result_hit),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_key       (req_key),
    .req_swapped   (req_swapped),
    .req_tcp_flags (req_tcp_flags),
    .req_action    (req_action),
    .req_rule      (req_rule),
    .req_rule_hit  (req_rule_hit),
    .req_len       (req_len),
    .req_credit    (req_credit)
  );

  // TOP SIDE
  logic         own_valid;
  logic [1:0]   own_kind;
  logic [103:0] own_key;
  logic         own_swapped;
  logic [3:0]   own_tcp_flags;
  logic [fw_pkg::ACTION_BITS-1:0] own_action;
  logic [6:0]   own_rule;
  logic         own_rule_hit;
  logic [10:0]  own_len;
  logic [3:0]   head_valid;
  logic [1:0]   head_kind [4];
  logic [103:0] head_key [4];
  logic         head_swapped [4];
  logic [3:0]   head_tcp_flags [4];
  logic [fw_pkg::ACTION_BITS-1:0] head_action [4];
  logic [6:0]   head_rule [4];
  logic         head_rule_hit [4];
  logic [10:0]  head_len [4];
  logic [3:0]   pop;

  fw_req_rx u_req_rx (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_key        (req_key),
    .req_swapped    (req_swapped),
    .req_tcp_flags  (req_tcp_flags),
    .req_action     (req_action[fw_pkg::ACTION_BITS-1:0]),
    .req_rule       (req_rule),
    .req_rule_hit   (req_rule_hit),
    .req_len        (req_len),
    .req_credit     (req_credit),
    .pop            (pop[POSITION]),
    .head_valid     (own_valid),
    .head_kind      (own_kind),
    .head_key       (own_key),
    .head_swapped   (own_swapped),
    .head_tcp_flags (own_tcp_flags),
    .head_action    (own_action),
    .head_rule      (own_rule),
    .head_rule_hit  (own_rule_hit),
    .head_len       (own_len)
  );

  for (genvar s = 0; s < 4; s++) begin : g_head
    if (s == POSITION) begin : g_own
      assign head_valid[s] = own_valid;
      assign head_kind[s] = own_kind;
      assign head_key[s] = own_key;
      assign head_swapped[s] = own_swapped;
      assign head_tcp_flags[s] = own_tcp_flags;
      assign head_action[s] = own_action;
      assign head_rule[s] = own_rule;
      assign head_rule_hit[s] = own_rule_hit;
      assign head_len[s] = own_len;
    end else begin : g_other
      assign head_valid[s] = other_valid[s];
      assign head_kind[s] = fw_pkg::KIND_LOOKUP;
      assign head_key[s] = '0;
      assign head_swapped[s] = 1'b0;
      assign head_tcp_flags[s] = '0;
      assign head_action[s] = '0;
      assign head_rule[s] = '0;
      assign head_rule_hit[s] = 1'b0;
      assign head_len[s] = '0;
    end
  end

  fw_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (1'b0),
    .odd            (odd),
    .enable         (enable),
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
    .relocate_ready (1'b0),
    .relocate_slot  (3'd0),
    .relocate_key   (104'd0),
    .sweep_row      (9'd0),
    .sweep_issue    (),
    .g_valid        (),
    .g_verdict      (),
    .g_kind         (),
    .g_group        (),
    .g_table        (),
    .g_relocate     (),
    .g_sweep        (),
    .g_refresh      (),
    .g_slot         (),
    .g_sweep_row    (),
    .g_key          (),
    .g_swapped      (),
    .g_tcp_flags    (),
    .g_action       (),
    .g_rule         (),
    .g_rule_hit     (),
    .g_len          ()
  );

  // PROPERTY
  // A request leaves in the cycle after its rule result in every cycle in
  // which the top and the slice are both out of reset. The queue's count of
  // finished requests then stays at zero, so its store path is never
  // selected. The proof starts from any state, so the property counts only
  // after rst_n has been seen low at four edges of clk, the specification's
  // shortest reset, and the slice's reset has followed. In the two edges between the top's reset and
  // the slice's, the arbiter is held and a result may wait in the store,
  // which the slice's reset then clears; the property leaves those edges out.
  logic result_q;
  logic running_q;
  logic [2:0] low_edges = 3'd0;
  logic top_reset_seen = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    result_q <= result_valid;
    running_q <= slice_rst_n;
    if (rst_n) begin
      low_edges <= 3'd0;
    end else if (low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
    if (low_edges >= 3'd4) begin
      top_reset_seen <= 1'b1;
    end
    if (top_reset_seen && !slice_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign straight = !(reset_seen && running_q && slice_rst_n && init_done) || req_valid == result_q;

endmodule
