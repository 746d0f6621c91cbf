// Header input registers, beat assembly and header credit return.
module fw_hdr_rx #(
  parameter int SLOTS = 5                    // headers the request queue can hold
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic         hdr_first,
  input  logic [63:0]  hdr_data,
  input  logic [10:0]  hdr_len,
  input  logic [2:0]   hdr_port,
  output logic         hdr_credit,

  input  logic         request_sent,

  output logic [511:0] header,               // byte i in bits 511-8i to 504-8i
  output logic         header_done,          // last beat is in header this cycle
  output logic [10:0]  frame_len,
  output logic [2:0]   frame_port
);

  localparam int SLOT_BITS = $clog2(SLOTS + 1);

  // INPUT REGISTERS
  logic        valid_q;
  logic        first_q;
  logic [63:0] data_q;
  logic [10:0] len_q;
  logic [2:0]  port_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= hdr_first;
    data_q <= hdr_data;
    len_q <= hdr_len;
    port_q <= hdr_port;
  end

  // BEAT COUNTER
  logic [2:0] beat;
  logic       active;
  logic       accept;
  logic [2:0] index;

  assign accept = valid_q & (first_q | active);
  assign index = first_q ? 3'd0 : beat;
  assign header_done = accept & (index == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      active <= 1'b0;
    end else if (accept) begin
      beat <= index + 3'd1;
      active <= (index != 3'd7);
    end
  end

  // BEAT STORE
  // The parser reads nothing before byte 12, so beat 0 keeps only its length
  // and port, and beat 1 only bytes 12 to 15. Each beat has its own clock
  // gate. The gates have no reset term, so the beats keep their value
  // through reset.
  logic [31:0] beat1_tail;
  logic [6:2][63:0] beats;
  logic        tail_clk;
  logic        frame_clk;

  fw_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (accept && index == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    beat1_tail <= data_q[31:0];
  end

  for (genvar i = 2; i < 7; i++) begin : g_beat
    logic beat_clk;

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beats[i] <= data_q;
    end
  end

  fw_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept && first_q),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_len <= len_q;
    frame_port <= port_q;
  end

  assign header = {96'd0, beat1_tail, beats[2], beats[3], beats[4], beats[5], beats[6], data_q};

  // CREDIT RETURN
  // reserved counts credits given less requests sent, so it covers the
  // headers held by the MAC, in reception, in the pipeline and queued.
  logic [1:0]           pending;
  logic [SLOT_BITS-1:0] reserved;
  logic [1:0]           owed;
  logic                 give;

  assign owed = pending + {1'b0, header_done};
  assign give = (owed != 2'd0) && (reserved < SLOT_BITS'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd2;
      reserved <= '0;
    end else begin
      pending <= owed - {1'b0, give};
      reserved <= reserved + SLOT_BITS'(give) - SLOT_BITS'(request_sent);
    end
  end

  // The credit reaches the block's pin with no register after this one, and
  // the MAC clears its count as soon as rst_n falls, so rst_n clears it at
  // once. In test mode rst_n comes from a scan flop, so the clear waits for
  // the clock.
  logic credit_clear_n;

  assign credit_clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge credit_clear_n) begin
    if (!credit_clear_n) begin
      hdr_credit <= 1'b0;
    end else if (!rst_n) begin
      hdr_credit <= 1'b0;
    end else begin
      hdr_credit <= give;
    end
  end

endmodule
