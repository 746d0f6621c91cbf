// Assertion wrapper, read apart from the RTL so that its assertions can be ignored.
module cov_request_store_check (
  input wire clk,
  input wire rst_n
);

  wire straight;

  // Every other input of the harness is left open and made free
  cov_request_store u_harness (
    .clk      (clk),
    .rst_n    (rst_n),
    .straight (straight)
  );

  always @* begin
    assert (straight);
  end

  // The specification's minimum reset: rst_n, once it falls, stays low through
  // at least 4 rising edges of clk. A shorter reset lets the top leave reset
  // while the slice still runs before its own reset, two edges later, and
  // accept a request from it. Counted on the solver's global clock, since
  // rst_n may change between the edges of clk.
  (* gclk *) wire step;
  reg clk_q;
  reg rst_n_q;
  reg [2:0] edges_low = 3'd0;

  always @(posedge step) begin
    clk_q <= clk;
    rst_n_q <= rst_n;
    if (rst_n) begin
      edges_low <= 3'd0;
    end else if (clk && !clk_q && edges_low != 3'd7) begin
      edges_low <= edges_low + 3'd1;
    end
  end

  always @* begin
    if (!rst_n_q && rst_n) begin
      assume (edges_low >= 3'd4);
    end
  end

endmodule
