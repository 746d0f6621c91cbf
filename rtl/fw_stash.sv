// Eight-entry stash for flows that found no free row, searched by every operation.
module fw_stash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd,

  // Search, stage C
  input  logic [103:0] key,
  input  logic [9:0]   flow_time,
  input  logic [8:0]   timeout_long,
  input  logic [8:0]   timeout_short,
  output logic [7:0]   match,                // live entry with the key
  output logic [7:0]   holds,                // valid entry with the key, live or not
  output logic [7:0]   stale,                // valid and expired
  output logic [8:0]   hit_bucket,           // fields of the slot that holds the key
  output logic [2:0]   hit_state,
  output logic         hit_initiator,
  output logic [9:0]   hit_last_seen,
  output logic [2:0]   free_slot,            // lowest slot that is not live
  output logic         any_free,

  // Relocation source, stage G
  output logic [7:0]   valid,
  input  logic [2:0]   read_slot,
  output logic [103:0] read_key,

  // Changes at the end of stage C
  input  logic         update,
  input  logic [7:0]   expire,
  input  logic [7:0]   vacate,
  input  logic         may_load,             // load may follow, known before the way results
  input  logic         load,                 // fill_slot takes the data, valid or not
  input  logic         fill,                 // and becomes valid
  input  logic [2:0]   fill_slot,
  input  logic [103:0] fill_key,
  input  logic [8:0]   fill_bucket,
  input  logic [2:0]   fill_state,
  input  logic         fill_initiator,
  input  logic [9:0]   fill_last_seen,

  // Changes at the end of stage D
  input  logic         touch,
  input  logic [2:0]   touch_slot,
  input  logic [2:0]   touch_state,
  input  logic [9:0]   touch_last_seen
);

  import fw_pkg::*;

  logic [103:0] slot_key [8];
  logic [8:0]   slot_bucket [8];
  logic [2:0]   slot_state [8];
  logic         slot_initiator [8];
  logic [9:0]   slot_last_seen [8];

  // SEARCH
  logic [7:0] live;

  always_comb begin
    hit_bucket = 9'd0;
    hit_state = 3'd0;
    hit_initiator = 1'b0;
    hit_last_seen = 10'd0;
    for (int s = 0; s < 8; s++) begin
      logic [9:0] age;
      logic [8:0] timeout;
      logic       expired;
      age = flow_time - slot_last_seen[s];
      timeout = (slot_state[s] == STATE_SYN_SENT || slot_state[s] == STATE_SYN_RCVD || slot_state[s] == STATE_UDP_NEW) ?
                timeout_short : timeout_long;
      expired = slot_state[s] == STATE_CLOSED || age >= {1'b0, timeout};
      holds[s] = valid[s] && slot_key[s] == key;
      live[s] = valid[s] && !expired;
      stale[s] = valid[s] && expired;
      match[s] = holds[s] && !expired;
      if (holds[s]) begin
        hit_bucket = hit_bucket | slot_bucket[s];
        hit_state = hit_state | slot_state[s];
        hit_initiator = hit_initiator | slot_initiator[s];
        hit_last_seen = hit_last_seen | slot_last_seen[s];
      end
    end
  end

  always_comb begin
    free_slot = 3'd0;
    any_free = 1'b0;
    for (int s = 7; s >= 0; s--) begin
      if (!live[s]) begin
        free_slot = 3'(s);
        any_free = 1'b1;
      end
    end
  end

  assign read_key = slot_key[read_slot];

  // SLOTS
  // The data is loaded on an early condition into a slot that is free or
  // about to be vacated, and only the valid bit waits for the way results.
  // A fill wins over an expiry of the same slot in the same operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (!odd && update && fill && fill_slot == 3'(s)) begin
          valid[s] <= 1'b1;
        end else if (!odd && update && (expire[s] || vacate[s])) begin
          valid[s] <= 1'b0;
        end
      end
    end
  end

  // Each slot's clock opens on a condition that covers its every write
  // and leaves out the relocation's late checks. Behind the gate the load
  // alone decides, so the slot compare stays off the hold multiplexers.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic opened;
    logic touched;
    logic entry_clk;
    logic state_clk;

    assign opened = !odd && update && may_load && fill_slot == 3'(s);
    assign touched = odd && touch && touch_slot == 3'(s);

    fw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (opened || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    fw_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (opened || touched || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_key[s] <= 104'd0;
        slot_bucket[s] <= 9'd0;
        slot_initiator[s] <= 1'b0;
      end else if (load) begin
        slot_key[s] <= fill_key;
        slot_bucket[s] <= fill_bucket;
        slot_initiator[s] <= fill_initiator;
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[s] <= 3'd0;
        slot_last_seen[s] <= 10'd0;
      end else if (touched) begin
        slot_state[s] <= touch_state;
        slot_last_seen[s] <= touch_last_seen;
      end else if (load) begin
        slot_state[s] <= fill_state;
        slot_last_seen[s] <= fill_last_seen;
      end
    end
  end

  // ASSERTIONS
  early_load: assert property (@(posedge clk) disable iff (!rst_n) update && load |-> may_load);
  load_free: assert property (@(posedge clk) disable iff (!rst_n) !odd && update && load |-> !live[fill_slot] || holds[fill_slot]);

  for (genvar a = 0; a < 8; a++) begin : g_unique
    for (genvar b = a + 1; b < 8; b++) begin : g_pair
      one_place: assert property (@(posedge clk) disable iff (!rst_n) valid[a] && valid[b] |-> slot_key[a] != slot_key[b]);
    end
  end

endmodule
