// Request queue, request credit counter and request registers at the east pins.
module fw_req_tx #(
  parameter int SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Parsed header, in header order
  input  logic         enqueue,
  input  logic [1:0]   kind,
  input  logic [103:0] key,
  input  logic         swapped,
  input  logic [3:0]   tcp_flags,
  input  logic [10:0]  len,

  // Rule result, in the same order
  input  logic         result_valid,
  input  logic [15:0]  result_action,
  input  logic [6:0]   result_rule,
  input  logic         result_hit,

  output logic         req_valid,
  output logic [1:0]   req_kind,
  output logic [103:0] req_key,
  output logic         req_swapped,
  output logic [3:0]   req_tcp_flags,
  output logic [15:0]  req_action,
  output logic [6:0]   req_rule,
  output logic         req_rule_hit,
  output logic [10:0]  req_len,
  input  logic         req_credit
);

  localparam int WB = $clog2(SLOTS + 1);

  // CREDIT
  logic       credit_q;
  logic [1:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 2'd2;
    end else begin
      credit_q <= req_credit;
      credits <= credits + {1'b0, credit_q} - {1'b0, send};
    end
  end

  // QUEUE
  // An entry is taken when the header is parsed and completed by its rule
  // result, so requests wait here while the top withholds credits.
  logic [SLOTS-1:0][1:0]   kind_store;
  logic [SLOTS-1:0][103:0] key_store;
  logic [SLOTS-1:0]        swapped_store;
  logic [SLOTS-1:0][3:0]   flags_store;
  logic [SLOTS-1:0][10:0]  len_store;
  logic [SLOTS-1:0][15:0]  action_store;
  logic [SLOTS-1:0][6:0]   rule_store;
  logic [SLOTS-1:0]        hit_store;

  // Pointers are one-hot, so the read mux is a plain AND-OR.
  logic [SLOTS-1:0] write_ptr;
  logic [SLOTS-1:0] result_ptr;
  logic [SLOTS-1:0] read_ptr;
  logic [WB-1:0]    waiting;                 // completed, not yet sent

  assign send = (credits != 2'd0) && (waiting != '0 || result_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= SLOTS'(1);
      result_ptr <= SLOTS'(1);
      read_ptr <= SLOTS'(1);
      waiting <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= {write_ptr[SLOTS-2:0], write_ptr[SLOTS-1]};
      end
      if (result_valid) begin
        result_ptr <= {result_ptr[SLOTS-2:0], result_ptr[SLOTS-1]};
      end
      if (send) begin
        read_ptr <= {read_ptr[SLOTS-2:0], read_ptr[SLOTS-1]};
      end
      waiting <= waiting + WB'(result_valid) - WB'(send);
    end
  end

  // Each slot has one gate for its header half and one for its result half
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic header_clk;
    logic result_clk;

    fw_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (enqueue && write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    fw_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_valid && result_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge header_clk) begin
      kind_store[i] <= kind;
      key_store[i] <= key;
      swapped_store[i] <= swapped;
      flags_store[i] <= tcp_flags;
      len_store[i] <= len;
    end

    always_ff @(posedge result_clk) begin
      action_store[i] <= result_action;
      rule_store[i] <= result_rule;
      hit_store[i] <= result_hit;
    end
  end

  // HEAD OF QUEUE
  logic [1:0]   head_kind;
  logic [103:0] head_key;
  logic         head_swapped;
  logic [3:0]   head_flags;
  logic [10:0]  head_len;
  logic [15:0]  head_action;
  logic [6:0]   head_rule;
  logic         head_hit;

  always_comb begin
    head_kind = '0;
    head_key = '0;
    head_swapped = 1'b0;
    head_flags = '0;
    head_len = '0;
    head_action = '0;
    head_rule = '0;
    head_hit = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_ptr[i]) begin
        head_kind = head_kind | kind_store[i];
        head_key = head_key | key_store[i];
        head_swapped = head_swapped | swapped_store[i];
        head_flags = head_flags | flags_store[i];
        head_len = head_len | len_store[i];
        head_action = head_action | action_store[i];
        head_rule = head_rule | rule_store[i];
        head_hit = head_hit | hit_store[i];
      end
    end
  end

  // REQUEST REGISTERS
  // A result that finds the queue empty goes straight to the pins.
  logic from_store;

  assign from_store = waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  // The request fields are clocked only on a send. req_valid and the credit
  // register stay on the free clock.
  logic send_clk;

  fw_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    req_kind <= head_kind;
    req_key <= head_key;
    req_swapped <= head_swapped;
    req_tcp_flags <= head_flags;
    req_len <= head_len;
    req_action <= from_store ? head_action : result_action;
    req_rule <= from_store ? head_rule : result_rule;
    req_rule_hit <= from_store ? head_hit : result_hit;
  end

endmodule
