// Clears every table entry and frees every bucket after reset.
module fw_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       busy,                   // one row of every macro written per cycle
  output logic [8:0] row,
  output logic       done                    // releases the slices from reset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      row <= 9'd0;
    end else if (busy) begin
      row <= row + 9'd1;
      if (row == 9'd511) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = !busy;

endmodule
