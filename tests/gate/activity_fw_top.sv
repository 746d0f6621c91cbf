`timescale 1ns/1ps

// MACROS
// Each macro starts with random words and a random output register, as after power-up, and counts
// the edges at which it is enabled while the bench measures
module activity_macro #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic enable
);

  initial begin
    for (int address = 0; address < WORDS; address++)
      i_SRAM_1P_behavioral_bm_bist.memory[address] = WIDTH'(activity_fw_top.draw());
    i_SRAM_1P_behavioral_bm_bist.dr_r = WIDTH'(activity_fw_top.draw());
    activity_fw_top.macros++;
  end

  always @(posedge clk)
    if (activity_fw_top.measuring && enable !== 1'b0)
      activity_fw_top.accesses++;

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist activity_macro #(.WORDS(256), .WIDTH(64)) u_activity (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x16_c2_bm_bist activity_macro #(.WORDS(256), .WIDTH(16)) u_activity (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist activity_macro #(.WORDS(512), .WIDTH(64)) u_activity (.clk(A_CLK), .enable(A_MEN));

module activity_fw_top;

  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime PERIOD = 7.69;
  localparam realtime SCAN_EN_DELAY = 4.0;  // after a clock edge, within the shift mode's 8 ns
  localparam realtime LAUNCH_DELAY = 20.0;  // from the last shift edge
  localparam int      MACROS = 21;
  localparam int      INIT_CYCLES = 512;
  localparam int      RESET_TIMEOUT = 2000;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
  logic [319:0] inputs = '0;
  wire  [3:0]   slice_rst_n;

  fw_top u_top (
    .hdr0_valid      (inputs[0]),
    .hdr0_first      (inputs[1]),
    .hdr0_data       (inputs[65:2]),
    .hdr0_len        (inputs[76:66]),
    .hdr0_port       (inputs[79:77]),
    .hdr0_credit     (),
    .vrd0_valid      (),
    .vrd0_permit     (),
    .vrd0_reason     (),
    .vrd0_class      (),
    .vrd0_rule       (),
    .vrd0_rule_hit   (),
    .vrd0_flow_hit   (),
    .vrd0_new_flow   (),
    .vrd0_flow_index (),
    .vrd0_exceed     (),
    .vrd0_seq        (),
    .hdr1_valid      (inputs[80]),
    .hdr1_first      (inputs[81]),
    .hdr1_data       (inputs[145:82]),
    .hdr1_len        (inputs[156:146]),
    .hdr1_port       (inputs[159:157]),
    .hdr1_credit     (),
    .vrd1_valid      (),
    .vrd1_permit     (),
    .vrd1_reason     (),
    .vrd1_class      (),
    .vrd1_rule       (),
    .vrd1_rule_hit   (),
    .vrd1_flow_hit   (),
    .vrd1_new_flow   (),
    .vrd1_flow_index (),
    .vrd1_exceed     (),
    .vrd1_seq        (),
    .hdr2_valid      (inputs[160]),
    .hdr2_first      (inputs[161]),
    .hdr2_data       (inputs[225:162]),
    .hdr2_len        (inputs[236:226]),
    .hdr2_port       (inputs[239:237]),
    .hdr2_credit     (),
    .vrd2_valid      (),
    .vrd2_permit     (),
    .vrd2_reason     (),
    .vrd2_class      (),
    .vrd2_rule       (),
    .vrd2_rule_hit   (),
    .vrd2_flow_hit   (),
    .vrd2_new_flow   (),
    .vrd2_flow_index (),
    .vrd2_exceed     (),
    .vrd2_seq        (),
    .hdr3_valid      (inputs[240]),
    .hdr3_first      (inputs[241]),
    .hdr3_data       (inputs[305:242]),
    .hdr3_len        (inputs[316:306]),
    .hdr3_port       (inputs[319:317]),
    .hdr3_credit     (),
    .vrd3_valid      (),
    .vrd3_permit     (),
    .vrd3_reason     (),
    .vrd3_class      (),
    .vrd3_rule       (),
    .vrd3_rule_hit   (),
    .vrd3_flow_hit   (),
    .vrd3_new_flow   (),
    .vrd3_flow_index (),
    .vrd3_exceed     (),
    .vrd3_seq        (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The slices' reset, which the top releases once its initialisation is done
  assign slice_rst_n = {u_top.u_slice3.rst_n, u_top.u_slice2.rst_n, u_top.u_slice1.rst_n, u_top.u_slice0.rst_n};

  // RANDOM DATA
  bit [63:0] random_state;

  function automatic bit [63:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // SETTINGS
  string   test_case;
  int      load;       // shifts of a full load, the longest chain
  int      shifts;     // shifts measured
  int      pre_cycles;
  int      reset_cycles;
  longint  from_ps;    // the simulator's activity window starts here
  realtime start;
  int      macros = 0;
  int      accesses = 0;
  bit      measuring = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", test_case) || !$value$plusargs("seed=%d", random_state) ||
        !$value$plusargs("from=%d", from_ps))
      $fatal(1, "activity: FAIL, +case, +seed and +from are needed");
    random_state ^= 64'h9e3779b97f4a7c15;
    void'(draw());
  end

  // SHIFT
  // One shift edge in each 20 ns from the call, with new random bits on every chain a quarter
  // period ahead of it
  task automatic shift_once();
    #(SHIFT_PERIOD / 4) scan_in = 20'(draw());
    #(SHIFT_PERIOD / 4) clk = 1'b1;
    #(SHIFT_PERIOD / 2) clk = 1'b0;
  endtask

  // WINDOW
  // The window opens and closes where no input changes
  int edges = 0;

  always @(posedge clk)
    if (measuring)
      edges++;

  task automatic open_window();
    if (longint'($realtime * 1000.0) != from_ps)
      $fatal(1, "activity %s: FAIL, the window opens at %0d ps, but the simulator counts from %0d ps",
             test_case, longint'($realtime * 1000.0), from_ps);
    start = $realtime;
    measuring = 1'b1;
  endtask

  task automatic close_window();
    measuring = 1'b0;
    $display("activity %s: window from %0d ps for %0d ps, %0d rising clock edges, %0d macro accesses of %0d macros",
             test_case, from_ps, longint'(($realtime - start) * 1000.0), edges, accesses, macros);
    if (macros != MACROS)
      $error("activity %s: FAIL, %0d macros preset, expected %0d", test_case, macros, MACROS);
    else
      $display("activity %s: PASS", test_case);
    $finish;
  endtask

  // CASES
  initial begin
    #0;
    if (!$value$plusargs("load=%d", load))
      load = 0;
    inputs = {draw(), draw(), draw(), draw(), draw()};

    case (test_case)
      // Random chain data through every gate, with the functional inputs held
      "shift": begin
        if (!$value$plusargs("shifts=%d", shifts) || load < 1)
          $fatal(1, "activity shift: FAIL, +load and +shifts are needed");
        test_mode = 1'b1;
        scan_en = 1'b1;
        fork
          forever shift_once();
        join_none
        #(load * SHIFT_PERIOD + SHIFT_PERIOD / 8);
        open_window();
        #(shifts * SHIFT_PERIOD);
        close_window();
      end

      // A full random load, the launch and capture pulses at the functional period, and scan_en
      // high again after the capture edge, as the tester's sequence has them. The window holds the
      // two periods from 1 ns before the launch edge.
      "capture": begin
        if (load < 1)
          $fatal(1, "activity capture: FAIL, +load is needed");
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (load - 1) shift_once();
        #(SHIFT_PERIOD / 4) scan_in = 20'(draw());
        #(SHIFT_PERIOD / 4) clk = 1'b1;
        #(SCAN_EN_DELAY) scan_en = 1'b0;
        #(SHIFT_PERIOD / 2 - SCAN_EN_DELAY) clk = 1'b0;
        #(LAUNCH_DELAY - SHIFT_PERIOD / 2 - 1.0);
        open_window();
        #1.0 clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
        #(PERIOD / 2) clk = 1'b1;
        #(PERIOD / 2) clk = 1'b0;
        #(SCAN_EN_DELAY - PERIOD / 2) scan_en = 1'b1;
        #(PERIOD - SCAN_EN_DELAY - 1.0);
        close_window();
      end

      // Functional mode from a random state: rst_n asserted between clock edges, released, and the
      // initialisation until the top releases the slices, with that edge's period
      "reset": begin
        int cycles;
        if (!$value$plusargs("pre=%d", pre_cycles) || !$value$plusargs("reset=%d", reset_cycles))
          $fatal(1, "activity reset: FAIL, +pre and +reset are needed");
        inputs = '0;
        fork
          forever begin
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
          end
        join_none
        #(pre_cycles * PERIOD + 1.0);
        open_window();
        #0.5 rst_n = 1'b0;
        #(reset_cycles * PERIOD) rst_n = 1'b1;
        cycles = 0;
        while (slice_rst_n !== 4'hf && cycles < RESET_TIMEOUT) begin
          @(posedge clk);
          cycles++;
        end
        if (slice_rst_n !== 4'hf)
          $fatal(1, "activity reset: FAIL, the slices' reset is %b %0d edges after rst_n rose", slice_rst_n, cycles);
        if (cycles < INIT_CYCLES)
          $fatal(1, "activity reset: FAIL, the slices left reset %0d edges after rst_n rose, before the initialisation's %0d",
                 cycles, INIT_CYCLES);
        $display("activity reset: the slices left reset %0d edges after rst_n rose", cycles);
        #(PERIOD / 2 + 1.0);
        close_window();
      end

      default:
        $fatal(1, "activity: FAIL, unknown case %s", test_case);
    endcase
  end

endmodule
