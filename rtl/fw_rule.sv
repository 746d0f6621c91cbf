// Rule vector reads, AND, priority encoder and action read.
module fw_rule (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               header_done,
  input  logic [3:0][fw_pkg::INDEX_BITS-1:0] index,
  input  logic                               l4_present,
  input  logic                               commit,
  input  logic [15:0]                        default_action,

  // Pending memory write
  input  logic                               write_valid,
  input  logic [1:0]                         write_target,   // 0 vector low, 1 vector high, 2 action
  input  logic [7:0]                         write_row,
  input  logic [63:0]                        write_data,
  output logic                               write_taken,

  // Vector macros
  output logic                               vec_read,
  output logic                               vec_lo_write,
  output logic                               vec_hi_write,
  output logic [7:0]                         vec_addr,
  output logic [63:0]                        vec_wdata,
  input  logic [63:0]                        vec_lo_rdata,
  input  logic [63:0]                        vec_hi_rdata,

  // Action macro
  output logic                               act_read,
  output logic                               act_write,
  output logic [7:0]                         act_addr,
  output logic [15:0]                        act_wdata,
  input  logic [15:0]                        act_rdata,

  output logic                               result_valid,
  output logic [15:0]                        result_action,
  output logic [6:0]                         result_rule,
  output logic                               result_hit
);

  // STAGE STROBES
  // stage[n] is high in the cycle after edge n, counted from the last beat.
  logic [9:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:1], header_done};
    end
  end

  // VECTOR READS
  // Fields are read at edges 3 to 6. The address indexes are ready at edge 2
  // and the port indexes at edge 3.
  logic [1:0] field;
  logic       vec_write;

  assign vec_read = |stage[5:2];
  assign field = {stage[4] | stage[5], stage[3] | stage[5]};
  assign vec_write = write_valid && !write_target[1] && !vec_read;
  assign vec_lo_write = vec_write && !write_target[0];
  assign vec_hi_write = vec_write && write_target[0];
  assign vec_addr = vec_read ? {field, index[field]} : write_row;
  assign vec_wdata = write_data;

  // VECTOR CAPTURE AND AND
  // Read data passes only one AND gate before its flop. The register runs
  // every cycle, and only its value at edge 7 is used.
  logic [127:0] vector;
  logic [127:0] so_far;

  assign so_far = stage[3] ? '1 : vector;

  always_ff @(posedge clk) begin
    vector <= so_far & {vec_hi_rdata, vec_lo_rdata};
  end

  // PRIORITY ENCODER
  // Lowest set bit wins, found per group of eight and then across groups.
  logic [15:0]  group_any;
  logic [2:0]   group_low [16];
  logic [3:0]   group;
  logic [6:0]   rule;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8*g+b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
  end

  assign rule = {group, group_low[group]};

  // ACTION READ
  logic act_write_ok;

  assign act_read = stage[7];
  assign act_write_ok = write_valid && write_target == 2'd2 && !act_read;
  assign act_write = act_write_ok;
  assign act_addr = act_read ? {l4_present, rule} : write_row;
  assign act_wdata = write_data[15:0];
  assign write_taken = vec_write || act_write_ok;

  logic [6:0]  rule_q;
  logic        any_q;
  logic        commit_q;
  logic [15:0] action_q;

  // action_q captures the macro's read data and stays on the free clock
  logic result_clk;

  fw_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rule_q <= rule;
    any_q <= |group_any;
  end

  always_ff @(posedge clk) begin
    action_q <= act_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else if (stage[7]) begin
      commit_q <= commit;
    end
  end

  // RESULT
  // The commit flag selects, so unknown memory contents never reach the result.
  assign result_valid = stage[9];
  assign result_hit = commit_q && any_q;
  assign result_action = result_hit ? action_q : default_action;
  assign result_rule = result_hit ? rule_q : 7'd0;

endmodule
