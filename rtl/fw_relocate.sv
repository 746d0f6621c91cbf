// Relocation chain: source slot, displacement count and the block after a failed chain.
module fw_relocate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       odd,

  // Stash occupancy
  input  logic [7:0] stash_valid,

  // Stage G
  output logic       ready,
  output logic [2:0] slot,

  // Stage C
  output logic       blocked,
  output logic [1:0] way,                    // way displaced by a swap
  input  logic [2:0] c_slot,
  input  logic       moved,                  // the entry went to a free row
  input  logic       swapped,
  input  logic       ended,                  // the source had expired and is deleted
  input  logic       deleted
);

  logic [2:0] count;                         // swaps so far in this chain
  logic [2:0] chain_slot;
  logic [2:0] lowest;
  logic       fail;

  always_comb begin
    lowest = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (stash_valid[s]) begin
        lowest = 3'(s);
      end
    end
  end

  // A chain keeps its slot until it ends, even when a lower slot fills
  assign slot = count != 3'd0 ? chain_slot : lowest;
  assign ready = stash_valid != 8'd0 && !blocked;
  assign way = count[1:0];
  assign fail = swapped && count == 3'(fw_pkg::RELOCATION_SWAPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      chain_slot <= 3'd0;
      blocked <= 1'b0;
    end else begin
      if (!odd && (moved || ended || fail)) begin
        count <= 3'd0;
      end else if (!odd && swapped) begin
        count <= count + 3'd1;
        chain_slot <= c_slot;
      end else if (count != 3'd0 && !stash_valid[chain_slot]) begin
        count <= 3'd0;
      end
      if (!odd && fail) begin
        blocked <= 1'b1;
      end else if (!odd && deleted) begin
        blocked <= 1'b0;
      end
    end
  end

endmodule
