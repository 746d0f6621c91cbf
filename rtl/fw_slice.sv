// One port group's slice: header reception, parsing, rule lookup and requests to the top.
module fw_slice #(
  parameter int K = fw_pkg::K
) (
  // Header, west
  input  logic         hdr_valid,
  input  logic         hdr_first,
  input  logic [63:0]  hdr_data,
  input  logic [10:0]  hdr_len,
  input  logic [2:0]   hdr_port,
  output logic         hdr_credit,

  // Request, east
  output logic         req_valid,
  output logic [1:0]   req_kind,
  output logic [103:0] req_key,
  output logic         req_swapped,
  output logic [3:0]   req_tcp_flags,
  output logic [15:0]  req_action,
  output logic [6:0]   req_rule,
  output logic         req_rule_hit,
  output logic [10:0]  req_len,
  input  logic         req_credit,

  // Config writes, east
  input  logic         cfg_wr_valid,
  input  logic [11:0]  cfg_wr_addr,
  input  logic [63:0]  cfg_wr_data,

  // Clock, reset, test and strap
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_allow
);

  // Headers that the request queue holds: two from the MAC's credits, one in
  // reception and two in the pipeline.
  localparam int SLOTS = 5;

  assign scan_out = 4'd0;

  // HEADER RECEPTION
  logic [511:0] header;
  logic         header_done;
  logic [10:0]  frame_len;
  logic [2:0]   frame_port;

  fw_hdr_rx #(
    .SLOTS (SLOTS)
  ) u_hdr_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .hdr_valid    (hdr_valid),
    .hdr_first    (hdr_first),
    .hdr_data     (hdr_data),
    .hdr_len      (hdr_len),
    .hdr_port     (hdr_port),
    .hdr_credit   (hdr_credit),
    .request_sent (req_valid),
    .header       (header),
    .header_done  (header_done),
    .frame_len    (frame_len),
    .frame_port   (frame_port)
  );

  // PARSER
  logic [31:0]  src_addr;
  logic [31:0]  dst_addr;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic         parsed;
  logic [103:0] parsed_key;
  logic         parsed_swapped;
  logic [3:0]   parsed_flags;
  logic         l4_present;
  logic         config_frame;
  logic         config_len_ok;
  logic         management_port;
  logic [10:0]  parsed_len;

  fw_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header          (header),
    .header_done     (header_done),
    .frame_len       (frame_len),
    .frame_port      (frame_port),
    .src_addr        (src_addr),
    .dst_addr        (dst_addr),
    .src_port        (src_port),
    .dst_port        (dst_port),
    .parsed          (parsed),
    .key             (parsed_key),
    .swapped         (parsed_swapped),
    .tcp_flags       (parsed_flags),
    .l4_present      (l4_present),
    .config_frame    (config_frame),
    .config_len_ok   (config_len_ok),
    .management_port (management_port),
    .len             (parsed_len)
  );

  // CONFIG
  logic [1:0]   request_kind;
  logic [103:0] request_key;
  logic         boundary_write;
  logic [1:0]   boundary_field;
  logic [5:0]   boundary_index;
  logic [31:0]  boundary_value;
  logic         memory_write;
  logic [1:0]   memory_target;
  logic [7:0]   memory_row;
  logic [63:0]  memory_data;
  logic         memory_taken;
  logic         commit;
  logic [15:0]  default_action;

  fw_slice_cfg #(
    .K (K)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_allow       (cfg_allow),
    .l4_present      (l4_present),
    .config_frame    (config_frame),
    .config_len_ok   (config_len_ok),
    .management_port (management_port),
    .parsed_key      (parsed_key),
    .request_kind    (request_kind),
    .request_key     (request_key),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .boundary_write  (boundary_write),
    .boundary_field  (boundary_field),
    .boundary_index  (boundary_index),
    .boundary_value  (boundary_value),
    .memory_write    (memory_write),
    .memory_target   (memory_target),
    .memory_row      (memory_row),
    .memory_data     (memory_data),
    .memory_taken    (memory_taken),
    .commit          (commit),
    .default_action  (default_action)
  );

  // RANGE
  logic [3:0][fw_pkg::INDEX_BITS-1:0] index;

  fw_range #(
    .K (K)
  ) u_range (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (boundary_write),
    .write_field (boundary_field),
    .write_index (boundary_index),
    .write_value (boundary_value),
    .src_addr    (src_addr),
    .dst_addr    (dst_addr),
    .src_port    (src_port),
    .dst_port    (dst_port),
    .index       (index)
  );

  // RULE
  logic        vec_read;
  logic        vec_lo_write;
  logic        vec_hi_write;
  logic [7:0]  vec_addr;
  logic [63:0] vec_wdata;
  logic [63:0] vec_lo_rdata;
  logic [63:0] vec_hi_rdata;
  logic        act_read;
  logic        act_write;
  logic [7:0]  act_addr;
  logic [15:0] act_wdata;
  logic [15:0] act_rdata;
  logic        result_valid;
  logic [15:0] result_action;
  logic [6:0]  result_rule;
  logic        result_hit;

  fw_rule u_rule (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .header_done    (header_done),
    .index          (index),
    .l4_present     (l4_present),
    .commit         (commit),
    .default_action (default_action),
    .write_valid    (memory_write),
    .write_target   (memory_target),
    .write_row      (memory_row),
    .write_data     (memory_data),
    .write_taken    (memory_taken),
    .vec_read       (vec_read),
    .vec_lo_write   (vec_lo_write),
    .vec_hi_write   (vec_hi_write),
    .vec_addr       (vec_addr),
    .vec_wdata      (vec_wdata),
    .vec_lo_rdata   (vec_lo_rdata),
    .vec_hi_rdata   (vec_hi_rdata),
    .act_read       (act_read),
    .act_write      (act_write),
    .act_addr       (act_addr),
    .act_wdata      (act_wdata),
    .act_rdata      (act_rdata),
    .result_valid   (result_valid),
    .result_action  (result_action),
    .result_rule    (result_rule),
    .result_hit     (result_hit)
  );

  // RULE MEMORIES
  fw_sram_256x64 u_vec_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (vec_read),
    .write   (vec_lo_write),
    .addr    (vec_addr),
    .wdata   (vec_wdata),
    .rdata   (vec_lo_rdata)
  );

  fw_sram_256x64 u_vec_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (vec_read),
    .write   (vec_hi_write),
    .addr    (vec_addr),
    .wdata   (vec_wdata),
    .rdata   (vec_hi_rdata)
  );

  fw_sram_256x16 u_act (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (act_read),
    .write   (act_write),
    .addr    (act_addr),
    .wdata   (act_wdata),
    .rdata   (act_rdata)
  );

  // REQUEST
  fw_req_tx #(
    .SLOTS (SLOTS)
  ) u_req_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enqueue       (parsed),
    .kind          (request_kind),
    .key           (request_key),
    .swapped       (parsed_swapped),
    .tcp_flags     (parsed_flags),
    .len           (parsed_len),
    .result_valid  (result_valid),
    .result_action (result_action),
    .result_rule   (result_rule),
    .result_hit    (result_hit),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_key       (req_key),
    .req_swapped   (req_swapped),
    .req_tcp_flags (req_tcp_flags),
    .req_action    (req_action),
    .req_rule      (req_rule),
    .req_rule_hit  (req_rule_hit),
    .req_len       (req_len),
    .req_credit    (req_credit)
  );

endmodule
