--- a/tb/queich_jtag.svh
+++ b/tb/queich_jtag.svh
@@ -1,18 +1,20 @@
     localparam real TAP_DRIVE_NS = 5.0;
+    localparam real TAP_READ_NS = 45.0;
 
     bit     tap_abort = 0;
     longint tap_step_clk = 0;
 
     // one TCK cycle. Inputs change just after the falling edge, and jtag_tdo, launched on the
-    // rising edge, is read 45 ns before the rising edge that shifts it out.
+    // falling edge, is read 5 ns before the rising edge, as a tester strobes it.
     task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
         tck_users++;
         @(negedge jtag_tck);
         tap_step_clk = clk_cycles_now();
         #(TAP_DRIVE_NS);
-        tdo = jtag_tdo;
         jtag_tms = tms;
         jtag_tdi = tdi;
+        #(TAP_READ_NS - TAP_DRIVE_NS);
+        tdo = jtag_tdo;
         tck_users--;
     endtask
 
--- a/tb/queich_runs.svh
+++ b/tb/queich_runs.svh
@@ -1016,3 +1016,123 @@
             drop_chip_reset();
         end
     endtask
+
+    // Gate-level delays may put a change of jtag_tdo a few ns after the falling edge of jtag_tck, so the
+    // value that the rising edge must find is taken TDO_SETTLE_NS after the falling edge.
+    localparam real TDO_SETTLE_NS = 20.0;
+
+    wire tdo_floating = (jtag_tdo === 1'bz);
+
+    bit      tdo_watch = 0;
+    bit      tdo_last_floating = 0;
+    bit      tdo_last_level = 0;
+    int      tdo_level_changes = 0;
+    int      tdo_enable_changes = 0;
+    int      tdo_low_changes = 0;
+    int      tdo_bits = 0;
+    realtime tck_fall_time = 0.0;
+    realtime tdo_latest_ns = 0.0;
+
+    always @(negedge jtag_tck)
+        tck_fall_time = $realtime;
+
+    function automatic string tdo_text(input bit floating, input bit level);
+        return floating ? "z" : (level ? "1" : "0");
+    endfunction
+
+    // every change of jtag_tdo, in level or in enable, while jtag_tck is low
+    always @(jtag_tdo or tdo_floating)
+        if (tdo_watch && (tdo_floating != tdo_last_floating || (!tdo_floating && (jtag_tdo === 1'b1) != tdo_last_level))) begin
+            if (tdo_floating != tdo_last_floating)
+                tdo_enable_changes++;
+            else
+                tdo_level_changes++;
+            if (jtag_tck === 1'b0) begin
+                tdo_low_changes++;
+                if ($realtime - tck_fall_time > tdo_latest_ns)
+                    tdo_latest_ns = $realtime - tck_fall_time;
+            end
+            check(jtag_tck === 1'b0,
+                  $sformatf("jtag_tdo went from %s to %s while jtag_tck was high, %0.1f ns after its rising edge",
+                            tdo_text(tdo_last_floating, tdo_last_level), tdo_text(tdo_floating, jtag_tdo === 1'b1),
+                            $realtime - tck_rise_time));
+            tdo_last_floating = tdo_floating;
+            tdo_last_level = !tdo_floating && jtag_tdo === 1'b1;
+        end
+
+    // one clock, with tms and tdi set just after the falling edge and jtag_tdo judged at the rising edge
+    task automatic tdo_step(input bit tms, input bit tdi, input bit driven, input bit level, input string what);
+        bit settled_floating;
+        bit settled_level;
+        @(negedge jtag_tck);
+        #(TAP_DRIVE_NS);
+        jtag_tms = tms;
+        jtag_tdi = tdi;
+        #(TDO_SETTLE_NS - TAP_DRIVE_NS);
+        settled_floating = tdo_floating;
+        settled_level = !tdo_floating && jtag_tdo === 1'b1;
+        @(posedge jtag_tck);
+        check(tdo_floating == settled_floating && (tdo_floating || (jtag_tdo === 1'b1) == settled_level),
+              $sformatf("%s: jtag_tdo is %s at the rising edge of jtag_tck, but was %s %0.1f ns after the falling edge",
+                        what, tdo_text(tdo_floating, jtag_tdo === 1'b1), tdo_text(settled_floating, settled_level), TDO_SETTLE_NS));
+        if (driven) begin
+            tdo_bits++;
+            check(!tdo_floating && jtag_tdo === level,
+                  $sformatf("%s: jtag_tdo is %s at the rising edge of jtag_tck, not %b", what, tdo_text(tdo_floating, jtag_tdo === 1'b1), level));
+        end else
+            check(tdo_floating, $sformatf("%s: jtag_tdo is %s at the rising edge of jtag_tck, not released", what,
+                                          tdo_text(tdo_floating, jtag_tdo === 1'b1)));
+    endtask
+
+    // from Run-Test/Idle back to it, with 0001 captured
+    task automatic tdo_ir_scan(input logic [3:0] code, input string what);
+        tdo_step(1, 0, 0, 0, $sformatf("%s, Run-Test/Idle", what));
+        tdo_step(1, 0, 0, 0, $sformatf("%s, Select-DR-Scan", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Select-IR-Scan", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Capture-IR", what));
+        for (int i = 0; i < 4; i++)
+            tdo_step(i == 3, code[i], 1, i == 0, $sformatf("%s, Shift-IR bit %0d", what, i));
+        tdo_step(1, 0, 0, 0, $sformatf("%s, Exit1-IR", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Update-IR", what));
+    endtask
+
+    // from Run-Test/Idle back to it
+    task automatic tdo_dr_scan(input int length, input logic [15:0] data_in, input logic [15:0] expected, input string what);
+        tdo_step(1, 0, 0, 0, $sformatf("%s, Run-Test/Idle", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Select-DR-Scan", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Capture-DR", what));
+        for (int i = 0; i < length; i++)
+            tdo_step(i == length - 1, data_in[i], 1, expected[i], $sformatf("%s, Shift-DR bit %0d", what, i));
+        tdo_step(1, 0, 0, 0, $sformatf("%s, Exit1-DR", what));
+        tdo_step(0, 0, 0, 0, $sformatf("%s, Update-DR", what));
+    endtask
+
+    // jtag_tdo at the pin against IEEE 1149.1. Alternating bits through BYPASS change the pin at every bit,
+    // and MBIST_STATUS captures ten zeros, since BIST has not run.
+    task automatic run_tdo_edges();
+        logic [15:0] pattern;
+        string       low;
+        pattern = 16'h0155;
+        tdo_pullup = 0;
+        #(1.0);
+        check(tdo_floating, $sformatf("jtag_tdo is %b in Run-Test/Idle with its pull-up off, not released", jtag_tdo));
+        tdo_last_floating = tdo_floating;
+        tdo_last_level = !tdo_floating && jtag_tdo === 1'b1;
+        tdo_watch = 1;
+        tck_users++;
+
+        tdo_ir_scan(IR_BYPASS, "instruction BYPASS");
+        tdo_dr_scan(9, pattern, {pattern[14:0], 1'b0}, "BYPASS");
+        tdo_ir_scan(IR_MBIST_STATUS, "instruction MBIST_STATUS");
+        tdo_dr_scan(10, ~pattern, 16'h0, "MBIST_STATUS");
+
+        tck_users--;
+        tdo_watch = 0;
+        tdo_pullup = 1;
+        low = tdo_low_changes > 0 ? $sformatf(" (the latest %0.1f ns after its falling edge)", tdo_latest_ns) : "";
+        $display("tdo_edges: 4 scans, %0d bits, %0d level and %0d enable changes of jtag_tdo, %0d with jtag_tck low%s and %0d with it high",
+                 tdo_bits, tdo_level_changes, tdo_enable_changes, tdo_low_changes, low,
+                 tdo_level_changes + tdo_enable_changes - tdo_low_changes);
+        check(tdo_level_changes > 0 && tdo_enable_changes > 0,
+              $sformatf("jtag_tdo changed level %0d times and enable %0d times in four scans", tdo_level_changes, tdo_enable_changes));
+    endtask
--- a/tb/queich_tb.sv
+++ b/tb/queich_tb.sv
@@ -80,7 +80,12 @@
 
     // released tri-state outputs read high
     pullup (spi_miso);
-    pullup (jtag_tdo);
+
+    // The run tdo_edges takes the pull-up of jtag_tdo off, so that a released pin reads z and the
+    // enable can be judged at the pin.
+    bit tdo_pullup = 1;
+
+    assign (pull0, pull1) jtag_tdo = tdo_pullup ? 1'b1 : 1'bz;
 
     queich_usbl dut (
         .clk(clk),
@@ -126,6 +131,7 @@
             "spi":         run_spi();
             "drop_irq":    run_drop_irq();
             "drop_resets": run_drop_resets();
+            "tdo_edges":   run_tdo_edges();
             default:       check(0, $sformatf("unknown test '%s'", test_name));
         endcase
 
