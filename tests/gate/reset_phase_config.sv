config reset_phase_config;
  design work.fw_tb;
  default liblist work;
  // Slice 0 alone is the final netlist
  instance fw_tb.dut.u_slice0 liblist gate;
endconfig
