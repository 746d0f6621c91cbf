// Verdict pipeline from stage D to the output registers of the four groups.
module fw_verdict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd,

  // Verdict of the operation in stage D, taken at edge R+3
  input  logic         d_valid,
  input  logic [1:0]   d_group,
  input  logic         d_permit,             // before the conform test
  input  logic [2:0]   d_reason,
  input  logic [2:0]   d_class,
  input  logic [6:0]   d_rule,
  input  logic         d_rule_hit,
  input  logic         d_flow_hit,
  input  logic         d_new_flow,
  input  logic [11:0]  d_flow_index,

  // Conform result, settled from edge R+6
  input  logic         exceed,

  output logic [3:0]   vrd_valid,
  output logic [3:0]   vrd_permit,
  output logic [11:0]  vrd_reason,           // group g in bits 3g+2:3g
  output logic [11:0]  vrd_class,
  output logic [27:0]  vrd_rule,
  output logic [3:0]   vrd_rule_hit,
  output logic [3:0]   vrd_flow_hit,
  output logic [3:0]   vrd_new_flow,
  output logic [47:0]  vrd_flow_index,
  output logic [3:0]   vrd_exceed,
  output logic [31:0]  vrd_seq
);

  localparam int WIDTH = 1 + 2 + 1 + 3 + 3 + 7 + 1 + 1 + 1 + 12;

  // CARRIED THROUGH THE BUCKET STAGES
  logic [WIDTH-1:0] s3;
  logic [WIDTH-1:0] s5;
  logic             odd_clk;

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
      s5 <= '0;
    end else begin
      s3 <= {d_valid, d_group, d_permit, d_reason, d_class, d_rule, d_rule_hit, d_flow_hit, d_new_flow, d_flow_index};
      s5 <= s3;
    end
  end

  logic        valid;
  logic [1:0]  group;
  logic        permit;
  logic [2:0]  reason;
  logic [2:0]  class_code;
  logic [6:0]  rule;
  logic        rule_hit;
  logic        flow_hit;
  logic        new_flow;
  logic [11:0] flow_index;

  assign {valid, group, permit, reason, class_code, rule, rule_hit, flow_hit, new_flow, flow_index} = s5;

  // OUTPUT REGISTERS, edge R+7
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic load;
    logic load_clk;

    assign load = odd && valid && group == 2'(g);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vrd_valid[g] <= 1'b0;
      end else begin
        vrd_valid[g] <= load;
      end
    end

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        vrd_permit[g] <= 1'b0;
        vrd_reason[3*g +: 3] <= 3'd0;
        vrd_class[3*g +: 3] <= 3'd0;
        vrd_rule[7*g +: 7] <= 7'd0;
        vrd_rule_hit[g] <= 1'b0;
        vrd_flow_hit[g] <= 1'b0;
        vrd_new_flow[g] <= 1'b0;
        vrd_flow_index[12*g +: 12] <= 12'd0;
        vrd_exceed[g] <= 1'b0;
        vrd_seq[8*g +: 8] <= 8'hff;            // the first verdict carries 0
      end else begin
        vrd_permit[g] <= permit && !exceed;
        vrd_reason[3*g +: 3] <= reason;
        vrd_class[3*g +: 3] <= class_code;
        vrd_rule[7*g +: 7] <= rule;
        vrd_rule_hit[g] <= rule_hit;
        vrd_flow_hit[g] <= flow_hit;
        vrd_new_flow[g] <= new_flow;
        vrd_flow_index[12*g +: 12] <= flow_index;
        vrd_exceed[g] <= exceed;
        vrd_seq[8*g +: 8] <= vrd_seq[8*g +: 8] + 8'd1;
      end
    end
  end

endmodule
