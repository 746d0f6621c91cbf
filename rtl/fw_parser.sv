// Ethernet, VLAN and IPv4 parser producing the classified fields and the flow key.
module fw_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] header,
  input  logic         header_done,
  input  logic [10:0]  frame_len,
  input  logic [2:0]   frame_port,

  // Classified fields, addresses one edge ahead of ports
  output logic [31:0]  src_addr,
  output logic [31:0]  dst_addr,
  output logic [15:0]  src_port,
  output logic [15:0]  dst_port,

  output logic         parsed,               // outputs below hold a new header
  output logic [103:0] key,
  output logic         swapped,
  output logic [3:0]   tcp_flags,
  output logic         l4_present,
  output logic         config_frame,
  output logic         config_len_ok,
  output logic         management_port,
  output logic [10:0]  len
);

  logic [7:0] bytes [64];

  for (genvar i = 0; i < 64; i++) begin : g_byte
    assign bytes[i] = header[511-8*i -: 8];
  end

  // ETHERTYPE AND TAGS
  logic [15:0] type0;
  logic [15:0] type1;
  logic [15:0] type2;
  logic        tag0;
  logic        tag1;
  logic        type_valid;
  logic [15:0] ethertype;

  assign type0 = {bytes[12], bytes[13]};
  assign type1 = {bytes[16], bytes[17]};
  assign type2 = {bytes[20], bytes[21]};
  assign tag0 = (frame_len >= 11'd14) && (type0 == 16'h8100 || type0 == 16'h88A8);
  assign tag1 = tag0 && (frame_len >= 11'd18) && (type1 == 16'h8100 || type1 == 16'h88A8);

  always_comb begin
    if (tag1) begin
      ethertype = type2;
      type_valid = frame_len >= 11'd22;
    end else if (tag0) begin
      ethertype = type1;
      type_valid = frame_len >= 11'd18;
    end else begin
      ethertype = type0;
      type_valid = frame_len >= 11'd14;
    end
  end

  // BYTES AFTER THE ETHERTYPE
  // Byte L+n for the three possible values of L.
  function automatic logic [7:0] after_type(input logic t0, input logic t1,
                                            input logic [7:0] at14,
                                            input logic [7:0] at18,
                                            input logic [7:0] at22);
    if (t1) begin
      return at22;
    end else if (t0) begin
      return at18;
    end
    return at14;
  endfunction

  logic [6:0]  offset;                       // L
  logic [7:0]  version_ihl;
  logic [7:0]  protocol;

  assign offset = tag1 ? 7'd22 : (tag0 ? 7'd18 : 7'd14);
  assign version_ihl = after_type(tag0, tag1, bytes[14], bytes[18], bytes[22]);
  assign protocol = after_type(tag0, tag1, bytes[23], bytes[27], bytes[31]);

  // IPV4 AND L4 CHECKS
  logic       ipv4;
  logic       whole;                         // not a fragment
  logic       tcp;
  logic       udp;
  logic [6:0] l4_offset;                     // P
  logic       ports_in;
  logic       flags_in;
  logic       l4;

  assign ipv4 = type_valid && ethertype == 16'h0800 && version_ihl[7:4] == 4'd4
                && version_ihl[3:0] >= 4'd5 && {4'd0, frame_len} >= 15'(offset) + 15'd20;
  assign whole = (after_type(tag0, tag1, bytes[20], bytes[24], bytes[28]) & 8'h3F) == 8'd0
                 && after_type(tag0, tag1, bytes[21], bytes[25], bytes[29]) == 8'd0;
  assign tcp = protocol == 8'd6;
  assign udp = protocol == 8'd17;
  assign l4_offset = offset + {1'b0, version_ihl[3:0], 2'b00};
  assign ports_in = l4_offset <= 7'd60 && 11'(l4_offset) + 11'd4 <= frame_len;
  assign flags_in = l4_offset <= 7'd50 && 11'(l4_offset) + 11'd14 <= frame_len;
  assign l4 = ipv4 && whole && ports_in && (udp || (tcp && flags_in));

  // PREDECODE REGISTER
  // Runs every cycle. Beats 1 to 3 are stored at least three edges before
  // the last beat, so these are settled before the address and key stages.
  logic [2:0] at_q;                          // one-hot L of 14, 18, 22
  logic       ipv4_q;
  logic       l4_q;
  logic       tcp_q;
  logic       config_q;
  logic       config_len_q;
  logic [7:0] protocol_q;
  logic [6:0] port_at_q;                     // one-hot P of 34 to 58, step 4

  always_ff @(posedge clk) begin
    at_q <= {tag1, tag0 & !tag1, !tag0};
    ipv4_q <= ipv4;
    l4_q <= l4;
    tcp_q <= tcp;
    config_q <= type_valid && ethertype == 16'h88B5;
    // A config frame is honoured only untagged, so a tagged one fails the length test
    config_len_q <= !tag0 && {4'd0, frame_len} >= 15'(offset) + 15'd10;
    protocol_q <= ipv4 ? protocol : 8'd0;
    for (int j = 0; j < 7; j++) begin
      port_at_q[j] <= l4_offset == 7'(34 + 4 * j);
    end
  end

  // ADDRESS REGISTER
  // Runs every cycle. Addresses end at byte 41, so they are stored one edge
  // before the last beat and the range unit compares them an edge earlier.
  function automatic logic [31:0] word_at(input logic [2:0] at, input int first);
    logic [31:0] word;
    word = '0;
    for (int n = 0; n < 3; n++) begin
      if (at[n]) begin
        word = word | {bytes[first+4*n], bytes[first+4*n+1], bytes[first+4*n+2], bytes[first+4*n+3]};
      end
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    src_addr <= ipv4_q ? word_at(at_q, 26) : 32'd0;
    dst_addr <= ipv4_q ? word_at(at_q, 30) : 32'd0;
  end

  // PORTS AND FLAGS
  logic [31:0] ports;
  logic [7:0]  flags_byte;

  always_comb begin
    ports = '0;
    flags_byte = '0;
    for (int j = 0; j < 7; j++) begin
      if (port_at_q[j]) begin
        ports = ports | {bytes[34+4*j], bytes[35+4*j], bytes[36+4*j], bytes[37+4*j]};
      end
    end
    for (int j = 0; j < 5; j++) begin
      if (port_at_q[j]) begin
        flags_byte = flags_byte | bytes[47+4*j];
      end
    end
    if (!l4_q) begin
      ports = '0;
    end
    if (!(l4_q && tcp_q)) begin
      flags_byte = '0;
    end
  end

  // CONFIG FIELDS
  logic [79:0] config_word;

  always_comb begin
    config_word = '0;
    for (int n = 0; n < 3; n++) begin
      if (at_q[n]) begin
        for (int b = 0; b < 10; b++) begin
          config_word[79-8*b -: 8] = config_word[79-8*b -: 8] | bytes[14+4*n+b];
        end
      end
    end
    if (!config_q) begin
      config_word = '0;
    end
  end

  // KEY NORMALISATION
  logic swap;

  assign swap = {src_addr, ports[31:16]} > {dst_addr, ports[15:0]};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parsed <= 1'b0;
    end else begin
      parsed <= header_done;
    end
  end

  // The fields are clocked only at the last beat and keep their value through reset
  logic fields_clk;

  fw_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (header_done),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    src_port <= ports[31:16];
    dst_port <= ports[15:0];
    if (swap) begin
      key <= {dst_addr, src_addr, ports[15:0], ports[31:16], protocol_q};
    end else begin
      key <= {src_addr, dst_addr, ports[31:16], ports[15:0], protocol_q} | {24'd0, config_word};
    end
    swapped <= swap;
    tcp_flags <= {flags_byte[1], flags_byte[4], flags_byte[0], flags_byte[2]};
    l4_present <= l4_q;
    config_frame <= config_q;
    config_len_ok <= config_len_q;
    management_port <= frame_port == 3'd7;
    len <= frame_len;
  end

endmodule
