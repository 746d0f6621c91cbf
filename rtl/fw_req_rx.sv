// Two-entry receive queue for one slice's requests, with request credit return.
(* keep_hierarchy *)  // placed as a unit, so only the head leaves its box
module fw_req_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slice request port
  input  logic         req_valid,
  input  logic [1:0]   req_kind,
  input  logic [103:0] req_key,
  input  logic         req_swapped,
  input  logic [3:0]   req_tcp_flags,
  input  logic [fw_pkg::ACTION_BITS-1:0] req_action,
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
  output logic [fw_pkg::ACTION_BITS-1:0] head_action,
  output logic [6:0]   head_rule,
  output logic         head_rule_hit,
  output logic [10:0]  head_len
);

  localparam int WIDTH = 2 + 104 + 1 + 4 + fw_pkg::ACTION_BITS + 7 + 1 + 11;

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       full;
  logic             capture_side;
  logic             read_side;

  // CAPTURE
  // The slice's outputs arrive late and slow, so they go straight into
  // flops without an enable, and the queue is written a cycle later. The
  // entry's write enable is decoded here too, so that it leaves a flop, and
  // kept in four copies that each enable the clock gate of a quarter of the
  // entry.
  localparam int COPIES = 4;
  localparam int PART = (WIDTH + COPIES - 1) / COPIES;

  logic [1:0]       incoming_write;
  logic [1:0]       write_copy [COPIES];
  logic [WIDTH-1:0] incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_side <= 1'b0;
      incoming_write <= 2'b00;
      for (int c = 0; c < COPIES; c++) begin
        write_copy[c] <= 2'b00;
      end
      incoming <= '0;
    end else begin
      capture_side <= capture_side ^ req_valid;
      incoming_write[0] <= req_valid && !capture_side;
      incoming_write[1] <= req_valid && capture_side;
      for (int c = 0; c < COPIES; c++) begin
        write_copy[c][0] <= req_valid && !capture_side;
        write_copy[c][1] <= req_valid && capture_side;
      end
      incoming <= {req_kind, req_key, req_swapped, req_tcp_flags, req_action, req_rule, req_rule_hit, req_len};
    end
  end

  // ENTRIES
  // Entries stay where they were written and a pointer picks the head, so
  // the pop from the arbiter reaches only two pointer flops and the flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      read_side <= 1'b0;
    end else begin
      if (pop) begin
        read_side <= !read_side;
      end
      for (int e = 0; e < 2; e++) begin
        if (incoming_write[e]) begin
          full[e] <= 1'b1;
        end else if (pop && read_side == 1'(e)) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar c = 0; c < COPIES; c++) begin : g_part
      localparam int LOW = c * PART;
      localparam int BITS = (LOW + PART > WIDTH) ? WIDTH - LOW : PART;

      logic part_clk;

      fw_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_copy[c][e] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      always_ff @(posedge part_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[e][LOW +: BITS] <= '0;
        end else begin
          entry[e][LOW +: BITS] <= incoming[LOW +: BITS];
        end
      end
    end
  end

  // CREDIT RETURN
  // The slice samples this register, and takes its own reset at a clock edge
  // two edges after this queue's. The register has no reset, so that it
  // changes only at an edge: pop is low from the edge after the reset on.
  always_ff @(posedge clk) begin
    req_credit <= pop;
  end

  assign head_valid = full[read_side];
  assign {head_kind, head_key, head_swapped, head_tcp_flags, head_action, head_rule, head_rule_hit, head_len} = entry[read_side];

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (incoming_write & full) == 2'b00);
  same_copies: assert property (@(posedge clk) disable iff (!rst_n) write_copy[COPIES-1] == incoming_write);
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> full[read_side]);

endmodule
