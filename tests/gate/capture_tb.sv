`timescale 1ns/1ps

module capture_tb;

  parameter int CHAINS = 4;
  parameter int INPUTS = 159;

  localparam int      MIN_PATTERNS = 50;
  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime PERIOD = 7.69;

  // DESIGN
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] inputs = '0;

  capture_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .inputs    (inputs)
  );

  // Reads every scan flop by name, written with the shift order. A bind on the scan flops would
  // slow their shift about thirtyfold.
  logic design_state [CHAINS][$];

  capture_design_state u_state ();

  // SETTINGS
  string level;
  string order_file;
  string result_file;
  int    patterns;
  int    macros_expected;
  int    shown = 20;  // failures printed of each kind, +show to change
  bit [63:0] seed;

  // CHAINS
  // Position 0 is the flop next to scan_in
  int    length [CHAINS];
  int    longest;
  string names [CHAINS][$];
  bit    spare [CHAINS][$];
  capture_access::macro macros [$];
  int    problems;

  // Captured bits of the reference, a string of 0, 1 and x for each pattern and chain
  string reference [$][CHAINS];
  int    follow_flops;
  int    follow_bits;

  function automatic void problem(string text);
    problems++;
    $display("capture sim: %s", text);
  endfunction

  task automatic setup();
    string prefix = "capture_tb.u_dut.u_netlist.";
    string macro_names [$];
    int file;
    int chain;
    int pattern;
    int count;
    string word;
    string name;

    if (!$value$plusargs("level=%s", level) || !$value$plusargs("order=%s", order_file) ||
        !$value$plusargs("result=%s", result_file) || !$value$plusargs("patterns=%d", patterns) ||
        !$value$plusargs("seed=%d", seed) || !$value$plusargs("macros=%d", macros_expected))
      $fatal(1, "capture sim: FAIL, +level, +order, +result, +patterns, +seed and +macros are needed");
    void'($value$plusargs("show=%d", shown));
    if (!$value$plusargs("chains=%d", count) || count != CHAINS)
      $fatal(1, "capture sim %s: FAIL, the traced netlist gives no chain count of %0d", level, CHAINS);

    // Macros by name, from the binds
    foreach (capture_access::macros[path])
      if (path.substr(0, prefix.len() - 1) == prefix) begin
        macro_names.push_back(capture_access::plain(path.substr(prefix.len(), path.len() - 1)));
        macros.push_back(capture_access::macros[path]);
      end else
        problem($sformatf("macro %s lies outside the design", path));
    if (macros.size() != macros_expected)
      problem($sformatf("%0d macros bound, %0d expected", macros.size(), macros_expected));

    // Shift order, against the tracer's lengths and polarities
    file = $fopen(order_file, "r");
    if (file == 0)
      $fatal(1, "capture sim %s: FAIL, no order file %s", level, order_file);
    while ($fscanf(file, "%d %s", chain, name) == 2)
      if (chain < 0 || chain >= CHAINS)
        problem($sformatf("the order file names chain %0d", chain));
      else begin
        name = capture_access::plain(name);
        names[chain].push_back(name);
        spare[chain].push_back(capture_access::is_spare(name));
        design_state[chain].push_back(1'bx);
      end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] != names[c].size())
        problem($sformatf("chain %0d: %0d flops in the order file, traced length %0d", c, names[c].size(), length[c]));
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert) || invert != 0)
        problem($sformatf("chain %0d is inverting or has no traced polarity; the bench takes every chain as non-inverting", c));
      if (names[c].size() > longest)
        longest = names[c].size();
    end

    // The reference's captured bits. Its macros must be the design's, in the same order.
    file = $fopen(result_file, "r");
    if (file == 0)
      $fatal(1, "capture sim %s: FAIL, no reference result %s", level, result_file);
    count = -1;
    while ($fscanf(file, "%s", word) == 1)
      if (word == "macro" && $fscanf(file, "%s", name) == 1) begin
        if (macro_names.size() == 0 || macro_names.pop_front() != name)
          problem($sformatf("the reference's macro %s is not the design's", name));
      end else if (word == "pattern" && $fscanf(file, "%d chain %d %s", pattern, chain, word) == 3) begin
        if (chain == 0 && pattern == reference.size())
          reference.push_back('{default: ""});
        if (pattern != reference.size() - 1 || chain < 0 || chain >= CHAINS || word.len() != names[chain].size()) begin
          problem($sformatf("the reference result %s holds pattern %0d chain %0d out of place", result_file, pattern,
                            chain));
          break;
        end
        reference[pattern][chain] = word;
      end else if (word == "follows" && $fscanf(file, "%d %d", follow_flops, follow_bits) == 2)
        ;
      else if (word == "end" && $fscanf(file, "%d", count) == 1)
        ;
      else begin
        problem($sformatf("the reference result %s has a line that is not read, at %s", result_file, word));
        break;
      end
    $fclose(file);
    if (macro_names.size() != 0)
      problem($sformatf("the design's macro %s is not in the reference", macro_names[0]));
    if (count != reference.size() || reference.size() < patterns)
      problem($sformatf("the reference result holds %0d patterns, %0d asked", reference.size(), patterns));

    $display("capture sim %s: %0d chains, longest %0d, %0d macros, %0d reference patterns", level, CHAINS,
             longest, macros.size(), reference.size());
  endtask

  // PATTERN STATE
  logic        shifted [CHAINS][$];  // bit driven before shift edge k + 1
  logic [63:0] macro_data [$][$];
  logic [63:0] macro_output [$];
  logic [INPUTS-1:0] pattern_inputs;

  // Drawn as the reference bench draws it
  task automatic draw_pattern(int pattern);
    capture_pattern::start(seed, pattern);
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < longest; k++)
        shifted[c][k] = capture_pattern::draw() & 1;
    foreach (macros[m]) begin
      for (int a = 0; a < macros[m].words(); a++)
        macro_data[m][a] = capture_pattern::draw();
      macro_output[m] = capture_pattern::draw();
    end
    for (int b = 0; b < INPUTS; b += 64)
      pattern_inputs = (pattern_inputs << 64) | INPUTS'(capture_pattern::draw());
  endtask

  // RESULTS
  int compared [CHAINS];
  int wrong;
  int unknown;
  int misloaded;
  int patterns_run;
  int read_patterns;
  int reads;
  int writes;

  function automatic logic reference_bit(int pattern, int c, int i);
    case (reference[pattern][c][i])
      "0": return 1'b0;
      "1": return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // UNLOAD AND LOAD
  // A chain of length L shows position L - 1 - k before shift edge k + 1, and after the last of the
  // longest chain's edges position i holds the bit driven before edge longest - i
  task automatic shift(int unload, bit load);
    for (int k = 0; k < longest; k++) begin
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        if (unload >= 0 && k < length[c]) begin
          int i = length[c] - 1 - k;
          logic got = scan_out[c];
          logic want = reference_bit(unload, c, i);
          compared[c]++;
          if ($isunknown(got) || $isunknown(want)) begin
            unknown++;
            if (unknown <= shown)
              $display("chain %0d position %0d %s: unknown, expected %b, got %b, pattern %0d",
                       c, i, names[c][i], want, got, unload);
          end else if (got !== want) begin
            wrong++;
            if (wrong <= shown)
              $display("chain %0d position %0d %s: expected %b, got %b, pattern %0d",
                       c, i, names[c][i], want, got, unload);
          end
        end
        scan_in[c] = load ? shifted[c][k] : 1'b0;
      end
      #5 clk = 1'b1;
      if (k < longest - 1)
        #10 clk = 1'b0;
    end
  endtask

  // LAUNCH AND CAPTURE
  // Starts at the last load edge, with clk high
  task automatic capture(int pattern);
    bit read_now = 0;

    // The macro contents are set after the last shift edge, with scan_en still high, since a macro
    // enabled while shifting would change them
    #1 inputs = pattern_inputs;
    foreach (macros[m]) begin
      for (int a = 0; a < macros[m].words(); a++)
        macros[m].preset(a, macro_data[m][a]);
      macros[m].preset_output(macro_output[m]);
    end

    // The state that the chains loaded must be the one drawn, which the reference starts from
    #1 u_state.sample();
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++)
        if (design_state[c][i] !== shifted[c][longest - 1 - i]) begin
          misloaded++;
          if (misloaded <= shown)
            $display("load: chain %0d position %0d %s: shifted in %b, holds %b, pattern %0d", c, i, names[c][i],
                     shifted[c][longest - 1 - i], design_state[c][i], pattern);
        end

    // scan_en falls within 8 ns of the last shift edge
    #5 scan_en = 1'b0;
    #3 clk = 1'b0;
    #5;
    foreach (macros[m]) begin
      logic [2:0] enables = macros[m].enables();
      if (enables[2] === 1'b1 && enables[1] === 1'b1) begin
        reads++;
        read_now = 1;
      end
      if (enables[2] === 1'b1 && enables[0] === 1'b1)
        writes++;
    end
    read_patterns += read_now;

    // Launch a shift period after the last shift edge, capture at the functional period, and
    // scan_en back within 8 ns
    #(SHIFT_PERIOD - 15.0) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    #(PERIOD / 2) clk = 1'b1;
    #2 scan_en = 1'b1;
    #(PERIOD / 2 - 2.0) clk = 1'b0;

    // The first unload edge comes a shift period after the capture edge
    #(SHIFT_PERIOD - PERIOD / 2 - 10.0);
    patterns_run++;
  endtask

  // PATTERNS
  initial begin
    int total;

    #1;
    setup();
    for (int c = 0; c < CHAINS; c++)
      repeat (longest)
        shifted[c].push_back(1'b0);
    foreach (macros[m]) begin
      macro_data.push_back({});
      repeat (macros[m].words())
        macro_data[m].push_back('0);
      macro_output.push_back('0);
    end

    // test_mode high a shift period ahead of the first edge
    #(SHIFT_PERIOD);
    if (problems == 0)
      for (int p = 0; p <= patterns; p++) begin
        if (p < patterns)
          draw_pattern(p);
        shift(p - 1, p < patterns);
        if (p == patterns)
          break;
        capture(p);
      end

    // RESULTS
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared", c, length[c], compared[c]);
      total += compared[c];
      if (compared[c] == 0)
        problem($sformatf("chain %0d: no bit compared", c));
    end
    if (total == 0)
      problem("no bit compared");
    if (patterns_run < MIN_PATTERNS)
      problem($sformatf("%0d patterns, fewer than %0d", patterns_run, MIN_PATTERNS));
    $display("macros read at launch in %0d of %0d patterns (%0d reads, %0d writes)", read_patterns, patterns_run,
             reads, writes);
    $display("captured bits that followed a macro output in the reference: %0d flops, %0d bits over all patterns",
             follow_flops, follow_bits);
    if (problems != 0 || wrong != 0 || unknown != 0 || misloaded != 0) begin
      $display("capture sim %s: FAIL %0d wrong, %0d unknown, %0d misloaded of %0d bits, %0d patterns, %0d other problems",
               level, wrong, unknown, misloaded, total, patterns_run, problems);
      $error("capture sim %s failed", level);
    end else
      $display("capture sim %s: PASS %0d patterns, %0d bits on %0d chains, macros read at launch in %0d patterns, %0d flops followed a macro output",
               level, patterns_run, total, CHAINS, read_patterns, follow_flops);
    $finish;
  end

endmodule
