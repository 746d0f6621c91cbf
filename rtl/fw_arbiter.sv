// Operation issue: round robin over the slices, sweep and relocation in the other slots.
module fw_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd,
  input  logic         enable,               // the table is initialised

  // Queue heads
  input  logic [3:0]   head_valid,
  input  logic [1:0]   head_kind [4],
  input  logic [103:0] head_key [4],
  input  logic         head_swapped [4],
  input  logic [3:0]   head_tcp_flags [4],
  input  logic [fw_pkg::ACTION_BITS-1:0] head_action [4],
  input  logic [6:0]   head_rule [4],
  input  logic         head_rule_hit [4],
  input  logic [10:0]  head_len [4],
  output logic [3:0]   pop,

  // Background steps
  input  logic         relocate_ready,
  input  logic [2:0]   relocate_slot,
  input  logic [103:0] relocate_key,
  input  logic [8:0]   sweep_row,
  output logic         sweep_issue,

  // Stage G register, loaded on odd edges
  output logic         g_valid,
  output logic         g_verdict,            // a slice request, answered by a verdict
  output logic [1:0]   g_kind,
  output logic [1:0]   g_group,
  output logic         g_table,              // the ways are read
  output logic         g_relocate,
  output logic         g_sweep,
  output logic         g_refresh,            // the sweep step also refreshes its bucket
  output logic [2:0]   g_slot,               // stash slot of a relocation step
  output logic [8:0]   g_sweep_row,
  output logic [103:0] g_key,
  output logic         g_swapped,
  output logic [3:0]   g_tcp_flags,
  output logic [fw_pkg::ACTION_BITS-1:0] g_action,
  output logic [6:0]   g_rule,
  output logic         g_rule_hit,
  output logic [10:0]  g_len
);

  import fw_pkg::*;

  // ROUND ROBIN
  logic [1:0] last;
  logic [1:0] chosen;
  logic       found;

  always_comb begin
    found = 1'b0;
    chosen = last;
    for (int i = 1; i <= 4; i++) begin
      if (!found && head_valid[2'(last + 2'(i))]) begin
        found = 1'b1;
        chosen = 2'(last + 2'(i));
      end
    end
  end

  logic issue;

  assign issue = odd && enable;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign pop[s] = issue && found && chosen == 2'(s);
  end

  // OPERATION SHAPE
  // Every slot but a lookup carries one background step, relocation and
  // sweep taking turns. A relocation step needs the key field, so config
  // frames, whose key holds the config address and data, carry the sweep.
  // A sweep step refreshes its row's bucket only where the slot's own work
  // leaves the bucket unused.
  logic [1:0] kind;
  logic       bucket_write;
  logic       relocate_turn;
  logic       relocate;
  logic       sweep;
  logic       refresh;

  assign kind = head_kind[chosen];
  assign bucket_write = kind == KIND_CONFIG && head_key[chosen][CFG_ADDR_LSB + 14 +: 2] == CFG_BUCKET;

  always_comb begin
    relocate = 1'b0;
    sweep = 1'b0;
    refresh = 1'b0;
    if (!found || kind != KIND_LOOKUP) begin
      if (relocate_turn && relocate_ready && !(found && kind == KIND_CONFIG)) begin
        relocate = 1'b1;
      end else begin
        sweep = 1'b1;
        refresh = !found || kind == KIND_REFUSED || (kind == KIND_CONFIG && !bucket_write);
      end
    end
  end

  assign sweep_issue = issue && sweep;

  // STAGE G REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      relocate_turn <= 1'b0;
    end else begin
      if (issue && found) begin
        last <= chosen;
      end
      if (issue && (relocate || sweep)) begin
        relocate_turn <= !relocate;
      end
    end
  end

  logic odd_clk;

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
      g_verdict <= 1'b0;
      g_kind <= 2'd0;
      g_group <= 2'd0;
      g_table <= 1'b0;
      g_relocate <= 1'b0;
      g_sweep <= 1'b0;
      g_refresh <= 1'b0;
      g_slot <= 3'd0;
      g_sweep_row <= 9'd0;
      g_key <= 104'd0;
      g_swapped <= 1'b0;
      g_tcp_flags <= 4'd0;
      g_action <= '0;
      g_rule <= 7'd0;
      g_rule_hit <= 1'b0;
      g_len <= 11'd0;
    end else begin
      g_valid <= enable;
      g_verdict <= enable && found;
      g_table <= enable && (relocate || sweep || (found && kind == KIND_LOOKUP));
      g_relocate <= enable && relocate;
      g_sweep <= enable && sweep;
      g_refresh <= refresh;
      g_slot <= relocate_slot;
      g_kind <= kind;
      g_group <= chosen;
      g_sweep_row <= sweep_row;
      g_key <= relocate ? relocate_key : head_key[chosen];
      g_swapped <= head_swapped[chosen];
      g_tcp_flags <= head_tcp_flags[chosen];
      g_action <= head_action[chosen];
      g_rule <= head_rule[chosen];
      g_rule_hit <= head_rule_hit[chosen];
      g_len <= head_len[chosen];
    end
  end

endmodule
