// ----------------------------------------------------------------------------
// rxd_model_pkg.sv   Transaction-level reference model of Brecon-RXD
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rxd_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PIT_ENTRIES  = 8;
  localparam int PIT_SLOTS    = 32;     // model storage; at most PIT_ENTRIES are active
  localparam int LEARN_DEPTH  = 16;
  localparam int TICK_CYCLES  = 128;
  localparam int LATENCY      = 22;

  localparam bit [31:0] ID_VALUE = 32'h5258_4431;

  // Register addresses
  localparam bit [15:0] A_ID            = 16'h0000;
  localparam bit [15:0] A_STATUS        = 16'h0004;
  localparam bit [15:0] A_IRQ_MASK      = 16'h0008;
  localparam bit [15:0] A_CONFIG        = 16'h000C;
  localparam bit [15:0] A_EXC_QUEUE     = 16'h0010;
  localparam bit [15:0] A_WAYS          = 16'h0014;
  localparam bit [15:0] A_FRAMES_IN     = 16'h0100;
  localparam bit [15:0] A_HITS          = 16'h0120;
  localparam bit [15:0] A_INSERT_DROPS  = 16'h012C;
  localparam bit [15:0] A_UPDATE_DROPS  = 16'h0138;
  localparam bit [15:0] A_LEARN_0       = 16'h0200;
  localparam bit [15:0] A_LEARN_1       = 16'h0204;
  localparam bit [15:0] A_LEARN_2       = 16'h0208;
  localparam bit [15:0] A_TBL_CMD       = 16'h0400;
  localparam bit [15:0] A_TBL_DATA0     = 16'h0410;

  // Statistics, in register order
  localparam int ST_FRAMES_IN     = 0;
  localparam int ST_FRAMES_LOOKUP = 1;
  localparam int ST_FRAMES_EXC    = 2;
  localparam int ST_ERR_FCS       = 3;
  localparam int ST_ERR_IP        = 4;
  localparam int ST_ERR_L4        = 5;
  localparam int ST_ERR_LEN       = 6;
  localparam int ST_HITS          = 7;
  localparam int ST_MISSES        = 8;
  localparam int ST_INSERTS       = 9;
  localparam int ST_DROPS         = 10;
  localparam int ST_REVERTS       = 11;
  localparam int ST_UNKNOWN_VNI   = 12;
  localparam int ST_UPDATE_DROPS  = 13;
  localparam int ST_COUNT         = 14;

  // Timing offsets from E0 at the worse clk_div2 phase
  localparam int E_HIT     = 13;
  localparam int E_METER   = 17;
  localparam int E_FCREAD  = 11;

  // Uncertainty windows in clk_core cycles around the nominal commit edge
  localparam int COMMIT_EARLY = 4;
  localparam int COMMIT_LATE  = 8;

  // Latest insert write after the hit stage: 64 clk_div2 cycles and the pipeline
  localparam int WRITE_BOUND  = 136;

  // Slot-B queue depth at which the hit stage stops counter updates
  localparam int SLOT_B_STOP  = 8;

  // Latest edge after a commit at which its DEC, RESTORE or revert write may
  // still wait: 32 clk_div2 cycles for a flow-cache slot, and the pipeline
  localparam int QUEUED_BOUND = 72;

  // ==========================================================================
  // Checksums
  // ==========================================================================

  bit [31:0] crc_table[256];
  bit        crc_ready = 0;

  function automatic void crc_init();
    for (int v = 0; v < 256; v++) begin
      bit [31:0] c;
      c = 32'(v);
      for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      crc_table[v] = c;
    end
    crc_ready = 1;
  endfunction

  // Reflected CRC-32 (IEEE 802.3), table driven
  function automatic bit [31:0] crc32_bytes(input byte unsigned data[], input int count);
    bit [31:0] crc;
    if (!crc_ready) crc_init();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[i]];
    end
    return ~crc;
  endfunction

  // RFC 1071 sum of big-endian words, folded, not complemented
  function automatic bit [15:0] sum16(input byte unsigned data[], input int first,
                                      input int count, input bit [31:0] seed);
    bit [31:0] acc;
    acc = seed;
    for (int i = 0; i < count; i += 2) begin
      bit [15:0] word;
      word[15:8] = data[first + i];
      word[7:0]  = (i + 1 < count) ? data[first + i + 1] : 8'h00;
      acc = acc + {16'h0, word};
      acc = {16'h0, acc[15:0]} + {16'h0, acc[31:16]};
    end
    acc = {16'h0, acc[15:0]} + {16'h0, acc[31:16]};
    return acc[15:0];
  endfunction

  function automatic bit [15:0] be16(input byte unsigned data[], input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit [23:0] be24(input byte unsigned data[], input int at);
    return {data[at], data[at + 1], data[at + 2]};
  endfunction

  function automatic bit [31:0] be32(input byte unsigned data[], input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic bit [63:0] rotl64(input bit [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // ==========================================================================
  // Hash, set and queue
  // ==========================================================================

  function automatic bit [63:0] fold_key(input bit [127:0] src, input bit [127:0] dst,
                                         input bit [7:0] ipver, input bit [7:0] proto,
                                         input bit [15:0] sport, input bit [15:0] dport);
    bit [63:0] k4;
    k4 = {16'h0, ipver, proto, sport, dport};
    return src[127:64] ^ rotl64(src[63:0], 13) ^ rotl64(dst[127:64], 26) ^
           rotl64(dst[63:0], 39) ^ rotl64(k4, 52);
  endfunction

  function automatic bit [7:0] set_index(input bit [63:0] fold, input bit [11:0] tenant);
    bit [7:0] value;
    value = tenant[7:0];
    for (int i = 0; i < 8; i++) begin
      value ^= fold[8 * i +: 8];
    end
    return value;
  endfunction

  function automatic bit [7:0] queue_pick(input bit [63:0] fold, input bit [7:0] base,
                                          input bit [2:0] log2);
    bit [7:0] qsel;
    bit [7:0] mask;
    qsel = fold[39:32] ^ fold[47:40];
    mask = 8'((9'd1 << log2) - 9'd1);
    return base + (qsel & mask);
  endfunction

  function automatic bit [7:0] tenant_index(input bit [23:0] vni);
    return vni[7:0] ^ vni[15:8] ^ vni[23:16];
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  class rxd_frame;
    byte unsigned data[];
    bit           mac_err = 0;
    string        label;

    function int length();
      return data.size();
    endfunction

    function int beats();
      return (data.size() + 63) / 64;
    endfunction

    // Writes the FCS into the last four bytes, least significant byte first
    function void seal();
      bit [31:0] crc;
      int n;
      n = data.size();
      crc = crc32_bytes(data, n - 4);
      data[n - 4] = crc[7:0];
      data[n - 3] = crc[15:8];
      data[n - 2] = crc[23:16];
      data[n - 1] = crc[31:24];
    endfunction

    function bit fcs_ok();
      bit [31:0] crc;
      int n;
      n = data.size();
      if (n < 5) return 0;
      crc = crc32_bytes(data, n - 4);
      return data[n - 4] == crc[7:0] && data[n - 3] == crc[15:8] &&
             data[n - 2] == crc[23:16] && data[n - 1] == crc[31:24];
    endfunction
  endclass

  // ==========================================================================
  // Parser
  // ==========================================================================

  typedef struct {
    int         cls;          // 0, 1 or exception class 8 to 11 from the frame alone
    bit         request;      // sends a VNI request and takes a seq
    bit         lookup;       // inner headers supported
    bit         kind;
    bit [23:0]  vni;
    bit [13:0]  bytes;
    int         implied;      // frame length that the outer IP length implies
    bit [63:0]  fold;
    int         inner;        // inner L2 offset
    bit         fcs_bad;
    bit         ip_bad;
    bit         l4_bad;
    bit         len_bad;
    bit         l4_unsure;    // L4 checksum over a segment cut by the frame end
  } parse_t;

  class rxd_parser;
    bit [15:0] vxlan_port  = 16'd4789;
    bit [15:0] geneve_port = 16'd6081;

    function parse_t parse(rxd_frame frame);
      parse_t r;
      int n;
      int l3;
      int l4;
      int tags;
      bit [15:0] etype;
      bit [15:0] dport;
      int h;
      int il3;
      int il4;
      int iend;
      bit [7:0] proto;
      bit [7:0] ipver;
      bit [127:0] src;
      bit [127:0] dst;
      bit [15:0] sport_i;
      bit [15:0] dport_i;
      int need;

      r = '{default: 0};
      r.cls = 8;
      n = frame.length();
      r.fcs_bad = !frame.fcs_ok() || frame.mac_err;

      // Outer Ethernet and tags
      if (n < 64) begin
        r.cls = 9;
        return r;
      end
      tags = 0;
      l3 = 14;
      etype = be16(frame.data, 12);
      while (etype == 16'h8100 || etype == 16'h88A8) begin
        tags++;
        if (tags == 3) return r;
        l3 += 4;
        if (l3 > n) begin
          r.cls = 9;
          return r;
        end
        etype = be16(frame.data, l3 - 2);
      end

      // Outer IP and UDP
      if (etype == 16'h0800) begin
        if (l3 + 20 > n) begin
          r.cls = 9;
          return r;
        end
        if (frame.data[l3][3:0] != 4'd5) begin
          r.cls = 9;
          return r;
        end
        if (frame.data[l3 + 9] != 8'd17) return r;
        if (frame.data[l3 + 6][5] || {frame.data[l3 + 6][4:0], frame.data[l3 + 7]} != 13'd0) begin
          r.cls = 10;
          return r;
        end
        r.implied = l3 + be16(frame.data, l3 + 2) + 4;
        r.bytes = 14'(r.implied);
        l4 = l3 + 20;
      end else if (etype == 16'h86DD) begin
        if (l3 + 40 > n) begin
          r.cls = 9;
          return r;
        end
        if (frame.data[l3 + 6] != 8'd17) return r;
        r.implied = l3 + 40 + be16(frame.data, l3 + 4) + 4;
        r.bytes = 14'(r.implied);
        l4 = l3 + 40;
      end else begin
        return r;
      end
      if (l4 + 8 > n) begin
        r.cls = 9;
        return r;
      end
      dport = be16(frame.data, l4 + 2);
      if (dport == vxlan_port) begin
        r.kind = 0;
      end else if (dport == geneve_port) begin
        r.kind = 1;
      end else begin
        return r;
      end

      // Tunnel header
      if (l4 + 16 > n) begin
        r.cls = 9;
        return r;
      end
      if (r.kind == 0) begin
        if (!frame.data[l4 + 8][3]) begin
          r.cls = 9;
          return r;
        end
        h = l4 + 16;
      end else begin
        // Version, protocol, O and C bits
        if (frame.data[l4 + 8][7:6] != 2'd0 || be16(frame.data, l4 + 10) != 16'h6558 ||
            frame.data[l4 + 9][7:6] != 2'd0) begin
          r.cls = 9;
          return r;
        end
        h = l4 + 16 + 4 * int'(frame.data[l4 + 8][5:0]);
      end
      r.vni = be24(frame.data, l4 + 12);
      r.inner = h;
      r.request = (n > 64);
      if (r.kind == 1 && frame.data[l4 + 8][5:0] > 6'd8) begin
        r.cls = 11;
        return r;
      end

      // Inner Ethernet
      if (h + 14 > n) begin
        r.cls = 9;
        return r;
      end
      il3 = h + 14;
      etype = be16(frame.data, h + 12);
      if (etype == 16'h8100 || etype == 16'h88A8) begin
        if (h + 18 > n) begin
          r.cls = 9;
          return r;
        end
        etype = be16(frame.data, h + 16);
        il3 = h + 18;
      end
      if (etype == 16'h0800) begin
        if (il3 + 1 > n) begin
          r.cls = 9;
          return r;
        end
        if (frame.data[il3][3:0] != 4'd5) begin
          r.cls = 11;
          return r;
        end
        if (il3 + 20 > n) begin
          r.cls = 9;
          return r;
        end
        if (frame.data[il3 + 6][5] || {frame.data[il3 + 6][4:0], frame.data[il3 + 7]} != 13'd0) begin
          r.cls = 10;
          return r;
        end
        ipver = 8'd4;
        proto = frame.data[il3 + 9];
        src = {96'h0, be32(frame.data, il3 + 12)};
        dst = {96'h0, be32(frame.data, il3 + 16)};
        il4 = il3 + 20;
        iend = il3 + be16(frame.data, il3 + 2);
        need = il3 + 20;
      end else if (etype == 16'h86DD) begin
        if (il3 + 40 > n) begin
          r.cls = 9;
          return r;
        end
        ipver = 8'd6;
        proto = frame.data[il3 + 6];
        for (int i = 0; i < 16; i++) begin
          src[127 - 8 * i -: 8] = frame.data[il3 + 8 + i];
          dst[127 - 8 * i -: 8] = frame.data[il3 + 24 + i];
        end
        il4 = il3 + 40;
        iend = il3 + 40 + be16(frame.data, il3 + 4);
        need = il3 + 40;
      end else begin
        r.cls = 11;
        return r;
      end
      sport_i = 0;
      dport_i = 0;
      if (proto == 8'd6 || proto == 8'd17) begin
        need = il4 + 4;
        if (need > n) begin
          r.cls = 9;
          return r;
        end
        sport_i = be16(frame.data, il4);
        dport_i = be16(frame.data, il4 + 2);
      end
      r.fold = fold_key(src, dst, ipver, proto, sport_i, dport_i);
      r.cls = r.kind;
      r.lookup = 1;

      // Checks that only classes 0 and 1 answer for
      r.len_bad = (n != r.implied) || (iend > n - 4);
      if (ipver == 4) begin
        r.ip_bad = sum16(frame.data, il3, 20, 0) != 16'hFFFF;
      end
      if (proto == 8'd6 || proto == 8'd17) begin
        int seg_end;
        int seg_len;
        bit [31:0] pseudo;
        bit [15:0] total;
        seg_end = (iend > n - 4) ? n - 4 : iend;
        r.l4_unsure = (iend > n - 4);
        seg_len = seg_end - il4;
        if (seg_len < 0) seg_len = 0;
        pseudo = {24'h0, proto} + (iend - il4);
        if (ipver == 4) begin
          pseudo += sum16(frame.data, il3 + 12, 8, 0);
        end else begin
          pseudo += sum16(frame.data, il3 + 8, 32, 0);
        end
        total = sum16(frame.data, il4, seg_len, pseudo);
        if (proto == 8'd17 && il4 + 8 <= n && be16(frame.data, il4 + 6) == 16'h0) begin
          r.l4_bad = 0;
        end else begin
          r.l4_bad = (total != 16'hFFFF);
        end
      end
      return r;
    endfunction
  endclass

  // ==========================================================================
  // Lookup records and tables
  // ==========================================================================

  typedef struct {
    bit        valid;
    bit        confirmed;
    bit        ended;        // latest user committed
    bit        all_bad;      // ended with no good user
    bit [7:0]  set;
    int        way;
    bit [11:0] tenant;
    bit [63:0] fold;
    bit [15:0] action;
    int        latest;       // record id of the latest user
    bit [127:0] old_line;
    bit [63:0] saved;
    int        learn_id;
    int        write_min;    // earliest and latest edge of the insert write
    int        write_max;
    int        alloc_edge;
    int        end_edge;
    int        order;
  } pit_t;

  typedef struct {
    int        id;           // record id of the owner
    int        state;        // 0 reserved, 1 released, 2 discarded
    int        way;
    bit [7:0]  set;
    bit [11:0] tenant;
    bit [63:0] fold;
  } learn_t;

  // A counter update in flight until commit; a bad one then stays queued as
  // a DEC until at most the edge given by queued_until
  typedef struct {
    int        id;
    bit [7:0]  set;
    int        way;
    int        queued_until;
  } flight_t;

  // Result of a lookup as seen at the east port
  typedef struct {
    int        cls;
    bit [11:0] flow;
    bit [11:0] tenant;
    bit [7:0]  queue;
    bit [1:0]  color;
    // internal
    int        kind;         // 0 none, 1 pending hit, 2 line hit, 3 insert, 4 drop, 5 unknown, 6 no lookup,
                             // 7 not ready, 8 no counter update (slot B full), 9 drop of a displaced flow
    int        way;
    bit [7:0]  set;
    int        pit;
    bit [15:0] action;
    bit [63:0] meter_word;   // meter word after the frame's update
    bit        meter_taken;
    bit        rr_used;
    int        rr_base;      // round-robin pointer of the world tried
    bit        was_miss;     // a stopped frame that would have missed
    bit        rr_unique;    // only one pointer value gives this outcome
    int        now;
  } outcome_t;

  class rxd_record;
    int        id = 0;
    parse_t    p;
    int        sop_edge = 0;
    int        phase = 0;        // 1 when clk_div2 edges fall on odd Ek
    int        hit_edge = 0;
    int        meter_edge = 0;
    int        fcread_edge = 0;
    int        commit_edge = 0;
    bit        bad = 0;
    bit        force13 = 0;
    bit        maybe13 = 0;
    bit        meter_reverted = 0;      // token return done in the full state
    outcome_t  out;
    bit        ctr_made = 0;
    bit        pit_user = 0;
    int        pit_index = 0;
  endclass

  // --------------------------------------------------------------------------
  // Table state, full or restricted to one set and one meter
  // --------------------------------------------------------------------------

  bit trace_on = 0;

  class rxd_tables;
    bit       full_state = 0;
    int       ways = 0;
    pit_t     pit[PIT_SLOTS];
    flight_t  flight[$];
    learn_t   learn[$];
    int       rr = 0;
    bit [63:0] tenant_mem[2][256];

    virtual function bit [127:0] read_line(bit [7:0] set, int way);
      return 0;
    endfunction
    virtual function void write_line(bit [7:0] set, int way, bit [127:0] value);
    endfunction
    virtual function bit [63:0] read_meter(int meter);
      return 0;
    endfunction
    virtual function void write_meter(int meter, bit [63:0] value);
    endfunction
    virtual function void counter_add(bit [7:0] set, int way, bit [13:0] bytes, bit neg);
    endfunction
    virtual function bit [63:0] counter_read(bit [7:0] set, int way);
      return 0;
    endfunction
    virtual function void counter_write(bit [7:0] set, int way, bit [63:0] value);
    endfunction
    virtual function void stat_add(int which);
    endfunction

    function int learn_count();
      return learn.size();
    endfunction

    function void learn_skip();
      while (learn.size() > 0 && learn[0].state == 2) void'(learn.pop_front());
    endfunction

    function int learn_find(int id);
      foreach (learn[i]) if (learn[i].id == id) return i;
      return -1;
    endfunction

    function int pit_active_count(int at_edge, bit late);
      int count;
      count = 0;
      foreach (pit[i]) if (pit_active(i, at_edge, late)) count++;
      return count;
    endfunction

    // An ended entry stays until its line write is made, or its revert write
    function bit pit_active(int i, int at_edge, bit late);
      if (!pit[i].valid) return 0;
      if (!pit[i].ended) return 1;
      if (pit[i].all_bad) return late ? (at_edge < pit[i].end_edge + QUEUED_BOUND) : 0;
      return at_edge < (late ? pit[i].write_max : pit[i].write_min);
    endfunction

    // Token return of a bad frame, made once
    function void meter_revert(rxd_record rec);
      if (rec.bad && rec.out.meter_taken && !rec.meter_reverted) begin
        bit [63:0] word;
        bit [31:0] tokens;
        bit [31:0] cap;
        word = read_meter(rec.out.action[7:0]);
        cap = {20'h0, word[51:40]} * 64;
        tokens = {8'h0, word[23:0]} + {18'h0, rec.p.bytes};
        if (tokens > cap) tokens = cap;
        word[23:0] = tokens[23:0];
        write_meter(rec.out.action[7:0], word);
        if (full_state) rec.meter_reverted = 1;
      end
    endfunction

    // Commit of one record, in seq order
    function void commit(rxd_record rec);
      int e;
      if (trace_on && full_state) $display("DBG commit rec %0d bad %0d pit_user %0d index %0d latest %0d", rec.id, rec.bad, rec.pit_user,
                                     rec.pit_index, rec.pit_user ? pit[rec.pit_index].latest : -1);
      if (rec.bad && rec.ctr_made) begin
        counter_add(rec.out.set, rec.out.way, rec.p.bytes, 1);
      end
      meter_revert(rec);
      if (rec.bad && (rec.ctr_made || rec.out.meter_taken)) stat_add(ST_REVERTS);
      if (rec.pit_user) begin
        e = rec.pit_index;
        if (pit[e].valid) begin
          if (!rec.bad && !pit[e].confirmed) begin
            int l;
            pit[e].confirmed = 1;
            l = learn_find(pit[e].learn_id);
            if (l >= 0) learn[l].state = 1;
          end
          if (pit[e].latest == rec.id) begin
            pit[e].ended = 1;
            pit[e].end_edge = rec.commit_edge;
            if (!pit[e].confirmed) begin
              int l;
              pit[e].all_bad = 1;
              write_line(pit[e].set, pit[e].way, pit[e].old_line);
              counter_write(pit[e].set, pit[e].way, pit[e].saved);
              l = learn_find(pit[e].learn_id);
              if (l >= 0) learn[l].state = 2;
              learn_skip();
            end
          end
        end
      end
      foreach (flight[i]) begin
        if (flight[i].id == rec.id && flight[i].queued_until == 0) begin
          if (rec.bad) flight[i].queued_until = rec.commit_edge + QUEUED_BOUND;
          else flight.delete(i);
          break;
        end
      end
    endfunction

    // Hit stage decision, without side effects
    function outcome_t decide(rxd_record rec, int now, bit late);
      outcome_t o;
      bit [63:0] tword;
      bit        match;
      bit [11:0] tenant;
      bit [15:0] daction;
      bit [7:0]  qbase;
      bit [2:0]  qlog;
      bit [7:0]  set;
      int        found;

      o = '{default: 0};
      o.pit = -1;
      o.way = 7;
      o.set = 8'hFF;
      o.flow = 12'h7FF;
      o.now = now;
      if (rec.force13) begin
        o.cls = 13;
        o.kind = 7;
        return o;
      end
      if (!rec.p.lookup) begin
        o.cls = rec.p.cls;
        o.kind = 6;
        return o;
      end

      // Tenant table, way 0 first
      match = 0;
      for (int w = 0; w < 2 && !match; w++) begin
        tword = tenant_mem[w][tenant_index(rec.p.vni)];
        if (tword[63] && tword[62:39] == rec.p.vni) begin
          match = 1;
          tenant = tword[38:27];
          daction = tword[26:11];
          qbase = tword[10:3];
          qlog = tword[2:0];
        end
      end
      if (!match) begin
        o.cls = 12;
        o.kind = 5;
        return o;
      end
      o.cls = rec.p.kind;
      o.tenant = tenant;
      o.queue = queue_pick(rec.p.fold, qbase, qlog);
      set = set_index(rec.p.fold, tenant);
      o.set = set;

      // Pending hit
      found = -1;
      foreach (pit[i]) begin
        if (found < 0 && pit_active(i, rec.hit_edge, late) && !pit[i].all_bad && pit[i].set == set &&
            pit[i].tenant == tenant && pit[i].fold == rec.p.fold) begin
          found = i;
        end
      end
      if (found >= 0) begin
        o.kind = 1;
        o.way = pit[found].way;
        o.pit = found;
        o.action = pit[found].action;
      end

      // Line hit
      if (found < 0) begin
        for (int w = 0; w < ways; w++) begin
          bit [127:0] line;
          line = read_line(set, w);
          if (found < 0 && line[127] && line[91:80] == tenant && line[79:16] == rec.p.fold &&
              !held(set, w, rec.hit_edge, late)) begin
            found = w;
          end
        end
        if (found >= 0) begin
          o.kind = 2;
          o.way = found;
          o.action = read_line(set, found)[15:0];
        end
      end

      // Miss
      if (found < 0) begin
        int victim;
        int free_pit;
        victim = -1;
        for (int w = 0; w < ways; w++) begin
          if (victim < 0 && !read_line(set, w)[127] && !held(set, w, rec.hit_edge, late) &&
              !busy(set, w, rec.hit_edge, late)) begin
            victim = w;
          end
        end
        if (victim < 0) begin
          for (int k = 0; k < ways; k++) begin
            int w;
            w = (rr + k) % ways;
            if (victim < 0 && !held(set, w, rec.hit_edge, late) && !busy(set, w, rec.hit_edge, late)) begin
              victim = w;
              o.rr_used = 1;
            end
          end
        end
        // Capacity is counted in the world tried; storage takes a slot that is
        // free in every world
        free_pit = -1;
        if (pit_active_count(rec.hit_edge, late) < PIT_ENTRIES) begin
          foreach (pit[i]) if (free_pit < 0 && !pit_active(i, rec.hit_edge, 1) && !pit[i].valid) free_pit = i;
          foreach (pit[i]) if (free_pit < 0 && !pit_active(i, rec.hit_edge, 1)) free_pit = i;
        end
        o.action = daction;
        if (displaced(set, tenant, rec.p.fold, rec.hit_edge, late)) begin
          o.kind = 9;
          o.way = victim;
        end else if (victim >= 0 && free_pit >= 0 && learn_count() < LEARN_DEPTH) begin
          o.kind = 3;
          o.way = victim;
          o.pit = free_pit;
        end else begin
          o.kind = 4;
          o.way = victim;
        end
      end
      o.rr_base = rr;
      if (o.kind == 4 || o.kind == 9) begin
        o.flow = 12'h7FF;
      end else begin
        o.flow = {(o.kind == 1 || o.kind == 2), 3'(o.way), set};
      end

      // Meter
      if (o.action[15]) begin
        bit [63:0] word;
        bit [15:0] elapsed;
        bit [63:0] fill;
        bit [63:0] cap;
        word = read_meter(o.action[7:0]);
        elapsed = 16'(now) - word[39:24];
        cap = {52'h0, word[51:40]} * 64;
        fill = {40'h0, word[23:0]} + {48'h0, elapsed} * {52'h0, word[63:52]};
        if (fill > cap) fill = cap;
        if (fill >= {50'h0, rec.p.bytes}) begin
          word[23:0] = 24'(fill - {50'h0, rec.p.bytes});
          o.color = 2'd1;
          o.meter_taken = 1;
        end else begin
          word[23:0] = 24'(fill);
          o.color = 2'd2;
        end
        word[39:24] = 16'(now);
        o.meter_word = word;
      end
      return o;
    endfunction

    // The flow was displaced by an insert that may still be reverted
    function bit displaced(bit [7:0] set, bit [11:0] tenant, bit [63:0] fold, int at_edge, bit late);
      foreach (pit[i]) begin
        if (pit_active(i, at_edge, late) && pit[i].set == set && pit[i].old_line[127] &&
            pit[i].old_line[91:80] == tenant && pit[i].old_line[79:16] == fold) return 1;
      end
      return 0;
    endfunction

    function bit held(bit [7:0] set, int way, int at_edge, bit late);
      foreach (pit[i]) begin
        if (pit_active(i, at_edge, late) && pit[i].set == set && pit[i].way == way) return 1;
      end
      return 0;
    endfunction

    // A queued DEC keeps its way from being a victim in the late world only
    function bit busy(bit [7:0] set, int way, int at_edge, bit late);
      foreach (flight[i]) begin
        if (flight[i].set == set && flight[i].way == way &&
            (flight[i].queued_until == 0 || (late && at_edge < flight[i].queued_until))) return 1;
      end
      return 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Full state
  // --------------------------------------------------------------------------

  class rxd_state extends rxd_tables;
    bit [127:0] flow_mem[5][256];
    bit [63:0]  ctr_mem[5][256];
    bit [63:0]  meter_mem[256];
    int         stats[ST_COUNT];

    function new(int ways_in);
      ways = ways_in;
      full_state = 1;
      foreach (flow_mem[w, s]) flow_mem[w][s] = 0;
      foreach (ctr_mem[w, s]) ctr_mem[w][s] = 0;
      foreach (meter_mem[m]) meter_mem[m] = 0;
      foreach (tenant_mem[w, s]) tenant_mem[w][s] = 0;
      foreach (stats[i]) stats[i] = 0;
      foreach (pit[i]) pit[i] = '{default: 0};
      rr = 0;
    endfunction

    virtual function bit [127:0] read_line(bit [7:0] set, int way);
      return flow_mem[way][set];
    endfunction
    virtual function void write_line(bit [7:0] set, int way, bit [127:0] value);
      flow_mem[way][set] = value;
    endfunction
    virtual function bit [63:0] read_meter(int meter);
      return meter_mem[meter];
    endfunction
    virtual function void write_meter(int meter, bit [63:0] value);
      meter_mem[meter] = value;
    endfunction
    virtual function void counter_add(bit [7:0] set, int way, bit [13:0] bytes, bit neg);
      bit [23:0] packets;
      bit [39:0] count;
      packets = ctr_mem[way][set][63:40];
      count = ctr_mem[way][set][39:0];
      if (neg) begin
        packets = packets - 24'd1;
        count = count - {26'h0, bytes};
      end else begin
        packets = packets + 24'd1;
        count = count + {26'h0, bytes};
      end
      ctr_mem[way][set] = {packets, count};
    endfunction
    virtual function bit [63:0] counter_read(bit [7:0] set, int way);
      return ctr_mem[way][set];
    endfunction
    virtual function void counter_write(bit [7:0] set, int way, bit [63:0] value);
      ctr_mem[way][set] = value;
    endfunction
    virtual function void stat_add(int which);
      stats[which]++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // View of one set and one meter, for trying commit orders
  // --------------------------------------------------------------------------

  class rxd_view extends rxd_tables;
    bit [7:0]   vset;
    int         vmeter = 0;
    bit [127:0] lines[5];
    bit [63:0]  mword;

    function new(rxd_state full, bit [7:0] set, int meter);
      ways = full.ways;
      pit = full.pit;
      flight = full.flight;
      learn = full.learn;
      rr = full.rr;
      tenant_mem = full.tenant_mem;
      vset = set;
      vmeter = meter;
      for (int w = 0; w < 5; w++) lines[w] = full.flow_mem[w][set];
      mword = full.meter_mem[meter];
    endfunction

    virtual function bit [127:0] read_line(bit [7:0] set, int way);
      return (set == vset) ? lines[way] : 128'h0;
    endfunction
    virtual function void write_line(bit [7:0] set, int way, bit [127:0] value);
      if (set == vset) lines[way] = value;
    endfunction
    virtual function bit [63:0] read_meter(int meter);
      return (meter == vmeter) ? mword : 64'h0;
    endfunction
    virtual function void write_meter(int meter, bit [63:0] value);
      if (meter == vmeter) mword = value;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  // A lookup is decided when the frame's first beat leaves, from the state at
  // its hit stage. Commits, insert writes and the tick value near a hit stage
  // are known at the ports only to within a few cycles, so the model lists the
  // outcome of every plausible order and the bench keeps the one that the port
  // shows. The chosen order is then applied, so later frames see one history.
  class rxd_model;
    rxd_state   st;
    rxd_parser  parser;
    rxd_record  recs[$];          // every request, in seq order
    rxd_record  pending[$];       // hit done, commit not yet applied
    int         next_id = 0;
    int         last_commit_edge = 0;
    bit [7:0]   exc_queue;
    int         tick_lo = 0;          // tick counter start edge, earliest and latest
    int         tick_hi = 0;
    bit         tick_broken = 0;      // observed ticks fit no single start edge
    bit         debug = 0;
    int         div2_ref = 0;
    int         pit_order = 0;
    int         fcread_busy[int]; // clk_div2 edges whose flow-cache slot a lookup takes
    int         meter_edge_last[256];
    bit [63:0]  meter_alt[256];
    bit         meter_alt_valid[256];
    bit         meter_stamped[256];
    bit         rr_unsure = 0;        // drops have left the pointer open
    int         slot_b_lo = 0;        // bounds of the slot-B queue at the last hit stage
    int         slot_b_hi = 0;
    int         misses_loose = 0;     // frames of no counter update that may count as misses

    function new(int ways);
      st = new(ways);
      parser = new();
      foreach (meter_edge_last[m]) begin
        meter_edge_last[m] = 0;
        meter_alt[m] = 0;
        meter_alt_valid[m] = 0;
        meter_stamped[m] = 0;
      end
      next_id = 0;
      last_commit_edge = -1000;
      exc_queue = 0;
      tick_lo = 0;
      tick_hi = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration and resets
    // ------------------------------------------------------------------------

    function void set_tick_window(int lo, int hi);
      tick_lo = lo;
      tick_hi = hi;
    endfunction

    function void core_config_reset();
      parser.vxlan_port = 16'd4789;
      parser.geneve_port = 16'd6081;
      exc_queue = 0;
    endfunction

    // Drops frames in flight and clears what the initialisation pass clears
    function void drop_in_flight();
      foreach (st.pit[i]) st.pit[i] = '{default: 0};
      st.flight.delete();
      for (int i = st.learn.size() - 1; i >= 0; i--) begin
        if (st.learn[i].state != 1) st.learn.delete(i);
      end
      pending.delete();
      recs.delete();
      rr_unsure = 0;
    endfunction

    function void init_pass();
      foreach (st.flow_mem[w, s]) st.flow_mem[w][s] = 0;
      foreach (st.ctr_mem[w, s]) st.ctr_mem[w][s] = 0;
      st.rr = 0;
      rr_unsure = 0;
    endfunction

    function void clear_core_stats();
      for (int i = ST_FRAMES_IN; i <= ST_ERR_LEN; i++) st.stats[i] = 0;
    endfunction

    function void clear_div2_stats();
      for (int i = ST_HITS; i <= ST_UPDATE_DROPS; i++) st.stats[i] = 0;
      misses_loose = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // Registers a frame at its sop edge; returns the record of a request
    function rxd_record add_frame(rxd_frame frame, parse_t p, int sop_edge, int phase);
      rxd_record rec;
      int shift;
      int verdict;
      int ready;
      if (!p.request) return null;
      rec = new();
      rec.id = next_id++;
      rec.p = p;
      rec.sop_edge = sop_edge;
      rec.phase = phase;
      shift = phase ? 0 : 1;
      rec.hit_edge = sop_edge + E_HIT - shift;
      rec.meter_edge = sop_edge + E_METER - shift;
      rec.fcread_edge = sop_edge + E_FCREAD - shift;
      rec.bad = p.fcs_bad | (p.lookup & (p.ip_bad | p.l4_bad | p.len_bad));
      verdict = sop_edge + frame.beats() - 1 + 12;
      // first clk_div2 edge after the verdict register, then the commit pipeline
      ready = verdict + 1 + ((verdict + 1 + (phase ? sop_edge + 1 : sop_edge)) % 2);
      if (ready < rec.meter_edge + 2) ready = rec.meter_edge + 2;
      if (ready < last_commit_edge + 2) ready = last_commit_edge + 2;
      rec.commit_edge = ready;
      last_commit_edge = ready;
      fcread_busy[rec.fcread_edge] = 1;
      div2_ref = rec.fcread_edge;
      recs.push_back(rec);
      return rec;
    endfunction

    // Bounds of each insert write as seen from a hit stage. A write is possibly
    // done after the first free flow-cache slot, and certainly done only after
    // the 64 clk_div2 cycles that bound its wait, since the order in which
    // waiting inserts take free slots is not specified.
    function void refresh_writes(int at_edge);
      foreach (st.pit[i]) begin
        int first_free;
        if (!st.pit[i].valid) continue;
        first_free = st.pit[i].alloc_edge + 4;
        while (first_free < at_edge && (((first_free - div2_ref) & 1) != 0 || fcread_busy.exists(first_free))) begin
          first_free++;
        end
        st.pit[i].write_min = first_free;
        st.pit[i].write_max = st.pit[i].alloc_edge + WRITE_BOUND;
      end
    endfunction

    // Applies the commits that are certainly done before an edge
    function void settle(int at_edge);
      while (pending.size() > 0 && pending[0].commit_edge + COMMIT_LATE < at_edge) begin
        rxd_record r;
        r = pending.pop_front();
        st.commit(r);
      end
      for (int i = st.flight.size() - 1; i >= 0; i--) begin
        if (st.flight[i].queued_until != 0 && st.flight[i].queued_until < at_edge) st.flight.delete(i);
      end
      // Entries that ended and were written are freed
      foreach (st.pit[i]) begin
        if (st.pit[i].valid && st.pit[i].ended && at_edge > st.pit[i].alloc_edge + WRITE_BOUND + 32 &&
            at_edge > st.pit[i].end_edge + 32) begin
          st.pit[i] = '{default: 0};
        end
      end
    endfunction

    // Most likely tick value first, from the middle of the start window
    function void tick_candidates(int meter_edge, output int now_a, output int now_b);
      int early;
      int late;
      int mid;
      late = (meter_edge - tick_hi) >= 0 ? (meter_edge - tick_hi) / TICK_CYCLES : 0;
      early = (meter_edge - tick_lo) >= 0 ? (meter_edge - tick_lo) / TICK_CYCLES : 0;
      mid = (meter_edge - (tick_lo + tick_hi) / 2) >= 0 ? (meter_edge - (tick_lo + tick_hi) / 2) / TICK_CYCLES : 0;
      now_a = mid;
      now_b = (mid == late) ? early : late;
    endfunction

    function void tick_narrow(int meter_edge, int now);
      int lo;
      int hi;
      lo = meter_edge - TICK_CYCLES * now - (TICK_CYCLES - 1);
      hi = meter_edge - TICK_CYCLES * now;
      if (lo > tick_lo) tick_lo = lo;
      if (hi < tick_hi) tick_hi = hi;
      if (tick_lo > tick_hi) begin
        tick_broken = 1;
        tick_hi = tick_lo;
      end
    endfunction

    // Bounds of the slot-B queue when a record reaches its hit stage. DECs
    // join at commit, within the commit window. The low bound takes only the
    // DECs of hits, late, and drains one a clk_div2 cycle; the high bound takes
    // every DEC and RESTORE early, and drains only where no slot-A update is
    // near.
    // Register accesses are not counted, so runs that stress the queue keep
    // the register port quiet.
    function void slot_b_bounds(rxd_record rec, output int lo, output int hi);
      int arrive_lo[int];
      int arrive_hi[int];
      bit slot_a[int];
      int first;
      first = rec.hit_edge - 400;
      for (int i = recs.size() - 1; i >= 0; i--) begin
        rxd_record r;
        r = recs[i];
        if (r.id >= rec.id) continue;
        if (r.sop_edge < first - 100) break;
        if (r.ctr_made) begin
          for (int d = 0; d <= 4; d++) slot_a[r.hit_edge + d] = 1;
          if (r.bad && r.out.kind inside {1, 2}) begin
            arrive_lo[r.commit_edge + COMMIT_LATE] = arrive_lo.exists(r.commit_edge + COMMIT_LATE) ?
                                                     arrive_lo[r.commit_edge + COMMIT_LATE] + 1 : 1;
          end
          if (r.bad) begin
            arrive_hi[r.commit_edge - COMMIT_EARLY] = arrive_hi.exists(r.commit_edge - COMMIT_EARLY) ?
                                                      arrive_hi[r.commit_edge - COMMIT_EARLY] + 1 : 1;
          end
        end
        if (r.bad && r.pit_user) begin
          arrive_hi[r.commit_edge - COMMIT_EARLY] = arrive_hi.exists(r.commit_edge - COMMIT_EARLY) ?
                                                    arrive_hi[r.commit_edge - COMMIT_EARLY] + 1 : 1;
        end
      end
      lo = 0;
      hi = 0;
      for (int t = first; t < rec.hit_edge; t++) begin
        if (arrive_lo.exists(t)) lo += arrive_lo[t];
        if (arrive_hi.exists(t)) hi += arrive_hi[t];
        if (((rec.hit_edge - t) & 1) == 0) begin
          if (lo > 0) lo--;
          if (hi > 0 && !slot_a.exists(t)) hi--;
        end
      end
    endfunction

    // Candidate outcomes of a record, in order of preference. A world is the
    // number of uncertain commits done before the hit stage (kh), the number
    // whose token return is done before the meter update (km, from kh on),
    // whether insert writes are late, and the tick value. done = 64 * kh + km.
    function void candidates(rxd_record rec, output outcome_t list[$], output int done[$],
                             output int nows[$]);
      rxd_record amb[$];
      int nh;
      int kh_nom;
      int km_nom;
      int now_a;
      int now_b;
      int worlds[$];
      int rr_list[$];
      int rr_keep;
      list.delete();
      done.delete();
      nows.delete();
      settle(rec.hit_edge);
      refresh_writes(rec.hit_edge);
      foreach (pending[i]) begin
        if (pending[i].commit_edge - COMMIT_EARLY < rec.meter_edge) amb.push_back(pending[i]);
      end
      nh = 0;
      kh_nom = 0;
      km_nom = 0;
      foreach (amb[i]) begin
        if (amb[i].commit_edge - COMMIT_EARLY < rec.hit_edge) nh = i + 1;
        if (amb[i].commit_edge < rec.hit_edge) kh_nom = i + 1;
        if (amb[i].commit_edge < rec.meter_edge) km_nom = i + 1;
      end
      worlds.push_back(64 * kh_nom + km_nom);
      for (int kh = 0; kh <= nh; kh++) begin
        for (int km = kh; km <= amb.size(); km++) begin
          bit meter_matters;
          meter_matters = 0;
          for (int i = kh; i < km; i++) if (amb[i].bad && amb[i].out.meter_taken) meter_matters = 1;
          if (km > kh && !meter_matters) continue;
          if (64 * kh + km != worlds[0]) worlds.push_back(64 * kh + km);
        end
      end
      tick_candidates(rec.meter_edge, now_a, now_b);
      rr_keep = st.rr;
      rr_list.push_back(st.rr);
      if (rr_unsure) for (int k = 1; k < st.ways; k++) rr_list.push_back((st.rr + k) % st.ways);
      foreach (rr_list[ri]) begin
        st.rr = rr_list[ri];
        foreach (worlds[wi]) begin
          for (int late = 0; late < 2; late++) begin
            for (int t = 0; t < 2; t++) begin
              outcome_t o;
              int now;
              bit seen;
              now = t ? now_b : now_a;
              if (t == 1 && now_b == now_a) continue;
              o = decide_view(rec, amb, worlds[wi] / 64, worlds[wi] % 64, late, now);
              seen = 0;
              foreach (list[j]) begin
                if (same_port(list[j], o)) begin
                  seen = 1;
                  if (list[j].rr_base != o.rr_base) list[j].rr_unique = 0;
                end
              end
              if (!seen) begin
                o.rr_unique = 1;
                list.push_back(o);
                done.push_back(worlds[wi]);
                nows.push_back(now);
              end
            end
          end
        end
      end
      st.rr = rr_keep;

      // Slot B at or above its threshold: no counter update and no insert
      slot_b_bounds(rec, slot_b_lo, slot_b_hi);
      if (slot_b_hi >= SLOT_B_STOP) begin
        outcome_t stop[$];
        int stop_done[$];
        int stop_now[$];
        foreach (list[i]) begin
          if (list[i].kind inside {1, 2, 3, 4, 9}) begin
            outcome_t o;
            bit seen;
            o = list[i];
            o.kind = 8;
            o.was_miss = (list[i].kind >= 3);
            o.flow = 12'h7FF;
            o.pit = -1;
            o.rr_used = 0;
            seen = 0;
            foreach (stop[j]) if (same_port(stop[j], o)) seen = 1;
            if (!seen) begin
              stop.push_back(o);
              stop_done.push_back(done[i]);
              stop_now.push_back(nows[i]);
            end
          end
        end
        if (slot_b_lo >= SLOT_B_STOP) begin
          for (int i = list.size() - 1; i >= 0; i--) begin
            if (list[i].kind inside {1, 2, 3, 4, 9}) begin
              list.delete(i);
              done.delete(i);
              nows.delete(i);
            end
          end
          for (int j = stop.size() - 1; j >= 0; j--) begin
            list.push_front(stop[j]);
            done.push_front(stop_done[j]);
            nows.push_front(stop_now[j]);
          end
        end else begin
          foreach (stop[j]) begin
            bit seen;
            seen = 0;
            foreach (list[i]) if (same_port(list[i], stop[j])) seen = 1;
            if (!seen) begin
              list.push_back(stop[j]);
              done.push_back(stop_done[j]);
              nows.push_back(stop_now[j]);
            end
          end
        end
      end

      if (debug) begin
        $display("DBG rec %0d hit E%0d meter E%0d commit E%0d amb %0d learn %0d slot B %0d..%0d rr %0d%s",
                 rec.id, rec.hit_edge, rec.meter_edge, rec.commit_edge, amb.size(), st.learn.size(),
                 slot_b_lo, slot_b_hi, st.rr, rr_unsure ? " open" : "");
        foreach (st.pit[i]) begin
          if (st.pit[i].valid) $display("DBG   pit %0d set %h way %0d ended %0d bad %0d write E%0d..E%0d latest %0d",
                                        i, st.pit[i].set, st.pit[i].way, st.pit[i].ended, st.pit[i].all_bad,
                                        st.pit[i].write_min, st.pit[i].write_max, st.pit[i].latest);
        end
        foreach (list[i]) $display("DBG   cand %0d kind %0d flow %h done %0d now %0d pit %0d", i, list[i].kind,
                                   list[i].flow, done[i], nows[i], list[i].pit);
      end
      if (rec.maybe13) begin
        outcome_t o;
        o = '{default: 0};
        o.cls = 13;
        o.kind = 7;
        o.flow = 12'h7FF;
        o.way = 7;
        o.set = 8'hFF;
        o.pit = -1;
        list.push_back(o);
        done.push_back(worlds[0]);
        nows.push_back(now_a);
      end
    endfunction

    function outcome_t decide_view(rxd_record rec, rxd_record amb[$], int kh, int km, bit late, int now);
      rxd_view v;
      outcome_t o;
      bit [7:0] set;
      int meter;
      // Set and meter first from the full state, then again in the view
      o = st.decide(rec, now, late);
      set = o.set;
      meter = o.action[7:0];
      for (int pass = 0; pass < 2; pass++) begin
        v = new(st, set, meter);
        for (int i = 0; i < kh; i++) v.commit(amb[i]);
        for (int i = kh; i < km; i++) v.meter_revert(amb[i]);
        o = v.decide(rec, now, late);
        if (o.action[7:0] == meter[7:0]) break;
        meter = o.action[7:0];
      end
      return o;
    endfunction

    static function bit same_port(outcome_t a, outcome_t b);
      return a.cls == b.cls && a.flow == b.flow && a.tenant == b.tenant &&
             a.queue == b.queue && a.color == b.color;
    endfunction

    // Takes the outcome chosen by the port and applies its hit stage
    function void apply(rxd_record rec, outcome_t o, int done, int now, bit forced);
      int kh;
      int km;
      kh = done / 64;
      km = done % 64;
      for (int i = 0; i < kh && pending.size() > 0; i++) begin
        rxd_record r;
        r = pending.pop_front();
        st.commit(r);
      end
      for (int i = 0; i < km - kh && i < pending.size(); i++) st.meter_revert(pending[i]);
      if (o.action[15] && forced) tick_narrow(rec.meter_edge, now);
      if (rr_unsure && o.kind inside {1, 2, 3, 4, 8, 9}) begin
        st.rr = o.rr_base;
        if (o.rr_used && o.rr_unique) rr_unsure = 0;
      end
      rec.out = o;
      case (o.kind)
        1: begin
          st.counter_add(o.set, o.way, rec.p.bytes, 0);
          st.pit[o.pit].latest = rec.id;
          rec.ctr_made = 1;
          rec.pit_user = 1;
          rec.pit_index = o.pit;
          st.stat_add(ST_HITS);
        end
        2: begin
          st.counter_add(o.set, o.way, rec.p.bytes, 0);
          rec.ctr_made = 1;
          st.stat_add(ST_HITS);
        end
        3: begin
          pit_t e;
          learn_t l;
          e = '{default: 0};
          e.valid = 1;
          e.set = o.set;
          e.way = o.way;
          e.tenant = o.tenant;
          e.fold = rec.p.fold;
          e.action = o.action;
          e.latest = rec.id;
          e.old_line = st.flow_mem[o.way][o.set];
          e.saved = st.ctr_mem[o.way][o.set];
          e.learn_id = rec.id;
          e.alloc_edge = rec.hit_edge;
          e.order = pit_order++;
          e.write_min = rec.hit_edge + 4;
          e.write_max = rec.hit_edge + WRITE_BOUND;
          st.pit[o.pit] = e;
          st.flow_mem[o.way][o.set] = {1'b1, 35'h0, o.tenant, rec.p.fold, o.action};
          st.ctr_mem[o.way][o.set] = {24'd1, 26'h0, rec.p.bytes};
          l.id = rec.id;
          l.state = 0;
          l.way = o.way;
          l.set = o.set;
          l.tenant = o.tenant;
          l.fold = rec.p.fold;
          st.learn.push_back(l);
          if (o.rr_used) st.rr = (o.way + 1) % st.ways;
          rec.ctr_made = 1;
          rec.pit_user = 1;
          rec.pit_index = o.pit;
          st.stat_add(ST_MISSES);
          st.stat_add(ST_INSERTS);
        end
        4: begin
          if (o.rr_used) st.rr = (o.way + 1) % st.ways;
          st.stat_add(ST_MISSES);
          st.stat_add(ST_DROPS);
        end
        5: st.stat_add(ST_UNKNOWN_VNI);
        8: begin
          st.stat_add(ST_UPDATE_DROPS);
          if (o.was_miss) misses_loose++;
        end
        // Whether a displaced flow's drop moves the pointer is left open
        9: begin
          if (o.rr_used) begin
            rr_unsure = 1;
            st.rr = (o.way + 1) % st.ways;
          end
          st.stat_add(ST_MISSES);
          st.stat_add(ST_DROPS);
        end
        default: ;
      endcase
      if (o.kind inside {1, 2, 3, 4, 8, 9} && o.action[15]) begin
        int now_a;
        int now_b;
        outcome_t alt;
        tick_candidates(rec.meter_edge, now_a, now_b);
        alt = st.decide(rec, (now == now_a) ? now_b : now_a, 0);
        meter_alt[o.action[7:0]] = alt.meter_word;
        meter_alt_valid[o.action[7:0]] = (now_a != now_b);
        meter_edge_last[o.action[7:0]] = rec.meter_edge;
        meter_stamped[o.action[7:0]] = 1;
        st.meter_mem[o.action[7:0]] = o.meter_word;
      end
      if (rec.ctr_made) begin
        flight_t f;
        f.id = rec.id;
        f.set = o.set;
        f.way = o.way;
        st.flight.push_back(f);
      end
      pending.push_back(rec);
    endfunction

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    // Pops the head released record; returns 0 when none is waiting
    function bit learn_pop(output learn_t l);
      st.learn_skip();
      if (st.learn.size() > 0 && st.learn[0].state == 1) begin
        l = st.learn.pop_front();
        st.learn_skip();
        return 1;
      end
      l = '{default: 0};
      return 0;
    endfunction

    function void tenant_write(int way, int index, bit [63:0] word);
      st.tenant_mem[way][index] = word;
    endfunction
  endclass

endpackage
