// ----------------------------------------------------------------------------
// rxd_tb_pkg.sv   Flows, frame builder and random source for the bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rxd_tb_pkg;

  import rxd_model_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator so that every simulator draws the same traffic
  class rxd_rng;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Tenants and flows
  // ==========================================================================

  class rxd_tenant;
    bit [23:0] vni;
    bit [11:0] id;
    bit [15:0] action;
    bit [7:0]  qbase;
    bit [2:0]  qlog;
    int        way = 0;

    function bit [63:0] word();
      return {1'b1, vni, id, action, qbase, qlog};
    endfunction
  endclass

  class rxd_flow;
    rxd_tenant  tenant;
    bit         kind = 0;
    bit         ipv6 = 0;
    bit         vlan = 0;
    bit [7:0]   proto;
    bit [127:0] src;
    bit [127:0] dst;
    bit [15:0]  sport;
    bit [15:0]  dport;
    bit [63:0]  fold;
    bit [7:0]   set;
    int         sent = 0;

    function void finish();
      if (!ipv6) begin
        src = {96'h0, src[31:0]};
        dst = {96'h0, dst[31:0]};
      end
      fold = fold_key(src, dst, ipv6 ? 8'd6 : 8'd4, proto,
                      (proto == 6 || proto == 17) ? sport : 16'h0,
                      (proto == 6 || proto == 17) ? dport : 16'h0);
      set = set_index(fold, tenant.id);
    endfunction
  endclass

  // ==========================================================================
  // Frame options
  // ==========================================================================

  typedef struct {
    int        length;        // total bytes with FCS, 0 for the smallest
    int        vlans;         // outer tags, 0 to 3
    bit        outer6;
    int        options;       // Geneve option words
    bit        bad_fcs;
    bit        mac_err;
    bit        bad_ip;
    bit        bad_l4;
    bit        bad_len;       // outer IP length off by four
    bit        inner_over;    // inner IP length beyond the frame
    bit        udp_zero;      // inner UDP checksum left at zero
    bit        vxlan_noi;     // VXLAN I flag clear
    bit        geneve_ver;    // Geneve version 1
    bit        geneve_proto;  // Geneve protocol not 0x6558
    bit        outer_frag;    // outer IPv4 MF set
    bit        outer_ihl;     // outer IPv4 IHL 6
    bit        inner_frag;
    bit        inner_ihl;
    bit        inner_arp;     // inner ethertype 0x0806
    bit [15:0] udp_port;      // nonzero: outer UDP destination port
    int        cut;           // nonzero: frame cut to this length (before FCS)
    bit        cut_inner;     // frame cut in the inner IP header
    int        cut_at;        // nonzero: frame cut this many bytes after the inner start
    bit [7:0]  tunnel_b1;     // byte 1 of the tunnel header
    bit [7:0]  tunnel_b7;     // byte 7 of the tunnel header
    bit [12:0] outer_offset;  // outer IPv4 fragment offset
  } opts_t;

  function automatic opts_t no_opts();
    opts_t o;
    o = '{default: 0};
    return o;
  endfunction

  // ==========================================================================
  // Builder
  // ==========================================================================

  class rxd_builder;
    rxd_rng    rng;
    bit [15:0] vxlan_port  = 16'd4789;
    bit [15:0] geneve_port = 16'd6081;
    int        serial = 0;

    function new(rxd_rng r);
      rng = r;
      serial = 0;
    endfunction

    local function void put16(ref byte unsigned b[$], input bit [15:0] v);
      b.push_back(v[15:8]);
      b.push_back(v[7:0]);
    endfunction

    local function void put32(ref byte unsigned b[$], input bit [31:0] v);
      put16(b, v[31:16]);
      put16(b, v[15:0]);
    endfunction

    local function void put_mac(ref byte unsigned b[$], input bit [47:0] v);
      for (int i = 5; i >= 0; i--) b.push_back(v[8 * i +: 8]);
    endfunction

    local function void poke16(ref byte unsigned b[$], input int at, input bit [15:0] v);
      b[at] = v[15:8];
      b[at + 1] = v[7:0];
    endfunction

    local function bit [15:0] qsum(ref byte unsigned b[$], input int first, input int count,
                                   input bit [31:0] seed);
      byte unsigned arr[];
      arr = new[b.size()];
      foreach (b[i]) arr[i] = b[i];
      return sum16(arr, first, count, seed);
    endfunction

    // Inner Ethernet frame of a flow, without FCS, of the given size
    function void inner(rxd_flow f, int size, opts_t o, ref byte unsigned b[$]);
      int il3;
      int il4;
      int hdr;
      int l4len;
      int payload;
      int start;
      bit [31:0] pseudo;
      bit [15:0] sum;
      start = b.size();
      put_mac(b, 48'h02_00_00_00_10_01 + f.set);
      put_mac(b, 48'h02_00_00_00_20_02);
      if (f.vlan) begin
        put16(b, 16'h8100);
        put16(b, 16'h0064);
      end
      put16(b, o.inner_arp ? 16'h0806 : (f.ipv6 ? 16'h86DD : 16'h0800));
      il3 = b.size();
      hdr = (f.proto == 6) ? 20 : (f.proto == 17 ? 8 : 8);
      payload = size - (il3 - start) - (f.ipv6 ? 40 : 20) - hdr;
      if (payload < 0) payload = 0;
      l4len = hdr + payload;
      if (f.ipv6) begin
        put32(b, 32'h6000_0000);
        put16(b, 16'(l4len + (o.inner_over ? 64 : 0)));
        b.push_back(f.proto);
        b.push_back(8'd64);
        for (int i = 15; i >= 0; i--) b.push_back(f.src[8 * i +: 8]);
        for (int i = 15; i >= 0; i--) b.push_back(f.dst[8 * i +: 8]);
      end else begin
        b.push_back(o.inner_ihl ? 8'h46 : 8'h45);
        b.push_back(8'h00);
        put16(b, 16'(20 + l4len + (o.inner_over ? 64 : 0)));
        put16(b, 16'(serial));
        put16(b, o.inner_frag ? 16'h2000 : 16'h4000);
        b.push_back(8'd64);
        b.push_back(f.proto);
        put16(b, 16'h0);
        put32(b, f.src[31:0]);
        put32(b, f.dst[31:0]);
        sum = qsum(b, il3, 20, 0);
        poke16(b, il3 + 10, ~sum ^ (o.bad_ip ? 16'h0101 : 16'h0));
      end
      il4 = b.size();
      if (f.proto == 6) begin
        put16(b, f.sport);
        put16(b, f.dport);
        put32(b, 32'(serial) * 32'd1000);
        put32(b, 32'h0);
        put16(b, 16'h5010);
        put16(b, 16'hFFFF);
        put16(b, 16'h0);
        put16(b, 16'h0);
      end else if (f.proto == 17) begin
        put16(b, f.sport);
        put16(b, f.dport);
        put16(b, 16'(l4len));
        put16(b, 16'h0);
      end else begin
        put32(b, 32'h0800_0000);
        put32(b, 32'(serial));
      end
      for (int i = 0; i < payload; i++) b.push_back(8'(rng.next()));
      if (f.proto == 6 || (f.proto == 17 && !o.udp_zero)) begin
        pseudo = {24'h0, f.proto} + l4len;
        if (f.ipv6) pseudo += qsum(b, il3 + 8, 32, 0);
        else pseudo += qsum(b, il3 + 12, 8, 0);
        sum = ~qsum(b, il4, l4len, pseudo);
        if (f.proto == 17 && sum == 16'h0) sum = 16'hFFFF;
        poke16(b, il4 + (f.proto == 6 ? 16 : 6), sum ^ (o.bad_l4 ? 16'h0010 : 16'h0));
      end
      serial++;
    endfunction

    // Encapsulated frame of a flow
    function rxd_frame tunnel(rxd_flow f, opts_t o);
      byte unsigned b[$];
      rxd_frame fr;
      int l3;
      int l4;
      int total;
      int inner_size;
      int outer_hdr;
      int inner_min;
      fr = new();
      total = o.length;
      outer_hdr = 14 + 4 * o.vlans + (o.outer6 ? 40 : 20) + 8 + 8 + (f.kind ? 4 * o.options : 0);
      inner_min = 14 + (f.vlan ? 4 : 0) + (f.ipv6 ? 40 : 20) + ((f.proto == 6) ? 20 : 8);
      if (inner_min < 60) inner_min = 60;
      if (total < outer_hdr + inner_min + 4) total = outer_hdr + inner_min + 4;
      inner_size = total - outer_hdr - 4;
      put_mac(b, 48'h02_00_00_00_00_01);
      put_mac(b, 48'h02_00_00_00_00_02);
      for (int i = 0; i < o.vlans; i++) begin
        put16(b, (i == 0) ? 16'h88A8 : 16'h8100);
        put16(b, 16'(10 + i));
      end
      put16(b, o.outer6 ? 16'h86DD : 16'h0800);
      l3 = b.size();
      if (o.outer6) begin
        put32(b, 32'h6000_0000);
        put16(b, 16'(total - l3 - 40 - 4 + (o.bad_len ? 4 : 0)));
        b.push_back(8'd17);
        b.push_back(8'd64);
        for (int i = 0; i < 16; i++) b.push_back(8'hA0 + i);
        for (int i = 0; i < 16; i++) b.push_back(8'hB0 + i);
      end else begin
        b.push_back(o.outer_ihl ? 8'h46 : 8'h45);
        b.push_back(8'h00);
        put16(b, 16'(total - l3 - 4 + (o.bad_len ? 4 : 0)));
        put16(b, 16'(serial));
        put16(b, (o.outer_frag ? 16'h2000 : 16'h0000) | {3'b0, o.outer_offset});
        b.push_back(8'd64);
        b.push_back(8'd17);
        put16(b, 16'h0);
        put32(b, 32'h0A00_0001);
        put32(b, 32'h0A00_0002);
      end
      l4 = b.size();
      put16(b, 16'hC000 + 16'(f.set));
      put16(b, (o.udp_port != 0) ? o.udp_port : (f.kind ? geneve_port : vxlan_port));
      put16(b, 16'(total - l4 - 4));
      put16(b, 16'h0);
      if (f.kind == 0) begin
        b.push_back(o.vxlan_noi ? 8'h00 : 8'h08);
        b.push_back(o.tunnel_b1);
        b.push_back(0);
        b.push_back(0);
        b.push_back(f.tenant.vni[23:16]);
        b.push_back(f.tenant.vni[15:8]);
        b.push_back(f.tenant.vni[7:0]);
        b.push_back(o.tunnel_b7);
      end else begin
        b.push_back({o.geneve_ver ? 2'd1 : 2'd0, 6'(o.options)});
        b.push_back(o.tunnel_b1);
        put16(b, o.geneve_proto ? 16'h0800 : 16'h6558);
        b.push_back(f.tenant.vni[23:16]);
        b.push_back(f.tenant.vni[15:8]);
        b.push_back(f.tenant.vni[7:0]);
        b.push_back(o.tunnel_b7);
        for (int i = 0; i < 4 * o.options; i++) b.push_back(8'(rng.next()));
      end
      inner(f, inner_size, o, b);
      while (b.size() < total - 4) b.push_back(8'h00);
      if (o.cut_inner) o.cut = outer_hdr + 22;
      if (o.cut_at != 0) o.cut = outer_hdr + o.cut_at;
      if (o.cut != 0) while (b.size() > o.cut) void'(b.pop_back());
      for (int i = 0; i < 4; i++) b.push_back(0);
      fr.data = new[b.size()];
      foreach (b[i]) fr.data[i] = b[i];
      fr.seal();
      if (o.bad_fcs) begin
        int last;
        last = fr.data.size() - 1;
        fr.data[last] = fr.data[last] ^ 8'h5A;
      end
      fr.mac_err = o.mac_err;
      return fr;
    endfunction

    // Frame that is not a tunnel: 0 IPv4 TCP, 1 ARP, 2 IPv6 UDP to another port,
    // 3 three outer tags
    function rxd_frame plain(int kind, int length, int ip_length, opts_t o);
      byte unsigned b[$];
      rxd_frame fr;
      int l3;
      fr = new();
      put_mac(b, 48'hFF_FF_FF_FF_FF_FF);
      put_mac(b, 48'h02_00_00_00_00_77);
      if (kind == 3) begin
        for (int i = 0; i < 3; i++) begin
          put16(b, 16'h8100);
          put16(b, 16'(i));
        end
      end
      if (kind == 1) begin
        put16(b, 16'h0806);
      end else if (kind == 2) begin
        put16(b, 16'h86DD);
      end else begin
        put16(b, 16'h0800);
      end
      l3 = b.size();
      if (kind == 0 || kind == 3) begin
        b.push_back(8'h45);
        b.push_back(8'h00);
        put16(b, 16'(ip_length));
        put16(b, 16'(serial));
        put16(b, 16'h4000);
        b.push_back(8'd64);
        b.push_back(8'd6);
        put16(b, 16'h0);
        put32(b, 32'hC0A8_0001);
        put32(b, 32'hC0A8_0002);
      end else if (kind == 2) begin
        put32(b, 32'h6000_0000);
        put16(b, 16'(ip_length));
        b.push_back(8'd17);
        b.push_back(8'd64);
        for (int i = 0; i < 32; i++) b.push_back(8'(i));
        put16(b, 16'd1234);
        put16(b, 16'd53);
        put16(b, 16'(ip_length));
        put16(b, 16'h0);
      end
      while (b.size() < length - 4) b.push_back(8'(rng.next()));
      for (int i = 0; i < 4; i++) b.push_back(0);
      fr.data = new[b.size()];
      foreach (b[i]) fr.data[i] = b[i];
      fr.seal();
      if (o.bad_fcs) begin
        int last;
        last = fr.data.size() - 1;
        fr.data[last] = fr.data[last] ^ 8'hA5;
      end
      fr.mac_err = o.mac_err;
      serial++;
      return fr;
    endfunction
  endclass

endpackage
