// ----------------------------------------------------------------------------
// brecon_rxd_tests.svh   Scenarios of the Brecon-RXD testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  task automatic sw_counter(int way, bit [7:0] set, bit [63:0] value);
    tbl_write(1, way, set, {64'h0, value});
    model.st.ctr_mem[way][set] = value;
  endtask

  task automatic sw_line(int way, bit [7:0] set, bit [127:0] value);
    tbl_write(0, way, set, value);
    model.st.flow_mem[way][set] = value;
  endtask

  task automatic sw_meter(int meter, bit [11:0] rate, bit [11:0] burst, bit [15:0] stamp, bit [23:0] tokens);
    bit [63:0] word;
    word = {rate, burst, stamp, tokens};
    tbl_write(3, meter & 1, meter >> 1, {64'h0, word});
    model.st.meter_mem[meter] = word;
    model.meter_alt_valid[meter] = 0;
    model.meter_stamped[meter] = 0;
  endtask

  task automatic check_two(bit [7:0] a, bit [7:0] b, string what);
    bit [7:0] sets[$];
    sets.push_back(a);
    if (b != a) sets.push_back(b);
    check_sets(sets, what);
  endtask

  function automatic int way_of(rxd_flow f);
    for (int w = 0; w < ways; w++) begin
      if (model.st.flow_mem[w][f.set][127] && model.st.flow_mem[w][f.set][79:16] == f.fold) return w;
    end
    return 0;
  endfunction

  task automatic check_irq(bit want, string what);
    cycles(8);
    if (reg_irq !== want) fail($sformatf("reg_irq %b %s, expected %b", reg_irq, what, want));
  endtask

  function automatic rxd_flow pick(rxd_flow list[$]);
    return list[rng.range(0, list.size() - 1)];
  endfunction

  // Mostly short frames, some long and a few jumbo
  function automatic int any_length();
    int r;
    r = rng.range(0, 99);
    if (r < 50) return 0;
    if (r < 80) return rng.range(130, 400);
    if (r < 95) return rng.range(400, 1518);
    return rng.range(1518, 9600);
  endfunction

  function automatic opts_t any_outer(rxd_flow f);
    opts_t o;
    o = no_opts();
    o.vlans = rng.range(0, 2);
    o.outer6 = rng.chance(35);
    if (f.kind) o.options = rng.range(0, 8);
    return o;
  endfunction

  function automatic void mark_in_flight_lost();
    foreach (expq[i]) expq[i].lost_ok = 1;
    if (out_busy) out_cur.lost_ok = 1;
  endfunction

  // Requests in flight may or may not get their result
  function automatic void mark_in_flight_maybe13(int from_edge);
    foreach (expq[i]) if (expq[i].has_rec && expq[i].sop_edge >= from_edge) expq[i].rec.maybe13 = 1;
  endfunction

  // Waits for the driver to go idle, then starts a frame at a chosen clk_div2 phase
  task automatic send_phase(rxd_frame f, int phase, string label);
    int slot;
    while (sendq.size() > 0 || tx_busy) @(negedge clk_core);
    slot = cyc + 2;
    if (((div4_rise - slot) & 1) != phase) slot++;
    send_at(f, slot, 0, 0, 0, label);
  endtask

  function automatic rxd_tenant metered_tenant(bit [23:0] vni, bit [11:0] id, int meter);
    return make_tenant(vni, id, {1'b1, 7'h0, 8'(meter)}, 8'h80 + 8'(meter), 3'd1);
  endfunction

  // Flows that share one set, enough to fill every way
  function automatic void fill_set_flows(rxd_tenant t, int count, ref rxd_flow list[$], output bit [7:0] set);
    rxd_flow f;
    f = make_flow(t, 1);
    set = f.set;
    list.push_back(f);
    for (int i = 1; i < count; i++) list.push_back(make_flow(t, 9, set));
  endfunction

  // Pulses a reset input on the falling edge and returns the edges of the pulse
  task automatic pulse_reset(int which, int length, output int asserted, output int released);
    int rises;
    int first_rise;
    asserted = cyc + 1;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_div2_n = 1'b0;
      default: rst_div4_n = 1'b0;
    endcase
    first_rise = div4_count;
    for (int i = 0; i < length; i++) begin
      @(negedge clk_core);
      if (which == 2 && i == 16) div4_quiet = 1;
    end
    rises = div4_count - first_rise;
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_div2_n = 1'b1;
      default: rst_div4_n = 1'b1;
    endcase
    released = cyc + 1;
    if (which == 2) begin
      fork
        begin
          cycles(8);
          div4_quiet = 0;
        end
      join_none
    end
    if (rises < length / 4 - 1) fail($sformatf("clk_reg stopped during a lone reset (%0d rising edges in %0d cycles)",
                                               rises, length));
  endtask

  // Pulls all three reset inputs low together, as at power-on, and returns
  // the edge of the release
  task automatic pulse_power(int length, output int released);
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge clk_core);
      if (i == 16) div4_quiet = 1;
    end
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    released = cyc + 1;
    fork
      begin
        cycles(8);
        div4_quiet = 0;
      end
    join_none
  endtask

  // Reads from the next clk_reg cycle on, back to back, each of which must be
  // acknowledged within bound cycles of its request. The wait itself is
  // capped well above the initialisation pass, so that a read held by the
  // pass still ends.
  task automatic prompt_reads(bit [15:0] addrs[$], bit [31:0] wants[$], int bound, string what);
    int waited;
    while (reg_lock) @(div4_point);
    reg_lock = 1;
    foreach (addrs[i]) begin
      @(div4_point);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = addrs[i];
      reg_wdata = 32'h0;
      waited = 0;
      do begin
        @(div4_point);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 400);
      if (debug_on) $display("DBG %s: read of %h acknowledged after %0d clk_reg cycles", what, addrs[i], waited);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("%s: read of %h not acknowledged after %0d clk_reg cycles", what, addrs[i], waited));
      end else begin
        if (waited > bound) begin
          fail($sformatf("%s: read of %h acknowledged after %0d clk_reg cycles, expected at most %0d", what,
                         addrs[i], waited, bound));
        end
        if (reg_rdata !== wants[i]) begin
          fail($sformatf("%s: read of %h returned %h, expected %h", what, addrs[i], reg_rdata, wants[i]));
        end
      end
    end
    @(div4_point);
    reg_req = 1'b0;
    reg_addr = 16'h0;
    reg_lock = 0;
  endtask

  // A counter write made while the pass runs must wait for its end, so the
  // pass cannot clear it. The word goes into the model after the pass.
  task automatic counter_write_in_pass(bit [7:0] set, bit [63:0] value, string what);
    bit [31:0]  data;
    bit [127:0] wide;
    reg_read(A_STATUS, data);
    if (!data[3]) fail($sformatf("%s: initialisation pass over before the counter write", what));
    tbl_write(1, 0, set, {64'h0, value});
    reg_expect(A_STATUS, 32'h0, 32'h8, $sformatf("%s: STATUS after the counter write", what));
    after_pass(what, 0);
    model.st.ctr_mem[0][set] = value;
    tbl_read(1, 0, set, wide);
    if (wide[63:0] !== value) fail($sformatf("%s: counter written in the pass reads %h, expected %h", what, wide[63:0],
                                             value));
  endtask

  task automatic print_figures(real mps);
    $display("FIGURE lookup_mps %0d", int'($floor(mps)));
    $display("FIGURE latency_max_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic run_workload();
    rxd_flow   pool[$];
    rxd_flow   fresh[$];
    rxd_tenant t;
    bit [7:0]  sets[$];
    real       mps;
    real       burst_mps;
    load_tenants();
    t = metered_tenant(24'h00_4242, 12'h707, 3);
    load_tenant(t);
    sw_meter(3, 12'd0, 12'd4095, 16'd0, 24'd262080);

    for (int i = 0; i < 44; i++) begin
      rxd_flow f;
      f = make_flow(tenants[i % tenants.size()], 2);
      f.vlan = 0;
      if (i < 36) pool.push_back(f);
      else fresh.push_back(f);
    end
    establish(pool, "workload warm-up");

    // Back-to-back minimum frames, one every two cycles, above the input envelope
    mps = 1.0e9;
    envelope_on = 0;
    for (int b = 0; b < 2; b++) begin
      rate_on = 1;
      rate_count = 0;
      for (int i = 0; i < 300; i++) begin
        rxd_flow f;
        if (i % 75 == 20 && fresh.size() > 0) begin
          f = fresh.pop_front();
          pool.push_back(f);
        end else begin
          f = pick(pool);
        end
        send(flow_frame(f, 0), 0, "workload");
      end
      drain();
      rate_on = 0;
      burst_mps = real'(rate_count - 1) / (real'(rate_last - rate_first) * period_ns) * 1000.0;
      $display("burst %0d: %0d lookups over %0d cycles", b, rate_count, rate_last - rate_first + 2);
      if (rate_count != 300) fail($sformatf("burst %0d: %0d lookups seen, 300 sent", b, rate_count));
      if (burst_mps < mps) mps = burst_mps;
      drain_learn("workload burst", 4);
    end
    envelope_on = 1;

    sets_of_flows(sets);
    check_sets(sets, "workload");
    check_meter(3, "workload");
    check_stats("workload");
    print_figures(mps);
  endtask

  // ==========================================================================
  // Mixed traffic
  // ==========================================================================

  function automatic rxd_frame odd_frame(rxd_flow f, int variant, output string label);
    opts_t o;
    o = no_opts();
    case (variant)
      0: begin
        if (f.kind == 0) o.vxlan_noi = 1;
        else o.geneve_ver = 1;
        label = "tunnel header bad";
      end
      1: begin
        if (f.kind == 1) o.geneve_proto = 1;
        else o.outer_ihl = 1;
        label = "Geneve protocol or outer IHL";
      end
      2: begin
        o.outer_frag = 1;
        label = "outer fragment";
      end
      3: begin
        if (f.ipv6) o.inner_arp = 1;
        else o.inner_frag = 1;
        label = "inner fragment or ARP";
      end
      4: begin
        if (f.ipv6) o.inner_arp = 1;
        else o.inner_ihl = 1;
        label = "inner IHL or ARP";
      end
      5: begin
        o.inner_arp = 1;
        label = "inner ARP";
      end
      6: begin
        if (f.kind == 1) o.options = 10;
        else o.inner_arp = 1;
        label = "Geneve options over 32 bytes";
      end
      7: begin
        int il3;
        int il4;
        il3 = 14 + (f.vlan ? 4 : 0);
        il4 = il3 + (f.ipv6 ? 40 : 20);
        case (rng.range(0, 2))
          0: o.cut_inner = 1;
          1: o.cut_at = il3 + 2;
          default: o.cut_at = (f.proto == 6 || f.proto == 17) ? il4 - 2 : il3 + 2;
        endcase
        label = "cut in the inner headers";
      end
      8: begin
        o.cut = 40;
        label = "runt tunnel";
      end
      9: begin
        o.udp_port = 16'd4790;
        label = "other UDP port";
      end
      default: begin
        o.bad_fcs = 1;
        o.cut_inner = 1;
        label = "cut with bad FCS";
      end
    endcase
    o.vlans = rng.range(0, 2);
    if (variant != 1) o.outer6 = rng.chance(30);
    if (variant == 1 || variant == 2) o.outer6 = 0;
    return build.tunnel(f, o);
  endfunction

  task automatic run_mixed();
    rxd_flow   pool[$];
    rxd_flow   active[$];
    rxd_tenant stranger;
    rxd_flow   lost;
    bit [7:0]  sets[$];
    load_tenants();
    stranger = new();
    stranger.vni = 24'h0F_0F0F;
    stranger.id = 12'h0;
    lost = new();
    lost.tenant = stranger;
    lost.kind = 0;
    lost.proto = 8'd17;
    lost.src = 128'h0A01_0203;
    lost.dst = 128'h0A01_0204;
    lost.sport = 16'd999;
    lost.dport = 16'd53;
    lost.finish();

    for (int seg = 0; seg < 3; seg++) begin
      for (int i = 0; i < 10; i++) active.push_back(make_flow(tenants[rng.range(0, tenants.size() - 1)], 2));
      for (int i = 0; i < 110; i++) begin
        int r;
        rxd_frame fr;
        string label;
        r = rng.range(0, 99);
        if (r < 55) begin
          rxd_flow f;
          f = pick(active);
          fr = build.tunnel(f, any_outer(f));
          if (rng.chance(50)) begin
            opts_t o;
            o = any_outer(f);
            o.length = any_length();
            fr = build.tunnel(f, o);
          end
          label = $sformatf("%s set %h", f.kind ? "Geneve" : "VXLAN", f.set);
        end else if (r < 67) begin
          int kind;
          kind = rng.range(0, 3);
          fr = build.plain(kind, rng.range(64, 1518), 200, no_opts());
          label = $sformatf("plain kind %0d", kind);
        end else if (r < 72) begin
          fr = build.plain(0, 64, 40, no_opts());
          label = "padded TCP ACK";
        end else if (r < 75) begin
          fr = build.plain(1, rng.range(20, 63), 0, no_opts());
          label = "runt";
        end else if (r < 93) begin
          fr = odd_frame(pick(active), rng.range(0, 10), label);
        end else begin
          opts_t o;
          o = any_outer(lost);
          fr = build.tunnel(lost, o);
          label = "unknown VNI";
        end
        send(fr, rng.range(0, 4), label);
      end
      for (int i = 0; i < 3; i++) begin
        rxd_flow f;
        opts_t o;
        f = pick(active);
        o = any_outer(f);
        o.length = (i == 0) ? 9600 : rng.range(6000, 9600);
        send(build.tunnel(f, o), 2, "jumbo tunnel");
      end
      send(build.plain(0, 9600, 9000, no_opts()), 2, "jumbo plain");
      drain();
      drain_learn($sformatf("mixed segment %0d", seg));
      sets_of_flows(sets);
      check_sets(sets, $sformatf("mixed segment %0d", seg));
      check_stats($sformatf("mixed segment %0d", seg));
    end

    // Frames that end next to each inner header boundary
    for (int i = 0; i < 4; i++) begin
      rxd_flow f;
      int il3;
      int il4;
      f = active[i];
      il3 = 14 + (f.vlan ? 4 : 0);
      il4 = il3 + (f.ipv6 ? 40 : 20);
      for (int k = 0; k < 5; k++) begin
        opts_t o;
        o = no_opts();
        o.cut_at = (k == 0) ? il3 - 2 : (k == 1) ? il3 : (k == 2) ? il3 + 1 : (k == 3) ? il4 - 1 : il4;
        send(build.tunnel(f, o), 2, $sformatf("cut %0d bytes into the inner frame", o.cut_at));
      end
    end
    drain();
    check_stats("mixed cut frames");
  endtask

  // ==========================================================================
  // Errors and reverts
  // ==========================================================================

  // Tunnel frame whose outer IP length field is 16384 over the frame, so that
  // only the length's top bits tell it from a good frame
  function automatic rxd_frame long_ip_frame(rxd_flow f, bit outer6, int vlans, int length);
    opts_t     o;
    rxd_frame  fr;
    int        l3;
    int        at;
    bit [15:0] field;
    bit [15:0] sum;
    o = no_opts();
    o.outer6 = outer6;
    o.vlans = vlans;
    o.length = length;
    fr = build.tunnel(f, o);

    l3 = 14 + 4 * vlans;
    at = l3 + (outer6 ? 4 : 2);
    field = be16(fr.data, at) + 16'd16384;
    fr.data[at] = field[15:8];
    fr.data[at + 1] = field[7:0];
    if (!outer6) begin
      fr.data[l3 + 10] = 8'h00;
      fr.data[l3 + 11] = 8'h00;
      sum = ~sum16(fr.data, l3, 20, 0);
      fr.data[l3 + 10] = sum[15:8];
      fr.data[l3 + 11] = sum[7:0];
    end
    fr.seal();
    f.sent++;
    return fr;
  endfunction

  task automatic run_errors();
    rxd_flow   pool[$];
    rxd_flow   metered[$];
    rxd_tenant m;
    bit [7:0]  sets[$];
    bit [31:0] len_before;
    bit [31:0] len_after;
    int        long_sent;
    int        long_lengths[4] = '{130, 700, 1518, 9600};
    load_tenants();
    m = metered_tenant(24'h00_5151, 12'h515, 9);
    load_tenant(m);
    sw_meter(9, 12'd0, 12'd4095, 16'd0, 24'd200000);
    for (int i = 0; i < 14; i++) pool.push_back(make_flow(tenants[i % 6], 2));
    for (int i = 0; i < 4; i++) metered.push_back(make_flow(m, 2));
    establish(pool, "errors warm-up");
    establish(metered, "errors warm-up");

    for (int kind = 0; kind < 8; kind++) begin
      for (int target = 0; target < 3; target++) begin
        rxd_flow f;
        opts_t o;
        rxd_frame fr;
        int tries;
        tries = 0;
        do begin
          if (target == 0) f = pick(pool);
          else if (target == 1) f = make_flow(tenants[rng.range(0, 5)], 2);
          else f = pick(metered);
          tries++;
        end while (tries < 50 && ((kind == 2 && f.ipv6) || (kind == 3 && f.proto != 6) ||
                                  ((kind == 4 || kind == 7) && f.proto != 17)));
        o = no_opts();
        o.length = rng.range(100, 900);
        case (kind)
          0: o.bad_fcs = 1;
          1: o.mac_err = 1;
          2: o.bad_ip = 1;
          3: o.bad_l4 = 1;
          4: o.bad_l4 = 1;
          5: o.bad_len = 1;
          6: o.inner_over = 1;
          default: o.udp_zero = 1;
        endcase
        fr = build.tunnel(f, o);
        send(fr, 6, $sformatf("error kind %0d target %0d", kind, target));
        for (int k = 0; k < 3; k++) send(flow_frame(pick(pool), rng.range(0, 300)), 2, "filler");
      end
      cycles(40);
    end
    drain();

    // A bad insert whose write is still waiting when it commits is cancelled
    envelope_on = 0;
    for (int i = 0; i < 120; i++) begin
      rxd_flow f;
      if (i == 40 || i == 80) begin
        opts_t o;
        f = make_flow(tenants[i % 6], 2);
        f.vlan = 0;
        o = no_opts();
        o.bad_fcs = 1;
        o.length = 110;
        send(build.tunnel(f, o), 0, "bad insert at full rate");
      end else begin
        f = pick(pool);
        f.vlan = 0;
        send(flow_frame(f, 110), 0, "full rate");
      end
    end
    envelope_on = 1;
    drain();

    // Outer IP length 16384 over the frame
    reg_read(A_FRAMES_IN + 16'(4 * ST_ERR_LEN), len_before);
    long_sent = 0;
    for (int outer6 = 0; outer6 < 2; outer6++) begin
      for (int kind = 0; kind < 2; kind++) begin
        rxd_flow  f;
        rxd_frame fr;
        parse_t   p;
        string    label;
        f = null;
        foreach (pool[i]) if (f == null && pool[i].kind == kind) f = pool[i];
        if (f == null) begin
          fail($sformatf("errors: no flow of kind %0d in the pool", kind));
          continue;
        end
        label = $sformatf("outer IP length 16384 over, kind %0d, IPv%0d", kind, outer6 ? 6 : 4);
        fr = long_ip_frame(f, outer6, kind + outer6, long_lengths[2 * outer6 + kind]);
        p = model.parser.parse(fr);
        if (p.cls != kind || !p.len_bad || p.bytes != 14'(fr.length())) begin
          fail($sformatf("%s: model class %0d, length error %0d, bytes %0d for %0d bytes", label, p.cls,
                         p.len_bad, p.bytes, fr.length()));
        end
        send(fr, 6, label);
        long_sent++;
      end
    end
    drain();
    reg_read(A_FRAMES_IN + 16'(4 * ST_ERR_LEN), len_after);
    if (len_after - len_before != 32'(long_sent)) begin
      fail($sformatf("errors: ERR_LENGTH rose by %0d over %0d frames with the outer IP length 16384 over",
                     len_after - len_before, long_sent));
    end

    sets_of_flows(sets);
    check_sets(sets, "errors");
    check_meter(9, "errors");
    check_stats("errors");
    drain_learn("errors");
  endtask

  // ==========================================================================
  // Learning
  // ==========================================================================

  task automatic run_learn();
    rxd_flow  list[$];
    rxd_flow  extra[$];
    rxd_flow  f;
    rxd_flow  g;
    bit [7:0] sets[$];
    bit [31:0] data;
    load_tenants();

    // Records wait for software, in order, and raise the interrupt when enabled
    reg_write(A_STATUS, 32'h7);
    reg_write(A_IRQ_MASK, 32'h10);
    for (int i = 0; i < 5; i++) list.push_back(make_flow(tenants[i], 2));
    foreach (list[i]) send(flow_frame(list[i], 0), 3, "learn");
    drain();
    reg_expect(A_STATUS, 32'h10, 32'h1F, "STATUS with records waiting");
    cycles(8);
    if (reg_irq !== 1'b1) fail("reg_irq low with a learn record waiting and bit 4 enabled");
    drain_learn("learn in order", 5);
    reg_expect(A_STATUS, 32'h00, 32'h10, "STATUS after the drain");
    cycles(8);
    if (reg_irq !== 1'b0) fail("reg_irq high after the learn queue was drained");

    // A discarded record is skipped
    f = make_flow(tenants[0], 2);
    g = make_flow(tenants[1], 2);
    begin
      opts_t o;
      o = no_opts();
      o.bad_fcs = 1;
      send(build.tunnel(f, o), 4, "bad first frame");
    end
    send(flow_frame(g, 0), 0, "good new flow");
    drain();
    drain_learn("discarded head", 1);

    // A reserved head holds later records until a later user confirms it
    f = make_flow(tenants[2], 2);
    g = make_flow(tenants[3], 2);
    begin
      opts_t o;
      o = no_opts();
      o.bad_fcs = 1;
      o.length = 30 * 64;
      send(build.tunnel(f, o), 4, "long bad owner");
    end
    send(flow_frame(g, 0), 0, "second new flow");
    send(flow_frame(f, 0), 0, "good later user");
    drain();
    drain_learn("reserved head", 2);

    // A full queue drops inserts, which learn again once records are popped
    list.delete();
    for (int i = 0; i < 16; i++) list.push_back(make_flow(tenants[i % 6], 2));
    foreach (list[i]) send(flow_frame(list[i], 0), 4, "fill");
    drain();
    for (int i = 0; i < 3; i++) extra.push_back(make_flow(tenants[i], 2));
    foreach (extra[i]) send(flow_frame(extra[i], 0), 4, "dropped insert");
    drain();
    reg_expect(16'h012C, 32'(model.st.stats[ST_DROPS]), 32'hFFFF_FFFF, "INSERT_DROPS with a full queue");
    begin
      bit [31:0] word;
      learn_t l;
      bit have;
      reg_read(A_LEARN_0, word);
      have = model.learn_pop(l);
      if (!word[31] || !have) fail("no learn record popped from a full queue");
    end
    foreach (extra[i]) send(flow_frame(extra[i], 0), 4, "insert after pop");
    drain();
    drain_learn("after the full queue");

    // Pops while hits of known flows go by
    list.delete();
    for (int i = 0; i < 6; i++) list.push_back(make_flow(tenants[i], 2));
    foreach (list[i]) send(flow_frame(list[i], 0), 4, "learn");
    drain();
    for (int i = 0; i < 40; i++) send(flow_frame(pick(list), 0), 1, "hits during pops");
    drain_learn("pops during hits", 6);
    drain();
    sets_of_flows(sets);
    check_sets(sets, "learn");
    check_stats("learn");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic run_regs();
    bit [31:0]  data;
    bit [127:0] wide;
    rxd_flow    f;
    rxd_flow    g;
    bit [15:0]  unmapped[$];
    int         way;

    // Identity and status
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_WAYS, 32'(ways), 32'hFFFF_FFFF, "WAYS");
    reg_expect(A_STATUS, 32'h7, 32'h1F, "STATUS after power-on");
    reg_expect(A_IRQ_MASK, 32'h7, 32'hFFFF_FFFF, "IRQ_MASK reset value");
    cycles(8);
    if (reg_irq !== 1'b1) fail("reg_irq low after power-on");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h7, 32'h7, "STATUS after writing zero");
    reg_write(A_STATUS, 32'h2);
    reg_expect(A_STATUS, 32'h5, 32'h7, "STATUS after clearing bit 1");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after clearing all");
    cycles(8);
    if (reg_irq !== 1'b0) fail("reg_irq high with STATUS clear");
    reg_write(A_IRQ_MASK, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_MASK, 32'h1F, 32'hFFFF_FFFF, "IRQ_MASK width");
    reg_write(A_IRQ_MASK, 32'h7);

    // Configuration in clk_core
    reg_expect(A_CONFIG, {16'd6081, 16'd4789}, 32'hFFFF_FFFF, "CONFIG reset value");
    reg_expect(A_EXC_QUEUE, 32'h0, 32'hFFFF_FFFF, "EXC_QUEUE reset value");
    reg_write(A_EXC_QUEUE, 32'h1A5);
    reg_expect(A_EXC_QUEUE, 32'hA5, 32'hFFFF_FFFF, "EXC_QUEUE width");
    model.exc_queue = 8'hA5;
    load_tenants();
    f = make_flow(tenants[0], 2);
    f.kind = 0;
    send(build.plain(0, 200, 100, no_opts()), 2, "plain with exception queue");
    send(flow_frame(f, 0), 2, "VXLAN on the reset port");
    drain();
    reg_write(A_CONFIG, {16'd6082, 16'd8472});
    model.parser.vxlan_port = 16'd8472;
    model.parser.geneve_port = 16'd6082;
    build.vxlan_port = 16'd4789;
    send(flow_frame(f, 0), 2, "VXLAN on the old port");
    build.vxlan_port = 16'd8472;
    build.geneve_port = 16'd6082;
    send(flow_frame(f, 0), 2, "VXLAN on the new port");
    g = make_flow(tenants[1], 2);
    g.kind = 1;
    send(flow_frame(g, 0), 2, "Geneve on the new port");
    drain();
    reg_expect(A_CONFIG, {16'd6082, 16'd8472}, 32'hFFFF_FFFF, "CONFIG after write");
    reg_write(A_CONFIG, {16'd6081, 16'd4789});
    model.parser.vxlan_port = 16'd4789;
    model.parser.geneve_port = 16'd6081;
    build.vxlan_port = 16'd4789;
    build.geneve_port = 16'd6081;

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0018, 16'h00FC, 16'h011C, 16'h013C, 16'h0140, 16'h020C, 16'h0300, 16'h0404,
                 16'h0420, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped writes");

    // Table data registers
    for (int i = 0; i < 4; i++) reg_write(A_TBL_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1));
    for (int i = 0; i < 4; i++) reg_expect(A_TBL_DATA0 + 16'(4 * i), 32'h1111_1111 * (i + 1), 32'hFFFF_FFFF, "TBL_DATA");

    // Tenant table read back
    foreach (tenants[i]) begin
      tbl_read(2, tenants[i].way, tenant_index(tenants[i].vni), wide);
      if (wide[63:0] !== tenants[i].word()) begin
        fail($sformatf("tenant %0d reads %h, expected %h", i, wide[63:0], tenants[i].word()));
      end
    end

    // 64-bit counters, written and counted on
    drain();
    way = 0;
    for (int w = 0; w < 4; w++) if (model.st.flow_mem[w][f.set][79:16] == f.fold) way = w;
    sw_counter(way, f.set, {24'hFFFFFC, 40'hFF_FFFF_FF00});
    tbl_read(1, way, f.set, wide);
    if (wide[63:0] !== {24'hFFFFFC, 40'hFF_FFFF_FF00}) fail($sformatf("counter write read back %h", wide[63:0]));
    for (int i = 0; i < 6; i++) send(flow_frame(f, 0), 2, "count over the wrap");
    drain();
    tbl_read(1, way, f.set, wide);
    if (wide[63:0] !== model.st.ctr_mem[way][f.set]) begin
      fail($sformatf("counter after hits %h, expected %h", wide[63:0], model.st.ctr_mem[way][f.set]));
    end

    // A line written by software is hit by its flow
    g = make_flow(tenants[2], 2);
    sw_line(ways - 1, g.set, {1'b1, 35'h0, g.tenant.id, g.fold, 16'h0042});
    sw_counter(ways - 1, g.set, 64'h0);
    send(flow_frame(g, 0), 2, "hit on a software line");
    drain();
    check_two(f.set, g.set, "software line");

    // Meter words
    sw_meter(10, 12'hABC, 12'h123, 16'h4567, 24'h89ABCD);
    check_meter(10, "meter write");
    sw_meter(11, 12'h001, 12'hFFF, 16'h0000, 24'h000001);
    check_meter(11, "meter write");

    // Back-to-back accesses, the second in the cycle after the first ack
    begin
      bit [31:0] a;
      bit [31:0] b;
      reg_access(1'b1, A_EXC_QUEUE, 32'h3C, a, 1);
      reg_access(1'b0, A_EXC_QUEUE, 32'h0, b, 1);
      reg_access(1'b0, A_ID, 32'h0, a, 1);
      reg_access(1'b0, A_CONFIG, 32'h0, data, 0);
      if (b !== 32'h3C) fail($sformatf("back-to-back read of EXC_QUEUE %h", b));
      if (a !== ID_VALUE) fail($sformatf("back-to-back read of ID %h", a));
      if (data !== {16'd6081, 16'd4789}) fail($sformatf("back-to-back read of CONFIG %h", data));
      model.exc_queue = 8'h3C;
    end

    // Counter reads while the counter moves are never torn
    begin
      rxd_frame same;
      bit [63:0] start_count;
      bit [23:0] packets;
      bit [39:0] count;
      drain();
      start_count = model.st.ctr_mem[way][f.set];
      same = flow_frame(f, 0);
      for (int i = 0; i < 30; i++) begin
        rxd_frame copy;
        copy = new();
        copy.data = same.data;
        send(copy, 3, "hits during counter reads");
      end
      for (int i = 0; i < 10; i++) begin
        tbl_read(1, way, f.set, wide);
        packets = wide[63:40] - start_count[63:40];
        count = wide[39:0] - start_count[39:0];
        if (count != 40'(packets) * 40'(same.length())) begin
          fail($sformatf("counter read torn: %0d packets and %0d bytes since the start", packets, count));
        end
      end
      drain();
    end
    check_two(f.set, f.set, "counter after reads");
    check_stats("regs");

    // Reads of the 64-bit tables keep TBL_DATA2 and TBL_DATA3
    for (int t = 1; t < 4; t++) begin
      int        bank;
      int        index;
      bit [63:0] want;
      case (t)
        1: begin
          bank = way;
          index = f.set;
          want = model.st.ctr_mem[way][f.set];
        end
        2: begin
          bank = tenants[0].way;
          index = tenant_index(tenants[0].vni);
          want = tenants[0].word();
        end
        default: begin
          bank = 0;
          index = 5;
          want = model.st.meter_mem[10];
        end
      endcase
      reg_write(A_TBL_DATA0 + 16'h8, 32'h408F_32B1);
      reg_write(A_TBL_DATA0 + 16'hC, 32'h4E19_2B8D);
      reg_write(A_TBL_CMD, {1'b0, 3'b0, 4'(t), 1'b0, 3'(bank), 12'h0, 8'(index)});
      reg_expect(A_TBL_DATA0, want[31:0], 32'hFFFF_FFFF, $sformatf("TBL_DATA0 after a read of table %0d", t));
      reg_expect(A_TBL_DATA0 + 16'h4, want[63:32], 32'hFFFF_FFFF, $sformatf("TBL_DATA1 after a read of table %0d", t));
      reg_expect(A_TBL_DATA0 + 16'h8, 32'h408F_32B1, 32'hFFFF_FFFF, $sformatf("TBL_DATA2 after a read of table %0d", t));
      reg_expect(A_TBL_DATA0 + 16'hC, 32'h4E19_2B8D, 32'hFFFF_FFFF, $sformatf("TBL_DATA3 after a read of table %0d", t));
    end

    // A flow-cache read still loads all four words
    reg_write(A_TBL_DATA0 + 16'h8, 32'h408F_32B1);
    reg_write(A_TBL_DATA0 + 16'hC, 32'h4E19_2B8D);
    tbl_read(0, way, f.set, wide);
    if (wide !== model.st.flow_mem[way][f.set]) begin
      fail($sformatf("flow line read over TBL_DATA2 and TBL_DATA3 is %h, expected %h", wide, model.st.flow_mem[way][f.set]));
    end

    // A meter index with bit 7 set is unmapped: meter 205 is bank 1, row 66
    begin
      bit [31:0] fill[4];
      fill = '{32'h9D0E_71C4, 32'h2B6F_A853, 32'hC170_3E9A, 32'h5E84_D21F};
      sw_meter(205, 12'h5A3, 12'h0C7, 16'h1E2D, 24'h3C4B5A);
      for (int i = 0; i < 4; i++) reg_write(A_TBL_DATA0 + 16'(4 * i), fill[i]);
      reg_write(A_TBL_CMD, {1'b0, 3'b0, 4'd3, 1'b0, 3'd1, 12'h0, 8'hE6});
      for (int i = 0; i < 4; i++) begin
        reg_expect(A_TBL_DATA0 + 16'(4 * i), fill[i], 32'hFFFF_FFFF,
                   $sformatf("TBL_DATA%0d after a read of meter bank 1 index E6", i));
      end
      for (int i = 0; i < 4; i++) reg_write(A_TBL_DATA0 + 16'(4 * i), fill[i]);
      reg_write(A_TBL_CMD, {1'b1, 3'b0, 4'd3, 1'b0, 3'd1, 12'h0, 8'hE6});
      check_meter(205, "meter after a write of bank 1 index E6");
    end
  endtask

  // ==========================================================================
  // Meters
  // ==========================================================================

  task automatic run_meters();
    rxd_tenant a;
    rxd_tenant b;
    rxd_flow   fa;
    rxd_flow   fa2;
    rxd_flow   fb;
    rxd_flow   fills[$];
    rxd_flow   fc;
    bit [31:0] reverts;
    bit [31:0] reverts_after;
    bit [7:0]  sets[$];
    load_tenants();
    a = metered_tenant(24'h00_6006, 12'h606, 6);
    b = metered_tenant(24'h00_7007, 12'h707, 7);
    load_tenant(a);
    load_tenant(b);
    fa = make_flow(a, 2);
    fa2 = make_flow(a, 2);
    fb = make_flow(b, 2);
    fa.vlan = 0;
    fa2.vlan = 0;
    fb.vlan = 0;

    // Large bucket while the flows learn, then a bucket of ten units
    sw_meter(6, 12'd0, 12'd4095, 16'd0, 24'd200000);
    sw_meter(7, 12'd0, 12'd4095, 16'd0, 24'd200000);
    send(flow_frame(fa, 128), 4, "learn");
    send(flow_frame(fa2, 128), 4, "learn");
    send(flow_frame(fb, 128), 4, "learn");
    drain();
    drain_learn("meters", 3);
    check_meter(6, "meter after learning");
    check_meter(7, "meter after learning");

    // Back-to-back frames of one flow see the tokens of the frame before
    sw_meter(6, 12'd0, 12'd10, 16'd0, 24'd640);
    for (int i = 0; i < 8; i++) send(flow_frame(fa, 128), 0, "back-to-back on meter 6");
    drain();
    check_meter(6, "meter 6 drained");
    sw_meter(7, 12'd0, 12'd10, 16'd0, 24'd640);
    for (int i = 0; i < 8; i++) send(flow_frame(fb, 180), 0, "back-to-back three beats on meter 7");
    drain();
    check_meter(7, "meter 7 drained");

    // Two flows on one meter, interleaved
    sw_meter(6, 12'd0, 12'd8, 16'd0, 24'd512);
    for (int i = 0; i < 6; i++) send(flow_frame((i % 2) ? fa2 : fa, 128), 0, "two flows on meter 6");
    drain();
    check_meter(6, "meter 6 shared");

    // Refill by the tick, frame by frame, read back each time
    sw_meter(6, 12'd40, 12'd12, 16'd0, 24'd0);
    for (int step = 0; step < 6; step++) begin
      cycles(rng.range(100, 700));
      send(flow_frame(fa, 128), 0, "refill");
      drain(20);
      check_meter(6, $sformatf("refill step %0d", step));
    end
    for (int i = 0; i < 5; i++) send(flow_frame(fa, 128), 0, "refill back-to-back");
    drain();
    check_meter(6, "refill back-to-back");

    // Saturation at the burst size
    sw_meter(7, 12'd500, 12'd3, 16'd0, 24'd0);
    cycles(800);
    send(flow_frame(fb, 128), 0, "saturated");
    drain();
    check_meter(7, "saturated");

    // A bad frame gives its tokens back, capped at the burst
    sw_meter(6, 12'd0, 12'd20, 16'd0, 24'd1000);
    begin
      opts_t o;
      o = no_opts();
      o.bad_fcs = 1;
      o.length = 128;
      send(build.tunnel(fa, o), 4, "bad metered frame");
      send(flow_frame(fa2, 128), 30, "after the revert");
    end
    drain();
    check_meter(6, "meter after revert");
    sw_meter(6, 12'd0, 12'd2, 16'd0, 24'd100);
    begin
      opts_t o;
      o = no_opts();
      o.bad_fcs = 1;
      o.length = 90;
      send(build.tunnel(fa, o), 4, "bad red frame");
    end
    drain();
    check_meter(6, "red frame revert");

    // A bad frame whose insert is dropped reverts its meter tokens alone
    for (int i = 0; i < 16; i++) fills.push_back(make_flow(tenants[i % 6], 2));
    foreach (fills[i]) send(flow_frame(fills[i], 0), 4, "fill the learn queue");
    drain();
    fc = make_flow(a, 2);
    fc.kind = 0;
    sw_meter(6, 12'd0, 12'd20, 16'd0, 24'd1000);
    reg_read(16'h0130, reverts);
    begin
      opts_t o;
      o = no_opts();
      o.bad_fcs = 1;
      o.length = 128;
      send(build.tunnel(fc, o), 4, "bad frame, insert dropped");
    end
    drain();
    reg_read(16'h0130, reverts_after);
    if (reverts_after - reverts != 32'd1) begin
      fail($sformatf("REVERTS moved by %0d for a bad frame that took meter tokens, expected 1",
                     reverts_after - reverts));
    end
    check_meter(6, "tokens of a dropped insert");
    drain_learn("after the meter revert", 16);
    sets_of_flows(sets);
    check_sets(sets, "meters");
    check_stats("meters");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Known flows with learned lines, used as background traffic
  task automatic background(rxd_flow list[$], int count, bit plain_too);
    for (int i = 0; i < count; i++) begin
      if (plain_too && rng.chance(25)) send(build.plain(rng.range(0, 2), rng.range(64, 300), 40, no_opts()),
                                           rng.range(0, 2), "plain background");
      else send(flow_frame(pick(list), rng.chance(70) ? 0 : rng.range(130, 500)), rng.range(0, 3), "background");
    end
  endtask

  task automatic after_pass(string what, bit loose);
    wait_pass(what);
    drain();
    model.drop_in_flight();
    model.init_pass();
    stats_loose_div2 = loose;
  endtask

  // Model state after power-on, whose pass also clears the tenant table and meters
  function automatic void model_power_on(int tick_from, int tick_to);
    model.drop_in_flight();
    model.init_pass();
    model.clear_core_stats();
    model.clear_div2_stats();
    model.core_config_reset();
    model.st.learn.delete();
    foreach (model.st.tenant_mem[w, i]) model.st.tenant_mem[w][i] = 64'h0;
    foreach (model.st.meter_mem[m]) begin
      model.st.meter_mem[m] = 64'h0;
      model.meter_alt_valid[m] = 0;
      model.meter_stamped[m] = 0;
    end
    model.set_tick_window(tick_from, tick_to);
    stats_loose_div2 = 0;
    stats_loose_l4 = 0;
  endfunction

  // WAYS read cut by power-on. The three inputs fall one clk_reg cycle into the
  // read and rise after lengths of their own, and an IRQ_MASK read starts in
  // the first clk_reg cycle after the first release. clk_reg stops while all
  // three are low, so the releases count clk_core cycles.
  task automatic power_on_cut(int core_length, int div2_length, int div4_length);
    int    fall;
    int    first;
    int    last;
    string what;
    what = $sformatf("power-on of %0d, %0d and %0d cycles (rst_core_n, rst_div2_n, rst_div4_n) in a WAYS read",
                     core_length, div2_length, div4_length);
    first = core_length;
    if (div2_length < first) first = div2_length;
    if (div4_length < first) first = div4_length;
    last = core_length;
    if (div2_length > last) last = div2_length;
    if (div4_length > last) last = div4_length;

    // WAYS read, dropped at the fall
    while (reg_lock) @(div4_point);
    reg_lock = 1;
    @(div4_point);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = A_WAYS;
    reg_wdata = 32'h0;
    @(div4_point);
    fall = cyc;
    reg_req = 1'b0;
    reg_addr = 16'h0;
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        for (int i = 1; i <= last; i++) begin
          @(negedge clk_core);
          if (i == core_length) rst_core_n = 1'b1;
          if (i == div2_length) rst_div2_n = 1'b1;
          if (i == div4_length) rst_div4_n = 1'b1;
        end
      end
      begin
        bit raised;
        int waited;
        raised = 0;
        waited = 0;
        forever begin
          @(div4_point);
          if (!raised) begin
            if (reg_ack === 1'b1) begin
              fail($sformatf("%s: reg_ack at E%0d, %0d cycles after the fall and %0d after the first release, with data %h, before the next access",
                             what, cyc, cyc - fall, cyc - fall - first, reg_rdata));
            end
            if (cyc >= fall + first) begin
              reg_req = 1'b1;
              reg_addr = A_IRQ_MASK;
              raised = 1;
            end
          end else begin
            waited++;
            if (reg_ack === 1'b1) begin
              if (cyc <= fall + first + 32 || cyc <= fall + div4_length) begin
                fail($sformatf("%s: IRQ_MASK read acknowledged at E%0d, %0d cycles after the first release, while the clk_div4 domain is in reset",
                               what, cyc, cyc - fall - first));
              end
              if (reg_rdata !== 32'h7) begin
                fail($sformatf("%s: IRQ_MASK read from the first clk_reg cycle after the first release returned %h, expected 00000007",
                               what, reg_rdata));
              end
              break;
            end
            if (waited >= 40) begin
              fail($sformatf("%s: IRQ_MASK read not acknowledged within %0d clk_reg cycles", what, waited));
              break;
            end
          end
        end
        @(div4_point);
        reg_req = 1'b0;
        reg_addr = 16'h0;
      end
    join
    reg_lock = 0;

    // Pass, then the tenants again
    wait_pass(what);
    model_power_on(fall + first, fall + last + 80);
    reg_expect(A_STATUS, 32'h7, 32'h7, what);
    reg_write(A_STATUS, 32'h7);
    foreach (tenants[i]) load_tenant(tenants[i]);
  endtask

  task automatic run_reset_core();
    int       power_on_lengths[8][3] = '{'{8, 8, 8}, '{20, 20, 20}, '{8, 14, 20}, '{9, 20, 13}, '{16, 8, 12},
                                         '{20, 11, 17}, '{12, 20, 8}, '{19, 15, 10}};
    int       start_count;
    rxd_flow  list[$];
    bit [7:0] sets[$];
    bit [31:0] data;
    load_tenants();
    for (int i = 0; i < 16; i++) list.push_back(make_flow(tenants[i % 6], 2));
    establish(list, "reset_core warm-up");
    reg_write(A_CONFIG, {16'd6081, 16'd4789});
    reg_write(A_EXC_QUEUE, 32'h33);
    model.exc_queue = 8'h33;
    reg_write(A_STATUS, 32'h7);

    // Reset in mid-traffic, with inserts in flight; an EXC_QUEUE read waits through it
    start_count = frame_count;
    background(list, 30, 1);
    for (int i = 0; i < 16; i++) send(flow_frame(make_flow(tenants[i % 6], 2), 0), 0, "new flow near rst_core_n");
    background(list, 60, 1);
    while (frame_count < start_count + 38) @(negedge clk_core);
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        int a;
        int r;
        @(negedge clk_core);
        mark_in_flight_lost();
        lost_from = cyc - 40;
        lost_to = cyc + 12 + 40;
        quiet_from = cyc + 6;
        quiet_to = cyc + 12;
        force13_from = cyc;
        force13_to = cyc + 480;
        refuse_from = cyc + 4;
        refuse_to = cyc + 12;
        pulse_reset(0, 12, a, r);
        sendq.delete();
        model.core_config_reset();
        model.clear_core_stats();
        resume_from = r;
        resumed = 0;

        // One-beat frames from the release on: the first one after the reset is sent
        for (int i = 0; i < 30; i++) send(build.plain(1, 64, 0, no_opts()), 0, "after rst_core_n");
        for (int i = 0; i < 10; i++) send(flow_frame(pick(list), 0), 4, "during the pass");
      end
      begin
        cycles(2);
        reg_read(A_EXC_QUEUE, data);
        if (data !== 32'h0) fail($sformatf("EXC_QUEUE read through rst_core_n reads %h, expected 0", data));
      end
      begin
        cycles(8);
        reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during rst_core_n");
        reg_expect(A_LEARN_1, 32'h0, 32'h0, "LEARN_1 during rst_core_n");
      end
    join

    drain(20);
    reg_expect(A_EXC_QUEUE, 32'h0, 32'hFFFF_FFFF, "EXC_QUEUE after rst_core_n");
    reg_expect(A_STATUS, 32'h1, 32'h7, "STATUS after rst_core_n");
    check_irq(1, "after rst_core_n");
    reg_write(A_STATUS, 32'h7);
    check_irq(0, "after clearing STATUS");
    after_pass("rst_core_n", 1);
    lost_from = -1;
    lost_to = -2;
    quiet_from = -1;
    quiet_to = -2;
    force13_from = -1;
    force13_to = -2;
    resume_from = 32'h7FFF_FFFF;

    // Flows learn again after the pass
    sets_of_flows(sets);
    check_sets(sets, "after rst_core_n");
    establish(list, "relearn");
    background(list, 60, 1);
    drain();
    check_sets(sets, "after rst_core_n traffic");
    check_stats("reset_core");

    // clk_core registers answer at once after a short rst_core_n, pass or not.
    // The release falls one clk_core cycle before a clk_reg point, so that the
    // first read starts in the first clk_reg cycle after it.
    begin
      int a;
      int r;
      reg_write(A_CONFIG, {16'd6082, 16'd8472});
      model.parser.vxlan_port = 16'd8472;
      model.parser.geneve_port = 16'd6082;
      @(div4_point);
      cycles(3);
      pulse_reset(0, 8, a, r);
      model.core_config_reset();
      model.clear_core_stats();
      prompt_reads('{A_CONFIG, A_FRAMES_IN}, '{{16'd6081, 16'd4789}, 32'h0}, 12, "first reads after rst_core_n");
      counter_write_in_pass(8'h5A, 64'h0123_4567_89AB_CDEF, "counter write after rst_core_n");
      reg_write(A_STATUS, 32'h7);
    end

    // The same after a power-on of all three resets. clk_reg starts again
    // after the release, and every domain is held 32 clk_core cycles more, so
    // the bound has 8 clk_reg cycles more.
    begin
      int r;
      reg_write(A_CONFIG, {16'd6082, 16'd8472});
      model.parser.vxlan_port = 16'd8472;
      model.parser.geneve_port = 16'd6082;
      pulse_power(20, r);
      model.set_tick_window(r + 20, r + 80);
      model.core_config_reset();
      model.clear_core_stats();
      model.clear_div2_stats();
      model.st.learn.delete();
      foreach (model.st.meter_mem[m]) model.st.meter_mem[m] = 0;
      foreach (model.st.tenant_mem[w, i]) model.st.tenant_mem[w][i] = 0;
      prompt_reads('{A_CONFIG, A_FRAMES_IN}, '{{16'd6081, 16'd4789}, 32'h0}, 20, "first reads after power-on");
      counter_write_in_pass(8'hA5, 64'hFEDC_BA98_7654_3210, "counter write after power-on");
      reg_write(A_STATUS, 32'h7);
    end

    // Power-on in a register read, with the releases in every order. It comes
    // last because power-on clears the tables and the statistics.
    foreach (power_on_lengths[i]) begin
      power_on_cut(power_on_lengths[i][0], power_on_lengths[i][1], power_on_lengths[i][2]);
    end
    check_stats("after power-on");
  endtask

  task automatic run_reset_div2();
    rxd_flow  list[$];
    bit [7:0] sets[$];
    bit [31:0] data;
    load_tenants();
    for (int i = 0; i < 16; i++) list.push_back(make_flow(tenants[i % 6], 2));
    establish(list, "reset_div2 warm-up");
    reg_write(A_STATUS, 32'h7);

    background(list, 110, 1);
    cycles(200);
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        int a;
        int r;
        @(negedge clk_core);
        mark_in_flight_maybe13(cyc - 30);
        maybe13_from = cyc - 30;
        maybe13_to = cyc + 4;
        force13_from = cyc + 5;
        force13_to = 32'h7FFF_FFFF;
        pulse_reset(1, 12, a, r);
        model.set_tick_window(r, r + 40);
      end
      begin
        cycles(3);
        reg_read(16'h0134, data);
        if (data !== 32'h0) fail($sformatf("UNKNOWN_VNI after rst_div2_n reads %h", data));
      end
      begin
        cycles(6);
        reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during rst_div2_n");
        reg_expect(A_CONFIG, {16'd6081, 16'd4789}, 32'hFFFF_FFFF, "CONFIG during rst_div2_n");
      end
    join
    drain(20);
    reg_expect(A_STATUS, 32'h2, 32'h7, "STATUS after rst_div2_n");
    check_irq(1, "after rst_div2_n");
    reg_write(A_STATUS, 32'h7);
    check_irq(0, "after clearing STATUS");
    after_pass("rst_div2_n", 0);
    model.clear_div2_stats();
    model.st.learn.delete();
    maybe13_from = -1;
    maybe13_to = -2;
    force13_from = -1;
    force13_to = -2;

    // Tables still hold the tenants; the flow cache starts empty
    sets_of_flows(sets);
    check_sets(sets, "after rst_div2_n");
    establish(list, "relearn");
    background(list, 60, 1);
    drain();
    check_sets(sets, "after rst_div2_n traffic");
    check_stats("reset_div2");

    // clk_core registers answer at once after a short rst_div2_n, pass or not.
    // The release falls one clk_core cycle before a clk_reg point, so that the
    // first read starts in the first clk_reg cycle after it.
    begin
      int a;
      int r;
      reg_write(A_CONFIG, {16'd6082, 16'd8472});
      model.parser.vxlan_port = 16'd8472;
      model.parser.geneve_port = 16'd6082;
      @(div4_point);
      cycles(3);
      pulse_reset(1, 8, a, r);
      model.set_tick_window(r, r + 40);
      prompt_reads('{A_CONFIG, A_FRAMES_IN}, '{{16'd6082, 16'd8472}, 32'(model.st.stats[ST_FRAMES_IN])}, 12,
                   "first reads after rst_div2_n");
      counter_write_in_pass(8'h5A, 64'h0123_4567_89AB_CDEF, "counter write after rst_div2_n");
      model.clear_div2_stats();
      model.st.learn.delete();
      reg_write(A_CONFIG, {16'd6081, 16'd4789});
      model.parser.vxlan_port = 16'd4789;
      model.parser.geneve_port = 16'd6081;
      reg_write(A_STATUS, 32'h7);
    end
  endtask

  // CONFIG read cut by rst_div4_n. The fall comes offset clk_core cycles after
  // the clk_reg edge that first samples the read, and an EXC_QUEUE read starts
  // in the first clk_reg cycle after the rise. cut is 0 when the CONFIG read
  // was acknowledged before the fall.
  task automatic cut_config_read(input int offset, input int length, output bit cut);
    int    fall;
    string what;
    what = $sformatf("CONFIG read cut by rst_div4_n %0d cycles in, reset of %0d cycles", offset, length);
    cut = 1;
    while (reg_lock) @(div4_point);
    reg_lock = 1;
    @(div4_point);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = A_CONFIG;
    reg_wdata = 32'h0;
    @(div4_point);
    fall = cyc + offset;
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        int a;
        int r;
        repeat (offset / 4) @(div4_point);
        cycles(offset % 4);
        reg_req = 1'b0;
        reg_addr = 16'h0;
        pulse_reset(2, length, a, r);
      end
      begin
        bit raised;
        bit done;
        int waited;
        raised = 0;
        done = 0;
        waited = 0;
        forever begin
          @(div4_point);
          if (cyc <= fall) begin
            // An ack in the cycle of the fall was launched before it
            if (done) begin
              reg_req = 1'b0;
              reg_addr = 16'h0;
            end else if (reg_ack === 1'b1) begin
              if (debug_on) $display("DBG %s: acknowledged before the fall with %h", what, reg_rdata);
              cut = 0;
              done = 1;
              if (reg_rdata !== 32'h1111_2222) begin
                fail($sformatf("%s: read acknowledged before the fall with %h, expected 11112222", what, reg_rdata));
              end
            end
          end else if (!raised) begin
            if (reg_ack === 1'b1) begin
              fail($sformatf("%s: reg_ack at E%0d, %0d cycles after the fall, with data %h, before the next access",
                             what, cyc, cyc - fall, reg_rdata));
            end
            if (cyc >= fall + length) begin
              reg_req = 1'b1;
              reg_addr = A_EXC_QUEUE;
              raised = 1;
            end
          end else begin
            waited++;
            if (reg_ack === 1'b1) begin
              if (reg_rdata !== 32'h33) begin
                fail($sformatf("%s: EXC_QUEUE read from the first clk_reg cycle after the rise returned %h, expected 33",
                               what, reg_rdata));
              end
              break;
            end
            if (waited >= 40) begin
              fail($sformatf("%s: EXC_QUEUE read not acknowledged within %0d clk_reg cycles", what, waited));
              break;
            end
          end
        end
        @(div4_point);
        reg_req = 1'b0;
        reg_addr = 16'h0;
      end
    join
    reg_lock = 0;
  endtask

  // LEARN_0 read cut by an 8-cycle rst_div4_n, offset clk_core cycles after the
  // clk_reg edge that first samples it, with one released record at the head.
  // Only a read acknowledged before the fall may pop the record.
  task automatic cut_learn_read(input int offset, input rxd_tenant tenant);
    rxd_flow   flow;
    int        fall;
    int        polls;
    bit        early;
    bit        have;
    bit [31:0] first;
    bit [31:0] word;
    bit [31:0] fold_lo;
    bit [31:0] fold_hi;
    learn_t    record;
    string     what;
    what = $sformatf("LEARN_0 read cut by rst_div4_n %0d cycles in", offset);

    // One released record at the head
    flow = make_flow(tenant, 2);
    send(flow_frame(flow, 0), 0, "new flow for a cut LEARN_0 read");
    drain();
    if (model.st.learn.size() != 1 || model.st.learn[0].state != 1) begin
      fail($sformatf("%s: the model holds %0d learn records, expected one released record", what,
                     model.st.learn.size()));
    end
    polls = 0;
    do begin
      reg_read(A_STATUS, word);
      polls++;
    end while (!word[4] && polls < 50);
    if (!word[4]) fail($sformatf("%s: STATUS[4] still clear after %0d reads", what, polls));

    // Read dropped at the fall
    early = 0;
    first = 32'h0;
    while (reg_lock) @(div4_point);
    reg_lock = 1;
    @(div4_point);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = A_LEARN_0;
    reg_wdata = 32'h0;
    @(div4_point);
    fall = cyc + offset;
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        int a;
        int r;
        repeat (offset / 4) @(div4_point);
        cycles(offset % 4);
        reg_req = 1'b0;
        reg_addr = 16'h0;
        pulse_reset(2, 8, a, r);
      end
      begin
        while (cyc < fall + 8 + 100) begin
          @(div4_point);
          if (cyc <= fall) begin
            if (early) begin
              reg_req = 1'b0;
              reg_addr = 16'h0;
            end else if (reg_ack === 1'b1) begin
              early = 1;
              first = reg_rdata;
            end
          end else if (reg_ack === 1'b1) begin
            fail($sformatf("%s: reg_ack at E%0d, %0d cycles after the fall, with data %h", what, cyc, cyc - fall,
                           reg_rdata));
          end
        end
      end
    join
    reg_lock = 0;

    // A read acknowledged before the fall took the record
    if (early) begin
      if (debug_on) $display("DBG %s: acknowledged before the fall with %h", what, first);
      have = model.learn_pop(record);
      if (first[31] !== 1'b1) begin
        fail($sformatf("%s: read acknowledged before the fall returned %h with a released record waiting", what,
                       first));
      end else if (first[26:24] !== 3'(record.way) || first[23:16] !== record.set ||
                   first[11:0] !== record.tenant) begin
        fail($sformatf("%s: read acknowledged before the fall returned way %0d set %h tenant %h, expected way %0d set %h tenant %h",
                       what, first[26:24], first[23:16], first[11:0], record.way, record.set, record.tenant));
      end
      compared_valid_bits++;
      if (have) compared_records++;
    end

    // Read 100 cycles after the rise
    reg_read(A_LEARN_0, word);
    have = model.learn_pop(record);
    compared_valid_bits++;
    if (word[31] !== have) begin
      if (have) begin
        fail($sformatf("%s: next LEARN_0 read returned %h, expected the record of way %0d set %h tenant %h with bit 31 set",
                       what, word, record.way, record.set, record.tenant));
      end else begin
        fail($sformatf("%s: next LEARN_0 read returned %h after the record was popped, expected 0", what, word));
      end
    end else if (have) begin
      reg_read(A_LEARN_1, fold_lo);
      reg_read(A_LEARN_2, fold_hi);
      if (word[26:24] !== 3'(record.way) || word[23:16] !== record.set || word[11:0] !== record.tenant ||
          {fold_hi, fold_lo} !== record.fold || record.set !== flow.set) begin
        fail($sformatf("%s: next LEARN_0 read returned way %0d set %h tenant %h fold %h, expected way %0d set %h tenant %h fold %h",
                       what, word[26:24], word[23:16], word[11:0], {fold_hi, fold_lo}, record.way, record.set,
                       record.tenant, record.fold));
      end
      compared_records++;
    end
  endtask

  task automatic run_reset_div4();
    rxd_flow  list[$];
    rxd_flow  fresh[$];
    bit [7:0] sets[$];
    bit [127:0] wide;
    load_tenants();
    for (int i = 0; i < 16; i++) list.push_back(make_flow(tenants[i % 6], 2));
    establish(list, "reset_div4 warm-up");
    for (int i = 0; i < 5; i++) fresh.push_back(make_flow(tenants[i], 2));
    reg_write(A_STATUS, 32'h7);

    // Frames go on exactly through the reset; new flows leave records behind
    background(list, 100, 1);
    foreach (fresh[i]) send(flow_frame(fresh[i], 0), 2, "new flow before rst_div4_n");
    background(list, 60, 1);
    cycles(150);
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      begin
        int a;
        int r;
        cycles(6);
        @(negedge clk_core);
        pulse_reset(2, 32, a, r);
      end
      begin
        // Counter read in flight when the reset comes, held until acknowledged
        tbl_read(1, 0, list[0].set, wide);
      end
    join
    drain();
    model.settle(cyc + 1000);
    tbl_read(1, 0, list[0].set, wide);
    if (wide[63:0] !== model.st.ctr_mem[0][list[0].set]) begin
      fail($sformatf("counter read after rst_div4_n %h, expected %h", wide[63:0], model.st.ctr_mem[0][list[0].set]));
    end
    reg_expect(A_STATUS, 32'h4, 32'h7, "STATUS after rst_div4_n");
    reg_expect(A_IRQ_MASK, 32'h7, 32'hFFFF_FFFF, "IRQ_MASK after rst_div4_n");
    check_irq(1, "after rst_div4_n");
    reg_write(A_STATUS, 32'h7);
    check_irq(0, "after clearing STATUS");
    drain_learn("records kept through rst_div4_n", 5);
    sets_of_flows(sets);
    check_sets(sets, "after rst_div4_n");
    check_stats("reset_div4");

    // A crossing read cut by a short rst_div4_n at each clk_core offset. The
    // request stays up through the reset, so it starts again in the first
    // clk_reg cycle after it, and an access of the other domain follows.
    reg_write(A_EXC_QUEUE, 32'h3C);
    model.exc_queue = 8'h3C;
    for (int offset = 0; offset < 16; offset++) begin
      int        a;
      int        r;
      int        waited;
      bit [31:0] want;
      want = offset[0] ? 32'h3C : 32'(model.st.stats[ST_HITS]);
      while (reg_lock) @(div4_point);
      reg_lock = 1;
      @(div4_point);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = offset[0] ? A_EXC_QUEUE : A_HITS;
      cycles(offset);
      fork
        pulse_reset(2, 8, a, r);
        repeat (8) begin
          @(negedge clk_core);
          if (div4_rise == cyc && reg_ack === 1'b1 && reg_rdata !== want) begin
            fail($sformatf("read cut by rst_div4_n %0d cycles in: data %h, expected %h", offset, reg_rdata, want));
          end
        end
      join
      waited = 0;
      do begin
        @(div4_point);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 100);
      if (reg_ack !== 1'b1 || reg_rdata !== want) begin
        fail($sformatf("read held through rst_div4_n %0d cycles in: ack %b data %h, expected %h", offset, reg_ack,
                       reg_rdata, want));
      end
      @(div4_point);
      reg_req = 1'b0;
      reg_addr = 16'h0;
      reg_lock = 0;
      reg_expect(offset[0] ? A_HITS : A_EXC_QUEUE, offset[0] ? 32'(model.st.stats[ST_HITS]) : 32'h3C,
                 32'hFFFF_FFFF, $sformatf("access after the read held through rst_div4_n %0d cycles in", offset));
    end
    reg_write(A_STATUS, 32'h7);

    // Reads cut by a short rst_div4_n. The requester drops each read when
    // rst_div4_n falls and starts the next access in the first clk_reg cycle
    // after the rise.
    reg_write(A_CONFIG, 32'h1111_2222);
    model.parser.vxlan_port = 16'h2222;
    model.parser.geneve_port = 16'h1111;
    reg_write(A_EXC_QUEUE, 32'h33);
    model.exc_queue = 8'h33;
    begin
      int cut_count;
      cut_count = 0;
      for (int length = 8; length <= 24; length += 16) begin
        for (int offset = 4; offset <= 8; offset++) begin
          bit cut;
          cut_config_read(offset, length, cut);
          if (cut) cut_count++;
        end
      end
      if (cut_count == 0) fail("every CONFIG read was acknowledged before rst_div4_n fell");
    end
    reg_write(A_CONFIG, {16'd6081, 16'd4789});
    model.parser.vxlan_port = 16'd4789;
    model.parser.geneve_port = 16'd6081;
    reg_write(A_EXC_QUEUE, 32'h3C);
    model.exc_queue = 8'h3C;
    for (int offset = 0; offset < 28; offset++) cut_learn_read(offset, tenants[offset % 6]);
    drain_learn("after the cut LEARN_0 reads", 0);
    reg_write(A_STATUS, 32'h7);
  endtask

  // ==========================================================================
  // Design review cases, first run
  // ==========================================================================

  task automatic run_review1();
    rxd_flow   pool[$];
    rxd_flow   full[$];
    rxd_flow   full2[$];
    rxd_flow   news[$];
    rxd_tenant m;
    rxd_tenant stranger;
    rxd_flow   lost;
    bit [7:0]  sets[$];
    bit [7:0]  full_set;
    bit [7:0]  full_set2;
    int        phases[2];
    rxd_flow   mflow;
    load_tenants();
    m = metered_tenant(24'h00_5151, 12'h515, 9);
    load_tenant(m);
    sw_meter(9, 12'd0, 12'd4095, 16'd0, 24'd200000);
    for (int i = 0; i < 10; i++) pool.push_back(make_flow(tenants[i % 6], 2));
    for (int i = 0; i < 2; i++) pool.push_back(make_flow(m, 2));
    establish(pool, "review warm-up");
    mflow = pool[10];

    // DR-1: alternating 2- and 3-beat frames, so that both phases occur
    phases = '{0, 0};
    envelope_on = 0;
    for (int i = 0; i < 40; i++) begin
      rxd_flow f;
      f = pool[i % pool.size()];
      f.vlan = 0;
      send(flow_frame(f, (i % 2) ? 150 : 110), 0, (i % 2) ? "DR-1 3-beat" : "DR-1 2-beat");
    end
    envelope_on = 1;
    drain();
    foreach (model.recs[i]) phases[model.recs[i].phase]++;
    if (phases[0] == 0 || phases[1] == 0) fail("DR-1: frames did not meet both clk_div2 phases");

    // DR-2: bursts of 2-beat frames of new flows
    for (int i = 0; i < 3; i++) news.push_back(make_flow(tenants[i], 2));
    envelope_on = 0;
    foreach (news[i]) begin
      news[i].vlan = 0;
      for (int k = 0; k < 4; k++) send(flow_frame(news[i], 110), 0, "DR-2 burst");
    end
    envelope_on = 1;
    drain();
    drain_learn("DR-2", 3);

    // DR-3: bad first frame of a new flow, then good frames of that flow
    for (int len = 0; len < 2; len++) begin
      rxd_flow f;
      opts_t o;
      f = make_flow(tenants[3], 2);
      f.vlan = 0;
      o = no_opts();
      o.bad_fcs = 1;
      o.length = len ? 12 * 64 - 20 : 110;
      send(build.tunnel(f, o), 4, "DR-3 bad first frame");
      for (int k = 0; k < 3; k++) send(flow_frame(f, 110), 0, "DR-3 good frame");
      pool.push_back(f);
    end
    begin
      rxd_flow f;
      opts_t o;
      f = make_flow(tenants[4], 2);
      o = no_opts();
      o.bad_fcs = 1;
      send(build.tunnel(f, o), 4, "DR-3 lone bad insert");
    end
    drain();
    drain_learn("DR-3", 2);
    sets_of_flows(sets);
    check_sets(sets, "DR-3");

    // DR-4: bad tails at 2, 3, 4 and 13 beats in both phases, state checked each time
    for (int k = 0; k < 4; k++) begin
      int beats;
      beats = (k == 0) ? 2 : (k == 1) ? 3 : (k == 2) ? 4 : 13;
      for (int phase = 0; phase < 2; phase++) begin
        rxd_flow hit;
        rxd_flow fresh;
        opts_t o;
        hit = mflow;
        fresh = make_flow(m, 2);
        o = no_opts();
        o.bad_fcs = 1;
        o.length = 64 * beats - 8;
        send_phase(build.tunnel(hit, o), phase, $sformatf("DR-4 %0d beats phase %0d metered hit", beats, phase));
        send_phase(build.tunnel(fresh, o), phase, $sformatf("DR-4 %0d beats phase %0d new flow", beats, phase));
        drain();
        check_two(hit.set, fresh.set, $sformatf("DR-4 %0d beats phase %0d", beats, phase));
        check_meter(9, $sformatf("DR-4 %0d beats phase %0d", beats, phase));
      end
    end
    drain_learn("DR-4", 0);

    // DR-5: back-to-back 1-beat plain frames between tunnel frames
    for (int i = 0; i < 12; i++) begin
      send(flow_frame(pick(pool), 0), 0, "DR-5 tunnel");
      for (int k = 0; k < 6; k++) send(build.plain(k % 3, 64, 40, no_opts()), 0, "DR-5 one beat");
    end
    drain();

    // DR-6: padded 64-byte plain frames pass with no error
    for (int i = 0; i < 8; i++) begin
      send(build.plain(0, 64, 40, no_opts()), 1, "DR-6 padded ACK");
      send(build.plain(2, 64, 8, no_opts()), 1, "DR-6 padded IPv6");
    end
    drain();

    // Case 1: a bad 24-beat insert displaces a flow with a large count, then reverts
    fill_set_flows(tenants[0], ways, full, full_set);
    foreach (full[i]) full[i].vlan = 0;
    establish(full, "case 1 fill");
    for (int w = 0; w < ways; w++) sw_counter(w, full_set, {24'hABCD00 + 24'(w), 40'hF0_0000_0000 + 40'(w)});
    begin
      rxd_flow x;
      opts_t o;
      x = make_flow(tenants[0], 9, full_set);
      o = no_opts();
      o.bad_fcs = 1;
      o.length = 24 * 64 - 8;
      send(build.tunnel(x, o), 4, "case 1 bad 24-beat insert");
      drain();
      check_two(full_set, full_set, "case 1 after revert");
      foreach (full[i]) send(flow_frame(full[i], 0), 4, "case 1 displaced flows hit again");
      drain();
      check_two(full_set, full_set, "case 1 hits after revert");
      drain_learn("case 1", 0);
    end

    // Case 2: a frame hits a line just chosen as a victim, both orders
    fill_set_flows(tenants[1], ways, full2, full_set2);
    foreach (full2[i]) full2[i].vlan = 0;
    establish(full2, "case 2 fill");
    envelope_on = 0;
    begin
      rxd_flow x;
      rxd_flow y;
      int victim;
      victim = model.st.rr;
      x = make_flow(tenants[1], 9, full_set2);
      x.vlan = 0;
      send(flow_frame(full2[victim], 110), 4, "case 2 hit on the next victim");
      send(flow_frame(x, 110), 0, "case 2 new flow");
      drain();
      victim = model.st.rr;
      y = make_flow(tenants[1], 9, full_set2);
      y.vlan = 0;
      send(flow_frame(y, 110), 4, "case 2 new flow first");
      for (int w = 0; w < full2.size(); w++) send(flow_frame(full2[w], 110), 0, "case 2 old flows");
      drain();
    end
    envelope_on = 1;
    check_two(full_set2, full_set2, "case 2");
    drain_learn("case 2");

    // Case 5: unknown VNI among known frames, with reverts after it
    stranger = new();
    stranger.vni = 24'h0E_0E0E;
    stranger.id = 12'h0;
    lost = new();
    lost.tenant = stranger;
    lost.kind = 0;
    lost.proto = 8'd6;
    lost.src = 128'h0A09_0909;
    lost.dst = 128'h0A09_0908;
    lost.sport = 16'd7;
    lost.dport = 16'd8;
    lost.finish();
    for (int r = 0; r < 3; r++) begin
      opts_t bad;
      rxd_flow nf;
      bad = no_opts();
      bad.bad_fcs = 1;
      nf = make_flow(tenants[2], 2);
      send(build.tunnel(lost, (r == 1) ? bad : no_opts()), 2, "case 5 unknown VNI");
      send(build.tunnel(nf, bad), 0, "case 5 bad new flow");
      send(build.tunnel(pool[r], bad), 0, "case 5 bad hit");
      send(flow_frame(pool[r + 3], 0), 0, "case 5 good hit");
      send(flow_frame(nf, 0), 0, "case 5 good later user");
    end
    drain();
    drain_learn("case 5", 3);
    sets_of_flows(sets);
    check_sets(sets, "review1");
    check_stats("review1");
  endtask

  // ==========================================================================
  // Design review cases, second run
  // ==========================================================================

  // Worst wait of a register access under the input envelope: 64 clk_div2
  // cycles for a table slot (32 clk_reg cycles) and up to 8 clk_reg cycles to
  // cross into clk_div2 and back.
  localparam int REG_WAIT_BOUND = 40;

  task automatic run_review2();
    rxd_flow   pool[$];
    rxd_flow   flood[$];
    rxd_flow   dropped[$];
    bit [7:0]  sets[$];
    bit [127:0] wide;
    bit [31:0] data;
    int        a;
    int        r;
    load_tenants();
    for (int i = 0; i < 12; i++) pool.push_back(make_flow(tenants[i % 6], 2));
    establish(pool, "review2 warm-up");
    reg_write(A_STATUS, 32'h7);

    // DR-7: lone rst_div4_n with frames checked exactly
    background(pool, 80, 1);
    cycles(100);
    pulse_reset(2, 16, a, r);
    drain();
    reg_expect(A_STATUS, 32'h4, 32'h7, "DR-7 STATUS after rst_div4_n");
    reg_write(A_STATUS, 32'h7);

    // DR-8: flood of new flows at the envelope with register reads
    for (int i = 0; i < 72; i++) begin
      rxd_flow f;
      f = make_flow(tenants[i % 6], 1);
      f.vlan = 0;
      flood.push_back(f);
    end
    foreach (flood[i]) send(flow_frame(flood[i], 110), 0, "DR-8 flood");
    reg_wait_max = 0;
    while (sendq.size() > 0) begin
      tbl_read(0, 0, pool[0].set, wide);
      if (wide !== model.st.flow_mem[0][pool[0].set]) fail("DR-8: flow line read during the flood is wrong");
      reg_read(A_ID, data);
      tbl_read(1, 1, pool[1].set, wide);
    end
    $display("DR-8: worst reg_ack wait %0d clk_reg cycles, bound %0d", reg_wait_max, REG_WAIT_BOUND);
    if (reg_wait_max > REG_WAIT_BOUND) fail($sformatf("DR-8: reg_ack waited %0d clk_reg cycles, bound %0d",
                                                      reg_wait_max, REG_WAIT_BOUND));
    drain();
    drain_learn("DR-8");
    foreach (flood[i]) send(flow_frame(flood[i], 110), 4, "DR-8 flows again");
    drain();
    drain_learn("DR-8 second pass");
    sets_of_flows(sets);
    check_sets(sets, "DR-8");
    check_stats("DR-8");

    // Case 3: a flood fills the learn queue; dropped flows learn later
    flood.delete();
    for (int i = 0; i < 22; i++) begin
      rxd_flow f;
      f = make_flow(tenants[i % 6], 1);
      f.vlan = 0;
      flood.push_back(f);
    end
    a = model.st.stats[ST_DROPS];
    foreach (flood[i]) send(flow_frame(flood[i], 110), 0, "case 3 flood");
    drain();
    sets_of_flows(sets);
    check_sets(sets, "case 3 after the flood");
    if (model.st.stats[ST_DROPS] == a) fail("case 3: the flood dropped no insert");
    drain_learn("case 3");
    foreach (flood[i]) send(flow_frame(flood[i], 110), 4, "case 3 flows again");
    drain();
    drain_learn("case 3 relearn");
    check_sets(sets, "case 3 relearn");

    // DR-9: rst_div2_n released before rst_core_n, then the pass
    reg_write(A_STATUS, 32'h7);
    cycles(20);
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    quiet_from = cyc + 4;
    cycles(16);
    rst_div2_n = 1'b1;
    cycles(24);
    rst_core_n = 1'b1;
    quiet_to = cyc + 2;
    cycles(30);
    model.set_tick_window(cyc - 30, cyc + 40);
    model.core_config_reset();
    model.clear_core_stats();
    force13_from = cyc;
    force13_to = cyc + 300;
    for (int i = 0; i < 6; i++) send(flow_frame(pool[i], 0), 6, "DR-9 during the pass");
    drain(20);
    after_pass("DR-9", 0);
    model.clear_div2_stats();
    model.st.learn.delete();
    force13_from = -1;
    force13_to = -2;
    quiet_from = -1;
    quiet_to = -2;
    reg_expect(A_STATUS, 32'h3, 32'h7, "DR-9 STATUS");
    check_sets(sets, "DR-9 tables cleared");
    establish(pool, "DR-9 relearn");

    // DR-9 and case 6: rst_div4_n pulses during a waiting counter read
    background(pool, 60, 0);
    cycles(40);
    // Inside an if, so that the split of the run into functions keeps the fork whole
    if (checks_on) fork
      tbl_read(1, 0, pool[0].set, wide);
      begin
        @(div4_point);
        @(div4_point);
        pulse_reset(2, 20, a, r);
        cycles(24);
        pulse_reset(2, 20, a, r);
      end
    join
    drain();
    tbl_read(1, 0, pool[0].set, wide);
    if (wide[63:0] !== model.st.ctr_mem[0][pool[0].set]) begin
      fail($sformatf("case 6: counter read after two rst_div4_n pulses %h, expected %h", wide[63:0],
                     model.st.ctr_mem[0][pool[0].set]));
    end
    tbl_read(1, 1, pool[1].set, wide);
    if (wide[63:0] !== model.st.ctr_mem[1][pool[1].set]) begin
      fail($sformatf("case 6: next counter read %h, expected %h", wide[63:0], model.st.ctr_mem[1][pool[1].set]));
    end

    // Case 6: a flow-cache read held up by full-rate traffic is given up across
    // two rst_div4_n pulses; the next table read must get its own line
    begin
      rxd_flow fx;
      rxd_flow fy;
      int wx;
      int wy;
      fx = pool[2];
      fy = pool[3];
      wx = way_of(fx);
      wy = way_of(fy);
      envelope_on = 0;
      for (int i = 0; i < 260; i++) send(flow_frame(pick(pool), 110), 0, "case 6 full rate");
      cycles(60);
      while (reg_lock) @(div4_point);
      reg_lock = 1;
      @(div4_point);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = A_TBL_CMD;
      reg_wdata = {8'h00, 1'b0, 3'(wx), 12'h0, fx.set};
      repeat (12) begin
        @(div4_point);
        if (reg_ack === 1'b1) fail("case 6: flow-cache read was not held up by full-rate traffic");
      end
      // Inside an if, so that the split of the run into functions keeps the fork whole
      if (checks_on) fork
        pulse_reset(2, 20, a, r);
        begin
          cycles(8);
          @(div4_point);
          reg_req = 1'b0;
          reg_we = 1'b0;
          reg_addr = 16'h0;
          reg_wdata = 32'h0;
        end
      join
      cycles(24);
      pulse_reset(2, 20, a, r);
      reg_lock = 0;
      tbl_read(0, wy, fy.set, wide);
      if (wide !== model.st.flow_mem[wy][fy.set]) begin
        fail($sformatf("case 6: table read after two rst_div4_n pulses returned %h, expected line %h", wide,
                       model.st.flow_mem[wy][fy.set]));
      end
      envelope_on = 1;
      drain();
    end

    // OW-1: bad frames on way 0 at the envelope against counter reads of way 0.
    // One in six is a bad new flow that reverts its insert, so that DECs and
    // RESTOREs keep slot B of way 0 busy. Flows of unused sets land in way 0.
    begin
      rxd_flow base[$];
      rxd_flow stream[$];
      rxd_flow quiet[$];
      int      bound;
      int      stopped;
      int      reads;
      for (int i = 0; i < 12; i++) base.push_back(new_flow(tenants[i % 6]));
      establish(base, "bad stream warm-up");
      foreach (base[i]) begin
        if (way_of(base[i]) != 0) fail($sformatf("bad stream: warm-up flow %0d is in way %0d", i, way_of(base[i])));
        if (i < 8) stream.push_back(base[i]);
        else quiet.push_back(base[i]);
      end
      foreach (quiet[i]) sw_counter(0, quiet[i].set, {24'h00_0700 + 24'(i), 40'h07_0000_0000});

      for (int i = 0; i < 240; i++) begin
        if (i % 6 == 5) send(short_frame(new_flow(tenants[(i / 6) % 6]), 1), 0, "bad stream, bad insert");
        else send(short_frame(stream[i % stream.size()], 1), 0, "bad stream, bad hit");
      end

      // Reads start once slot B has first reached its stop threshold.
      // +reg_bound lowers the bound to show that the check fails.
      if (!$value$plusargs("reg_bound=%d", bound)) bound = REG_WAIT_BOUND;
      stopped = model.st.stats[ST_UPDATE_DROPS];
      reg_wait_max = 0;
      reads = 0;
      cycles(120);
      while (sendq.size() > 0) begin
        rxd_flow f;
        f = quiet[reads % quiet.size()];
        tbl_read(1, 0, f.set, wide);
        if (wide[63:0] !== model.st.ctr_mem[0][f.set]) begin
          fail($sformatf("bad stream: counter set %h way 0 read %h during the stream, expected %h", f.set,
                         wide[63:0], model.st.ctr_mem[0][f.set]));
        end
        reads++;
      end
      $display("bad stream: %0d counter reads, worst reg_ack wait %0d clk_reg cycles, bound %0d", reads,
               reg_wait_max, bound);
      if (reg_wait_max > bound) fail($sformatf("bad stream: reg_ack waited %0d clk_reg cycles, bound %0d",
                                               reg_wait_max, bound));
      drain();
      if (model.st.stats[ST_UPDATE_DROPS] == stopped) fail("bad stream: slot B never reached its threshold");
      drain_learn("bad stream", 0);
    end

    sets_of_flows(sets);
    check_sets(sets, "review2");
    check_stats("review2");
  endtask

  // ==========================================================================
  // Protocol model cases
  // ==========================================================================

  // Smallest frame of a flow, 2 beats, good or with a bad FCS
  function automatic rxd_frame short_frame(rxd_flow f, bit bad);
    opts_t o;
    o = no_opts();
    o.length = 110;
    o.bad_fcs = bad;
    f.sent++;
    return build.tunnel(f, o);
  endfunction

  function automatic rxd_flow new_flow(rxd_tenant t, int want_set = -1);
    rxd_flow f;
    f = (want_set < 0) ? make_flow(t, 1) : make_flow(t, 99, want_set);
    f.vlan = 0;
    return f;
  endfunction

  // Flows of one set, each in its own way once established
  task automatic fill_set(input rxd_tenant t, input int count, output rxd_flow list[$], output bit [7:0] set,
                          input string what);
    rxd_flow f;
    rxd_flow made[$];
    f = new_flow(t);
    set = f.set;
    made.push_back(f);
    for (int i = 1; i < count; i++) made.push_back(new_flow(t, set));
    establish(made, what);
    list = made;
  endtask

  function automatic rxd_flow flow_in_way(rxd_flow list[$], int way);
    foreach (list[i]) if (way_of(list[i]) == way) return list[i];
    fail($sformatf("no flow of the list holds way %0d", way));
    return list[0];
  endfunction

  // A good insert into a spare full set shows where the round-robin pointer
  // stands after drops that may or may not have moved it
  task automatic settle_pointer(rxd_tenant t, bit [7:0] spare_set);
    if (model.rr_unsure) begin
      send(short_frame(new_flow(t, spare_set), 0), 4, "pointer probe");
      drain();
      drain_learn("pointer probe", 1);
    end
  endtask

  // Frames of established flows in other sets, one lookup every clk_div2 cycle
  task automatic fillers(rxd_flow list[$], int count, string label);
    for (int i = 0; i < count; i++) send(short_frame(list[i % list.size()], 0), 0, label);
  endtask

  task automatic run_review3();
    rxd_flow   pool[$];
    bit [7:0]  sets[$];
    int        drops_prior;
    load_tenants();
    for (int i = 0; i < 6; i++) pool.push_back(new_flow(tenants[i]));
    establish(pool, "review3 warm-up");

    // MC-1: a bad insert into a free way, a miss of another flow in the same set
    // in the next slots, and frames of another set on the freed way's counters
    for (int pass = 0; pass < 4; pass++) begin
      rxd_flow  near[$];
      rxd_flow  other[$];
      rxd_flow  same_way;
      rxd_flow  x;
      rxd_flow  z;
      bit [7:0] near_set;
      bit [7:0] other_set;
      fill_set(tenants[0], ways - 1, near, near_set, "MC-1 near set");
      fill_set(tenants[1], ways, other, other_set, "MC-1 other set");
      same_way = flow_in_way(other, ways - 1);
      for (int w = 0; w < ways - 1; w++) sw_counter(w, near_set, {24'h00_0100 + 24'(w), 40'h00_0001_0000});
      x = new_flow(tenants[0], near_set);
      z = new_flow(tenants[0], near_set);
      envelope_on = 0;
      send(short_frame(x, 1), 4, $sformatf("MC-1 pass %0d bad insert into the free way", pass));
      foreach (near[i]) send(short_frame(near[i], 0), 0, "MC-1 hit holding a way");
      for (int k = 0; k < pass; k++) send(short_frame(same_way, 0), 0, "MC-1 other set, same way");
      send(short_frame(z, 0), 0, "MC-1 miss of another flow");
      for (int k = 0; k < 4; k++) send(short_frame(same_way, 0), 0, "MC-1 other set, same way");
      envelope_on = 1;
      drain();
      check_two(near_set, other_set, $sformatf("MC-1 pass %0d", pass));
      drain_learn($sformatf("MC-1 pass %0d", pass));
    end

    // MC-1 with the revert write held back by one lookup every clk_div2 cycle
    // while the RESTORE runs, and the frame's set otherwise in flight, so that
    // the reverting way is the only candidate victim
    for (int lead = 1; lead < 7; lead++) begin
      rxd_flow  near[$];
      rxd_flow  x;
      rxd_flow  z;
      bit [7:0] near_set;
      fill_set(tenants[0], ways - 1, near, near_set, "MC-1 held revert set");
      x = new_flow(tenants[0], near_set);
      z = new_flow(tenants[0], near_set);
      envelope_on = 0;
      send(short_frame(x, 1), 4, $sformatf("MC-1 bad insert, revert held, lead %0d", lead));
      fillers(pool, lead, "MC-1 lookup holding the revert write");
      foreach (near[i]) send(short_frame(near[i], 0), 0, "MC-1 hit holding a way");
      send(short_frame(z, 1), 0, "MC-1 bad miss while the revert waits");
      fillers(pool, 8, "MC-1 lookup holding the revert write");
      envelope_on = 1;
      drain();
      check_two(near_set, near_set, $sformatf("MC-1 revert held, lead %0d", lead));
      drain_learn($sformatf("MC-1 revert held, lead %0d", lead), 0);
    end

    // MC-2: a bad insert over a valid line whose insert write is held back by
    // lookups up to its commit; the sweep puts the write on the commit edge
    begin
      rxd_flow  full[$];
      bit [7:0] full_set;
      fill_set(tenants[2], ways, full, full_set, "MC-2 full set");
      for (int w = 0; w < ways; w++) sw_counter(w, full_set, {24'h00_2000 + 24'(w), 40'h20_0000_0000});
      for (int held = 2; held < 11; held++) begin
        rxd_flow x;
        x = new_flow(tenants[2], full_set);
        envelope_on = 0;
        send(short_frame(x, 1), 4, $sformatf("MC-2 bad insert, %0d lookups behind", held));
        fillers(pool, held, "MC-2 lookup holding the write");
        envelope_on = 1;
        drain();
        check_two(full_set, full_set, $sformatf("MC-2 bad insert, %0d lookups behind", held));
      end
      drain_learn("MC-2 bad inserts", 0);
    end

    // MC-2: a good insert whose write is held back, and a frame of its flow at
    // the edge of the write, which must count on the new line
    for (int held = 4; held < 12; held++) begin
      rxd_flow  y;
      bit [127:0] wide;
      y = new_flow(tenants[3]);
      envelope_on = 0;
      send(short_frame(y, 0), 4, $sformatf("MC-2 good insert, %0d lookups behind", held));
      fillers(pool, held, "MC-2 lookup holding the write");
      send(short_frame(y, 0), 0, "MC-2 frame at the write");
      send(short_frame(y, 0), 0, "MC-2 next frame");
      envelope_on = 1;
      drain();
      drain_learn($sformatf("MC-2 good insert, %0d lookups behind", held), 1);
      check_two(y.set, y.set, $sformatf("MC-2 good insert, %0d lookups behind", held));
      tbl_read(1, way_of(y), y.set, wide);
      if (wide[63:40] !== 24'd3) begin
        fail($sformatf("MC-2 good insert, %0d lookups behind: new line counts %0d packets, expected 3", held,
                       wide[63:40]));
      end
    end

    // Every pending-insert entry in use, each with pending hits, while the
    // lookups hold their insert writes back
    for (int pass = 0; pass < 2; pass++) begin
      rxd_flow burst[$];
      for (int i = 0; i < 8; i++) burst.push_back(new_flow(tenants[i % 6]));
      envelope_on = 0;
      foreach (burst[i]) send(short_frame(burst[i], 0), (i == 0) ? 4 : 0, "eight new flows");
      foreach (burst[i]) send(short_frame(burst[i], pass == 1 && i == 3), 0, "pending hit on each entry");
      foreach (burst[i]) send(short_frame(burst[i], 0), 0, "second pending hit");
      envelope_on = 1;
      drain();
      drain_learn($sformatf("eight entries, pass %0d", pass), 8);
      sets_of_flows(sets);
      check_sets(sets, $sformatf("eight entries, pass %0d", pass));
    end

    // MC-3 and MC-4: a bad insert displaces flow F in a full set, and good
    // frames of F come before the revert; F must stay in one way. A drop of
    // F may or may not move the round-robin pointer, which is settled before
    // each pass.
    begin
      rxd_flow  spare[$];
      bit [7:0] spare_set;
      fill_set(tenants[4], ways, spare, spare_set, "MC-3 spare set");
      for (int pass = 0; pass < 3; pass++) begin
        rxd_flow  full[$];
        rxd_flow  x;
        rxd_flow  displaced;
        bit [7:0] full_set;
        bit [31:0] drops;
        fill_set(tenants[4], ways, full, full_set, "MC-3 full set");
        for (int w = 0; w < ways; w++) sw_counter(w, full_set, {24'h00_3000 + 24'(w), 40'h30_0000_0000});
        settle_pointer(tenants[4], spare_set);
        displaced = flow_in_way(full, model.st.rr);
        drops_prior = model.st.stats[ST_DROPS];
        x = new_flow(tenants[4], full_set);
        envelope_on = 0;
        send(short_frame(x, 1), 4, $sformatf("MC-3 pass %0d bad insert over F", pass));
        for (int k = 0; k < 2 + pass; k++) send(short_frame(displaced, 0), 0, "MC-3 displaced flow");
        envelope_on = 1;
        drain();
        check_two(full_set, full_set, $sformatf("MC-3 pass %0d after the revert", pass));
        reg_read(A_INSERT_DROPS, drops);
        if (model.st.stats[ST_DROPS] == drops_prior) begin
          fail($sformatf("MC-3 pass %0d: no frame of the displaced flow was dropped", pass));
        end
        if (int'(drops) != model.st.stats[ST_DROPS]) begin
          fail($sformatf("MC-3 pass %0d: INSERT_DROPS is %0d, expected %0d", pass, drops,
                         model.st.stats[ST_DROPS]));
        end
        for (int k = 0; k < 2; k++) send(short_frame(displaced, 0), 4, "MC-4 displaced flow hits again");
        drain();
        check_two(full_set, full_set, $sformatf("MC-4 pass %0d", pass));
        drain_learn($sformatf("MC-3 pass %0d", pass), 0);
      end
    end

    // Eight bad inserts over full sets at once, and then a frame of every
    // displaced flow, with the pointer starting at each way in turn
    begin
      rxd_flow  spare[$];
      bit [7:0] spare_set;
      fill_set(tenants[2], ways, spare, spare_set, "eight displacements spare set");
      for (int pass = 0; pass < 3; pass++) begin
        rxd_flow  lists[8][$];
        rxd_flow  gone[8];
        bit [7:0] full_sets[8];
        int       first;
        for (int k = 0; k < 8; k++) fill_set(tenants[k % 6], ways, lists[k], full_sets[k], "eight displacements");
        settle_pointer(tenants[2], spare_set);
        while (model.st.rr != pass % ways) begin
          send(short_frame(new_flow(tenants[2], spare_set), 0), 4, "pointer step");
          drain();
          drain_learn("pointer step", 1);
        end
        first = model.st.rr;
        for (int k = 0; k < 8; k++) gone[k] = flow_in_way(lists[k], (first + k) % ways);
        envelope_on = 0;
        for (int k = 0; k < 8; k++) begin
          send(short_frame(new_flow(tenants[k % 6], full_sets[k]), 1), (k == 0) ? 4 : 0, "bad insert, full set");
        end
        for (int k = 0; k < 8; k++) send(short_frame(gone[k], 0), 0, "frame of a displaced flow");
        envelope_on = 1;
        drain();
        for (int k = 0; k < 8; k += 2) check_two(full_sets[k], full_sets[k + 1], "eight displacements");
        drain_learn($sformatf("eight displacements, pass %0d", pass), 0);
      end
    end

    // A held line gives no line hit. Good inserts whose writes wait behind the
    // lookups keep entries 0 to target - 1 taken, a bad insert over a full set
    // takes the entry given by target on the last way, and a frame of the
    // flow it displaces follows at once.
    begin
      rxd_flow  spare[$];
      bit [7:0] spare_set;
      fill_set(tenants[1], ways, spare, spare_set, "held line spare set");
      for (int target = 0; target < 8; target++) begin
        rxd_flow  full[$];
        bit [7:0] full_set;
        rxd_flow  x;
        fill_set(tenants[2], ways, full, full_set, "held line full set");
        settle_pointer(tenants[1], spare_set);
        while (model.st.rr != ways - 1) begin
          send(short_frame(new_flow(tenants[1], spare_set), 0), 4, "pointer step");
          drain();
          drain_learn("pointer step", 1);
        end
        envelope_on = 0;
        for (int k = 0; k < target; k++) begin
          send(short_frame(new_flow(tenants[k % 6]), 0), (k == 0) ? 4 : 0, "good insert held back");
        end
        x = new_flow(tenants[2], full_set);
        send(short_frame(x, 1), (target == 0) ? 4 : 0, "bad insert onto the last way");
        send(short_frame(flow_in_way(full, ways - 1), 0), 0, "displaced flow");
        fillers(pool, 4, "lookup after the inserts");
        envelope_on = 1;
        drain();
        check_two(full_set, full_set, $sformatf("held line, entry %0d", target));
        drain_learn($sformatf("held line, entry %0d", target), target);
      end
    end

    // Reverts of written inserts that start while every flow-cache slot is
    // taken by lookups, so that each revert write has to wait
    for (int gap = 3; gap < 21; gap += 2) begin
      rxd_flow  bad[$];
      envelope_on = 0;
      for (int i = 0; i < 3; i++) begin
        bad.push_back(new_flow(tenants[i % 6]));
        send(short_frame(bad[i], 1), (i == 0) ? 4 : 0, "bad insert written before its commit");
      end
      send(short_frame(pool[0], 0), gap, "lookup after the insert writes");
      fillers(pool, 16, "lookup holding the revert writes");
      envelope_on = 1;
      drain();
      foreach (bad[i]) check_two(bad[i].set, bad[i].set, "revert write held by lookups");
      drain_learn("revert write held by lookups", 0);
    end

    // LEARN_0 reads while discarded records are skipped at the head
    begin
      rxd_flow   burst[$];
      bit [31:0] word;
      for (int i = 0; i < 72; i++) burst.push_back(new_flow(tenants[i % 6]));
      foreach (burst[i]) send(short_frame(burst[i], 1), 0, "bad new flow");
      while (sendq.size() > 0 || tx_busy || expq.size() > 0) begin
        reg_read(A_LEARN_0, word);
        if (word[31]) fail($sformatf("LEARN_0 popped %h while every new flow was bad", word));
      end
      drain();
      drain_learn("pops among discarded records", 0);
    end

    // MC-5: a good insert ends while a later insert of its set takes the same
    // entry; each learn record goes with its own frame
    for (int pass = 0; pass < 20; pass++) begin
      rxd_flow first;
      rxd_flow second;
      bit      first_bad;
      first_bad = pass[0];
      first = new_flow(tenants[5]);
      second = new_flow(tenants[5], first.set);
      envelope_on = 0;
      send(short_frame(first, first_bad), 4, $sformatf("MC-5 first insert, %s", first_bad ? "bad" : "good"));
      send(short_frame(second, !first_bad), pass / 2, $sformatf("MC-5 second insert, gap %0d", pass / 2));
      envelope_on = 1;
      drain();
      drain_learn($sformatf("MC-5 pass %0d", pass), 1);
      check_two(first.set, first.set, $sformatf("MC-5 pass %0d", pass));
    end

    // MC-6: bad frames of one flow at the input envelope; counter updates stop
    // while slot B is full, and the counter comes back exactly. A new flow
    // kept pending by its own frames, and later new flows, meet the stop too.
    begin
      rxd_flow   target;
      rxd_flow   kept;
      int        stopped;
      bit [31:0] data;
      target = pool[0];
      kept = new_flow(tenants[1]);
      stopped = model.st.stats[ST_UPDATE_DROPS];
      for (int i = 0; i < 96; i++) begin
        if (i < 60 && i % 3 == 0) send(short_frame(kept, 0), 0, "MC-6 frame of a pending flow");
        else if (i >= 60 && i % 8 == 0) send(short_frame(new_flow(tenants[2]), 0), 0, "MC-6 new flow");
        else send(short_frame(target, 1), 0, "MC-6 bad frame of one flow");
      end
      drain();
      drain_learn("MC-6");
      check_two(target.set, kept.set, "MC-6 counters after the burst");
      reg_read(A_UPDATE_DROPS, data);
      $display("MC-6: %0d frames stopped, UPDATE_DROPS %0d, slot-B bound at the end %0d..%0d",
               model.st.stats[ST_UPDATE_DROPS] - stopped, data, model.slot_b_lo, model.slot_b_hi);
      if (model.st.stats[ST_UPDATE_DROPS] == stopped) fail("MC-6: no frame was stopped while slot B was full");
      if (int'(data) != model.st.stats[ST_UPDATE_DROPS]) begin
        fail($sformatf("MC-6: UPDATE_DROPS is %0d, expected %0d", data, model.st.stats[ST_UPDATE_DROPS]));
      end
      for (int k = 0; k < 3; k++) send(short_frame(target, 0), 4, "MC-6 good frame after the burst");
      drain();
      check_two(target.set, target.set, "MC-6 after good frames");
    end

    // A tenant-table access, a read or a write of a not-valid word to an
    // unused index, in the flow-cache slot of a frame that misses in a full
    // set. The frame takes the way at the pointer, away from the tenant way,
    // and its bad FCS reverts the insert, which must bring back that way's
    // own line. The frame starts 8 to 11 clk_core cycles after reg_req rises,
    // and 8 and 9 put the access in the frame's slot.
    begin
      rxd_flow  spare[$];
      rxd_flow  full[$];
      bit [7:0] spare_set;
      bit [7:0] full_set;
      fill_set(tenants[3], ways, spare, spare_set, "tenant access spare set");
      fill_set(tenants[3], ways, full, full_set, "tenant access full set");
      for (int pass = 0; pass < 16; pass++) begin
        rxd_flow    x;
        bit         write;
        int         tenant_way;
        int         offset;
        int         victim;
        bit [7:0]   index;
        bit [63:0]  word;
        bit [127:0] own_line;
        bit [127:0] wide;
        bit [31:0]  low;
        bit [31:0]  high;
        string      what;
        write = pass[3];
        tenant_way = pass[2];
        offset = 8 + pass[1:0];
        victim = (tenant_way == 0) ? ways - 1 : 0;
        index = write ? 8'hC3 : tenant_index(tenants[2 + tenant_way].vni);
        word = write ? {1'b0, 63'h1357_9BDF_0246_8ACE} : model.st.tenant_mem[tenant_way][index];
        if (write) what = $sformatf("tenant write of way %0d, frame %0d cycles behind", tenant_way, offset);
        else what = $sformatf("tenant read of way %0d, frame %0d cycles behind", tenant_way, offset);
        settle_pointer(tenants[3], spare_set);
        while (model.st.rr != victim) begin
          send(short_frame(new_flow(tenants[3], spare_set), 0), 4, "pointer step");
          drain();
          drain_learn("pointer step", 1);
        end
        own_line = model.st.flow_mem[victim][full_set];
        if (write) begin
          reg_write(A_TBL_DATA0, word[31:0]);
          reg_write(A_TBL_DATA0 + 16'h4, word[63:32]);
          model.tenant_write(tenant_way, index, word);
        end
        x = new_flow(tenants[3], full_set);
        x.kind = 0;

        // Frame timed from the cycle that raises reg_req
        if (checks_on) fork
          reg_write(A_TBL_CMD, {write, 3'b0, 4'd2, 1'b0, 3'(tenant_way), 12'h0, index});
          begin
            @(div4_point);
            send_at(short_frame(x, 1), cyc + offset, 0, 0, 0, $sformatf("bad insert after a %s", what));
          end
        join

        if (!write) begin
          reg_read(A_TBL_DATA0, low);
          reg_read(A_TBL_DATA0 + 16'h4, high);
          if ({high, low} !== word) fail($sformatf("%s: tenant word %h, expected %h", what, {high, low}, word));
        end
        drain();
        tbl_read(0, victim, full_set, wide);
        if (wide !== own_line) begin
          fail($sformatf("%s: way %0d of set %h holds %h after the revert, expected its own line %h", what, victim,
                         full_set, wide, own_line));
        end
        check_two(full_set, full_set, what);

        // A wrong line is written back, so that each pass starts from the full set
        if (wide !== own_line) sw_line(victim, full_set, own_line);
        if (write) begin
          tbl_read(2, tenant_way, index, wide);
          if (wide[63:0] !== word) fail($sformatf("%s: tenant word %h, expected %h", what, wide[63:0], word));
        end
        drain_learn(what, 0);
      end
    end

    sets_of_flows(sets);
    check_sets(sets, "review3");
    check_stats("review3");
  endtask

  // ==========================================================================
  // Geneve O and C bits
  // ==========================================================================

  // A fresh flow of the given tunnel kind
  function automatic rxd_flow kind_flow(rxd_tenant t, bit kind);
    rxd_flow f;
    f = make_flow(t, 2);
    f.kind = kind;
    return f;
  endfunction

  // Tunnel frame with chosen tunnel header bytes and outer headers
  function automatic rxd_frame oc_frame(rxd_flow f, bit [7:0] b1, bit [7:0] b7, int options, int vlans,
                                        bit outer6, int length);
    opts_t o;
    o = no_opts();
    o.tunnel_b1 = b1;
    o.tunnel_b7 = b7;
    o.options = options;
    o.vlans = vlans;
    o.outer6 = outer6;
    o.length = length;
    f.sent++;
    return build.tunnel(f, o);
  endfunction

  // Byte 1 of the tunnel header from the frame start
  function automatic int flag_byte(int vlans, bit outer6);
    return 14 + 4 * vlans + (outer6 ? 40 : 20) + 9;
  endfunction

  // Sends a frame whose class from the frame alone is given
  function automatic void send_class(rxd_frame fr, int gap, string label, int want);
    parse_t p;
    p = model.parser.parse(fr);
    if (p.cls != want) fail($sformatf("%s: model class %0d, expected %0d", label, p.cls, want));
    if (want >= 9 && want <= 10 && p.request) fail($sformatf("%s: model sends a request", label));
    send(fr, gap, label);
  endfunction

  // Geneve frame whose last byte, FCS included, is the given byte of the Geneve header
  function automatic rxd_frame header_end(rxd_flow f, bit [7:0] b1, int vlans, bit outer6, int last);
    opts_t    o;
    rxd_frame fr;
    int       start;
    start = 14 + 4 * vlans + (outer6 ? 40 : 20) + 8;
    o = no_opts();
    o.tunnel_b1 = b1;
    o.vlans = vlans;
    o.outer6 = outer6;
    o.cut = start + last - 3;
    fr = build.tunnel(f, o);

    // An FCS byte lands on byte 1 when the frame ends before byte 5, so the
    // UDP source port is stepped until that byte has O or C set
    for (int k = 0; k < 256 && fr.data[start + 1][7:6] == 2'd0; k++) begin
      fr.data[start - 7] = 8'(k);
      fr.seal();
    end
    if (fr.data[start + 1][7:6] == 2'd0) fail($sformatf("no source port gives O or C at Geneve byte %0d", last));
    f.sent++;
    return fr;
  endfunction

  task automatic run_geneve_oc();
    rxd_flow   gpool[$];
    rxd_flow   vpool[$];
    rxd_flow   all[$];
    rxd_flow   mf;
    rxd_tenant m;
    bit [7:0]  sets[$];
    bit [7:0]  flags[3];
    int        opt_list[4];
    int        count;
    int        fresh;
    flags = '{8'h80, 8'h40, 8'hC0};
    opt_list = '{0, 1, 8, 9};
    // After review3 the tenants are loaded already, and a second load would put each VNI in two ways
    if (tenants.size() == 0) load_tenants();
    reg_write(A_EXC_QUEUE, 32'h5C);
    model.exc_queue = 8'h5C;
    m = metered_tenant(24'h00_6C6C, 12'h6C6, 12);
    load_tenant(m);
    sw_meter(12, 12'd0, 12'd4095, 16'd0, 24'd200000);
    for (int i = 0; i < 6; i++) gpool.push_back(kind_flow(tenants[i], 1));
    for (int i = 0; i < 3; i++) vpool.push_back(kind_flow(tenants[2 * i], 0));
    mf = kind_flow(m, 1);
    mf.vlan = 0;
    foreach (gpool[i]) all.push_back(gpool[i]);
    foreach (vpool[i]) all.push_back(vpool[i]);
    all.push_back(mf);
    establish(all, "geneve_oc warm-up");
    check_meter(12, "geneve_oc warm-up");

    // O only, C only and both: options 0, 1, 8, 9, zero to two tags, IPv4 and IPv6
    count = 0;
    foreach (flags[fi]) begin
      foreach (opt_list[oi]) begin
        for (int v = 0; v < 3; v++) begin
          for (int o6 = 0; o6 < 2; o6++) begin
            rxd_flow f;
            int      len;
            f = (count % 3 == 2) ? kind_flow(tenants[rng.range(0, 5)], 1) : gpool[count % 6];
            len = (count % 4 == 3) ? rng.range(130, 700) : 0;
            send_class(oc_frame(f, flags[fi], 8'h00, opt_list[oi], v, o6[0], len), count % 3,
                       $sformatf("Geneve byte 1 %h, %0d option words, %0d tags, %s, flag byte %0d", flags[fi],
                                 opt_list[oi], v, o6 ? "IPv6" : "IPv4", flag_byte(v, o6[0])), 9);
            count++;
          end
        end
      end
    end
    // O or C with every other bit, and a jumbo
    for (int i = 0; i < 6; i++) begin
      bit [7:0] b1;
      b1 = (i % 3 == 0) ? 8'hFF : (i % 3 == 1) ? 8'hBF : 8'h7F;
      send_class(oc_frame(gpool[i], b1, 8'hFF, (i < 3) ? 0 : 9, i % 3, i[0], 0), 2,
                 $sformatf("Geneve byte 1 %h, byte 7 ff", b1), 9);
    end
    send_class(oc_frame(gpool[0], 8'h40, 8'h00, 8, 1, 1, 9600), 2, "jumbo Geneve with C", 9);
    drain();
    drain_learn("O and C frames", 0);
    sets_of_flows(sets);
    check_sets(sets, "O and C frames");
    check_meter(12, "O and C frames");
    check_stats("O and C frames");

    // Other six bits of byte 1 and byte 7 ignored: looked up
    fresh = 0;
    count = 0;
    foreach (opt_list[oi]) begin
      for (int v = 0; v < 3; v++) begin
        for (int o6 = 0; o6 < 2; o6++) begin
          rxd_flow f;
          bit      big;
          big = (opt_list[oi] > 8);
          if (!big && count % 6 == 5) begin
            f = kind_flow(tenants[rng.range(0, 5)], 1);
            fresh++;
          end else begin
            f = gpool[count % 6];
          end
          send_class(oc_frame(f, 8'h3F, 8'hFF, opt_list[oi], v, o6[0], (count % 4 == 1) ? rng.range(130, 700) : 0),
                     count % 3, $sformatf("Geneve byte 1 3f, byte 7 ff, %0d option words, %0d tags, %s",
                                          opt_list[oi], v, o6 ? "IPv6" : "IPv4"), big ? 11 : 1);
          count++;
        end
      end
    end

    // VXLAN with 0xC0 in byte 1: looked up
    for (int i = 0; i < 8; i++) begin
      send_class(oc_frame(vpool[i % 3], 8'hC0, (i >= 6) ? 8'hFF : 8'h00, 0, i % 3, (i % 6) >= 3, 0), i % 2,
                 $sformatf("VXLAN byte 1 c0, byte 7 %h, %0d tags", (i >= 6) ? 8'hFF : 8'h00, i % 3), 0);
    end
    send_class(oc_frame(kind_flow(tenants[1], 0), 8'hC0, 8'h00, 0, 1, 0, 0), 2, "new VXLAN flow, byte 1 c0", 0);
    fresh++;
    drain();
    drain_learn("ignored bits", fresh);
    sets_of_flows(sets);
    check_sets(sets, "ignored bits");
    check_stats("ignored bits");

    // Outer IPv4 fragments with O or C: class 10
    for (int i = 0; i < 9; i++) begin
      opts_t o;
      rxd_frame fr;
      o = no_opts();
      o.tunnel_b1 = flags[i % 3];
      o.options = (i % 2) ? 9 : (i % 3);
      o.vlans = (i + i / 3) % 3;
      o.outer_frag = (i / 3) != 1;
      o.outer_offset = (i / 3 == 0) ? 13'h0 : (i / 3 == 1) ? 13'h0B9 : 13'h001;
      o.length = (i % 4 == 0) ? 300 : 0;
      fr = build.tunnel(gpool[i % 6], o);
      send_class(fr, 2, $sformatf("outer fragment, Geneve byte 1 %h, MF %0b offset %0d, %0d tags",
                                  o.tunnel_b1, o.outer_frag, o.outer_offset, o.vlans), 10);
    end
    drain();
    drain_learn("outer fragments", 0);
    check_stats("outer fragments");

    // Back to back with good frames of one metered flow
    for (int pass = 0; pass < 2; pass++) begin
      sw_meter(12, 12'd0, 12'd10, 16'd0, 24'd640);
      for (int i = 0; i < 24; i++) begin
        int len;
        len = pass ? 180 : 128;
        if (i % 2 == 0 || i % 7 == 3) begin
          send_class(oc_frame(mf, 8'h00, 8'h00, pass ? i % 9 : 0, 0, 0, len), 0, "good frame of the metered flow",
                     1);
        end else begin
          opts_t o;
          rxd_frame fr;
          o = no_opts();
          o.tunnel_b1 = flags[i % 3] | ((i % 5 == 0) ? 8'h3F : 8'h00);
          o.options = (i % 4 == 1) ? 9 : i % 9;
          o.vlans = pass ? i % 3 : 0;
          o.outer6 = pass && i % 2;
          o.length = len;
          o.bad_fcs = (pass == 1 && i == 9);
          o.mac_err = (pass == 1 && i == 15);
          fr = build.tunnel(mf, o);
          send_class(fr, 0, $sformatf("metered flow, Geneve byte 1 %h%s", o.tunnel_b1,
                                      o.bad_fcs ? ", bad FCS" : o.mac_err ? ", mac_err" : ""), 9);
        end
      end
      drain();
      check_two(mf.set, mf.set, $sformatf("back to back, pass %0d", pass));
      check_meter(12, $sformatf("back to back, pass %0d", pass));
      check_stats($sformatf("back to back, pass %0d", pass));
      drain_learn($sformatf("back to back, pass %0d", pass), 0);
    end

    // Shared VXLAN and Geneve port: VXLAN rules whatever byte 1 holds
    reg_write(A_CONFIG, {16'd4789, 16'd4789});
    model.parser.geneve_port = 16'd4789;
    build.geneve_port = 16'd4789;
    for (int i = 0; i < 9; i++) begin
      send_class(oc_frame(vpool[i % 3], flags[i % 3], 8'h00, 0, i % 3, i >= 6, 0), i % 2,
                 $sformatf("shared port, VXLAN flow, byte 1 %h, %0d tags", flags[i % 3], i % 3), 0);
    end
    // Byte 0 of a Geneve header reads as the VXLAN flags, so 8 and 9 option
    // words give the I flag and the options are read as the inner header
    count = 0;
    foreach (opt_list[oi]) begin
      for (int fi = 0; fi < 3; fi++) begin
        send_class(oc_frame(gpool[count % 6], flags[fi], 8'h00, opt_list[oi], count % 3, count[0], 0), count % 3,
                   $sformatf("shared port, Geneve byte 1 %h, %0d option words", flags[fi], opt_list[oi]),
                   (opt_list[oi] >= 8) ? 11 : 9);
        count++;
      end
    end
    drain();
    reg_write(A_CONFIG, {16'd6081, 16'd4789});
    model.parser.geneve_port = 16'd6081;
    build.geneve_port = 16'd6081;
    drain_learn("shared port", 0);
    sets_of_flows(sets);
    check_sets(sets, "shared port");
    check_stats("shared port");

    // Frame end inside the Geneve header, and runts
    count = 0;
    for (int v = 0; v < 3; v++) begin
      for (int last = 1; last <= 10; last++) begin
        rxd_frame fr;
        fr = header_end(gpool[count % 6], flags[count % 3], v, 1, last);
        send_class(fr, count % 3, $sformatf("IPv6, %0d tags, eop at Geneve byte %0d, byte 1 %h", v, last,
                                            fr.data[flag_byte(v, 1)]), 9);
        count++;
      end
    end
    for (int v = 0; v < 3; v++) begin
      rxd_frame fr;
      fr = header_end(gpool[v], flags[v], v, 0, 6);
      send_class(fr, 2, $sformatf("runt of %0d bytes, IPv4, %0d tags, eop at Geneve byte 6", fr.length(), v), 9);
    end
    for (int i = 0; i < 2; i++) begin
      opts_t o;
      o = no_opts();
      o.tunnel_b1 = flags[i + 1];
      o.cut = i ? 59 : 56;
      send_class(build.tunnel(gpool[i], o), 2, $sformatf("runt of %0d bytes, whole Geneve header, byte 1 %h",
                                                         o.cut + 4, o.tunnel_b1), 9);
    end
    drain();
    drain_learn("frame end in the header", 0);
    check_stats("frame end in the header");

    // 63 option words: O or C ahead of the option length
    for (int i = 0; i < 6; i++) begin
      send_class(oc_frame(gpool[i], flags[i % 3], 8'h00, 63, i % 3, i >= 3, (i == 5) ? 1200 : 0), 2,
                 $sformatf("Geneve byte 1 %h, 63 option words, %0d tags", flags[i % 3], i % 3), 9);
    end
    for (int i = 0; i < 3; i++) begin
      send_class(oc_frame(gpool[i + 3], 8'h3F, 8'hFF, 63, i, i[0], 0), 2,
                 $sformatf("Geneve byte 1 3f, 63 option words, %0d tags", i), 11);
    end
    drain();
    drain_learn("63 option words", 0);
    sets_of_flows(sets);
    check_sets(sets, "63 option words");
    check_stats("63 option words");

    // clk_core reset with O and C frames in flight
    begin
      int asserted;
      int released;
      int start_count;
      start_count = frame_count;
      for (int i = 0; i < 10; i++) begin
        if (i % 3 == 1) send(oc_frame(gpool[i % 6], flags[i % 3], 8'h00, i % 9, 0, 0, (i == 4) ? 600 : 0), 0,
                             "O or C frame near rst_core_n");
        else send(flow_frame(gpool[i % 6], 0), 0, "good frame near rst_core_n");
      end
      while (frame_count < start_count + 5) @(negedge clk_core);
      cycles(3);
      mark_in_flight_lost();
      lost_from = cyc - 40;
      lost_to = cyc + 12 + 40;
      quiet_from = cyc + 6;
      quiet_to = cyc + 12;
      force13_from = cyc;
      force13_to = cyc + 480;
      refuse_from = cyc + 4;
      refuse_to = cyc + 12;
      pulse_reset(0, 12, asserted, released);
      sendq.delete();
      model.core_config_reset();
      model.clear_core_stats();
      resume_from = released;
      resumed = 0;
      drain(20);
      reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS after rst_core_n");
      reg_write(A_STATUS, 32'h7);
      after_pass("geneve_oc rst_core_n", 1);
      lost_from = -1;
      lost_to = -2;
      quiet_from = -1;
      quiet_to = -2;
      force13_from = -1;
      force13_to = -2;
      refuse_from = -1;
      refuse_to = -2;
      resume_from = 32'h7FFF_FFFF;
      reg_write(A_EXC_QUEUE, 32'h5C);
      model.exc_queue = 8'h5C;

      // The pass cleared the flow cache, so known flows learn again
      send_class(oc_frame(gpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 4, "known Geneve flow after rst_core_n", 1);
      send_class(oc_frame(vpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 4, "known VXLAN flow after rst_core_n", 0);
      for (int i = 0; i < 3; i++) begin
        send_class(oc_frame(gpool[i + 1], flags[i], 8'h00, 4 * i, i, i[0], 0), 2,
                   $sformatf("Geneve byte 1 %h after rst_core_n", flags[i]), 9);
      end
      send_class(oc_frame(gpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 2, "known Geneve flow hits again", 1);
      drain();
      drain_learn("after rst_core_n", 2);
      check_two(gpool[0].set, vpool[0].set, "after rst_core_n");
      check_stats("after rst_core_n");
      stats_loose_div2 = 0;
    end

    sets_of_flows(sets);
    check_sets(sets, "geneve_oc");
    check_stats("geneve_oc");
  endtask
