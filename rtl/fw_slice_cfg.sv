// Config frame decision, slice config writes, commit flag and default action.
module fw_slice_cfg #(
  parameter int K = fw_pkg::K
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_allow,

  // Parsed header
  input  logic         l4_present,
  input  logic         config_frame,
  input  logic         config_len_ok,
  input  logic         management_port,
  input  logic [103:0] parsed_key,
  output logic [1:0]   request_kind,
  output logic [103:0] request_key,

  // Writes from the top
  input  logic         cfg_wr_valid,
  input  logic [11:0]  cfg_wr_addr,
  input  logic [63:0]  cfg_wr_data,

  output logic         boundary_write,
  output logic [1:0]   boundary_field,
  output logic [5:0]   boundary_index,
  output logic [31:0]  boundary_value,

  output logic         memory_write,
  output logic [1:0]   memory_target,        // 0 vector low, 1 vector high, 2 action
  output logic [7:0]   memory_row,
  output logic [63:0]  memory_data,
  input  logic         memory_taken,

  output logic         commit,
  output logic [15:0]  default_action
);

  // PIN REGISTERS
  logic        allow_q;
  logic        wr_valid_q;
  logic [1:0]  wr_target_q;
  logic [8:0]  wr_index_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= cfg_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    allow_q <= cfg_allow;
    wr_target_q <= cfg_wr_addr[11:10];
    wr_index_q <= cfg_wr_addr[8:0];
    wr_data_q <= cfg_wr_data;
  end

  // CONFIG FRAMES
  logic honoured;

  assign honoured = config_frame && allow_q && management_port && config_len_ok;

  always_comb begin
    request_key = parsed_key;
    if (config_frame) begin
      request_kind = honoured ? fw_pkg::KIND_CONFIG : fw_pkg::KIND_REFUSED;
      if (!honoured) begin
        request_key = '0;
      end
    end else begin
      request_kind = l4_present ? fw_pkg::KIND_LOOKUP : fw_pkg::KIND_PASS;
    end
  end

  // WRITE DECODE
  // A write at the pins is taken only while rst_n is high. The top's write
  // registers have no reset and can sample its decode while the top's
  // asynchronous clear settles, up to the edge at which this reset falls, so
  // a write that reaches the pin registers at that edge or later stores
  // nothing in the boundaries or the rule memories, which reset keeps.
  logic       wr_live;
  logic       vector_write;
  logic       action_write;
  logic       commit_write;
  logic       default_write;
  logic       clearing;

  assign wr_live = wr_valid_q && rst_n;
  assign boundary_write = wr_live && wr_target_q == fw_pkg::SLICE_BOUNDARY && 32'(wr_index_q[5:0]) < K;
  assign boundary_field = wr_index_q[7:6];
  assign boundary_index = wr_index_q[5:0];
  assign boundary_value = wr_data_q[31:0];
  assign vector_write = wr_live && wr_target_q == fw_pkg::SLICE_VECTOR;
  assign action_write = wr_live && wr_target_q == fw_pkg::SLICE_ACTION;
  assign commit_write = wr_live && wr_target_q == fw_pkg::SLICE_REGISTER && wr_index_q[1:0] == 2'd0;
  assign default_write = wr_live && wr_target_q == fw_pkg::SLICE_REGISTER && wr_index_q[1:0] == 2'd1;
  assign clearing = boundary_write || vector_write || action_write;

  // MEMORY WRITE QUEUE
  // Two entries, because the top can pass writes two cycles apart while
  // header reads hold the vector macros for four cycles in eight.
  logic        held [2];
  logic [1:0][1:0]  held_target;
  logic [1:0][7:0]  held_row;
  logic [1:0][63:0] held_data;
  logic        push;
  logic [1:0]  push_target;
  logic        to_second;

  assign push = vector_write || action_write;
  assign push_target = action_write ? 2'd2 : {1'b0, wr_index_q[8]};
  assign to_second = held[1] || (held[0] && !memory_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
    end else begin
      held[0] <= push || held[1] || (held[0] && !memory_taken);
      held[1] <= (held[1] && !memory_taken) || (push && to_second);
    end
  end

  // Entry 0 is clocked on a push into it or on a write taken, when entry 1
  // moves up, and entry 1 on a push into it. Neither gate has a reset term.
  logic first_clk;
  logic second_clk;

  fw_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (memory_taken || (push && !to_second)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  fw_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (push && to_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (push && !to_second) begin
      held_target[0] <= push_target;
      held_row[0] <= wr_index_q[7:0];
      held_data[0] <= wr_data_q;
    end else begin
      held_target[0] <= held_target[1];
      held_row[0] <= held_row[1];
      held_data[0] <= held_data[1];
    end
  end

  always_ff @(posedge second_clk) begin
    held_target[1] <= push_target;
    held_row[1] <= wr_index_q[7:0];
    held_data[1] <= wr_data_q;
  end

  assign memory_write = held[0];
  assign memory_target = held_target[0];
  assign memory_row = held_row[0];
  assign memory_data = held_data[0];

  // SLICE REGISTERS
  // A commit waits for queued memory writes, so no header sees it with a
  // row still unwritten.
  logic commit_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      commit_wait <= 1'b0;
    end else if (clearing) begin
      commit <= 1'b0;
      commit_wait <= 1'b0;
    end else if ((commit_write || commit_wait) && !held[0]) begin
      commit <= 1'b1;
      commit_wait <= 1'b0;
    end else if (commit_write) begin
      commit_wait <= 1'b1;
    end
  end

  // Every bit of the default action has a reset, so its gate also opens in reset
  logic default_clk;

  fw_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (default_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  always_ff @(posedge default_clk) begin
    if (!rst_n) begin
      default_action <= 16'd0;
    end else begin
      default_action <= wr_data_q[15:0];
    end
  end

endmodule
