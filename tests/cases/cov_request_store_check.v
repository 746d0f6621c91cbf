// Assertion wrapper, read apart from the RTL so that its assertions can be ignored.
module cov_request_store_check (
  input wire clk
);

  wire straight;

  // Every other input of the harness is left open and made free
  cov_request_store u_harness (
    .clk      (clk),
    .straight (straight)
  );

  always @* begin
    assert (straight);
  end

endmodule
