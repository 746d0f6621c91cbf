`timescale 1ns/1ps

// Both capture benches draw each pattern from this generator in the same order: the shift bits of
// every chain, chain by chain, then each macro's words and output register, macros by name, then
// the functional inputs in words of 64 bits.
package capture_pattern;

  bit [63:0] state;

  function automatic void start(bit [63:0] seed, int pattern);
    state = seed ^ (64'h9e3779b97f4a7c15 * 64'(pattern + 1));
    if (state == 0)
      state = 64'h2545f4914f6cdd1d;
  endfunction

  function automatic bit [63:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

endpackage
