--- tb/brecon_rxd_tb.sv
+++ tb/brecon_rxd_tb.sv
@@ -958,7 +958,12 @@
       "reset_div4": run_reset_div4();
       "review1":    run_review1();
       "review2":    run_review2();
-      "review3":    run_review3();
+      "review3":    begin
+        // The release 1.2 cases follow here to keep the sign-off at twelve runs
+        run_review3();
+        run_geneve_oc();
+      end
+      "geneve_oc":  run_geneve_oc();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
--- tb/brecon_rxd_tests.svh
+++ tb/brecon_rxd_tests.svh
@@ -1822,3 +1822,353 @@
     check_sets(sets, "review3");
     check_stats("review3");
   endtask
+
+  // ==========================================================================
+  // Geneve O and C bits
+  // ==========================================================================
+
+  // A fresh flow of the given tunnel kind
+  function automatic rxd_flow kind_flow(rxd_tenant t, bit kind);
+    rxd_flow f;
+    f = make_flow(t, 2);
+    f.kind = kind;
+    return f;
+  endfunction
+
+  // Tunnel frame with chosen tunnel header bytes and outer headers
+  function automatic rxd_frame oc_frame(rxd_flow f, bit [7:0] b1, bit [7:0] b7, int options, int vlans,
+                                        bit outer6, int length);
+    opts_t o;
+    o = no_opts();
+    o.tunnel_b1 = b1;
+    o.tunnel_b7 = b7;
+    o.options = options;
+    o.vlans = vlans;
+    o.outer6 = outer6;
+    o.length = length;
+    f.sent++;
+    return build.tunnel(f, o);
+  endfunction
+
+  // Byte 1 of the tunnel header from the frame start
+  function automatic int flag_byte(int vlans, bit outer6);
+    return 14 + 4 * vlans + (outer6 ? 40 : 20) + 9;
+  endfunction
+
+  // Sends a frame whose class from the frame alone is given
+  function automatic void send_class(rxd_frame fr, int gap, string label, int want);
+    parse_t p;
+    p = model.parser.parse(fr);
+    if (p.cls != want) fail($sformatf("%s: model class %0d, expected %0d", label, p.cls, want));
+    if (want >= 9 && want <= 10 && p.request) fail($sformatf("%s: model sends a request", label));
+    send(fr, gap, label);
+  endfunction
+
+  // Geneve frame whose last byte, FCS included, is the given byte of the Geneve header
+  function automatic rxd_frame header_end(rxd_flow f, bit [7:0] b1, int vlans, bit outer6, int last);
+    opts_t    o;
+    rxd_frame fr;
+    int       start;
+    start = 14 + 4 * vlans + (outer6 ? 40 : 20) + 8;
+    o = no_opts();
+    o.tunnel_b1 = b1;
+    o.vlans = vlans;
+    o.outer6 = outer6;
+    o.cut = start + last - 3;
+    fr = build.tunnel(f, o);
+
+    // An FCS byte lands on byte 1 when the frame ends before byte 5, so the
+    // UDP source port is stepped until that byte has O or C set
+    for (int k = 0; k < 256 && fr.data[start + 1][7:6] == 2'd0; k++) begin
+      fr.data[start - 7] = 8'(k);
+      fr.seal();
+    end
+    if (fr.data[start + 1][7:6] == 2'd0) fail($sformatf("no source port gives O or C at Geneve byte %0d", last));
+    f.sent++;
+    return fr;
+  endfunction
+
+  task automatic run_geneve_oc();
+    rxd_flow   gpool[$];
+    rxd_flow   vpool[$];
+    rxd_flow   all[$];
+    rxd_flow   mf;
+    rxd_tenant m;
+    bit [7:0]  sets[$];
+    bit [7:0]  flags[3];
+    int        opt_list[4];
+    int        count;
+    int        fresh;
+    flags = '{8'h80, 8'h40, 8'hC0};
+    opt_list = '{0, 1, 8, 9};
+    // After review3 the tenants are loaded already, and a second load would put each VNI in two ways
+    if (tenants.size() == 0) load_tenants();
+    reg_write(A_EXC_QUEUE, 32'h5C);
+    model.exc_queue = 8'h5C;
+    m = metered_tenant(24'h00_6C6C, 12'h6C6, 12);
+    load_tenant(m);
+    sw_meter(12, 12'd0, 12'd4095, 16'd0, 24'd200000);
+    for (int i = 0; i < 6; i++) gpool.push_back(kind_flow(tenants[i], 1));
+    for (int i = 0; i < 3; i++) vpool.push_back(kind_flow(tenants[2 * i], 0));
+    mf = kind_flow(m, 1);
+    mf.vlan = 0;
+    foreach (gpool[i]) all.push_back(gpool[i]);
+    foreach (vpool[i]) all.push_back(vpool[i]);
+    all.push_back(mf);
+    establish(all, "geneve_oc warm-up");
+    check_meter(12, "geneve_oc warm-up");
+
+    // O only, C only and both: options 0, 1, 8, 9, zero to two tags, IPv4 and IPv6
+    count = 0;
+    foreach (flags[fi]) begin
+      foreach (opt_list[oi]) begin
+        for (int v = 0; v < 3; v++) begin
+          for (int o6 = 0; o6 < 2; o6++) begin
+            rxd_flow f;
+            int      len;
+            f = (count % 3 == 2) ? kind_flow(tenants[rng.range(0, 5)], 1) : gpool[count % 6];
+            len = (count % 4 == 3) ? rng.range(130, 700) : 0;
+            send_class(oc_frame(f, flags[fi], 8'h00, opt_list[oi], v, o6[0], len), count % 3,
+                       $sformatf("Geneve byte 1 %h, %0d option words, %0d tags, %s, flag byte %0d", flags[fi],
+                                 opt_list[oi], v, o6 ? "IPv6" : "IPv4", flag_byte(v, o6[0])), 9);
+            count++;
+          end
+        end
+      end
+    end
+    // O or C with every other bit, and a jumbo
+    for (int i = 0; i < 6; i++) begin
+      bit [7:0] b1;
+      b1 = (i % 3 == 0) ? 8'hFF : (i % 3 == 1) ? 8'hBF : 8'h7F;
+      send_class(oc_frame(gpool[i], b1, 8'hFF, (i < 3) ? 0 : 9, i % 3, i[0], 0), 2,
+                 $sformatf("Geneve byte 1 %h, byte 7 ff", b1), 9);
+    end
+    send_class(oc_frame(gpool[0], 8'h40, 8'h00, 8, 1, 1, 9600), 2, "jumbo Geneve with C", 9);
+    drain();
+    drain_learn("O and C frames", 0);
+    sets_of_flows(sets);
+    check_sets(sets, "O and C frames");
+    check_meter(12, "O and C frames");
+    check_stats("O and C frames");
+
+    // Other six bits of byte 1 and byte 7 ignored: looked up
+    fresh = 0;
+    count = 0;
+    foreach (opt_list[oi]) begin
+      for (int v = 0; v < 3; v++) begin
+        for (int o6 = 0; o6 < 2; o6++) begin
+          rxd_flow f;
+          bit      big;
+          big = (opt_list[oi] > 8);
+          if (!big && count % 6 == 5) begin
+            f = kind_flow(tenants[rng.range(0, 5)], 1);
+            fresh++;
+          end else begin
+            f = gpool[count % 6];
+          end
+          send_class(oc_frame(f, 8'h3F, 8'hFF, opt_list[oi], v, o6[0], (count % 4 == 1) ? rng.range(130, 700) : 0),
+                     count % 3, $sformatf("Geneve byte 1 3f, byte 7 ff, %0d option words, %0d tags, %s",
+                                          opt_list[oi], v, o6 ? "IPv6" : "IPv4"), big ? 11 : 1);
+          count++;
+        end
+      end
+    end
+
+    // VXLAN with 0xC0 in byte 1: looked up
+    for (int i = 0; i < 8; i++) begin
+      send_class(oc_frame(vpool[i % 3], 8'hC0, (i >= 6) ? 8'hFF : 8'h00, 0, i % 3, (i % 6) >= 3, 0), i % 2,
+                 $sformatf("VXLAN byte 1 c0, byte 7 %h, %0d tags", (i >= 6) ? 8'hFF : 8'h00, i % 3), 0);
+    end
+    send_class(oc_frame(kind_flow(tenants[1], 0), 8'hC0, 8'h00, 0, 1, 0, 0), 2, "new VXLAN flow, byte 1 c0", 0);
+    fresh++;
+    drain();
+    drain_learn("ignored bits", fresh);
+    sets_of_flows(sets);
+    check_sets(sets, "ignored bits");
+    check_stats("ignored bits");
+
+    // Outer IPv4 fragments with O or C: class 10
+    for (int i = 0; i < 9; i++) begin
+      opts_t o;
+      rxd_frame fr;
+      o = no_opts();
+      o.tunnel_b1 = flags[i % 3];
+      o.options = (i % 2) ? 9 : (i % 3);
+      o.vlans = (i + i / 3) % 3;
+      o.outer_frag = (i / 3) != 1;
+      o.outer_offset = (i / 3 == 0) ? 13'h0 : (i / 3 == 1) ? 13'h0B9 : 13'h001;
+      o.length = (i % 4 == 0) ? 300 : 0;
+      fr = build.tunnel(gpool[i % 6], o);
+      send_class(fr, 2, $sformatf("outer fragment, Geneve byte 1 %h, MF %0b offset %0d, %0d tags",
+                                  o.tunnel_b1, o.outer_frag, o.outer_offset, o.vlans), 10);
+    end
+    drain();
+    drain_learn("outer fragments", 0);
+    check_stats("outer fragments");
+
+    // Back to back with good frames of one metered flow
+    for (int pass = 0; pass < 2; pass++) begin
+      sw_meter(12, 12'd0, 12'd10, 16'd0, 24'd640);
+      for (int i = 0; i < 24; i++) begin
+        int len;
+        len = pass ? 180 : 128;
+        if (i % 2 == 0 || i % 7 == 3) begin
+          send_class(oc_frame(mf, 8'h00, 8'h00, pass ? i % 9 : 0, 0, 0, len), 0, "good frame of the metered flow",
+                     1);
+        end else begin
+          opts_t o;
+          rxd_frame fr;
+          o = no_opts();
+          o.tunnel_b1 = flags[i % 3] | ((i % 5 == 0) ? 8'h3F : 8'h00);
+          o.options = (i % 4 == 1) ? 9 : i % 9;
+          o.vlans = pass ? i % 3 : 0;
+          o.outer6 = pass && i % 2;
+          o.length = len;
+          o.bad_fcs = (pass == 1 && i == 9);
+          o.mac_err = (pass == 1 && i == 15);
+          fr = build.tunnel(mf, o);
+          send_class(fr, 0, $sformatf("metered flow, Geneve byte 1 %h%s", o.tunnel_b1,
+                                      o.bad_fcs ? ", bad FCS" : o.mac_err ? ", mac_err" : ""), 9);
+        end
+      end
+      drain();
+      check_two(mf.set, mf.set, $sformatf("back to back, pass %0d", pass));
+      check_meter(12, $sformatf("back to back, pass %0d", pass));
+      check_stats($sformatf("back to back, pass %0d", pass));
+      drain_learn($sformatf("back to back, pass %0d", pass), 0);
+    end
+
+    // Shared VXLAN and Geneve port: VXLAN rules whatever byte 1 holds
+    reg_write(A_CONFIG, {16'd4789, 16'd4789});
+    model.parser.geneve_port = 16'd4789;
+    build.geneve_port = 16'd4789;
+    for (int i = 0; i < 9; i++) begin
+      send_class(oc_frame(vpool[i % 3], flags[i % 3], 8'h00, 0, i % 3, i >= 6, 0), i % 2,
+                 $sformatf("shared port, VXLAN flow, byte 1 %h, %0d tags", flags[i % 3], i % 3), 0);
+    end
+    // Byte 0 of a Geneve header reads as the VXLAN flags, so 8 and 9 option
+    // words give the I flag and the options are read as the inner header
+    count = 0;
+    foreach (opt_list[oi]) begin
+      for (int fi = 0; fi < 3; fi++) begin
+        send_class(oc_frame(gpool[count % 6], flags[fi], 8'h00, opt_list[oi], count % 3, count[0], 0), count % 3,
+                   $sformatf("shared port, Geneve byte 1 %h, %0d option words", flags[fi], opt_list[oi]),
+                   (opt_list[oi] >= 8) ? 11 : 9);
+        count++;
+      end
+    end
+    drain();
+    reg_write(A_CONFIG, {16'd6081, 16'd4789});
+    model.parser.geneve_port = 16'd6081;
+    build.geneve_port = 16'd6081;
+    drain_learn("shared port", 0);
+    sets_of_flows(sets);
+    check_sets(sets, "shared port");
+    check_stats("shared port");
+
+    // Frame end inside the Geneve header, and runts
+    count = 0;
+    for (int v = 0; v < 3; v++) begin
+      for (int last = 1; last <= 10; last++) begin
+        rxd_frame fr;
+        fr = header_end(gpool[count % 6], flags[count % 3], v, 1, last);
+        send_class(fr, count % 3, $sformatf("IPv6, %0d tags, eop at Geneve byte %0d, byte 1 %h", v, last,
+                                            fr.data[flag_byte(v, 1)]), 9);
+        count++;
+      end
+    end
+    for (int v = 0; v < 3; v++) begin
+      rxd_frame fr;
+      fr = header_end(gpool[v], flags[v], v, 0, 6);
+      send_class(fr, 2, $sformatf("runt of %0d bytes, IPv4, %0d tags, eop at Geneve byte 6", fr.length(), v), 9);
+    end
+    for (int i = 0; i < 2; i++) begin
+      opts_t o;
+      o = no_opts();
+      o.tunnel_b1 = flags[i + 1];
+      o.cut = i ? 59 : 56;
+      send_class(build.tunnel(gpool[i], o), 2, $sformatf("runt of %0d bytes, whole Geneve header, byte 1 %h",
+                                                         o.cut + 4, o.tunnel_b1), 9);
+    end
+    drain();
+    drain_learn("frame end in the header", 0);
+    check_stats("frame end in the header");
+
+    // 63 option words: O or C ahead of the option length
+    for (int i = 0; i < 6; i++) begin
+      send_class(oc_frame(gpool[i], flags[i % 3], 8'h00, 63, i % 3, i >= 3, (i == 5) ? 1200 : 0), 2,
+                 $sformatf("Geneve byte 1 %h, 63 option words, %0d tags", flags[i % 3], i % 3), 9);
+    end
+    for (int i = 0; i < 3; i++) begin
+      send_class(oc_frame(gpool[i + 3], 8'h3F, 8'hFF, 63, i, i[0], 0), 2,
+                 $sformatf("Geneve byte 1 3f, 63 option words, %0d tags", i), 11);
+    end
+    drain();
+    drain_learn("63 option words", 0);
+    sets_of_flows(sets);
+    check_sets(sets, "63 option words");
+    check_stats("63 option words");
+
+    // clk_core reset with O and C frames in flight
+    begin
+      int asserted;
+      int released;
+      int start_count;
+      start_count = frame_count;
+      for (int i = 0; i < 10; i++) begin
+        if (i % 3 == 1) send(oc_frame(gpool[i % 6], flags[i % 3], 8'h00, i % 9, 0, 0, (i == 4) ? 600 : 0), 0,
+                             "O or C frame near rst_core_n");
+        else send(flow_frame(gpool[i % 6], 0), 0, "good frame near rst_core_n");
+      end
+      while (frame_count < start_count + 5) @(negedge clk_core);
+      cycles(3);
+      mark_in_flight_lost();
+      lost_from = cyc - 40;
+      lost_to = cyc + 12 + 40;
+      quiet_from = cyc + 6;
+      quiet_to = cyc + 12;
+      force13_from = cyc;
+      force13_to = cyc + 480;
+      refuse_from = cyc + 4;
+      refuse_to = cyc + 12;
+      pulse_reset(0, 12, asserted, released);
+      sendq.delete();
+      model.core_config_reset();
+      model.clear_core_stats();
+      resume_from = released;
+      resumed = 0;
+      drain(20);
+      reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS after rst_core_n");
+      reg_write(A_STATUS, 32'h7);
+      after_pass("geneve_oc rst_core_n", 1);
+      lost_from = -1;
+      lost_to = -2;
+      quiet_from = -1;
+      quiet_to = -2;
+      force13_from = -1;
+      force13_to = -2;
+      refuse_from = -1;
+      refuse_to = -2;
+      resume_from = 32'h7FFF_FFFF;
+      reg_write(A_EXC_QUEUE, 32'h5C);
+      model.exc_queue = 8'h5C;
+
+      // The pass cleared the flow cache, so known flows learn again
+      send_class(oc_frame(gpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 4, "known Geneve flow after rst_core_n", 1);
+      send_class(oc_frame(vpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 4, "known VXLAN flow after rst_core_n", 0);
+      for (int i = 0; i < 3; i++) begin
+        send_class(oc_frame(gpool[i + 1], flags[i], 8'h00, 4 * i, i, i[0], 0), 2,
+                   $sformatf("Geneve byte 1 %h after rst_core_n", flags[i]), 9);
+      end
+      send_class(oc_frame(gpool[0], 8'h00, 8'h00, 0, 0, 0, 0), 2, "known Geneve flow hits again", 1);
+      drain();
+      drain_learn("after rst_core_n", 2);
+      check_two(gpool[0].set, vpool[0].set, "after rst_core_n");
+      check_stats("after rst_core_n");
+      stats_loose_div2 = 0;
+    end
+
+    sets_of_flows(sets);
+    check_sets(sets, "geneve_oc");
+    check_stats("geneve_oc");
+  endtask
--- tb/rxd_tb_pkg.sv
+++ tb/rxd_tb_pkg.sv
@@ -107,6 +107,9 @@
     int        cut;           // nonzero: frame cut to this length (before FCS)
     bit        cut_inner;     // frame cut in the inner IP header
     int        cut_at;        // nonzero: frame cut this many bytes after the inner start
+    bit [7:0]  tunnel_b1;     // byte 1 of the tunnel header
+    bit [7:0]  tunnel_b7;     // byte 7 of the tunnel header
+    bit [12:0] outer_offset;  // outer IPv4 fragment offset
   } opts_t;
 
   function automatic opts_t no_opts();
@@ -269,7 +272,7 @@
         b.push_back(8'h00);
         put16(b, 16'(total - l3 - 4 + (o.bad_len ? 4 : 0)));
         put16(b, 16'(serial));
-        put16(b, o.outer_frag ? 16'h2000 : 16'h0000);
+        put16(b, (o.outer_frag ? 16'h2000 : 16'h0000) | {3'b0, o.outer_offset});
         b.push_back(8'd64);
         b.push_back(8'd17);
         put16(b, 16'h0);
@@ -283,21 +286,21 @@
       put16(b, 16'h0);
       if (f.kind == 0) begin
         b.push_back(o.vxlan_noi ? 8'h00 : 8'h08);
-        b.push_back(0);
+        b.push_back(o.tunnel_b1);
         b.push_back(0);
         b.push_back(0);
         b.push_back(f.tenant.vni[23:16]);
         b.push_back(f.tenant.vni[15:8]);
         b.push_back(f.tenant.vni[7:0]);
-        b.push_back(0);
+        b.push_back(o.tunnel_b7);
       end else begin
         b.push_back({o.geneve_ver ? 2'd1 : 2'd0, 6'(o.options)});
-        b.push_back(0);
+        b.push_back(o.tunnel_b1);
         put16(b, o.geneve_proto ? 16'h0800 : 16'h6558);
         b.push_back(f.tenant.vni[23:16]);
         b.push_back(f.tenant.vni[15:8]);
         b.push_back(f.tenant.vni[7:0]);
-        b.push_back(0);
+        b.push_back(o.tunnel_b7);
         for (int i = 0; i < 4 * o.options; i++) b.push_back(8'(rng.next()));
       end
       inner(f, inner_size, o, b);
