module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Shift mode, with the functional inputs unknown
  fw_slice u_slice (
    .hdr_valid     (1'bx),
    .hdr_first     (1'bx),
    .hdr_data      ({64{1'bx}}),
    .hdr_len       ({11{1'bx}}),
    .hdr_port      (3'bxxx),
    .hdr_credit    (),
    .req_valid     (),
    .req_kind      (),
    .req_key       (),
    .req_swapped   (),
    .req_tcp_flags (),
    .req_action    (),
    .req_rule      (),
    .req_rule_hit  (),
    .req_len       (),
    .req_credit    (1'bx),
    .cfg_wr_valid  (1'bx),
    .cfg_wr_addr   ({12{1'bx}}),
    .cfg_wr_data   ({64{1'bx}}),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_allow     (1'bx)
  );

endmodule
