// Boundary registers and interval indexes of the four classified fields.
module fw_range #(
  parameter int K = fw_pkg::K
) (
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic                              write,
  input  logic [1:0]                        write_field,
  input  logic [5:0]                        write_index,
  input  logic [31:0]                       write_value,

  input  logic [31:0]                       src_addr,
  input  logic [31:0]                       dst_addr,
  input  logic [15:0]                       src_port,
  input  logic [15:0]                       dst_port,

  output logic [3:0][fw_pkg::INDEX_BITS-1:0] index
);

  localparam int IB = fw_pkg::INDEX_BITS;

  // BOUNDARY REGISTERS AND COMPARE
  // Each boundary has its own clock gate, so no reset and no hold mux.
  logic [31:0]  value [4];
  logic [K-1:0] at_or_below [4];

  assign value[0] = src_addr;
  assign value[1] = dst_addr;
  assign value[2] = {16'd0, src_port};
  assign value[3] = {16'd0, dst_port};

  for (genvar f = 0; f < 4; f++) begin : g_field
    localparam int W = (f < 2) ? 32 : 16;

    for (genvar k = 0; k < K; k++) begin : g_bound
      logic         gated_clk;
      logic [W-1:0] bound;
      logic         below;

      fw_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_field == 2'(f) && write_index == 6'(k)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bound <= write_value[W-1:0];
      end

      always_ff @(posedge clk) begin
        below <= bound <= value[f][W-1:0];
      end

      assign at_or_below[f][k] = below;
    end
  end

  // COUNT
  function automatic logic [IB-1:0] count_ones(input logic [K-1:0] bits);
    logic [IB-1:0] total;
    total = '0;
    for (int k = 0; k < K; k++) begin
      total = total + IB'(bits[k]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      index[f] <= count_ones(at_or_below[f]);
    end
  end

endmodule
