`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 4;

  // CLOCK
  logic clk = 1'b0;

  always #10 clk = ~clk;

  // DESIGN
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // TRACED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "the traced netlist gives no chain count of %0d", CHAINS);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "no traced length for chain %0d", c);
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value))
        $fatal(1, "no traced polarity for chain %0d", c);
      invert[c] = value[0];
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // PATTERN
  // Zeros, a walking one, zeros, alternating bits, pseudo-random bits and zeros again, each phase
  // as long as the longest chain, so that every chain is flushed between phases
  int walk_start;
  int alternate_start;
  int random_start;
  int flush_start;
  int total;

  logic [63:0] state [CHAINS];

  function automatic logic next_bit(int k, int c);
    if (k == walk_start)
      return 1'b1;
    if (k >= alternate_start && k < random_start)
      return k[0] ^ c[0];
    if (k >= random_start && k < flush_start) begin
      state[c] ^= state[c] << 13;
      state[c] ^= state[c] >> 7;
      state[c] ^= state[c] << 17;
      return state[c][0];
    end
    return 1'b0;
  endfunction

  // SHIFT
  // Bit k is driven before rising edge k + 1, so after t edges a chain of length L shows bit t - L
  bit driven [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int arrival [CHAINS];

  task automatic check(int t);
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      if (t < length[c])
        continue;
      expected = driven[c][t - length[c]] ^ invert[c];
      compared[c]++;
      if (scan_out[c] !== expected) begin
        wrong[c]++;
        if (wrong[c] <= 5)
          $display("chain %0d: shift %0d gave %b, expected %b", c, t, scan_out[c], expected);
      end
      if (arrival[c] < 0 && t > walk_start && t < alternate_start + length[c] && (scan_out[c] ^ invert[c]) === 1'b1)
        arrival[c] = t - walk_start;
    end
  endtask

  initial begin
    int failed;

    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #1;
    walk_start = longest;
    alternate_start = walk_start + longest + 1;
    random_start = alternate_start + longest;
    flush_start = random_start + longest;
    total = flush_start + longest;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 64'h9e3779b97f4a7c15 + 64'(c);
      arrival[c] = -1;
    end

    for (int k = 0; k <= total; k++) begin
      if (k > 0) begin
        @(negedge clk);
        check(k);
      end
      if (k == total)
        break;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = next_bit(k, c);
        driven[c].push_back(scan_in[c]);
      end
      @(posedge clk);
    end

    // RESULTS
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops traced, walking one out after %0d shifts, %0d bits compared, %0d wrong",
               c, length[c], arrival[c], compared[c], wrong[c]);
      if (wrong[c] != 0 || arrival[c] != length[c] || compared[c] != total - length[c] + 1)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: FAIL, %0d of %0d chains, %0d shifts", failed, CHAINS, total);
    else
      $display("scan shift: PASS, %0d chains, %0d shifts", CHAINS, total);
    $finish;
  end

endmodule
