// Clears every table entry and frees every bucket after reset.
module fw_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       busy,                   // one row of every macro written per cycle
  output logic [8:0] row,
  output logic       done                    // releases the slices from reset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else if (busy && row == 9'd511) begin
      busy <= 1'b0;
    end
  end

  // The row count stops for good once the table is clear
  logic row_clk;

  fw_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 9'd0;
    end else begin
      row <= row + 9'd1;
    end
  end

  assign done = !busy;

endmodule
