`timescale 1ns/1ps

module reset_fw_slice;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;

  // CLOCK
  logic clk = 1'b0;

  always #3.845 clk = ~clk;

  // INPUTS
  // Header inputs are unknown until the first credit after reset, since the slice ignores them until
  // then, and the beat fields stay unknown because no beat is sent. The top's request credits and
  // config writes come from registers that its own reset clears, so they are held low.
  logic rst_n;
  logic hdr_valid;
  logic credit_seen;

  assign hdr_valid = credit_seen ? 1'b0 : 1'bx;

  // CONTROL OUTPUTS
  // Every other output is a field that req_valid qualifies, and scan_out is test data
  logic hdr_credit;
  logic req_valid;

  fw_slice u_slice (
    .hdr_valid     (hdr_valid),
    .hdr_first     (1'bx),
    .hdr_data      ({64{1'bx}}),
    .hdr_len       ({11{1'bx}}),
    .hdr_port      (3'bxxx),
    .hdr_credit    (hdr_credit),
    .req_valid     (req_valid),
    .req_kind      (),
    .req_key       (),
    .req_swapped   (),
    .req_tcp_flags (),
    .req_action    (),
    .req_rule      (),
    .req_rule_hit  (),
    .req_len       (),
    .req_credit    (1'b0),
    .cfg_wr_valid  (1'b0),
    .cfg_wr_addr   ({12{1'bx}}),
    .cfg_wr_data   ({64{1'bx}}),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'bxxxx),
    .scan_out      (),
    .cfg_allow     (1'b1)
  );

  // SEQUENCE
  // Outputs are sampled at each falling edge, from the one after the last reset edge on
  initial begin
    int unknown;
    int credits;
    int requests;
    int first_credit;

    rst_n = 1'b0;
    credit_seen = 1'b0;
    unknown = 0;
    credits = 0;
    requests = 0;
    first_credit = -1;
    repeat (RESET_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      rst_n = 1'b1;
      if ($isunknown({hdr_credit, req_valid})) begin
        unknown++;
        if (unknown <= 5)
          $display("cycle %0d after reset: hdr_credit %b, req_valid %b", cycle, hdr_credit, req_valid);
      end
      if (hdr_credit === 1'b1) begin
        if (credits == 0)
          first_credit = cycle;
        credits++;
        credit_seen = 1'b1;
      end
      if (req_valid === 1'b1)
        requests++;
    end

    $display("control outputs unknown in %0d of %0d cycles, %0d credit pulses from cycle %0d, %0d requests",
             unknown, IDLE_CYCLES, credits, first_credit, requests);
    if (unknown != 0 || credits != 2 || requests != 0)
      $error("reset-x fw_slice: FAIL");
    else
      $display("reset-x fw_slice: PASS, %0d reset cycles, %0d cycles checked", RESET_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
