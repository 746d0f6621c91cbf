// The block's rst_n, as the testbench drives it: each fall from 1 after the first rising edge of the
// block's clock (the power-on fall comes before it), at a phase measured from the last rising edge. Since release 1.4 the slice's reset follows at a clock edge, so
// the phases that the check sees at the slice are those of its launch, and this line shows that the
// block's reset still falls at random points of the cycle.
module reset_phase_block #(
  parameter real PERIOD = 7.69,
  parameter int  BINS = 8
) (
  input logic clk,
  input logic rst_n
);

  realtime last_rise;
  realtime phase_min;
  realtime phase_max;
  int      falls;
  int      counts [BINS];
  logic    was;
  bit      clocked;

  initial begin
    last_rise = 0.0;
    phase_min = 1.0e9;
    phase_max = -1.0;
    falls = 0;
    foreach (counts[i])
      counts[i] = 0;
    was = 1'bx;
    clocked = 0;
  end

  always @(posedge clk) begin
    last_rise = $realtime;
    clocked = 1;
  end

  always @(rst_n) begin
    if (rst_n === 1'b0 && was === 1'b1 && clocked) begin
      realtime phase;
      phase = $realtime - last_rise;
      if (phase < phase_min)
        phase_min = phase;
      if (phase > phase_max)
        phase_max = phase;
      counts[int'($floor(phase / PERIOD * BINS)) % BINS]++;
      falls++;
    end
    was = rst_n;
  end

  final begin
    string line;
    line = $sformatf("block reset phases: %0d falls from 1 at %.3f to %.3f ns, in eighths:", falls, phase_min,
                     phase_max);
    foreach (counts[i])
      line = {line, $sformatf(" %0d", counts[i])};
    $display("%s", line);
  end

endmodule

bind fw_tb reset_phase_block u_reset_phase_block (.clk (clk), .rst_n (rst_n));
