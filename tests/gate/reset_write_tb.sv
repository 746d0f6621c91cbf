// Resets that fall during slice config writes, on the final netlists with the layout's delays.
`timescale 1ns/1ps

module reset_write_tb;

  import fw_model_pkg::*;
  import fw_stimulus_pkg::*;

  localparam real PERIOD = 7.69;
  localparam int  K = fw_pkg::K;
  localparam int  ROWS = 256;

  // CLOCK AND RESET
  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk = 0;
    rst_n = 1;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  // Group 0 alone sends, and every other input is held
  logic        hdr_valid;
  logic        hdr_first;
  logic [63:0] hdr_data;
  logic [10:0] hdr_len;
  logic [2:0]  hdr_port;
  wire  [3:0]  hdr_credit;
  wire  [3:0]  vrd_valid;
  wire  [19:0] scan_out;

  fw_top dut (
    .hdr0_valid (hdr_valid), .hdr0_first (hdr_first), .hdr0_data (hdr_data), .hdr0_len (hdr_len),
    .hdr0_port (hdr_port), .hdr0_credit (hdr_credit[0]), .vrd0_valid (vrd_valid[0]),
    .vrd0_permit (), .vrd0_reason (), .vrd0_class (), .vrd0_rule (), .vrd0_rule_hit (), .vrd0_flow_hit (),
    .vrd0_new_flow (), .vrd0_flow_index (), .vrd0_exceed (), .vrd0_seq (),
    .hdr1_valid (1'b0), .hdr1_first (1'b0), .hdr1_data (64'd0), .hdr1_len (11'd0),
    .hdr1_port (3'd0), .hdr1_credit (hdr_credit[1]), .vrd1_valid (vrd_valid[1]),
    .vrd1_permit (), .vrd1_reason (), .vrd1_class (), .vrd1_rule (), .vrd1_rule_hit (), .vrd1_flow_hit (),
    .vrd1_new_flow (), .vrd1_flow_index (), .vrd1_exceed (), .vrd1_seq (),
    .hdr2_valid (1'b0), .hdr2_first (1'b0), .hdr2_data (64'd0), .hdr2_len (11'd0),
    .hdr2_port (3'd0), .hdr2_credit (hdr_credit[2]), .vrd2_valid (vrd_valid[2]),
    .vrd2_permit (), .vrd2_reason (), .vrd2_class (), .vrd2_rule (), .vrd2_rule_hit (), .vrd2_flow_hit (),
    .vrd2_new_flow (), .vrd2_flow_index (), .vrd2_exceed (), .vrd2_seq (),
    .hdr3_valid (1'b0), .hdr3_first (1'b0), .hdr3_data (64'd0), .hdr3_len (11'd0),
    .hdr3_port (3'd0), .hdr3_credit (hdr_credit[3]), .vrd3_valid (vrd_valid[3]),
    .vrd3_permit (), .vrd3_reason (), .vrd3_class (), .vrd3_rule (), .vrd3_rule_hit (), .vrd3_flow_hit (),
    .vrd3_new_flow (), .vrd3_flow_index (), .vrd3_exceed (), .vrd3_seq (),
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'd0), .scan_out (scan_out)
  );

  // STATE KEPT THROUGH RESET
  // Boundaries from the registers' output nets, rows from the SRAM models' arrays
  logic [31:0] boundary [4][4][K];

  `include "reset_write_state.svh"

  typedef struct {
    logic [31:0] boundary [4][4][K];
    logic [63:0] vector_low [4][ROWS];
    logic [63:0] vector_high [4][ROWS];
    logic [15:0] action [4][ROWS];
  } state_t;

