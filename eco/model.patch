--- model/rxd_model_pkg.sv
+++ model/rxd_model_pkg.sv
@@ -327,7 +327,9 @@
         end
         h = l4 + 16;
       end else begin
-        if (frame.data[l4 + 8][7:6] != 2'd0 || be16(frame.data, l4 + 10) != 16'h6558) begin
+        // Version, protocol, O and C bits
+        if (frame.data[l4 + 8][7:6] != 2'd0 || be16(frame.data, l4 + 10) != 16'h6558 ||
+            frame.data[l4 + 9][7:6] != 2'd0) begin
           r.cls = 9;
           return r;
         end
