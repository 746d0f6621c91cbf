`timescale 1ns/1ps

package capture_access;

  virtual class flop;
    pure virtual function logic value();
    pure virtual function void load(logic state);
  endclass

  virtual class macro;
    pure virtual function int words();
    pure virtual function void preset(int address, logic [63:0] word);
    pure virtual function void preset_output(logic [63:0] word);
    pure virtual function logic [2:0] enables();  // A_MEN, A_REN, A_WEN
  endclass

  // Every bound cell by its hierarchical path
  flop  flops [string];
  macro macros [string];

  // A name as the shift order and the binds give it, without escapes, with a dot for the slash
  // of a flattened module
  function automatic string plain(string name);
    string result = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "/")
        result = {result, "."};
      else if (name[i] != "\\" && name[i] != " ")
        result = {result, name.substr(i, i)};
    return result;
  endfunction

  // A spare's own name starts with spare_, after its block instance at the top
  function automatic bit is_spare(string name);
    int start = 0;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".")
        start = i + 1;
    return name.substr(start, start + 5) == "spare_";
  endfunction

  // The path of the cell that holds a bound instance
  function automatic string cell_path(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

// REFERENCE FLOPS
// The kit's flop holds its state in a UDP, which takes no deposit. A load forces the cell's own
// delayed clock and data nets, inside the cell, through one rising edge and releases them while the
// reference clock is low, so the nets outside the cell never change.
module capture_reference_flop #(
  parameter int DRIVE = 1
) (
  input logic q
);

  logic state_in;
  event load_now;

  class access extends capture_access::flop;
    function logic value();
      return q;
    endfunction
    function void load(logic state);
      state_in = state;
      -> load_now;
    endfunction
  endclass

  access handle = new;

  initial capture_access::flops[capture_access::cell_path($sformatf("%m"))] = handle;

  if (DRIVE == 1) begin : drive_1
    always @(load_now) begin
      force sg13g2_dfrbpq_1.delayed_D = state_in;
      force sg13g2_dfrbpq_1.delayed_CLK = 1'b0;
      #0.001 force sg13g2_dfrbpq_1.delayed_CLK = 1'b1;
      #0.001 release sg13g2_dfrbpq_1.delayed_CLK;
      release sg13g2_dfrbpq_1.delayed_D;
    end
  end else begin : drive_2
    always @(load_now) begin
      force sg13g2_dfrbpq_2.delayed_D = state_in;
      force sg13g2_dfrbpq_2.delayed_CLK = 1'b0;
      #0.001 force sg13g2_dfrbpq_2.delayed_CLK = 1'b1;
      #0.001 release sg13g2_dfrbpq_2.delayed_CLK;
      release sg13g2_dfrbpq_2.delayed_D;
    end
  end

endmodule

// MACROS
// Array and output register of the kit's behavioural model
module capture_macro #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64
) (
  input logic enable,
  input logic read,
  input logic write
);

  class access extends capture_access::macro;
    function int words();
      return WORDS;
    endfunction
    function void preset(int address, logic [63:0] word);
      i_SRAM_1P_behavioral_bm_bist.memory[address] = word[WIDTH-1:0];
    endfunction
    function void preset_output(logic [63:0] word);
      i_SRAM_1P_behavioral_bm_bist.dr_r = word[WIDTH-1:0];
    endfunction
    function logic [2:0] enables();
      return {enable, read, write};
    endfunction
  endclass

  access handle = new;

  initial capture_access::macros[capture_access::cell_path($sformatf("%m"))] = handle;

endmodule

bind sg13g2_dfrbpq_1 capture_reference_flop #(.DRIVE(1)) u_capture (.q(Q));
bind sg13g2_dfrbpq_2 capture_reference_flop #(.DRIVE(2)) u_capture (.q(Q));

bind RM_IHPSG13_1P_256x64_c2_bm_bist capture_macro #(.WORDS(256), .WIDTH(64)) u_capture (
  .enable (A_MEN),
  .read   (A_REN),
  .write  (A_WEN)
);
bind RM_IHPSG13_1P_256x16_c2_bm_bist capture_macro #(.WORDS(256), .WIDTH(16)) u_capture (
  .enable (A_MEN),
  .read   (A_REN),
  .write  (A_WEN)
);
bind RM_IHPSG13_1P_512x64_c2_bm_bist capture_macro #(.WORDS(512), .WIDTH(64)) u_capture (
  .enable (A_MEN),
  .read   (A_REN),
  .write  (A_WEN)
);
