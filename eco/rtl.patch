--- rtl/rxd_parser.sv
+++ rtl/rxd_parser.sv
@@ -176,12 +176,19 @@
             byte_of(bytes, l4 + 14)};
   endfunction
 
+  // Release 1.2: the O (control) and C (critical options) bits, 0x80 and
+  // 0x40 of byte 1 of the Geneve header, at the same six offsets
+  function automatic logic [1:0] oc_at(input logic [1023:0] bytes, input int l4);
+    return byte_of(bytes, l4 + 9)[7:6];
+  endfunction
+
   logic [1023:0] cat1;
   logic [63:0]   fields1;
   logic [6:0]    l4_1;
   logic [6:0]    l3_1;
   logic [15:0]   dport1;
   logic [7:0]    tflags1;
+  logic [1:0]    oc1;
   logic [15:0]   tproto1;
   logic [23:0]   vni1;
   logic          udp1;
@@ -201,26 +208,32 @@
         3'b001: begin
         l4_1    = 7'd38;
         fields1 = tunnel_at(cat1, 38);
+        oc1     = oc_at(cat1, 38);
       end
       3'b010: begin
         l4_1    = 7'd42;
         fields1 = tunnel_at(cat1, 42);
+        oc1     = oc_at(cat1, 42);
       end
       3'b100: begin
         l4_1    = 7'd54;
         fields1 = tunnel_at(cat1, 54);
+        oc1     = oc_at(cat1, 54);
       end
       3'b101: begin
         l4_1    = 7'd58;
         fields1 = tunnel_at(cat1, 58);
+        oc1     = oc_at(cat1, 58);
       end
       3'b110: begin
         l4_1    = 7'd62;
         fields1 = tunnel_at(cat1, 62);
+        oc1     = oc_at(cat1, 62);
       end
       default: begin
         l4_1    = 7'd34;
         fields1 = tunnel_at(cat1, 34);
+        oc1     = oc_at(cat1, 34);
       end
     endcase
   end
@@ -232,8 +245,11 @@
   assign vxlan1  = dport1 == cfg_vxlan_port;
   assign geneve1 = ~vxlan1 & (dport1 == cfg_geneve_port);
 
-  // VXLAN needs the I flag, Geneve version 0 and an Ethernet payload
-  assign bad1 = vxlan1 ? ~tflags1[3] : (tflags1[7:6] != 2'd0) | (tproto1 != 16'h6558);
+  // VXLAN needs the I flag, Geneve version 0 and an Ethernet payload; from
+  // release 1.2 Geneve also needs the O and C bits clear, since the options
+  // are skipped (Geneve: Generic Network Virtualization Encapsulation,
+  // section 3.4)
+  assign bad1 = vxlan1 ? ~tflags1[3] : (tflags1[7:6] != 2'd0) | (oc1 != 2'd0) | (tproto1 != 16'h6558);
   assign big1 = geneve1 & (tflags1[5:0] > 6'd8);
 
   always_comb begin
