// Candidate rows of a key in the four ways, or one row for a sweep step.
module fw_hash (
  input  logic         sweep,
  input  logic [8:0]   sweep_row,
  input  logic [103:0] key,
  output logic [35:0]  row                   // way w in bits 9w+8:9w
);

  // MASK GENERATOR
  // Evaluated at elaboration only. Row bit j of way w is the parity of the key
  // under mask M[w][j], taken from consecutive xorshift64 steps.
  function automatic logic [63:0] xorshift(input logic [63:0] x);
    logic [63:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  function automatic logic [103:0] mask(input int way, input int bit_index);
    logic [63:0]  x;
    logic [103:0] m;
    x = 64'h9E37_79B9_7F4A_7C15 + 64'(way);
    m = '0;
    for (int j = 0; j <= bit_index; j++) begin
      x = xorshift(x);
      m[63:0] = x;
      x = xorshift(x);
      m[103:64] = x[39:0];
    end
    return m;
  endfunction

  // PARITY TREES
  for (genvar w = 0; w < 4; w++) begin : g_way
    for (genvar j = 0; j < 9; j++) begin : g_bit
      localparam logic [103:0] M = mask(w, j);
      assign row[9*w+j] = sweep ? sweep_row[j] : ^(key & M);
    end
  end

endmodule
