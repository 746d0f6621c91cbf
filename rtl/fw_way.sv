// One way of the connection table: macro capture, forwarding, key compare and write data.
(* keep_hierarchy *)  // placed as a unit in its own region
module fw_way (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         odd,

  // Initialisation
  input  logic         init_busy,
  input  logic [8:0]   init_row,

  // Stage H
  input  logic         read,
  input  logic [8:0]   read_row,
  input  logic [103:0] key,

  // Flow time and timeouts
  input  logic         flow_step,            // the flow time advances at the end of this cycle
  input  logic         timeout_write,        // the stage C operation writes TIMEOUT

  // Stage C
  output logic         match,                // live entry with the key
  output logic         live,                 // valid and not expired
  output logic         stale,                // valid and expired
  output logic [8:0]   bucket,
  output logic [2:0]   state,
  output logic         initiator,
  input  logic         victim_select,
  input  logic [103:0] victim_key_in,        // the farther way's victim
  input  logic [9:0]   victim_last_seen_in,
  output logic [103:0] victim_key,           // zero unless this or the farther way is selected
  output logic [9:0]   victim_last_seen,
  output logic         victim_older,         // the victim's key is the older write's

  // Stage D
  input  logic         write,
  input  logic         write_valid,          // 0 deletes the entry
  input  logic         write_key,            // the key changes, so the key macro is written
  input  logic [8:0]   write_bucket,
  input  logic [2:0]   write_state,
  input  logic         write_initiator,
  input  logic [9:0]   write_last_seen,

  // Key and state macros
  output logic         mem_read,
  output logic         mem_key_write,
  output logic         mem_state_write,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_key_wdata,
  output logic [63:0]  mem_state_wdata,
  input  logic [63:0]  mem_key_rdata,
  input  logic [63:0]  mem_state_rdata
);

  import fw_pkg::*;

  // Entry word: the key macro holds key[103:40], the state macro
  // {key[39:0], valid, bucket[8:0], state[2:0], initiator, last_seen[9:0]}.
  localparam int ENTRY_BITS = 128;

  // CAPTURE
  // The macros' data goes straight into flops beside their pins, since the
  // read leaves little more than setup at the slow corner.
  logic [63:0] key_word_q;
  logic [63:0] state_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_word_q <= 64'd0;
      state_word_q <= 64'd0;
    end else begin
      key_word_q <= mem_key_rdata;
      state_word_q <= mem_state_rdata;
    end
  end

  // WRITE REGISTERS
  // The newer one is written at the next odd edge, the older one was written
  // at the last. Both land after the read of the operation in stage C, so
  // both are substituted for the captured row.
  logic                  newer_write;
  logic                  newer_key_write;
  logic [8:0]            newer_row;
  logic [ENTRY_BITS-1:0] newer_entry;
  logic                     older_write;
  logic [8:0]               older_row;
  logic [ENTRY_KEY_LSB-1:0] older_entry;     // its key is kept once, outside the ways

  // ODD EDGE CLOCK
  // The stage C inputs and the newer write register load on every odd
  // edge, so they share one gate.
  logic odd_clk;

  fw_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // STAGE C INPUTS, edge R+1, held to R+3 for the write data
  // The row compares for the substitution are made here, a cycle early,
  // against the two writes that will then be in the write registers, and
  // so are the key compares against the keys that those writes carry.
  logic         c_read;
  logic [8:0]   c_row;
  logic [103:0] c_key;
  logic         c_from_newer;
  logic         c_from_older;
  logic         c_newer_key;                 // the newer write carries this key
  logic         c_older_key;
  logic         c_victim_newer;              // copies for the victim key only
  logic         c_victim_older;

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_read <= 1'b0;
      c_row <= 9'd0;
      c_key <= 104'd0;
      c_from_newer <= 1'b0;
      c_from_older <= 1'b0;
      c_newer_key <= 1'b0;
      c_older_key <= 1'b0;
      c_victim_newer <= 1'b0;
      c_victim_older <= 1'b0;
    end else begin
      c_read <= read && !init_busy;
      c_row <= read_row;
      c_key <= key;
      c_from_newer <= write && c_row == read_row;
      c_from_older <= newer_write && newer_row == read_row;
      c_newer_key <= c_key == key;
      c_older_key <= newer_entry[127:ENTRY_KEY_LSB] == key;
      c_victim_newer <= write && c_row == read_row;
      c_victim_older <= newer_write && newer_row == read_row;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_write <= 1'b0;
      newer_key_write <= 1'b0;
      newer_row <= 9'd0;
      newer_entry <= '0;
    end else begin
      newer_write <= write;
      newer_key_write <= write && write_key;
      newer_row <= c_row;
      newer_entry <= {c_key, write_valid, write_bucket, write_state, write_initiator, write_last_seen};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_write <= 1'b0;
      older_row <= 9'd0;
      older_entry <= '0;
    end else begin
      older_write <= newer_write;
      older_row <= newer_row;
      older_entry <= newer_entry[ENTRY_KEY_LSB-1:0];
    end
  end

  // FLOW TIME AND TIMEOUTS
  // Copies of the band's registers, kept here so that the age compare reads
  // no wire from the band. A timeout write takes its data from this way's
  // own copy of the stage C key.
  logic [9:0] flow_time;
  logic [8:0] timeout_long;
  logic [8:0] timeout_short;

  logic step_clk;
  logic timeout_clk;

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
      timeout_long <= c_key[CFG_DATA_LSB +: 9];
      timeout_short <= c_key[CFG_DATA_LSB + 16 +: 9];
    end
  end

  // STAGE C
  // Each source is judged on its own and the forwarding selects only the
  // results, so the select flops drive a few bits instead of whole entries.
  logic [103:0]             read_key;
  logic [ENTRY_KEY_LSB-1:0] source [3];      // fields of the memory, newer write, older write
  logic [2:0]               source_valid;
  logic [2:0]               source_expired;
  logic [2:0]               source_key;
  logic [1:0]               pick;
  logic [ENTRY_KEY_LSB-1:0] entry;
  logic                     entry_valid;
  logic                     expired;
  logic                     same_key;

  assign read_key = {key_word_q, state_word_q[63:ENTRY_KEY_LSB]};
  assign source[0] = state_word_q[ENTRY_KEY_LSB-1:0];
  assign source[1] = newer_entry[ENTRY_KEY_LSB-1:0];
  assign source[2] = older_entry;
  assign source_key[0] = read_key == c_key;
  assign source_key[1] = c_newer_key;
  assign source_key[2] = c_older_key;

  // An entry that has not completed its handshake keeps the short timeout
  for (genvar i = 0; i < 3; i++) begin : g_source
    logic [2:0] source_state;
    logic [9:0] age;
    logic [8:0] timeout;

    assign source_state = source[i][ENTRY_STATE_LSB +: 3];
    assign age = flow_time - source[i][ENTRY_LAST_SEEN_LSB +: 10];
    assign timeout = (source_state == STATE_SYN_SENT || source_state == STATE_SYN_RCVD || source_state == STATE_UDP_NEW) ?
                     timeout_short : timeout_long;
    assign source_expired[i] = source_state == STATE_CLOSED || age >= {1'b0, timeout};
    assign source_valid[i] = source[i][ENTRY_VALID];
  end

  assign pick = c_from_newer ? 2'd1 : (c_from_older ? 2'd2 : 2'd0);
  assign entry = source[pick];
  assign entry_valid = source_valid[pick];
  assign expired = source_expired[pick];
  assign same_key = source_key[pick];

  assign bucket = entry[ENTRY_BUCKET_LSB +: 9];
  assign state = entry[ENTRY_STATE_LSB +: 3];
  assign initiator = entry[ENTRY_INITIATOR];

  assign live = c_read && entry_valid && !expired;
  assign stale = c_read && entry_valid && expired;
  assign match = live && same_key;

  // Victim entry for a relocation swap
  // The ways form one victim bus towards the band, each adding its own
  // entry to the farther way's. The older write's key is substituted in
  // the band, from its single copy.
  logic [103:0] swap_key;
  logic [9:0]   swap_last_seen;

  always_comb begin
    swap_key = read_key;
    if (c_victim_newer) begin
      swap_key = newer_entry[127:ENTRY_KEY_LSB];
      swap_last_seen = newer_entry[ENTRY_LAST_SEEN_LSB +: 10];
    end else if (c_victim_older) begin
      swap_last_seen = older_entry[ENTRY_LAST_SEEN_LSB +: 10];
    end else begin
      swap_last_seen = source[0][ENTRY_LAST_SEEN_LSB +: 10];
    end
  end

  assign victim_key = victim_key_in | (victim_select ? swap_key : 104'd0);
  assign victim_last_seen = victim_last_seen_in | (victim_select ? swap_last_seen : 10'd0);
  assign victim_older = victim_select && !c_victim_newer && c_victim_older;

  // MACRO PINS
  // Reads on even edges, writes on odd edges. The initialisation clears
  // one row of both macros every cycle while no operation runs.
  always_comb begin
    mem_read = !init_busy && !odd && read;
    mem_key_write = init_busy || (odd && newer_key_write);
    mem_state_write = init_busy || (odd && newer_write);
    mem_addr = odd ? newer_row : read_row;
    mem_key_wdata = newer_entry[127:64];
    mem_state_wdata = newer_entry[63:0];
    if (init_busy) begin
      mem_addr = init_row;
      mem_key_wdata = 64'd0;
      mem_state_wdata = 64'd0;
    end
  end

  // ASSERTIONS
  // A write on one edge must be seen by a read on the next, since the
  // forwarding covers only the two writes that land after the read.
  read_after_write: assert property (@(posedge clk) disable iff (!rst_n || init_busy)
    $past(mem_state_write, 3) && $past(mem_read, 2) && $past(mem_addr, 3) == $past(mem_addr, 2)
    |-> state_word_q == $past(mem_state_wdata, 3));

  early_match: assert property (@(posedge clk) disable iff (!rst_n) !odd && c_read |->
    c_from_newer == (newer_write && newer_row == c_row) && c_from_older == (older_write && older_row == c_row));

  early_key: assert property (@(posedge clk) disable iff (!rst_n) !odd && c_read |->
    c_newer_key == (newer_entry[127:ENTRY_KEY_LSB] == c_key));

  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) mem_read |-> !mem_key_write && !mem_state_write);

endmodule
