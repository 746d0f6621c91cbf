// Sweep pointer and deletion of expired entries among the places an operation reads.
module fw_age (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Stage G
  input  logic       sweep_issue,
  output logic [8:0] sweep_row,

  // Stage C
  input  logic       c_valid,
  input  logic [3:0] way_stale,              // only ways that the operation read
  input  logic [3:0] own_write,              // way that takes the operation's own entry
  input  logic [7:0] stash_stale,
  output logic [3:0] way_clear,
  output logic [7:0] stash_expire,
  output logic       deleted                 // an expired entry leaves the table or stash
);

  logic sweep_clk;

  fw_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_row <= 9'd0;
    end else begin
      sweep_row <= sweep_row + 9'd1;
    end
  end

  // An entry that the operation writes itself needs no separate clear
  assign way_clear = way_stale & ~own_write;
  assign stash_expire = c_valid ? stash_stale : 8'd0;
  assign deleted = way_stale != 4'd0 || stash_expire != 8'd0;

endmodule
