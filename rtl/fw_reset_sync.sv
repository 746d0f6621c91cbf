// Reset synchroniser: asserts at once, releases two edges after rst_n rises.
module fw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_early_n                   // the last stage, ahead of the bypass and the reset tree
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_early_n = stage2;

  // Scan drives the reset straight from the pin, so that test can control it.
  // The bypass is a kit cell, so that synthesis leaves one multiplexer
  // behind the synchroniser, where the layout's reset tree starts. Written
  // as logic it took both inputs inverted once the clock gates read the
  // reset too, and the tree then stopped at the synchroniser.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
