--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -144,8 +144,9 @@
 
     assign bist_start = bist_start_q;
 
-    // tdo leaves on the rising edge with the bit the falling edge would show, because the
-    // output budget cannot be met from the falling edge
+    // The registers take tdo and its enable on the rising edge, from the next state. Latches open while tck is
+    // low pass them to the pad, so the pin changes on the falling edge, as IEEE 1149.1 requires, and holds its
+    // value through the next rising edge.
     reg tdo_q;
     reg tdo_en_q;
 
@@ -159,7 +160,18 @@
         end
     end
 
-    assign tdo = tdo_q;
-    assign tdo_en = tdo_en_q;
+    sg13g2_dllrq_1 u_tdo_latch (
+        .D(tdo_q),
+        .GATE_N(tck),
+        .RESET_B(rst_n),
+        .Q(tdo)
+    );
+
+    sg13g2_dllrq_1 u_tdo_en_latch (
+        .D(tdo_en_q),
+        .GATE_N(tck),
+        .RESET_B(rst_n),
+        .Q(tdo_en)
+    );
 
 endmodule
