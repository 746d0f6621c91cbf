// Token bucket pipeline: bucket macro access, refill, cap, conform test and debit.
module fw_police (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        odd,

  // Initialisation
  input  logic        init_busy,
  input  logic [8:0]  init_row,

  // Stage C
  input  logic        c_valid,
  input  logic [1:0]  c_mode,
  input  logic [8:0]  c_index,
  input  logic [10:0] c_len,
  input  logic [63:0] config_row,            // held by stage C until the P1 edge

  input  logic [13:0] bucket_time,

  // Result, from the edge that loads the write register
  output logic        exceed,

  // Bucket macro
  output logic        mem_read,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata
);

  import fw_pkg::*;

  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_POLICE  = 2'd1;  // header: refill, conform, debit
  localparam logic [1:0] MODE_REFRESH = 2'd2;  // sweep: refill and time only
  localparam logic [1:0] MODE_CONFIG  = 2'd3;  // whole row written

  localparam logic [63:0] LOOKUP_MASK = {30'd0, {20{1'b1}}, {14{1'b1}}};
  localparam logic [63:0] FREE_ROW = {1'b1, 63'd0};

  // CAPTURE
  // Nothing sits between the macro and these flops: the read leaves little
  // more than setup at the slow corner. Reserved bit 62 is not kept.
  logic [61:0] read_q;                       // row bits 61:0
  logic        read_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 62'd0;
      read_free <= 1'b0;
    end else begin
      read_q <= mem_rdata[61:0];
      read_free <= mem_rdata[BUCKET_FREE];
    end
  end

  // STAGE CLOCKS
  // Stages D, P2 and W load on even edges, P1 and P3 on odd ones
  logic odd_clk;
  logic even_clk;

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  fw_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (!odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  // STAGE D INPUTS, edge R+2
  logic [1:0]  d_mode;
  logic [8:0]  d_index;
  logic [10:0] d_len;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_mode <= MODE_NONE;
      d_index <= 9'd0;
      d_len <= 11'd0;
    end else begin
      d_mode <= c_valid ? c_mode : MODE_NONE;
      d_index <= c_index;
      d_len <= c_len;
    end
  end

  // Pipeline registers by stage, declared here for the forwarding match
  logic [1:0]  p2_mode;
  logic [8:0]  p2_index;
  logic [1:0]  p3_mode;
  logic [8:0]  p3_index;
  logic [13:0] p3_time;
  logic [15:0] p3_rate;
  logic [11:0] p3_burst;
  logic        p3_free;
  logic [30:0] p3_sum;
  logic [20:0] p3_cap_less_need;
  logic [10:0] p3_len;
  logic [8:0]  w_index;
  logic [13:0] w_time;
  logic [19:0] w_tokens;
  logic [11:0] w_burst;
  logic [15:0] w_rate;
  logic        w_free;

  // FORWARDING MATCH
  // The two operations ahead are matched here, a stage early, so that P1
  // only selects. Near is the one just ahead, far the one before it.
  logic d_near;
  logic d_far;

  assign d_near = p2_mode != MODE_NONE && p2_index == d_index;
  assign d_far = p3_mode != MODE_NONE && p3_index == d_index;

  // STAGE P1, edge R+3
  logic [1:0]  p1_mode;
  logic [8:0]  p1_index;
  logic [10:0] p1_len;
  logic [13:0] p1_now;
  logic        p1_near;
  logic        p1_far;
  logic [61:0] p1_config;                    // row bits 61:0
  logic        p1_config_free;

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_mode <= MODE_NONE;
      p1_index <= 9'd0;
      p1_len <= 11'd0;
      p1_now <= 14'd0;
      p1_near <= 1'b0;
      p1_far <= 1'b0;
      p1_config <= 62'd0;
      p1_config_free <= 1'b0;
    end else begin
      p1_mode <= d_mode;
      p1_index <= d_index;
      p1_len <= d_len;
      p1_now <= bucket_time;
      p1_near <= d_near;
      p1_far <= d_far;
      p1_config <= config_row[61:0];
      p1_config_free <= config_row[BUCKET_FREE];
    end
  end

  // Row as left by every earlier operation, tokens of the near one aside
  logic [13:0] row_time;
  logic [19:0] row_tokens;
  logic [11:0] row_burst;
  logic [15:0] row_rate;
  logic        row_free;

  always_comb begin
    row_time = read_q[BUCKET_TIME_LSB +: 14];
    row_tokens = read_q[BUCKET_TOKENS_LSB +: 20];
    row_burst = read_q[BUCKET_BURST_LSB +: 12];
    row_rate = read_q[BUCKET_RATE_LSB +: 16];
    row_free = read_free;
    if (p1_near) begin
      row_time = p3_time;
      row_burst = p3_burst;
      row_rate = p3_rate;
      row_free = p3_free;
    end else if (p1_far) begin
      row_time = w_time;
      row_tokens = w_tokens;
      row_burst = w_burst;
      row_rate = w_rate;
      row_free = w_free;
    end
  end

  // Refill multiply, first half. A config row takes no refill, so its
  // fields join after the multiplier and its product is dropped in P2.
  logic        config_op;
  logic        refill;
  logic [13:0] elapsed;
  logic [21:0] product_low;
  logic [21:0] product_high;

  assign config_op = p1_mode == MODE_CONFIG;
  assign refill = p1_mode == MODE_POLICE || p1_mode == MODE_REFRESH;
  // Elapsed time is taken from each source before the select, to keep the
  // forwarding mux off the subtractor's carry chain
  logic [13:0] elapsed_read;
  logic [13:0] elapsed_near;
  logic [13:0] elapsed_far;

  assign elapsed_read = p1_now - read_q[BUCKET_TIME_LSB +: 14];
  assign elapsed_near = p1_now - p3_time;
  assign elapsed_far = p1_now - w_time;
  assign elapsed = p1_near ? elapsed_near : (p1_far ? elapsed_far : elapsed_read);
  assign product_low = elapsed * row_rate[7:0];
  assign product_high = elapsed * row_rate[15:8];

  // STAGE P2, edge R+4
  logic        p2_refill;
  logic [13:0] p2_time;
  logic [15:0] p2_rate;
  logic [11:0] p2_burst;
  logic        p2_free;
  logic [19:0] p2_tokens;
  logic        p2_use_prev;
  logic [10:0] p2_len;
  logic [21:0] p2_product_low;
  logic [21:0] p2_product_high;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_mode <= MODE_NONE;
      p2_index <= 9'd0;
      p2_refill <= 1'b0;
      p2_time <= 14'd0;
      p2_rate <= 16'd0;
      p2_burst <= 12'd0;
      p2_free <= 1'b0;
      p2_tokens <= 20'd0;
      p2_use_prev <= 1'b0;
      p2_len <= 11'd0;
      p2_product_low <= 22'd0;
      p2_product_high <= 22'd0;
    end else begin
      p2_mode <= p1_mode;
      p2_index <= p1_index;
      p2_refill <= refill;
      p2_len <= p1_len;
      p2_product_low <= product_low;
      p2_product_high <= product_high;
      if (config_op) begin
        p2_time <= p1_config[BUCKET_TIME_LSB +: 14];
        p2_rate <= p1_config[BUCKET_RATE_LSB +: 16];
        p2_burst <= p1_config[BUCKET_BURST_LSB +: 12];
        p2_free <= p1_config_free;
        p2_tokens <= p1_config[BUCKET_TOKENS_LSB +: 20];
        p2_use_prev <= 1'b0;
      end else begin
        p2_time <= refill ? p1_now : row_time;
        p2_rate <= row_rate;
        p2_burst <= row_burst;
        p2_free <= row_free;
        p2_tokens <= row_tokens;
        p2_use_prev <= p1_near;
      end
    end
  end

  // Second half of the multiply, and the refill added to the tokens. The
  // operation just ahead wrote its tokens at the edge that loaded P2, so they
  // are taken here rather than in P3.
  logic [29:0] product;
  logic [19:0] tokens_in;

  assign product = p2_refill ? {8'd0, p2_product_low} + {p2_product_high, 8'd0} : 30'd0;
  assign tokens_in = p2_use_prev ? w_tokens : p2_tokens;

  // STAGE P3, edge R+5
  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_mode <= MODE_NONE;
      p3_index <= 9'd0;
      p3_time <= 14'd0;
      p3_rate <= 16'd0;
      p3_burst <= 12'd0;
      p3_free <= 1'b0;
      p3_sum <= 31'd0;
      p3_cap_less_need <= 21'd0;
      p3_len <= 11'd0;
    end else begin
      p3_mode <= p2_mode;
      p3_index <= p2_index;
      p3_time <= p2_time;
      p3_rate <= p2_rate;
      p3_burst <= p2_burst;
      p3_free <= p2_free;
      p3_sum <= {11'd0, tokens_in} + {1'b0, product};
      p3_cap_less_need <= {1'b0, p2_burst, 8'd0} - {6'd0, p2_len, 4'd0};
      p3_len <= p2_len;
    end
  end

  // Cap, conform and debit. The capped tokens conform when the cap or the
  // sum, whichever is smaller, covers the need, so both differences are
  // formed side by side and the compare with the cap only selects.
  logic [19:0] cap;
  logic [19:0] need;
  logic        over;
  logic [20:0] sum_less_need;
  logic [19:0] refilled;
  logic        conform;
  logic        debit;
  logic [19:0] tokens_out;

  assign cap = {p3_burst, 8'd0};
  assign need = {5'd0, p3_len, 4'd0};
  assign over = p3_sum > {11'd0, cap};
  assign sum_less_need = {1'b0, p3_sum[19:0]} - {1'b0, need};
  assign refilled = over ? cap : p3_sum[19:0];
  assign conform = over ? !p3_cap_less_need[20] : !sum_less_need[20];
  assign debit = p3_mode == MODE_POLICE && !p3_free && conform;

  always_comb begin
    if (p3_mode == MODE_CONFIG) begin
      tokens_out = p3_sum[19:0];
    end else if (debit) begin
      tokens_out = over ? p3_cap_less_need[19:0] : sum_less_need[19:0];
    end else begin
      tokens_out = refilled;
    end
  end

  // STAGE W, edge R+6, written at R+7
  logic w_write;
  logic w_whole;

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_whole <= 1'b0;
      w_index <= 9'd0;
      w_time <= 14'd0;
      w_tokens <= 20'd0;
      w_burst <= 12'd0;
      w_rate <= 16'd0;
      w_free <= 1'b0;
      exceed <= 1'b0;
    end else begin
      w_write <= p3_mode != MODE_NONE;
      w_whole <= p3_mode == MODE_CONFIG;
      w_index <= p3_index;
      w_time <= p3_time;
      w_tokens <= tokens_out;
      w_burst <= p3_burst;
      w_rate <= p3_rate;
      w_free <= p3_free;
      exceed <= p3_mode == MODE_POLICE && !p3_free && !conform;
    end
  end

  // MACRO PINS
  // Reads on even edges, writes on odd edges. Every operation reads, since
  // whether it polices is known too late for the macro's enable. The
  // initialisation writes every cycle while no operation runs.
  always_comb begin
    mem_read = !init_busy && !odd && c_valid;
    mem_write = init_busy || (odd && w_write);
    mem_addr = odd ? w_index : c_index;
    mem_wdata = {w_free, 1'b0, w_rate, w_burst, w_tokens, w_time};
    mem_wmask = w_whole ? {64{1'b1}} : LOOKUP_MASK;
    if (init_busy) begin
      mem_addr = init_row;
      mem_wdata = FREE_ROW;
      mem_wmask = {64{1'b1}};
    end
  end

  // ASSERTIONS
  // A row written on one edge must be read back on the next: the forwarding
  // covers only the two operations whose writes land after their read.
  read_after_write: assert property (@(posedge clk) disable iff (!rst_n || init_busy)
    $past(mem_write, 3) && $past(mem_read, 2) && $past(mem_addr, 3) == $past(mem_addr, 2)
    |-> (({read_free, 1'b0, read_q} ^ $past(mem_wdata, 3)) & $past(mem_wmask, 3)) == 64'd0);

  no_late_index: assert property (@(posedge clk) disable iff (!rst_n || init_busy)
    p1_near && p1_mode != MODE_NONE |-> p3_index == p1_index);

endmodule
