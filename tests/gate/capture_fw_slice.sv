module capture_dut (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [158:0] inputs
);

  // The final netlist, or with CAPTURE_REFERENCE the netlist before scan insertion
`ifdef CAPTURE_REFERENCE
  reference_fw_slice u_netlist (
`else
  fw_slice u_netlist (
`endif
    .hdr_valid     (inputs[0]),
    .hdr_first     (inputs[1]),
    .hdr_data      (inputs[65:2]),
    .hdr_len       (inputs[76:66]),
    .hdr_port      (inputs[79:77]),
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
    .req_credit    (inputs[80]),
    .cfg_wr_valid  (inputs[81]),
    .cfg_wr_addr   (inputs[93:82]),
    .cfg_wr_data   (inputs[157:94]),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_allow     (inputs[158])
  );

endmodule