`define RESET_WRITE_ROWS(s) \
    for (int r = 0; r < ROWS; r++) begin \
      state.vector_low[s][r] = dut.u_slice``s.\u_vec_lo.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r]; \
      state.vector_high[s][r] = dut.u_slice``s.\u_vec_hi.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r]; \
      state.action[s][r] = dut.u_slice``s.\u_act.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r]; \
    end

  function automatic state_t read_state();
    state_t state;
    state.boundary = boundary;
    `RESET_WRITE_ROWS(0)
    `RESET_WRITE_ROWS(1)
    `RESET_WRITE_ROWS(2)
    `RESET_WRITE_ROWS(3)
    return state;
  endfunction

  // A random start for the rows, as the registers get from the simulator
  initial begin
    for (int r = 0; r < ROWS; r++) begin
      dut.u_slice0.\u_vec_lo.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice1.\u_vec_lo.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice2.\u_vec_lo.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice3.\u_vec_lo.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice0.\u_vec_hi.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice1.\u_vec_hi.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice2.\u_vec_hi.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice3.\u_vec_hi.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = {$urandom, $urandom};
      dut.u_slice0.\u_act.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = 16'($urandom);
      dut.u_slice1.\u_act.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = 16'($urandom);
      dut.u_slice2.\u_act.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = 16'($urandom);
      dut.u_slice3.\u_act.u_mem .i_SRAM_1P_behavioral_bm_bist.memory[r] = 16'($urandom);
    end
  end

  // WRITES
  // Targets in the slice address map: boundary, vector low and high half, action row
  typedef enum int {BOUNDARY, VECTOR_LOW, VECTOR_HIGH, ACTION} target_t;

  typedef struct {
    int          slice;
    target_t     target;
    int          field;
    int          index;
    logic [63:0] data;
  } write_t;

  function automatic logic [15:0] address(write_t w);
    case (w.target)
      BOUNDARY:    return {2'b00, 2'(w.slice), 2'b00, 1'b0, 1'b0, 2'(w.field), 6'(w.index)};
      VECTOR_LOW:  return {2'b00, 2'(w.slice), 2'b01, 1'b0, 1'b0, 8'(w.index)};
      VECTOR_HIGH: return {2'b00, 2'(w.slice), 2'b01, 1'b0, 1'b1, 8'(w.index)};
      default:     return {2'b00, 2'(w.slice), 2'b10, 1'b0, 1'b0, 8'(w.index)};
    endcase
  endfunction

  // The state after the whole write
  function automatic state_t written(state_t state, write_t w);
    case (w.target)
      BOUNDARY:    state.boundary[w.slice][w.field][w.index] = w.field < 2 ? w.data[31:0] : {16'd0, w.data[15:0]};
      VECTOR_LOW:  state.vector_low[w.slice][w.index] = w.data;
      VECTOR_HIGH: state.vector_high[w.slice][w.index] = w.data;
      default:     state.action[w.slice][w.index] = w.data[15:0];
    endcase
    return state;
  endfunction

  function automatic string show(write_t w);
    string names [4] = '{"boundary", "vector low", "vector high", "action"};
    if (w.target == BOUNDARY)
      return $sformatf("slice %0d %s %0d of field %0d, data %h", w.slice, names[w.target], w.index, w.field, w.data);
    return $sformatf("slice %0d %s row %0d, data %h", w.slice, names[w.target], w.index, w.data);
  endfunction

  // Every location that differs between two states, with its values; empty when they agree
  function automatic string differences(state_t actual, state_t expected, output int count);
    string text;
    count = 0;
    text = "";
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < K; k++)
          if (actual.boundary[s][f][k] !== expected.boundary[s][f][k]) begin
            count++;
            if (count <= 4)
              text = {text, $sformatf("\n    slice %0d boundary %0d of field %0d: %h, expected %h", s, k, f,
                                      actual.boundary[s][f][k], expected.boundary[s][f][k])};
          end
      for (int r = 0; r < ROWS; r++) begin
        if (actual.vector_low[s][r] !== expected.vector_low[s][r]) begin
          count++;
          if (count <= 4)
            text = {text, $sformatf("\n    slice %0d vector low row %0d: %h, expected %h", s, r,
                                    actual.vector_low[s][r], expected.vector_low[s][r])};
        end
        if (actual.vector_high[s][r] !== expected.vector_high[s][r]) begin
          count++;
          if (count <= 4)
            text = {text, $sformatf("\n    slice %0d vector high row %0d: %h, expected %h", s, r,
                                    actual.vector_high[s][r], expected.vector_high[s][r])};
        end
        if (actual.action[s][r] !== expected.action[s][r]) begin
          count++;
          if (count <= 4)
            text = {text, $sformatf("\n    slice %0d action row %0d: %h, expected %h", s, r,
                                    actual.action[s][r], expected.action[s][r])};
        end
      end
    end
    return text;
  endfunction

  // The first location with unknown bits, or an empty string
  function automatic string unknown(state_t state);
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < K; k++)
          if ($isunknown(state.boundary[s][f][k]))
            return $sformatf("slice %0d boundary %0d of field %0d is %h", s, k, f, state.boundary[s][f][k]);
      for (int r = 0; r < ROWS; r++)
        if ($isunknown({state.vector_low[s][r], state.vector_high[s][r], state.action[s][r]}))
          return $sformatf("slice %0d row %0d is %h %h %h", s, r, state.vector_high[s][r], state.vector_low[s][r],
                           state.action[s][r]);
    end
    return "";
  endfunction

  // MAC
  // Credits as the header protocol gives them: the first header after reset waits for the second
  int     credits;
  int     issued;
  Header  sending;
  int     beat;
  int     errors;

  initial begin
    hdr_valid = 0;
    hdr_first = 0;
    hdr_data = '0;
    hdr_len = '0;
    hdr_port = '0;
    credits = 0;
    issued = 0;
    sending = null;
    errors = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 0;
      issued <= 0;
    end else if (hdr_credit[0] === 1'b1) begin
      credits <= credits + 1;
      issued <= issued + 1;
    end
  end

  always @(negedge clk) begin
    hdr_valid = 0;
    hdr_first = 0;
    if (!rst_n)
      sending = null;
    if (sending != null) begin
      hdr_valid = 1;
      hdr_first = beat == 0;
      hdr_data = sending.beat(beat);
      hdr_len = 11'(sending.len);
      hdr_port = 3'(sending.port);
      beat++;
      if (beat == 8)
        sending = null;
    end
  end

  // The last rise of each slice's write valid at its pins
  realtime valid_rise [4];

  always @(posedge dut.u_slice0.cfg_wr_valid)
    valid_rise[0] = $realtime;
  always @(posedge dut.u_slice1.cfg_wr_valid)
    valid_rise[1] = $realtime;
  always @(posedge dut.u_slice2.cfg_wr_valid)
    valid_rise[2] = $realtime;
  always @(posedge dut.u_slice3.cfg_wr_valid)
    valid_rise[3] = $realtime;

  function automatic void fail(string text);
    errors++;
    $display("reset write check: FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Starts a frame at this negative edge, on a credit
  task automatic send(write_t w);
    if (credits == 0 || issued < 2) begin
      fail($sformatf("no credit for the frame of the write to %s (%0d issued since reset)", show(w), issued));
      return;
    end
    credits--;
    // Set after the driver's negative edge, so that the first beat goes out at the next one
    #1;
    sending = config_frame(0, address(w), w.data);
    beat = 0;
  endtask

  // Resets the block with a fall at the negative edge and a release H cycles later
  task automatic reset_block(int hold);
    @(negedge clk);
    rst_n = 0;
    repeat (hold) @(negedge clk);
    rst_n = 1;
  endtask

  function automatic write_t random_write(int number);
    write_t w;
    w.slice = number % 4;
    w.target = target_t'((number / 4) % 4);
    w.field = $urandom_range(3, 0);
    w.index = w.target == BOUNDARY ? $urandom_range(K - 1, 0) : $urandom_range(ROWS - 1, 0);
    w.data = {$urandom, $urandom};
    return w;
  endfunction

  // The edge at which the top's slice write registers take a write, seen at the slice's pins
  task automatic taken_edge(write_t w, int limit, output longint edge_cycle);
    longint stop;
    logic [3:0] valid;
    edge_cycle = -1;
    stop = cycle + limit;
    while (cycle < stop) begin
      @(negedge clk);
      valid = {dut.u_slice3.cfg_wr_valid, dut.u_slice2.cfg_wr_valid, dut.u_slice1.cfg_wr_valid,
               dut.u_slice0.cfg_wr_valid};
      if (valid[w.slice] === 1'b1) begin
        edge_cycle = cycle;
        return;
      end
    end
  endtask

  // TEST
  // A calibration write finds the cycle, counted from the reset's release, at which the top's
  // registers take the first frame's write (E1). Each trial then sends one write to a slice at the
  // same count and lets rst_n fall at a random time in the two cycles before E2, in which the
  // write's stage G operation is held and the write decode can be sampled while the clear settles.
  // After the release and the initialisation, every boundary and row must hold its value from
  // before the trial, and the written location may hold the whole write instead.
  int     trials;
  int     start_after;
  longint release_cycle;
  longint offset;
  int     taken;
  int     kept;
  int     falls_first;
  int     falls_second;
  int     phase_bins [8];
  real    latency;
  int     corrupt_trial;

  initial begin
    write_t w;
    state_t start_state;
    state_t end_state;
    state_t whole;
    state_t expected;
    longint edge_cycle;
    longint e0;
    realtime e0_time;
    real    fall;
    int     count;
    string  text;

    if (!$value$plusargs("trials=%d", trials))
      trials = 32;
    if (!$value$plusargs("start_after=%d", start_after))
      start_after = 700;
    if (!$value$plusargs("latency=%f", latency))
      latency = 0.0;
    // For the self-test: one boundary bit held inverted after that trial's reset
    if (!$value$plusargs("corrupt_trial=%d", corrupt_trial))
      corrupt_trial = -1;
    taken = 0;
    kept = 0;
    falls_first = 0;
    falls_second = 0;
    foreach (phase_bins[i])
      phase_bins[i] = 0;

    // Power-on reset
    #(PERIOD / 4.0);
    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
    wait (cycle >= release_cycle + start_after);

    // Boundary registers have no reset, so every one is written first
    expected = read_state();
    for (int s = 0; s < 4; s++)
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < K; k++) begin
          w.slice = s;
          w.target = BOUNDARY;
          w.field = f;
          w.index = k;
          w.data = {$urandom, $urandom};
          expected = written(expected, w);
          wait (credits > 0 && sending == null);
          @(negedge clk);
          send(w);
        end
    repeat (60) @(negedge clk);
    text = differences(read_state(), expected, count);
    if (count > 0)
      fail($sformatf("%0d locations differ after every boundary was written:%s", count, text));

    // One write to each slice and target without reset. The first frame starts at the trials' count
    // from a release.
    reset_block(8);
    release_cycle = cycle;
    while (cycle < release_cycle + start_after)
      @(negedge clk);

    for (int number = 0; number < 16; number++) begin
      w = random_write(number);
      start_state = read_state();
      text = unknown(start_state);
      if (text != "")
        fail($sformatf("unknown bits before the calibration writes: %s", text));
      if (number == 0) begin
        send(w);
        offset = -1;
      end else begin
        wait (credits > 0);
        @(negedge clk);
        send(w);
      end
      edge_cycle = -1;
      taken_edge(w, 200, edge_cycle);
      if (edge_cycle < 0) begin
        fail($sformatf("calibration: the write to %s never reached the slice's pins", show(w)));
        $finish;
      end
      if (number == 0)
        offset = edge_cycle - release_cycle;
      repeat (40) @(negedge clk);
      end_state = read_state();
      text = differences(end_state, written(start_state, w), count);
      if (count > 0) begin
        fail($sformatf("calibration: the write to %s, without reset, left %0d locations unlike the whole write:%s",
                       show(w), count, text));
        $finish;
      end
    end
    $display("reset write check: calibration, 16 writes stored whole; the first frame's write reaches the pins %0d cycles after the release",
             offset);

    // Trials
    reset_block(8);
    release_cycle = cycle;
    for (int t = 0; t < trials; t++) begin
      w = random_write(t);
      // The frame starts at the calibration's count from the release
      while (cycle < release_cycle + start_after)
        @(negedge clk);
      if (cycle != release_cycle + start_after)
        fail($sformatf("trial %0d: the frame starts at cycle %0d after the release, not %0d", t, cycle - release_cycle,
                       start_after));
      start_state = read_state();
      text = unknown(start_state);
      if (text != "")
        fail($sformatf("trial %0d: unknown bits before the write: %s", t, text));
      whole = written(start_state, w);
      send(w);

      // rst_n falls at a random point of the two cycles from E0, as the top's registers see it
      e0 = release_cycle + offset - 1;
      wait (cycle == e0);
      e0_time = $realtime;
      fall = $urandom_range(9999, 0) / 10000.0 * 2.0 * PERIOD;
      #(latency + fall);
      rst_n = 0;
      phase_bins[int'($floor(fall / PERIOD * 4.0))]++;
      if (fall < PERIOD)
        falls_first++;
      else
        falls_second++;
      // A fall well inside the second cycle comes after E1, at which the top's registers took the whole
      // write, so its valid reaches the slice's pins within that cycle and half the next
      if (fall >= 1.1 * PERIOD) begin
        if ($realtime < e0_time + latency + 2.5 * PERIOD)
          #(e0_time + latency + 2.5 * PERIOD - $realtime);
        if (valid_rise[w.slice] < e0_time + PERIOD || valid_rise[w.slice] > e0_time + latency + 2.5 * PERIOD)
          fail($sformatf("trial %0d: the write's valid did not reach the slice's pins after E1 (cycle %0d from the release)",
                         t, offset));
      end
      repeat ($urandom_range(12, 2)) @(negedge clk);
      rst_n = 1;
      release_cycle = cycle;
      if (t == corrupt_trial)
        force dut.u_slice2.\u_range.g_field[1].g_bound[3].bound[5]  = !start_state.boundary[2][1][3][5];

      // Checked once the initialisation has ended, before the next frame
      while (cycle < release_cycle + start_after - 2)
        @(negedge clk);
      end_state = read_state();
      text = unknown(end_state);
      if (text != "")
        fail($sformatf("trial %0d: unknown bits after a fall %.3f ns after E0, write to %s: %s", t, fall, show(w), text));
      text = differences(end_state, start_state, count);
      if (count == 0) begin
        kept++;
        $display("trial %0d: fall %.3f ns after E0, write to %s: not applied", t, fall, show(w));
      end else begin
        text = differences(end_state, whole, count);
        if (count == 0) begin
          taken++;
          $display("trial %0d: fall %.3f ns after E0, write to %s: applied whole", t, fall, show(w));
        end else begin
          fail($sformatf("trial %0d: fall %.3f ns after E0, write to %s: %0d locations are neither as before nor as the whole write:%s",
                         t, fall, show(w), count, text));
        end
      end
    end

    $display("reset write check: %0d trials, %0d falls in the cycle before E1 and %0d in the cycle after, in quarter cycles: %0d %0d %0d %0d %0d %0d %0d %0d",
             trials, falls_first, falls_second, phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3],
             phase_bins[4], phase_bins[5], phase_bins[6], phase_bins[7]);
    if (falls_first < trials / 4 || falls_second < trials / 4)
      fail($sformatf("the falls are not spread over both cycles: %0d and %0d of %0d", falls_first, falls_second, trials));
    if (errors == 0)
      $display("reset write check: PASS, %0d trials, %0d writes applied whole and %0d not applied", trials, taken, kept);
    else
      $display("reset write check: FAIL, %0d failures in %0d trials (%0d applied whole, %0d not applied)", errors, trials,
               taken, kept);
    $finish;
  end

endmodule
