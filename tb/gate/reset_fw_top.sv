`timescale 1ns/1ps

module reset_fw_top;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 1000;

  // CLOCK
  logic clk = 1'b0;

  always #3.845 clk = ~clk;

  // INPUTS
  // A group's header inputs are unknown until its first credit after reset, since the block ignores
  // them until then, and the beat fields stay unknown because no beat is sent
  logic       rst_n;
  logic [3:0] hdr_valid;
  logic [3:0] credit_seen;

  for (genvar g = 0; g < 4; g++) begin : g_valid
    assign hdr_valid[g] = credit_seen[g] ? 1'b0 : 1'bx;
  end

  // CONTROL OUTPUTS
  // Every other verdict output is a field that its group's valid qualifies, and scan_out is test data
  logic [3:0] hdr_credit;
  logic [3:0] vrd_valid;

  fw_top u_top (
    .hdr0_valid      (hdr_valid[0]),
    .hdr0_first      (1'bx),
    .hdr0_data       ({64{1'bx}}),
    .hdr0_len        ({11{1'bx}}),
    .hdr0_port       (3'bxxx),
    .hdr0_credit     (hdr_credit[0]),
    .vrd0_valid      (vrd_valid[0]),
    .vrd0_permit     (),
    .vrd0_reason     (),
    .vrd0_class      (),
    .vrd0_rule       (),
    .vrd0_rule_hit   (),
    .vrd0_flow_hit   (),
    .vrd0_new_flow   (),
    .vrd0_flow_index (),
    .vrd0_exceed     (),
    .vrd0_seq        (),
    .hdr1_valid      (hdr_valid[1]),
    .hdr1_first      (1'bx),
    .hdr1_data       ({64{1'bx}}),
    .hdr1_len        ({11{1'bx}}),
    .hdr1_port       (3'bxxx),
    .hdr1_credit     (hdr_credit[1]),
    .vrd1_valid      (vrd_valid[1]),
    .vrd1_permit     (),
    .vrd1_reason     (),
    .vrd1_class      (),
    .vrd1_rule       (),
    .vrd1_rule_hit   (),
    .vrd1_flow_hit   (),
    .vrd1_new_flow   (),
    .vrd1_flow_index (),
    .vrd1_exceed     (),
    .vrd1_seq        (),
    .hdr2_valid      (hdr_valid[2]),
    .hdr2_first      (1'bx),
    .hdr2_data       ({64{1'bx}}),
    .hdr2_len        ({11{1'bx}}),
    .hdr2_port       (3'bxxx),
    .hdr2_credit     (hdr_credit[2]),
    .vrd2_valid      (vrd_valid[2]),
    .vrd2_permit     (),
    .vrd2_reason     (),
    .vrd2_class      (),
    .vrd2_rule       (),
    .vrd2_rule_hit   (),
    .vrd2_flow_hit   (),
    .vrd2_new_flow   (),
    .vrd2_flow_index (),
    .vrd2_exceed     (),
    .vrd2_seq        (),
    .hdr3_valid      (hdr_valid[3]),
    .hdr3_first      (1'bx),
    .hdr3_data       ({64{1'bx}}),
    .hdr3_len        ({11{1'bx}}),
    .hdr3_port       (3'bxxx),
    .hdr3_credit     (hdr_credit[3]),
    .vrd3_valid      (vrd_valid[3]),
    .vrd3_permit     (),
    .vrd3_reason     (),
    .vrd3_class      (),
    .vrd3_rule       (),
    .vrd3_rule_hit   (),
    .vrd3_flow_hit   (),
    .vrd3_new_flow   (),
    .vrd3_flow_index (),
    .vrd3_exceed     (),
    .vrd3_seq        (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({20{1'bx}}),
    .scan_out        ()
  );

  // SEQUENCE
  // Outputs are sampled at each falling edge, from the one after the last reset edge on
  initial begin
    int unknown;
    int credits [4];
    int verdicts [4];
    int first_credit [4];
    int failed;

    rst_n = 1'b0;
    credit_seen = 4'd0;
    unknown = 0;
    credits = '{default: 0};
    verdicts = '{default: 0};
    first_credit = '{default: -1};
    repeat (RESET_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      rst_n = 1'b1;
      if ($isunknown({hdr_credit, vrd_valid})) begin
        unknown++;
        if (unknown <= 5)
          $display("cycle %0d after reset: hdr_credit %b, vrd_valid %b", cycle, hdr_credit, vrd_valid);
      end
      for (int g = 0; g < 4; g++) begin
        if (hdr_credit[g] === 1'b1) begin
          if (credits[g] == 0)
            first_credit[g] = cycle;
          credits[g]++;
          credit_seen[g] = 1'b1;
        end
        if (vrd_valid[g] === 1'b1)
          verdicts[g]++;
      end
    end

    failed = unknown != 0;
    for (int g = 0; g < 4; g++) begin
      $display("group %0d: %0d credit pulses from cycle %0d, %0d verdicts", g, credits[g], first_credit[g], verdicts[g]);
      if (credits[g] != 2 || verdicts[g] != 0)
        failed = 1;
    end
    $display("control outputs unknown in %0d of %0d cycles", unknown, IDLE_CYCLES);
    if (failed)
      $error("reset-x fw_top: FAIL");
    else
      $display("reset-x fw_top: PASS, %0d reset cycles, %0d cycles checked", RESET_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
