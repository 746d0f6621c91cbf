// Two-entry receive queue for one slice's requests, with request credit return.
module fw_req_rx (
  input  logic         clk,
  input  logic         rst_n,

  // Slice request port
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [103:0] req_key,
  input  logic         req_swapped,
  input  logic [3:0]   req_tcp_flags,
  input  logic [15:0]  req_action,
  input  logic [6:0]   req_rule,
  input  logic         req_rule_hit,
  input  logic [10:0]  req_len,
  output logic         req_credit,

  // Queue head, taken by the arbiter
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [103:0] head_key,
  output logic         head_swapped,
  output logic [3:0]   head_tcp_flags,
  output logic [15:0]  head_action,
  output logic [6:0]   head_rule,
  output logic         head_rule_hit,
  output logic [10:0]  head_len
);

  localparam int WIDTH = 2 + 104 + 1 + 4 + 16 + 7 + 1 + 11;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       full;
  logic             write_side;
  logic             read_side;

  assign incoming = {req_kind, req_key, req_swapped, req_tcp_flags, req_action, req_rule, req_rule_hit, req_len};

  // ENTRIES
  // Entries stay where they were written and a pointer picks the head, so
  // the pop from the arbiter reaches only two pointer flops and the flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_side <= 1'b0;
      read_side <= 1'b0;
    end else begin
      if (req_valid) begin
        write_side <= !write_side;
      end
      if (pop) begin
        read_side <= !read_side;
      end
      for (int e = 0; e < 2; e++) begin
        if (req_valid && write_side == 1'(e)) begin
          full[e] <= 1'b1;
        end else if (pop && read_side == 1'(e)) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (req_valid) begin
      entry[write_side] <= incoming;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop;
    end
  end

  assign head_valid = full[read_side];
  assign {head_kind, head_key, head_swapped, head_tcp_flags, head_action, head_rule, head_rule_hit, head_len} = entry[read_side];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) req_valid |-> !full[write_side]);
  no_underflow: assert property (@(posedge clk) pop |-> full[read_side]);

endmodule
