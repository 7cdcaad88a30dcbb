// ----------------------------------------------------------------------------
// rxd_parser.sv   Outer and inner header parser, lookup requests
// ----------------------------------------------------------------------------

module rxd_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  cfg_vxlan_port,
  input  logic [15:0]  cfg_geneve_port,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [511:0] in_data,
  input  logic [511:0] beat_d1,
  input  logic [511:0] beat_d2,

  output logic         seq_take,
  input  logic [5:0]   seq_value,

  output logic         lkq_a_valid,
  output logic [5:0]   lkq_a_seq,
  output logic [23:0]  lkq_a_vni,
  output logic [13:0]  lkq_a_bytes,
  output logic         lkq_a_kind,

  output logic         lkq_b_valid,
  output logic [5:0]   lkq_b_seq,
  output logic [63:0]  lkq_b_fold,
  output logic         lkq_b_lookup,
  output logic [3:0]   lkq_b_class,

  output logic [159:0] hdr_words,
  output logic         hdr_valid,

  output logic         rec_valid,
  output logic         rec_request,
  output logic [5:0]   rec_seq,
  output logic [3:0]   rec_class,
  output logic [5:0]   rec_shift,
  output logic         rec_lookup,
  output logic [13:0]  rec_bytes,
  output logic         rec_long,
  output logic [16:0]  rec_cs_end,
  output logic [63:0]  rec_cs_mask,
  output logic [16:0]  rec_cs_extra,
  output logic [7:0]   rec_cs_start,
  output logic         rec_chk_ip,
  output logic         rec_chk_l4
);

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic logic is_tpid(input logic [15:0] value);
    return (value == 16'h8100) | (value == 16'h88A8);
  endfunction

  function automatic logic [7:0] byte_of(input logic [1023:0] bytes, input int index);
    return bytes[8*index +: 8];
  endfunction

  function automatic logic [15:0] word_of(input logic [1023:0] bytes, input int index);
    return {bytes[8*index +: 8], bytes[8*index+8 +: 8]};
  endfunction

  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  localparam logic [1:0] CODE_PLAIN  = 2'd0;
  localparam logic [1:0] CODE_BAD    = 2'd1;
  localparam logic [1:0] CODE_FRAG   = 2'd2;
  localparam logic [1:0] CODE_TUNNEL = 2'd3;

  // ------------------------------------------------------------------------
  // Outer Ethernet, VLAN tags and IP header (cycle 0)
  // ------------------------------------------------------------------------

  logic [1023:0] cat0;
  logic          tag0;
  logic          tag1;
  logic          tag2;
  logic [2:0]    tags0;
  logic [2:0]    is4_at;
  logic [2:0]    is6_at;
  logic [2:0]    ihl5_at;
  logic [2:0]    frag_at;
  logic [2:0]    proto17_at;
  logic [2:0]    next17_at;
  logic [13:0]   iplen_at [0:2];
  logic [2:0]    long_at;
  logic [1:0]    vlans0;
  logic          is4_0;
  logic          is6_0;
  logic          ihl5_0;
  logic          frag0;
  logic          proto17_0;
  logic          next17_0;
  logic [13:0]   iplen0;
  logic          long0;

  assign cat0 = {512'd0, in_data};
  assign tag0 = is_tpid(word_of(cat0, 12));
  assign tag1 = tag0 & is_tpid(word_of(cat0, 16));
  assign tag2 = tag1 & is_tpid(word_of(cat0, 20));

  // Header fields for each tag count side by side, chosen once the tags are known
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      is4_at[v]     = word_of(cat0, 12 + 4*v) == 16'h0800;
      is6_at[v]     = word_of(cat0, 12 + 4*v) == 16'h86DD;
      ihl5_at[v]    = byte_of(cat0, 14 + 4*v)[3:0] == 4'd5;
      frag_at[v]    = |{byte_of(cat0, 20 + 4*v)[5:0], byte_of(cat0, 21 + 4*v)};
      proto17_at[v] = byte_of(cat0, 23 + 4*v) == 8'd17;
      next17_at[v]  = byte_of(cat0, 20 + 4*v) == 8'd17;
      iplen_at[v]   = is4_at[v] ? word_of(cat0, 16 + 4*v)[13:0] : word_of(cat0, 18 + 4*v)[13:0];
      long_at[v]    = is4_at[v] ? |word_of(cat0, 16 + 4*v)[15:14] : |word_of(cat0, 18 + 4*v)[15:14];
    end
  end

  assign tags0     = {tag1, tag0 & ~tag1, ~tag0};
  assign vlans0    = {tag1, tag0 & ~tag1};
  assign is4_0     = ~tag2 & |(tags0 & is4_at);
  assign is6_0     = ~tag2 & |(tags0 & is6_at);
  assign ihl5_0    = |(tags0 & ihl5_at);
  assign frag0     = |(tags0 & frag_at);
  assign proto17_0 = |(tags0 & proto17_at);
  assign next17_0  = |(tags0 & next17_at);
  assign iplen0    = ({14{tags0[0]}} & iplen_at[0]) | ({14{tags0[1]}} & iplen_at[1]) | ({14{tags0[2]}} & iplen_at[2]);
  assign long0     = |(tags0 & long_at);

  logic        p1_valid;
  logic [1:0]  p1_vlans;
  logic        p1_is4;
  logic        p1_is6;
  logic        p1_ihl5;
  logic        p1_frag;
  logic        p1_proto17;
  logic        p1_next17;
  logic [13:0] p1_iplen;
  logic        p1_long;
  logic        p1_ended;
  logic [6:0]  p1_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid & in_sop;
    end
  end

  always_ff @(posedge clk) begin
    p1_vlans   <= vlans0;
    p1_is4     <= is4_0;
    p1_is6     <= is6_0;
    p1_ihl5    <= ihl5_0;
    p1_frag    <= frag0;
    p1_proto17 <= proto17_0;
    p1_next17  <= next17_0;
    p1_iplen   <= iplen0;
    p1_long    <= long0;
    p1_ended   <= in_eop;
    p1_count   <= 7'd64 - {1'b0, in_empty};
  end

  // ------------------------------------------------------------------------
  // UDP port and tunnel header (cycle 1)
  // ------------------------------------------------------------------------

  // Tunnel fields at one of the six possible UDP offsets
  function automatic logic [63:0] tunnel_at(input logic [1023:0] bytes, input int l4);
    return {word_of(bytes, l4 + 2),
            byte_of(bytes, l4 + 8),
            word_of(bytes, l4 + 10),
            byte_of(bytes, l4 + 12),
            byte_of(bytes, l4 + 13),
            byte_of(bytes, l4 + 14)};
  endfunction

  // Release 1.2: the O (control) and C (critical options) bits, 0x80 and
  // 0x40 of byte 1 of the Geneve header, at the same six offsets
  function automatic logic [1:0] oc_at(input logic [1023:0] bytes, input int l4);
    return byte_of(bytes, l4 + 9)[7:6];
  endfunction

  logic [1023:0] cat1;
  logic [63:0]   fields1;
  logic [6:0]    l4_1;
  logic [6:0]    l3_1;
  logic [15:0]   dport1;
  logic [7:0]    tflags1;
  logic [1:0]    oc1;
  logic [15:0]   tproto1;
  logic [23:0]   vni1;
  logic          udp1;
  logic          vxlan1;
  logic          geneve1;
  logic          bad1;
  logic          big1;
  logic [1:0]    code1;
  logic [6:0]    need1;
  logic [6:0]    h1;
  logic [13:0]   bytes1;
  logic          carry1;
  logic          long1;

  assign cat1 = {in_data, beat_d1};

  always_comb begin
    case ({p1_is6, p1_vlans})
        3'b001: begin
        l4_1    = 7'd38;
        fields1 = tunnel_at(cat1, 38);
        oc1     = oc_at(cat1, 38);
      end
      3'b010: begin
        l4_1    = 7'd42;
        fields1 = tunnel_at(cat1, 42);
        oc1     = oc_at(cat1, 42);
      end
      3'b100: begin
        l4_1    = 7'd54;
        fields1 = tunnel_at(cat1, 54);
        oc1     = oc_at(cat1, 54);
      end
      3'b101: begin
        l4_1    = 7'd58;
        fields1 = tunnel_at(cat1, 58);
        oc1     = oc_at(cat1, 58);
      end
      3'b110: begin
        l4_1    = 7'd62;
        fields1 = tunnel_at(cat1, 62);
        oc1     = oc_at(cat1, 62);
      end
      default: begin
        l4_1    = 7'd34;
        fields1 = tunnel_at(cat1, 34);
        oc1     = oc_at(cat1, 34);
      end
    endcase
  end

  assign {dport1, tflags1, tproto1, vni1} = fields1;
  assign l3_1 = 7'd14 + {3'd0, p1_vlans, 2'd0};

  assign udp1    = p1_is4 ? (p1_ihl5 & p1_proto17 & ~p1_frag) : (p1_is6 & p1_next17);
  assign vxlan1  = dport1 == cfg_vxlan_port;
  assign geneve1 = ~vxlan1 & (dport1 == cfg_geneve_port);

  // VXLAN needs the I flag, Geneve version 0 and an Ethernet payload; from
  // release 1.2 Geneve also needs the O and C bits clear, since the options
  // are skipped (Geneve: Generic Network Virtualization Encapsulation,
  // section 3.4)
  assign bad1 = vxlan1 ? ~tflags1[3] : (tflags1[7:6] != 2'd0) | (oc1 != 2'd0) | (tproto1 != 16'h6558);
  assign big1 = geneve1 & (tflags1[5:0] > 6'd8);

  always_comb begin
    code1 = CODE_PLAIN;
    need1 = 7'd0;
    if (p1_is4 & ~p1_ihl5) begin
      code1 = CODE_BAD;
    end else if (p1_is4 & p1_proto17 & p1_frag) begin
      code1 = CODE_FRAG;
    end else if (udp1) begin
      need1 = l4_1 + 7'd7;
      if (vxlan1 | geneve1) begin
        need1 = l4_1 + 7'd15;
        code1 = bad1 ? CODE_BAD : CODE_TUNNEL;
      end
    end
  end

  assign h1     = l4_1 + 7'd16 + (geneve1 ? {tflags1[4:0], 2'd0} : 7'd0);

  // bytes keeps 14 bits for the counters and meters. An implied length over
  // 16383 bytes, which no frame reaches, is flagged apart so that it cannot
  // wrap onto the true length and pass the length check.
  assign {carry1, bytes1} = {8'd0, l3_1} + {1'b0, p1_iplen} + (p1_is4 ? 15'd4 : 15'd44);
  assign long1            = p1_long | carry1;

  logic        p2_valid;
  logic [1:0]  p2_code;
  logic        p2_kind;
  logic        p2_big;
  logic [6:0]  p2_need;
  logic [6:0]  p2_h;
  logic [23:0] p2_vni;
  logic [13:0] p2_bytes;
  logic        p2_long;
  logic        p2_ended0;
  logic        p2_ended1;
  logic [7:0]  p2_count;
  logic        p2_runt;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_code   <= code1;
    p2_kind   <= geneve1;
    p2_big    <= big1;
    p2_need   <= need1;
    p2_h      <= h1;
    p2_vni    <= vni1;
    p2_bytes  <= bytes1;
    p2_long   <= long1;
    p2_ended0 <= p1_ended;
    p2_ended1 <= p1_ended | in_eop;
    p2_count  <= p1_ended ? {1'b0, p1_count} : 8'd128 - {2'd0, in_empty};
    p2_runt   <= p1_ended & (p1_count != 7'd64);
  end

  // ------------------------------------------------------------------------
  // Part A of the request and the inner ethertype (cycle 2)
  // ------------------------------------------------------------------------

  logic       cut2;
  logic       tunnel2;
  logic       request2;
  logic [3:0] outer2;

  assign cut2     = p2_runt | (p2_ended1 & (p2_count <= {1'b0, p2_need}));
  assign tunnel2  = (p2_code == CODE_TUNNEL) & ~cut2;
  assign request2 = p2_valid & tunnel2 & ~p2_ended0;
  assign seq_take = request2;

  always_comb begin
    if (cut2 | (p2_code == CODE_BAD)) begin
      outer2 = 4'd9;
    end else if (p2_code == CODE_FRAG) begin
      outer2 = 4'd10;
    end else begin
      outer2 = 4'd8;
    end
  end

  logic lkq_a_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      lkq_a_valid  <= 1'b0;
      lkq_a_second <= 1'b0;
    end else if (request2) begin
      lkq_a_valid  <= 1'b1;
      lkq_a_second <= 1'b0;
    end else if (lkq_a_valid & ~lkq_a_second) begin
      lkq_a_second <= 1'b1;
    end else begin
      lkq_a_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lkq_a_seq   <= 6'd0;
      lkq_a_vni   <= 24'd0;
      lkq_a_bytes <= 14'd0;
      lkq_a_kind  <= 1'b0;
    end else if (request2) begin
      lkq_a_seq   <= seq_value;
      lkq_a_vni   <= p2_vni;
      lkq_a_bytes <= p2_bytes;
      lkq_a_kind  <= p2_kind;
    end
  end

  // Inner ethertype words at H + 12 and H + 16, within bytes 62 to 129
  logic [1535:0] cat2;
  logic [15:0]   ether_words [0:31];
  logic [15:0]   tagged_words [0:31];
  logic [4:0]    ether_index;
  logic [15:0]   ether_first;
  logic [15:0]   ether_second;
  logic          inner_tag2;
  logic [15:0]   inner_type2;
  logic [7:0]    inner_l3_2;

  assign cat2 = {in_data, beat_d1, beat_d2};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      ether_words[i]  = {cat2[8*(62 + 2*i) +: 8], cat2[8*(63 + 2*i) +: 8]};
      tagged_words[i] = {cat2[8*(66 + 2*i) +: 8], cat2[8*(67 + 2*i) +: 8]};
    end
  end

  assign ether_index  = p2_h[5:1] - 5'd25;
  assign ether_first  = ether_words[ether_index];
  assign ether_second = tagged_words[ether_index];
  assign inner_tag2   = is_tpid(ether_first);
  assign inner_type2  = inner_tag2 ? ether_second : ether_first;
  assign inner_l3_2   = {1'b0, p2_h} + (inner_tag2 ? 8'd18 : 8'd14);

  logic       p3_valid;
  logic       p3_request;
  logic [5:0] p3_seq;
  logic       p3_kind;
  logic [3:0] p3_outer;
  logic       p3_tunnel;
  logic       p3_big;
  logic [5:0] p3_shift;
  logic [7:0] p3_l3;
  logic       p3_is4;
  logic       p3_is6;
  logic [8:0] p3_need_ether;
  logic       p3_ended;
  logic [7:0] p3_count;
  logic [13:0] p3_bytes;
  logic        p3_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid   <= 1'b0;
      p3_request <= 1'b0;
    end else begin
      p3_valid   <= p2_valid;
      p3_request <= request2;
    end
  end

  always_ff @(posedge clk) begin
    p3_seq        <= seq_value;
    p3_kind       <= p2_kind;
    p3_outer      <= outer2;
    p3_tunnel     <= tunnel2;
    p3_big        <= p2_big;
    p3_shift      <= p2_h[6:1];
    p3_l3         <= inner_l3_2;
    p3_is4        <= inner_type2 == 16'h0800;
    p3_is6        <= inner_type2 == 16'h86DD;
    p3_need_ether <= {1'b0, inner_l3_2} - 9'd1;
    p3_ended      <= p2_ended1 | in_eop;
    p3_count      <= p2_ended1 ? p2_count : 8'd192 - {2'd0, in_empty};
    p3_bytes      <= p2_bytes;
    p3_long       <= p2_long;
  end

  // ------------------------------------------------------------------------
  // Window of 48 bytes at the inner L3 offset (cycle 3)
  // ------------------------------------------------------------------------

  logic [895:0] window_source;
  logic [5:0]   window_shift;
  logic [383:0] window3;
  logic [7:0]   cs_start3;
  logic [63:0]  start_mask3;

  assign window_source = {beat_d1[383:0], beat_d2};
  assign window_shift  = 6'(({1'b0, p3_l3} - 9'd64) >> 1);
  assign window3       = 384'(window_source >> {window_shift, 4'd0});
  assign cs_start3     = p3_l3 + (p3_is4 ? 8'd12 : 8'd8);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      start_mask3[i] = (8'd64 + 8'(i)) >= cs_start3;
    end
  end

  // A header byte is present when its index is below the frame length.
  function automatic logic cut_at(input logic ended, input logic [7:0] count, input logic [8:0] need);
    return ended & ({1'b0, count} <= need);
  endfunction

  logic         p4_valid;
  logic         p4_request;
  logic [5:0]   p4_seq;
  logic         p4_kind;
  logic [3:0]   p4_outer;
  logic         p4_tunnel;
  logic         p4_big;
  logic [5:0]   p4_shift;
  logic [7:0]   p4_l3;
  logic         p4_is4;
  logic         p4_is6;
  logic         p4_cut_ether;
  logic         p4_cut_0;
  logic         p4_cut_19;
  logic         p4_cut_23;
  logic         p4_cut_39;
  logic         p4_cut_43;
  logic [7:0]   p4_cs_start;
  logic [63:0]  p4_start_mask;
  logic [13:0]  p4_bytes;
  logic         p4_long;
  logic [383:0] p4_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid   <= 1'b0;
      p4_request <= 1'b0;
    end else begin
      p4_valid   <= p3_valid;
      p4_request <= p3_request;
    end
  end

  always_ff @(posedge clk) begin
    p4_seq        <= p3_seq;
    p4_kind       <= p3_kind;
    p4_outer      <= p3_outer;
    p4_tunnel     <= p3_tunnel;
    p4_big        <= p3_big;
    p4_shift      <= p3_shift;
    p4_l3         <= p3_l3;
    p4_is4        <= p3_is4;
    p4_is6        <= p3_is6;
    p4_cut_ether  <= cut_at(p3_ended, p3_count, p3_need_ether);
    p4_cut_0      <= cut_at(p3_ended, p3_count, {1'b0, p3_l3});
    p4_cut_19     <= cut_at(p3_ended, p3_count, {1'b0, p3_l3} + 9'd19);
    p4_cut_23     <= cut_at(p3_ended, p3_count, {1'b0, p3_l3} + 9'd23);
    p4_cut_39     <= cut_at(p3_ended, p3_count, {1'b0, p3_l3} + 9'd39);
    p4_cut_43     <= cut_at(p3_ended, p3_count, {1'b0, p3_l3} + 9'd43);
    p4_cs_start   <= cs_start3;
    p4_start_mask <= start_mask3;
    p4_bytes      <= p3_bytes;
    p4_long       <= p3_long;
  end

  // The window is only read for frames that sent part A.
  logic window_clock;

  rxd_clock_gate u_window_gate (
    .clk     (clk),
    .en      (p3_request),
    .test_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    p4_window <= window3;
  end

  assign hdr_words = p4_window[159:0];
  assign hdr_valid = p4_valid;

  // ------------------------------------------------------------------------
  // Inner rules, 5-tuple fold and checksum ranges (cycle 4)
  // ------------------------------------------------------------------------

  logic [1023:0] win;
  logic [3:0]    ihl4;
  logic          frag4;
  logic [15:0]   totlen4;
  logic [15:0]   paylen4;
  logic [7:0]    proto4;
  logic          tcp4;
  logic          udp4;
  logic [31:0]   ports4;
  logic [15:0]   udp_sum4;
  logic [127:0]  src4;
  logic [127:0]  dst4;
  logic [63:0]   key4;
  logic [63:0]   fold4;

  assign win      = {640'd0, p4_window};
  assign ihl4     = byte_of(win, 0)[3:0];
  assign frag4    = |{byte_of(win, 6)[5:0], byte_of(win, 7)};
  assign totlen4  = word_of(win, 2);
  assign paylen4  = word_of(win, 4);
  assign proto4   = p4_is4 ? byte_of(win, 9) : byte_of(win, 6);
  assign tcp4     = proto4 == 8'd6;
  assign udp4     = proto4 == 8'd17;
  assign ports4   = (tcp4 | udp4) ? (p4_is4 ? {word_of(win, 20), word_of(win, 22)} : {word_of(win, 40), word_of(win, 42)}) : 32'd0;
  assign udp_sum4 = p4_is4 ? word_of(win, 26) : word_of(win, 46);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      src4[127 - 8*i -: 8] = byte_of(win, 8 + i);
      dst4[127 - 8*i -: 8] = byte_of(win, 24 + i);
    end
    if (p4_is4) begin
      src4 = {96'd0, word_of(win, 12), word_of(win, 14)};
      dst4 = {96'd0, word_of(win, 16), word_of(win, 18)};
    end
  end

  assign key4  = {16'd0, (p4_is4 ? 8'd4 : 8'd6), proto4, ports4};
  assign fold4 = src4[127:64] ^ rotl(src4[63:0], 13) ^ rotl(dst4[127:64], 26) ^ rotl(dst4[63:0], 39) ^ rotl(key4, 52);

  // Inner class in rule order. A rule that needs a byte past the frame end
  // makes the frame malformed.
  logic       inner_ok4;
  logic [3:0] inner_class4;

  always_comb begin
    inner_ok4    = 1'b0;
    inner_class4 = 4'd11;
    if (p4_big) begin
      inner_class4 = 4'd11;
    end else if (p4_cut_ether) begin
      inner_class4 = 4'd9;
    end else if (~p4_is4 & ~p4_is6) begin
      inner_class4 = 4'd11;
    end else if (p4_is4) begin
      if (p4_cut_0) begin
        inner_class4 = 4'd9;
      end else if (ihl4 != 4'd5) begin
        inner_class4 = 4'd11;
      end else if (p4_cut_19) begin
        inner_class4 = 4'd9;
      end else if (frag4) begin
        inner_class4 = 4'd10;
      end else if ((tcp4 | udp4) & p4_cut_23) begin
        inner_class4 = 4'd9;
      end else begin
        inner_ok4 = 1'b1;
      end
    end else begin
      if (p4_cut_39 | ((tcp4 | udp4) & p4_cut_43)) begin
        inner_class4 = 4'd9;
      end else begin
        inner_ok4 = 1'b1;
      end
    end
  end

  logic [3:0]  class4;
  logic        lookup4;
  logic [16:0] cs_end4;
  logic [63:0] cs_mask4;
  logic [16:0] cs_extra4;

  assign class4    = ~p4_tunnel ? p4_outer : (inner_ok4 ? {3'd0, p4_kind} : inner_class4);
  assign lookup4   = p4_request & inner_ok4;
  assign cs_end4   = {9'd0, p4_l3} + (p4_is4 ? {1'b0, totlen4} : {1'b0, paylen4} + 17'd40);
  assign cs_extra4 = {9'd0, proto4} + {1'b0, p4_is4 ? (totlen4 - 16'd20) : paylen4};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      cs_mask4[i] = p4_start_mask[i] & ((17'd64 + 17'(i)) < cs_end4);
    end
  end

  // ------------------------------------------------------------------------
  // Part B of the request and the frame record
  // ------------------------------------------------------------------------

  logic lkq_b_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      lkq_b_valid  <= 1'b0;
      lkq_b_second <= 1'b0;
    end else if (p4_request) begin
      lkq_b_valid  <= 1'b1;
      lkq_b_second <= 1'b0;
    end else if (lkq_b_valid & ~lkq_b_second) begin
      lkq_b_second <= 1'b1;
    end else begin
      lkq_b_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lkq_b_seq    <= 6'd0;
      lkq_b_fold   <= 64'd0;
      lkq_b_lookup <= 1'b0;
      lkq_b_class  <= 4'd0;
    end else if (p4_request) begin
      lkq_b_seq    <= p4_seq;
      lkq_b_fold   <= fold4;
      lkq_b_lookup <= inner_ok4;
      lkq_b_class  <= inner_ok4 ? {3'd0, p4_kind} : ((inner_class4 == 4'd10) ? 4'd10 : 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    rec_request  <= p4_request;
    rec_seq      <= p4_seq;
    rec_class    <= class4;
    rec_shift    <= p4_shift;
    rec_lookup   <= lookup4;
    rec_bytes    <= p4_bytes;
    rec_long     <= p4_long;
    rec_cs_end   <= cs_end4;
    rec_cs_mask  <= cs_mask4;
    rec_cs_extra <= cs_extra4;
    rec_cs_start <= p4_cs_start;
    rec_chk_ip   <= lookup4 & p4_is4;
    rec_chk_l4   <= lookup4 & (tcp4 | (udp4 & (udp_sum4 != 16'd0)));
  end

endmodule
