// Top registers, slot phase, flow and bucket time, admission counters and slice config writes.
module fw_top_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Top register write of the operation in stage C, one pulse
  input  logic        write,
  input  logic [3:0]  write_register,
  input  logic [24:0] write_data,

  // Config write of the operation in stage G, one pulse
  input  logic        early_write,
  input  logic [15:0] early_addr,
  input  logic [63:0] early_data,

  // Slot phase
  output logic        odd,                   // this cycle ends at an odd edge

  // Times and timeouts
  output logic [9:0]  flow_time,
  output logic        flow_step,             // flow_time advances at the end of this cycle
  output logic        timeout_write,         // TIMEOUT is written at the end of this cycle
  output logic [13:0] bucket_time,
  output logic [8:0]  timeout_long,
  output logic [8:0]  timeout_short,

  // Admission
  output logic [3:0]  admit_ok,
  input  logic [3:0]  admit_spend,

  // Slice config writes
  output logic [3:0]  slice_wr_valid,
  output logic [11:0] slice_wr_addr,
  output logic [63:0] slice_wr_data
);

  import fw_pkg::*;

  // WRITE DECODE
  logic slice_write;

  assign slice_write = early_write && early_addr[15:14] == CFG_SLICE;
  assign timeout_write = write && write_register == TOP_TIMEOUT;

  // TOP REGISTERS
  // One clock gate for each register, opened by its decoded write
  logic [23:0] tick;
  logic [15:0] interval [4];
  logic [7:0]  burst [4];
  logic [3:0]  limited;                     // interval is not 0
  logic        tick_write;
  logic        tick_clk;
  logic        timeout_clk;

  assign tick_write = write && write_register == TOP_TICK;

  fw_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 24'd65535;
    end else begin
      tick <= write_data[23:0];
    end
  end

  fw_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_long <= 9'd300;
      timeout_short <= 9'd20;
    end else begin
      timeout_long <= write_data[8:0];
      timeout_short <= write_data[24:16];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_limit
    logic admit_clk;

    fw_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_register == TOP_ADMIT0 + 4'(g)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (admit_clk)
    );

    always_ff @(posedge admit_clk or negedge rst_n) begin
      if (!rst_n) begin
        interval[g] <= 16'd0;
        burst[g] <= 8'd0;
        limited[g] <= 1'b0;
      end else begin
        interval[g] <= write_data[15:0];
        burst[g] <= write_data[23:16];
        limited[g] <= write_data[15:0] != 16'd0;
      end
    end
  end

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // FLOW TIME
  // The tick is judged a cycle early, on the count and tick that the edge
  // will leave, so that flow_step comes straight from a flop. It crosses
  // the die to the ways, which keep their own copies of the flow time.
  logic [23:0] tick_count;
  logic [23:0] next_count;
  logic [23:0] next_tick;

  assign next_count = flow_step ? 24'd0 : tick_count + 24'd1;
  assign next_tick = tick_write ? write_data[23:0] : tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 24'd0;
      flow_step <= 1'b0;
    end else begin
      tick_count <= next_count;
      flow_step <= next_count >= next_tick;
    end
  end

  logic step_clk;

  fw_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (flow_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_time <= 10'd0;
    end else begin
      flow_time <= flow_time + 10'd1;
    end
  end

  // BUCKET TIME
  logic [6:0] bucket_count;
  logic       bucket_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_count <= 7'd0;
    end else begin
      bucket_count <= bucket_count + 7'd1;
    end
  end

  fw_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (bucket_count == 7'd127 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_time <= 14'd0;
    end else begin
      bucket_time <= bucket_time + 14'd1;
    end
  end

  // ADMISSION COUNTERS
  // The cycle counter runs down, so a token falls due on a compare with zero.
  // The count is clamped to the burst every cycle, so lowering the burst
  // takes effect at once. A spend is taken a cycle after the insert
  // decision, still before the next operation tests the count.
  logic [15:0] admit_cycle [4];
  logic [7:0]  admit_tokens [4];
  logic [3:0]  spend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spend <= 4'd0;
    end else begin
      spend <= admit_spend;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_admit
    logic       gain;
    logic [8:0] sum;

    assign gain = limited[g] && admit_cycle[g] == 16'd0;
    assign sum = {1'b0, admit_tokens[g]} + {8'd0, gain} - {8'd0, spend[g] && limited[g]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        admit_cycle[g] <= 16'd0;
        admit_tokens[g] <= 8'd0;
      end else begin
        if (!limited[g]) begin
          admit_cycle[g] <= 16'd0;
        end else if (gain) begin
          admit_cycle[g] <= interval[g] - 16'd1;
        end else begin
          admit_cycle[g] <= admit_cycle[g] - 16'd1;
        end
        admit_tokens[g] <= sum > {1'b0, burst[g]} ? burst[g] : sum[7:0];
      end
    end

    assign admit_ok[g] = !limited[g] || admit_tokens[g] != 8'd0;
  end

  // SLICE WRITES
  // Sent from stage G, so that a slice whose vector macros are busy with
  // headers still applies the write before the frame's verdict leaves.
  // The slices sample these registers, and take their own reset at the
  // second edge after rst_n falls. The registers have no reset, so that
  // they change only at an edge. An edge can sample the decode while the
  // asynchronous clear settles, so a slice drops every write that reaches
  // its pin registers from the edge at which its own reset falls on; the
  // address and data are read only with a valid.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_wr_valid[s] <= slice_write && early_addr[13:12] == 2'(s);
    end
  end

  logic slice_clk;

  fw_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_write),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_wr_addr <= early_addr[11:0];
    slice_wr_data <= early_data;
  end

  // ASSERTIONS
  step_on_tick: assert property (@(posedge clk) disable iff (!rst_n) flow_step == (tick_count >= tick));

endmodule
