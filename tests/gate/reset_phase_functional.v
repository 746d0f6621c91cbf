// The RTL's SRAM models are read after this file without their timing checks, and the netlist's
// before it with them. A define on the command line would reach both.
`define FUNCTIONAL
