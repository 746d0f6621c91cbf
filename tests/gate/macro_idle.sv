`timescale 1ns/1ps

package macro_idle_count;
  int    bound;
  int    edges;
  int    failures;
  int    certain;      // failures with an enable at 1 rather than unknown
  string failed [$];   // macros that failed, each once
  string first;
endpackage

// BOUND TO EVERY SRAM
// An edge while the bench's scan_en is 1 or unknown is checked, and A_MEN and A_BIST_EN must both
// be 0 at it
module macro_idle (
  input logic clock,
  input logic enable,
  input logic bist_enable
);

  string name;
  bit    failed;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 14);  // without ".u_macro_idle"
    macro_idle_count::bound++;
  end

  always @(posedge clock)
    if (scan_tb.scan_en !== 1'b0) begin
      macro_idle_count::edges++;
      if (enable !== 1'b0 || bist_enable !== 1'b0) begin
        macro_idle_count::failures++;
        if (enable === 1'b1 || bist_enable === 1'b1)
          macro_idle_count::certain++;
        if (!failed) begin
          failed = 1;
          macro_idle_count::failed.push_back(name);
          if (macro_idle_count::first == "")
            macro_idle_count::first = $sformatf("%s at %0t ns", name, $time);
          $error("macro idle: FAIL, %s enabled at %0t ns with scan_en %b (A_MEN %b, A_BIST_EN %b)",
                 name, $time, scan_tb.scan_en, enable, bist_enable);
        end
      end
    end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_idle u_macro_idle (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_EN)
);
bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_idle u_macro_idle (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_EN)
);
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_idle u_macro_idle (
  .clock       (A_CLK),
  .enable      (A_MEN),
  .bist_enable (A_BIST_EN)
);

// RESULT
// A second top of the run, so that the result is given also when no macro is bound
module macro_idle_report;

  int expected;

  initial
    if (!$value$plusargs("macros=%d", expected))
      $fatal(1, "macro idle: FAIL, no +macros count");

  final begin
    if (macro_idle_count::bound != expected || macro_idle_count::edges == 0 || macro_idle_count::failures != 0) begin
      $display("macro idle: FAIL, %0d of %0d macros bound, %0d clock edges checked, %0d enabled or unknown (%0d at 1) in %0d macros, first %s",
               macro_idle_count::bound, expected, macro_idle_count::edges, macro_idle_count::failures,
               macro_idle_count::certain, macro_idle_count::failed.size(),
               macro_idle_count::first == "" ? "none" : macro_idle_count::first);
      $error("macro idle failed");
    end else
      $display("macro idle: PASS, %0d macros bound, %0d clock edges checked with scan_en high", macro_idle_count::bound,
               macro_idle_count::edges);
  end

endmodule
