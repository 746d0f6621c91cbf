`timescale 1ns/1ps

module reset_phase_reference;

  // CLOCK
  logic clk = 1'b0;

  always #3.845 clk = ~clk;

  // INPUTS
  // Unknown, or random at every falling edge with +random_inputs. The reset is held low, or high
  // with +released.
  logic        rst_n;
  logic        hdr_valid;
  logic        hdr_first;
  logic [63:0] hdr_data;
  logic [10:0] hdr_len;
  logic [2:0]  hdr_port;
  logic        req_credit;
  logic        cfg_wr_valid;
  logic [11:0] cfg_wr_addr;
  logic [63:0] cfg_wr_data;
  logic [3:0]  scan_in;
  logic        cfg_allow;
  bit          random_inputs;

  function automatic void drive();
    if (random_inputs) begin
      {hdr_valid, hdr_first, hdr_len, hdr_port, req_credit, cfg_wr_valid, cfg_wr_addr, scan_in, cfg_allow} =
        {$urandom, $urandom};
      hdr_data = {$urandom, $urandom};
      cfg_wr_data = {$urandom, $urandom};
    end else begin
      {hdr_valid, hdr_first, hdr_data, hdr_len, hdr_port, req_credit, cfg_wr_valid, cfg_wr_addr, cfg_wr_data,
       scan_in, cfg_allow} = 'x;
    end
  endfunction

  fw_slice u_slice (
    .hdr_valid     (hdr_valid),
    .hdr_first     (hdr_first),
    .hdr_data      (hdr_data),
    .hdr_len       (hdr_len),
    .hdr_port      (hdr_port),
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
    .req_credit    (req_credit),
    .cfg_wr_valid  (cfg_wr_valid),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .cfg_allow     (cfg_allow)
  );

  // SEQUENCE
  // The bound check writes every register's value after its dump edge
  initial begin
    int edges;
    random_inputs = $test$plusargs("random_inputs");
    rst_n = $test$plusargs("released") ? 1'b1 : 1'b0;
    if (!$value$plusargs("reset_phase_hold=%d", edges))
      $fatal(1, "no hold given");
    drive();
    repeat (edges + 2) begin
      @(negedge clk);
      drive();
    end
    $finish;
  end

endmodule
