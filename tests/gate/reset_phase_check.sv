`timescale 1ns/1ps

module reset_phase_check #(
  parameter int REGISTERS = 1,
  parameter int GATES = 1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic [REGISTERS-1:0] registers,
  input logic [GATES-1:0]     gates
);

  localparam int BINS = 8;
  localparam int SHOWN = 10;

  // NAMES AND EXPECTED VALUES
  string register_names [];
  string gate_names [];
  logic  expected [REGISTERS];
  string dump_file;
  int    hold;                                  // edges of reset before the registers are compared
  bit    checking;
  int    checked_registers;

  function automatic void read_names(string plusarg, ref string names []);
    string path;
    string line;
    int    file;
    int    count;
    if (!$value$plusargs({plusarg, "=%s"}, path))
      return;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "reset phase check: cannot read %s", path);
    count = 0;
    while (count < names.size() && $fgets(line, file)) begin
      names[count] = line.substr(0, line.len() - 2);
      count++;
    end
    $fclose(file);
    if (count != names.size())
      $fatal(1, "reset phase check: %s names %0d, expected %0d", path, count, names.size());
  endfunction

  initial begin
    string path;
    register_names = new[REGISTERS];
    gate_names = new[GATES];
    foreach (register_names[i])
      register_names[i] = $sformatf("register %0d", i);
    foreach (gate_names[i])
      gate_names[i] = $sformatf("gate %0d", i);
    read_names("reset_phase_registers", register_names);
    read_names("reset_phase_gates", gate_names);
    checking = $value$plusargs("reset_phase_expected=%s", path);
    if (checking) begin
      foreach (expected[i])
        expected[i] = 1'bz;
      $readmemb(path, expected);
      checked_registers = 0;
      foreach (expected[i]) begin
        if (expected[i] === 1'bz)
          $fatal(1, "reset phase check: %s gives no value for %s", path, register_names[i]);
        if (expected[i] !== 1'bx)
          checked_registers++;
      end
    end
    if (!$value$plusargs("reset_phase_dump=%s", dump_file))
      dump_file = "";
    if (!$value$plusargs("reset_phase_hold=%d", hold) || hold < 2)
      $fatal(1, "reset phase check: no hold of two edges or more given");
  end

  // REFERENCE DUMP
  // Every register's value after the hold's last edge, once the edge has settled
  int edges;

  initial edges = 0;

  always @(posedge clk) begin
    edges++;
    if (dump_file != "" && edges == hold) begin
      int file;
      @(negedge clk);
      file = $fopen(dump_file, "w");
      if (file == 0)
        $fatal(1, "reset phase check: cannot write %s", dump_file);
      for (int i = 0; i < REGISTERS; i++)
        $fdisplay(file, "%b", registers[i]);
      $fclose(file);
    end
  end

  // RESET ASSERTIONS
  // A fall from 1 is an assertion at a phase measured from the last rising edge at the clock pin. The
  // power-on reset, which falls from unknown, is compared too but not counted.
  realtime last_rise;
  realtime period;
  realtime phase_min;
  realtime phase_max;
  int      phase_counts [BINS];
  int      falls;
  int      resets_checked;
  int      power_on_checked;
  int      short_resets;
  int      mismatches;
  int      low_edges;
  logic    rst_n_was;
  bit      from_one;
  bit      released;

  initial begin
    last_rise = -1.0;
    period = 0.0;
    phase_min = 1.0e9;
    phase_max = -1.0;
    foreach (phase_counts[i])
      phase_counts[i] = 0;
    falls = 0;
    resets_checked = 0;
    power_on_checked = 0;
    short_resets = 0;
    mismatches = 0;
    low_edges = 0;
    rst_n_was = 1'bx;
    from_one = 0;
    released = 0;
  end

  always @(posedge clk) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
  end

  always @(rst_n) begin
    if (rst_n === 1'b0 && rst_n_was !== 1'b0) begin
      from_one = rst_n_was === 1'b1;
      if (from_one)
        falls++;
      if (from_one && period > 0.0) begin
        realtime phase;
        phase = $realtime - last_rise;
        if (phase < phase_min)
          phase_min = phase;
        if (phase > phase_max)
          phase_max = phase;
        phase_counts[int'($floor(phase / period * BINS)) % BINS]++;
      end
    end
    if (rst_n === 1'b1 && rst_n_was === 1'b0) begin
      if (low_edges < hold && from_one)
        short_resets++;
      released = 1;
    end
    rst_n_was = rst_n;
  end

  // REGISTERS IN RESET
  // Compared between the edges that follow the last edge of the hold, while the reset is still low
  task automatic compare();
    for (int i = 0; i < REGISTERS; i++) begin
      if (expected[i] !== 1'bx && registers[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("reset phase check: FAIL at %.3f ns, %s is %b after %0d edges of reset, expected %b",
                   $realtime, register_names[i], registers[i], hold, expected[i]);
      end
    end
    if (from_one)
      resets_checked++;
    else
      power_on_checked++;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
      if (checking && low_edges == hold) begin
        @(negedge clk);
        if (rst_n === 1'b0)
          compare();
      end
    end else begin
      low_edges = 0;
    end
  end

  // CLOCK GATES
  // No gate output may be unknown once the first reset has been released
  int gate_unknown;

  initial gate_unknown = 0;

  always @(gates) begin
    if (released && $isunknown(gates)) begin
      gate_unknown++;
      if (gate_unknown <= SHOWN) begin
        for (int i = 0; i < GATES; i++) begin
          if ($isunknown(gates[i])) begin
            $display("reset phase check: FAIL at %.3f ns, %s has output %b", $realtime, gate_names[i], gates[i]);
            break;
          end
        end
      end
    end
  end

  // SUMMARY
  final begin
    string line;
    if (checking) begin
      line = $sformatf("reset phase check: %0d resets from 1 at %.3f to %.3f ns of %.3f ns, %0d checked, ",
                       falls, phase_min, phase_max, period, resets_checked);
      line = {line, $sformatf("%0d power-on, %0d released early, %0d registers compared, %0d mismatches, ",
                              power_on_checked, short_resets, checked_registers, mismatches)};
      line = {line, $sformatf("%0d clock gates, %0d unknown outputs, phases in eighths:", GATES, gate_unknown)};
      foreach (phase_counts[i])
        line = {line, $sformatf(" %0d", phase_counts[i])};
      $display("%s", line);
    end
  end

endmodule
