`timescale 1ns/1ps

module capture_reference_tb;

  parameter int CHAINS = 4;
  parameter int INPUTS = 159;

  localparam realtime PERIOD = 7.69;

  // REFERENCE
  // Capture mode throughout, with no chain: the clock pulses only to launch and capture
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic [INPUTS-1:0] inputs = '0;

  capture_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   ({CHAINS{1'b0}}),
    .scan_out  (),
    .inputs    (inputs)
  );

  // SETTINGS
  string level;
  string order_file;
  string result_file;
  int    patterns;
  int    macros_expected;
  bit [63:0] seed;

  // CHAINS
  // Position 0 is the flop next to scan_in
  int    longest;
  string names [CHAINS][$];
  bit    spare [CHAINS][$];
  capture_access::flop flops [CHAINS][$];
  capture_access::macro macros [$];
  string macro_names [$];
  int    problems;

  function automatic void problem(string text);
    problems++;
    $display("capture reference: %s", text);
  endfunction

  task automatic setup();
    string prefix = "capture_reference_tb.u_dut.u_netlist.";
    capture_access::flop by_name [string];
    int file;
    int chain;
    string name;
    int paired;

    if (!$value$plusargs("level=%s", level) || !$value$plusargs("order=%s", order_file) ||
        !$value$plusargs("result=%s", result_file) || !$value$plusargs("patterns=%d", patterns) ||
        !$value$plusargs("seed=%d", seed) || !$value$plusargs("macros=%d", macros_expected))
      $fatal(1, "capture reference: FAIL, +level, +order, +result, +patterns, +seed and +macros are needed");

    // Registers and macros by name, from the binds. The reference keeps a level of hierarchy where
    // the final netlist names a flop of a flattened module with a slash.
    foreach (capture_access::flops[path])
      if (path.substr(0, prefix.len() - 1) == prefix)
        by_name[capture_access::plain(path.substr(prefix.len(), path.len() - 1))] = capture_access::flops[path];
      else
        problem($sformatf("flop %s lies outside the reference", path));
    foreach (capture_access::macros[path])
      if (path.substr(0, prefix.len() - 1) == prefix) begin
        macro_names.push_back(capture_access::plain(path.substr(prefix.len(), path.len() - 1)));
        macros.push_back(capture_access::macros[path]);
      end else
        problem($sformatf("macro %s lies outside the reference", path));
    if (macros.size() != macros_expected)
      problem($sformatf("%0d macros bound, %0d expected", macros.size(), macros_expected));

    // Every scan flop of the final netlist in shift order. Every register of the reference has its
    // scan flop, and spares alone have none.
    file = $fopen(order_file, "r");
    if (file == 0)
      $fatal(1, "capture reference %s: FAIL, no order file %s", level, order_file);
    paired = 0;
    while ($fscanf(file, "%d %s", chain, name) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        problem($sformatf("the order file names chain %0d", chain));
        continue;
      end
      name = capture_access::plain(name);
      names[chain].push_back(name);
      spare[chain].push_back(capture_access::is_spare(name));
      flops[chain].push_back(by_name.exists(name) ? by_name[name] : null);
      if (spare[chain][$] && flops[chain][$] != null)
        problem($sformatf("spare %s has a register in the reference", name));
      if (!spare[chain][$] && flops[chain][$] == null)
        problem($sformatf("chain %0d position %0d: %s has no register in the reference", chain,
                          names[chain].size() - 1, name));
      if (flops[chain][$] != null)
        paired++;
    end
    $fclose(file);
    if (by_name.size() != paired)
      problem($sformatf("%0d registers in the reference, %0d paired with a scan flop", by_name.size(), paired));
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (names[c].size() > longest)
        longest = names[c].size();
    $display("capture reference %s: %0d registers paired, %0d macros, longest chain %0d", level, paired,
             macros.size(), longest);
  endtask

  // PATTERN
  logic        loaded [CHAINS][$];
  logic [63:0] macro_data [$][$];
  logic [63:0] macro_output [$];
  logic        expected [CHAINS][$];
  logic        alternate [CHAINS][$];
  bit          follows [CHAINS][$];
  int          followed;
  int          misloaded;

  // Bit k is shifted in before edge k + 1, so position i holds bit longest - 1 - i
  task automatic draw_pattern(int pattern);
    logic shifted [$];
    capture_pattern::start(seed, pattern);
    for (int c = 0; c < CHAINS; c++) begin
      shifted = {};
      repeat (longest)
        shifted.push_back(capture_pattern::draw() & 1);
      for (int i = 0; i < names[c].size(); i++)
        loaded[c][i] = shifted[longest - 1 - i];
    end
    foreach (macros[m]) begin
      for (int a = 0; a < macros[m].words(); a++)
        macro_data[m][a] = capture_pattern::draw();
      macro_output[m] = capture_pattern::draw();
    end
    for (int b = 0; b < INPUTS; b += 64)
      inputs = (inputs << 64) | INPUTS'(capture_pattern::draw());
  endtask

  // The loaded state and the macro contents, with clk low, then the launch and capture pulses
  task automatic run(bit complement, int pattern, ref logic captured [CHAINS][$]);
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++)
        if (flops[c][i] != null)
          flops[c][i].load(loaded[c][i]);
    foreach (macros[m]) begin
      for (int a = 0; a < macros[m].words(); a++)
        macros[m].preset(a, complement ? ~macro_data[m][a] : macro_data[m][a]);
      macros[m].preset_output(complement ? ~macro_output[m] : macro_output[m]);
    end
    #1;
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++)
        if (flops[c][i] != null && flops[c][i].value() !== loaded[c][i]) begin
          misloaded++;
          if (misloaded <= 20)
            $display("chain %0d position %0d %s: loaded %b, holds %b, pattern %0d", c, i, names[c][i],
                     loaded[c][i], flops[c][i].value(), pattern);
        end
    #1 clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    #(PERIOD / 2) clk = 1'b1;
    #1;
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++)
        captured[c][i] = spare[c][i] ? 1'b0 : flops[c][i].value();
    #(PERIOD / 2 - 1.0) clk = 1'b0;
  endtask

  // PATTERNS
  // Each pattern runs once with every macro word and output inverted: a captured bit that changes
  // follows a macro output
  initial begin
    int file;
    int distinct;

    #1;
    setup();
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++) begin
        loaded[c].push_back(1'bx);
        expected[c].push_back(1'bx);
        alternate[c].push_back(1'bx);
        follows[c].push_back(1'b0);
      end
    foreach (macros[m]) begin
      macro_data.push_back({});
      repeat (macros[m].words())
        macro_data[m].push_back('0);
      macro_output.push_back('0);
    end

    file = $fopen(result_file, "w");
    if (file == 0)
      $fatal(1, "capture reference %s: FAIL, cannot write %s", level, result_file);
    foreach (macro_names[m])
      $fdisplay(file, "macro %s", macro_names[m]);
    if (problems == 0)
      for (int p = 0; p < patterns; p++) begin
        draw_pattern(p);
        #1 run(1, p, alternate);
        #1 run(0, p, expected);
        for (int c = 0; c < CHAINS; c++) begin
          $fwrite(file, "pattern %0d chain %0d ", p, c);
          for (int i = 0; i < names[c].size(); i++) begin
            $fwrite(file, "%b", expected[c][i]);
            if (!spare[c][i] && alternate[c][i] !== expected[c][i]) begin
              followed++;
              follows[c][i] = 1;
            end
          end
          $fwrite(file, "\n");
        end
      end

    // RESULTS
    distinct = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i < names[c].size(); i++)
        distinct += follows[c][i];
    $fdisplay(file, "follows %0d %0d", distinct, followed);
    if (problems != 0 || misloaded != 0) begin
      $display("capture reference %s: FAIL %0d misloaded, %0d other problems", level, misloaded, problems);
      $error("capture reference %s failed", level);
    end else begin
      $fdisplay(file, "end %0d", patterns);
      $display("capture reference %s: PASS %0d patterns, %0d flops followed a macro output", level, patterns,
               distinct);
    end
    $fclose(file);
    $finish;
  end

endmodule
