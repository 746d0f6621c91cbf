// Shared widths, codes and field positions of the firewall.
package fw_pkg;

  // SIZING
  localparam int K = 28;                 // boundaries per field
  localparam int INDEX_BITS = 6;         // interval index, 0 to K
  localparam int RULES = 128;
  localparam int KEY_BITS = 104;

  // REQUEST KINDS
  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_PASS    = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  // VERDICT REASONS
  localparam logic [2:0] REASON_RULE      = 3'd0;
  localparam logic [2:0] REASON_DEFAULT   = 3'd1;
  localparam logic [2:0] REASON_FLOW      = 3'd2;
  localparam logic [2:0] REASON_UNTRACKED = 3'd3;
  localparam logic [2:0] REASON_STATE     = 3'd4;
  localparam logic [2:0] REASON_CONFIG    = 3'd5;

  // FLOW STATES
  localparam logic [2:0] STATE_SYN_SENT    = 3'd0;
  localparam logic [2:0] STATE_SYN_RCVD    = 3'd1;
  localparam logic [2:0] STATE_ESTABLISHED = 3'd2;
  localparam logic [2:0] STATE_FIN_I       = 3'd3;
  localparam logic [2:0] STATE_FIN_R       = 3'd4;
  localparam logic [2:0] STATE_CLOSED      = 3'd5;
  localparam logic [2:0] STATE_UDP_NEW     = 3'd6;
  localparam logic [2:0] STATE_UDP_OPEN    = 3'd7;

  // TCP FLAGS, as carried in req_tcp_flags
  localparam int FLAG_SYN = 3;
  localparam int FLAG_ACK = 2;
  localparam int FLAG_FIN = 1;
  localparam int FLAG_RST = 0;

  // ACTION FIELDS
  localparam int ACTION_PERMIT = 0;
  localparam int ACTION_TRACK  = 1;
  localparam int ACTION_BUCKET_LSB = 2;  // bits 10:2
  localparam int ACTION_CLASS_LSB  = 11; // bits 13:11
  localparam int ACTION_BITS = 14;       // 15:14 are reserved, so the top keeps none

  // BUCKET ROW FIELDS
  localparam int BUCKET_TIME_LSB   = 0;  // 13:0
  localparam int BUCKET_TOKENS_LSB = 14; // 33:14
  localparam int BUCKET_BURST_LSB  = 34; // 45:34
  localparam int BUCKET_RATE_LSB   = 46; // 61:46
  localparam int BUCKET_FREE       = 63;

  // CONFIG ADDRESS TARGETS, bits 15:14
  localparam logic [1:0] CFG_SLICE  = 2'd0;
  localparam logic [1:0] CFG_TOP    = 2'd1;
  localparam logic [1:0] CFG_BUCKET = 2'd2;

  // SLICE CONFIG TARGETS, cfg_wr_addr[11:10]
  localparam logic [1:0] SLICE_BOUNDARY = 2'd0;
  localparam logic [1:0] SLICE_VECTOR   = 2'd1;
  localparam logic [1:0] SLICE_ACTION   = 2'd2;
  localparam logic [1:0] SLICE_REGISTER = 2'd3;

  // CONFIG REQUEST, carried in req_key
  localparam int CFG_ADDR_LSB = 64;      // 79:64
  localparam int CFG_DATA_LSB = 0;       // 63:0

  // TOP REGISTERS
  localparam logic [3:0] TOP_TICK    = 4'd0;
  localparam logic [3:0] TOP_TIMEOUT = 4'd1;
  localparam logic [3:0] TOP_ADMIT0  = 4'd2;

  // TOP SIZING
  localparam int RELOCATION_SWAPS = 8;

  // KEY PROTOCOL FIELD
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  // TABLE ENTRY, state macro word (the key macro holds key[103:40])
  localparam int ENTRY_LAST_SEEN_LSB = 0;  // 9:0
  localparam int ENTRY_INITIATOR     = 10;
  localparam int ENTRY_STATE_LSB     = 11; // 13:11
  localparam int ENTRY_BUCKET_LSB    = 14; // 22:14
  localparam int ENTRY_VALID         = 23;
  localparam int ENTRY_KEY_LSB       = 24; // 63:24 hold key[39:0]

endpackage
