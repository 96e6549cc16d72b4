--- a/tb/queich_base.svh
+++ b/tb/queich_base.svh
@@ -7,6 +7,9 @@
     bit      outputs_judged = 0;
     bit      irq_enabled = 0;
     bit      search_enabled = 0;
+    bit      drop_irq_enabled = 0;
+    bit      drop_possible = 0;
+    logic [6:0] first_read_address = REG_ID;
 
     task automatic check(input bit ok, input string what);
         checks++;
@@ -32,7 +35,7 @@
             test_name = "workload";
         if (!$value$plusargs("case=%s", case_name))
             case (test_name)
-                "bist":  case_name = "workload";
+                "bist", "drop_irq", "drop_resets": case_name = "workload";
                 default: case_name = test_name;
             endcase
         void'($value$plusargs("period_ns=%f", clk_period_ns));
@@ -112,10 +115,12 @@
         if (outputs_judged && scan_out !== 6'b0)
             check(0, $sformatf("scan_out is %b with test_mode low", scan_out));
 
+    // irq rises for a record in the FIFO, or for a dropped record once the FIFO can be full
     always @(posedge irq)
-        if (outputs_judged) begin
+        if (outputs_judged && !(drop_irq_enabled && drop_possible)) begin
             if (!irq_enabled)
-                check(0, "irq rose with CONTROL.IRQ_ENABLE clear");
+                check(0, drop_irq_enabled ? "irq rose with CONTROL.IRQ_ENABLE clear before a record could be dropped"
+                                          : "irq rose with CONTROL.IRQ_ENABLE and CONTROL.DROP_IRQ_ENABLE clear");
             else if (!search_enabled)
                 check(0, "irq rose with CONTROL.SEARCH_ENABLE clear");
         end
@@ -183,6 +188,8 @@
         released = $realtime;
         irq_enabled = 0;
         search_enabled = 0;
+        drop_irq_enabled = 0;
+        drop_possible = 0;
         wait_clk(2);
         check(irq === 1'b0, "irq is not low after the chip reset");
         spi_wait_idle();
@@ -191,9 +198,12 @@
         check(spi_miso === 1'b1, "spi_miso is driven after the chip reset");
         spi_lock();
         spi_gap_free = 1;
-        spi_transfer({1'b0, REG_ID}, 1, 0, released + SPI_GAP_NS + SPI_LEAD_NS, 0);
+        spi_transfer({1'b0, first_read_address}, 1, 0, released + SPI_GAP_NS + SPI_LEAD_NS, 0);
         spi_unlock();
-        check(spi_rx[0] == CHIP_ID, $sformatf("ID read right after the chip reset gives %08h", spi_rx[0]));
+        if (first_read_address == REG_ID)
+            check(spi_rx[0] == CHIP_ID, $sformatf("ID read right after the chip reset gives %08h", spi_rx[0]));
+        else
+            check(spi_rx[0] == 0, $sformatf("register %02h read right after the chip reset gives %08h", first_read_address, spi_rx[0]));
         reg_read(REG_CONTROL, value);
         check(value == 0, $sformatf("CONTROL after the chip reset is %08h", value));
         reg_read(REG_STATUS, value);
--- a/tb/queich_runs.svh
+++ b/tb/queich_runs.svh
@@ -129,6 +129,68 @@
     bit read_finished;
     bit scan_finished;
 
+    // Refused replica writes are the count that the pins drive fastest, ten in each BIST run here, so
+    // they carry the saturation of COUNTERS. A dropped burst takes about 12 ms of stream and a missed
+    // down peak at least the 384 samples (8 ms) from its up peak to the window's end, so 255 of either
+    // would take seconds, and a frame overrun needs clk below its specified rate. Those three counts
+    // are therefore not taken to 255. Each transfer of words starts once BIST_ACTIVE reads 1 and ends
+    // well inside the March, and BIST_ACTIVE read after it shows that every word was refused.
+    localparam int REFUSED_BURST = 10;
+
+    task automatic refused_burst();
+        logic [31:0] status;
+        realtime     deadline;
+        deadline = $realtime + 60000.0;
+        do
+            reg_read(REG_STATUS, status);
+        while (!status[6] && $realtime < deadline);
+        check(status[6] === 1'b1, "STATUS.BIST_ACTIVE never read 1 during BIST");
+        spi_lock();
+        for (int i = 0; i < REFUSED_BURST; i++)
+            spi_tx[i] = 32'($urandom_range(0, 65535));
+        spi_transfer({1'b1, REG_REPLICA_DATA}, REFUSED_BURST, 0, 0.0, 0);
+        spi_unlock();
+        reg_read(REG_STATUS, status);
+        check(status[6] === 1'b1, "bench: BIST ended before the refused replica writes did");
+    endtask
+
+    // counts up to 255 and stays there, across the datapath resets that BIST holds and one of CONTROL
+    task automatic refused_saturation();
+        logic [31:0] value;
+        logic [9:0]  status;
+        int          cycles;
+        int          expected;
+        int          runs;
+
+        reg_read(REG_COUNTERS, value);
+        expected = int'(value[31:24]);
+        runs = (255 - expected + REFUSED_BURST - 1) / REFUSED_BURST + 1;
+        for (int run = 0; run < runs; run++) begin
+            bist_finished = 0;
+            host_finished = 0;
+            fork
+                begin
+                    bist_run(cycles, status);
+                    bist_finished = 1;
+                end
+                begin
+                    refused_burst();
+                    host_finished = 1;
+                end
+            join_none
+            wait (bist_finished && host_finished);
+            bist_check(cycles, status, 0);
+            expected = expected + REFUSED_BURST > 255 ? 255 : expected + REFUSED_BURST;
+            reg_read(REG_COUNTERS, value);
+            check(int'(value[31:24]) == expected,
+                  $sformatf("COUNTERS refused writes is %0d after BIST run %0d with %0d refused writes each, expected %0d",
+                            value[31:24], run + 1, REFUSED_BURST, expected));
+        end
+        reg_write(REG_CONTROL, DP_RESET);
+        expect_reg(REG_COUNTERS, 32'hFF00_0000, "saturated refused writes in the datapath reset");
+        reg_write(REG_CONTROL, SEARCH_ENABLE | IRQ_ENABLE);
+    endtask
+
     task automatic run_bist();
         logic [31:0] value;
         logic [9:0]  status;
@@ -195,7 +257,9 @@
         reg_read(REG_COUNTERS, value);
         check(value == 32'h0100_0000, $sformatf("COUNTERS %08h after BIST, one refused write expected", value));
         tdm_loud = 0;
+        refused_saturation();
         bist_cut();
+        expect_reg(REG_COUNTERS, 32'h0, "after the chip reset that cut BIST");
         tdm_mode = TDM_IDLE;
     endtask
 
@@ -282,7 +346,7 @@
             expect_reg(address, value & mask, "written value");
         end
         reg_write(REG_CONTROL, 32'hFFFF_FFFF);
-        expect_reg(REG_CONTROL, 32'h0F, "CONTROL written with all ones");
+        expect_reg(REG_CONTROL, 32'h2F, "CONTROL written with all ones");
         reg_write(REG_CONTROL, 32'h0);
         expect_reg(REG_CONTROL, 32'h0, "CONTROL written with zero");
 
@@ -578,3 +642,377 @@
         resets_one_sided_sweep(TDM_RESET);
         tdm_mode = TDM_IDLE;
     endtask
+
+    // The FIFO holds four records, so the fifth is the first one dropped. The workload case is streamed
+    // once from the chip reset, its 384 samples of fill ending about 240 samples before the down peak,
+    // and then replayed from the middle of its down chirp, 588 samples a record. With THRESHOLD at 0 the
+    // first frame after a record starts the next up track and FALL_COUNT 1 ends it, so the replayed down
+    // peak comes about 240 samples later, inside a window of 160 samples each side. The record follows
+    // 346 samples after that peak, a few samples before the pass ends.
+    localparam int          DROP_FIRST_FRAME  = 336;
+    localparam int          DROP_REPLAY_FRAME = 1120;
+    localparam int          DROP_END_FRAME    = 2296;
+    localparam int          DROP_PASSES       = 7;
+    localparam int          DROP_FILL_PASSES  = 5;
+    localparam logic [31:0] DROP_DETECT       = 32'h0000_A001;
+
+    // Replays start a whole number of clk cycles apart at one phase to clk, so every replay offers its
+    // record in the same cycle of the pass, and a drop seen on irq places the next ones exactly.
+    localparam longint DROP_PASS_CYCLES = 1470140;
+
+    realtime clk_origin = 0.0;
+    realtime irq_rose_at = -1.0;
+    realtime irq_fell_at = -1.0;
+    int      drop_passes_done = 0;
+    longint  drop_pass_edge = 0;
+
+    always @(posedge irq)
+        irq_rose_at = $realtime;
+
+    always @(negedge irq)
+        irq_fell_at = $realtime;
+
+    // rising edges of clk numbered from clk_origin
+    function automatic longint clk_edge_number(input realtime at);
+        return longint'($floor((at - clk_origin) / clk_period_ns + 1.0e-6));
+    endfunction
+
+    function automatic realtime clk_edge_time(input longint number);
+        return clk_origin + real'(number) * clk_period_ns;
+    endfunction
+
+    task automatic drop_stream(input int passes);
+        tdm_case_next = DROP_FIRST_FRAME;
+        tdm_case_done = 0;
+        if (tdm_mode != TDM_STOP)
+            @(tdm_period_begun);
+        tdm_mode = TDM_CASE;
+        for (int pass = 1; pass <= passes; pass++) begin
+            wait (tdm_case_done);
+            drop_passes_done = pass;
+            if (pass == passes)
+                break;
+            if (pass == 1)
+                drop_pass_edge = clk_edge_number($realtime) + 8;
+            else
+                drop_pass_edge += DROP_PASS_CYCLES;
+            if (clk_edge_time(drop_pass_edge) < $realtime)
+                check(0, $sformatf("bench: replay %0d of the case started late", pass));
+            else
+                #(clk_edge_time(drop_pass_edge) + 2.0 - $realtime);
+            tdm_case_next = DROP_REPLAY_FRAME;
+            tdm_case_done = 0;
+            tdm_mode = TDM_CASE;
+        end
+    endtask
+
+    // first_count is SAMPLE_COUNT before the stream
+    task automatic drop_pass_check(input int pass, input int level, input int drops, input logic [31:0] first_count);
+        logic [31:0] value;
+        reg_read(REG_SAMPLE_COUNT, value);
+        check(value == first_count + 32'((DROP_END_FRAME - DROP_FIRST_FRAME) / 2 + (pass - 1) * (DROP_END_FRAME - DROP_REPLAY_FRAME) / 2),
+              $sformatf("SAMPLE_COUNT is %0d after pass %0d of the case", value, pass));
+        reg_read(REG_STATUS, value);
+        check(value[4:0] == 5'(level), $sformatf("FIFO_LEVEL is %0d after pass %0d of the case, expected %0d", value[4:0], pass, level));
+        reg_read(REG_COUNTERS, value);
+        check(value[7:0] == 8'(drops), $sformatf("COUNTERS dropped bursts is %0d after pass %0d of the case, expected %0d",
+                                                 value[7:0], pass, drops));
+    endtask
+
+    // The write's last rising edge of spi_sclk lies halfway through a clk cycle. lag counts the clk edges
+    // from the first one after it to the one at which the write takes effect, one before irq changes to
+    // irq_after, and is -1 if irq does not change.
+    task automatic timed_write(input logic [6:0] address, input logic [31:0] value, input logic irq_after, output int lag);
+        realtime edge_at;
+        realtime changed_at;
+        spi_lock();
+        edge_at = clk_edge_time(clk_edge_number($realtime) + 600) + clk_period_ns / 2.0;
+        irq_rose_at = -1.0;
+        irq_fell_at = -1.0;
+        spi_write_at(address, value, edge_at);
+        spi_unlock();
+        changed_at = irq_after ? irq_rose_at : irq_fell_at;
+        lag = -1;
+        if (irq === irq_after && changed_at > edge_at)
+            lag = int'(clk_edge_number(changed_at) - clk_edge_number(edge_at)) - 2;
+    endtask
+
+    // time of the spi_sclk edge that makes a write take effect at clk edge number. A read is taken to
+    // take its value at the edge at which a write of the same bit would take effect.
+    function automatic realtime access_edge_at(input longint number, input int lag);
+        return clk_edge_time(number - longint'(lag)) - clk_period_ns / 2.0;
+    endfunction
+
+    task automatic run_drop_irq();
+        logic [31:0] value;
+        logic [31:0] words [0:15];
+        longint      drop_edge;
+        longint      predicted;
+        int          write_lag;
+        int          lag;
+        realtime     edge_at;
+
+        load_case(case_name);
+        if (!case_loaded)
+            return;
+        extend_watchdog(130.0e6);
+        case_ping_count = 0;
+        case_frame_count = DROP_END_FRAME;
+        case_prologue(0);
+        reg_write(REG_THRESHOLD, 32'h0);
+        reg_write(REG_DETECT, DROP_DETECT);
+        reg_write(REG_CONTROL, SEARCH_ENABLE | DROP_IRQ_ENABLE);
+        expect_reg(REG_CONTROL, SEARCH_ENABLE | DROP_IRQ_ENABLE, "CONTROL with DROP_IRQ_ENABLE");
+        @(posedge clk);
+        clk_origin = $realtime;
+        drop_passes_done = 0;
+        fork
+            drop_stream(DROP_PASSES);
+        join_none
+
+        // four records fill the FIFO, and no drop raises irq
+        for (int pass = 1; pass <= 4; pass++) begin
+            wait (drop_passes_done >= pass);
+            drop_pass_check(pass, 4 * pass, 0, 0);
+        end
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b0, $sformatf("STATUS %08h has RECORD_DROPPED set before a record was dropped", value));
+        check(irq === 1'b0, "irq high before a record was dropped");
+
+        // the fifth record is dropped, counted and flagged, and irq rises with DROP_IRQ_ENABLE alone
+        irq_rose_at = -1.0;
+        drop_possible = 1;
+        wait (drop_passes_done >= 5);
+        drop_pass_check(5, 16, 1, 0);
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, $sformatf("STATUS %08h has RECORD_DROPPED clear after a dropped record", value));
+        check(irq === 1'b1 && irq_rose_at > 0.0, "irq low after a dropped record with CONTROL.DROP_IRQ_ENABLE set");
+        if (irq_rose_at < 0.0)
+            return;
+        drop_edge = clk_edge_number(irq_rose_at) - 1;
+        $display("drop_irq: first drop flagged at clk edge %0d (%0.3f ns)", drop_edge, clk_edge_time(drop_edge));
+
+        // irq follows each enable one cycle after the write that changes it
+        timed_write(REG_CONTROL, SEARCH_ENABLE, 1'b0, write_lag);
+        check(write_lag >= 0, "irq did not fall after CONTROL.DROP_IRQ_ENABLE was cleared");
+        wait_clk(500);
+        check(irq === 1'b0, "irq high with CONTROL.IRQ_ENABLE and DROP_IRQ_ENABLE clear and RECORD_DROPPED set");
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, "STATUS.RECORD_DROPPED cleared by a write of CONTROL");
+        timed_write(REG_CONTROL, SEARCH_ENABLE | IRQ_ENABLE, 1'b1, lag);
+        check(lag == write_lag, $sformatf("irq rose %0d cycles after IRQ_ENABLE was set with the FIFO full, %0d after a clearing write",
+                                          lag, write_lag));
+        timed_write(REG_CONTROL, SEARCH_ENABLE, 1'b0, lag);
+        check(lag == write_lag, $sformatf("irq fell %0d cycles after IRQ_ENABLE was cleared, %0d after DROP_IRQ_ENABLE was", lag, write_lag));
+        timed_write(REG_CONTROL, SEARCH_ENABLE | DROP_IRQ_ENABLE, 1'b1, lag);
+        check(lag == write_lag, $sformatf("irq rose %0d cycles after DROP_IRQ_ENABLE was set with RECORD_DROPPED set, not %0d",
+                                          lag, write_lag));
+
+        // STATUS bit 11 is written 1 to clear
+        timed_write(REG_STATUS, ~RECORD_DROPPED, 1'b0, lag);
+        check(lag == -1 && irq === 1'b1, "irq fell after a STATUS write with bit 11 clear");
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, "STATUS.RECORD_DROPPED cleared by a STATUS write with bit 11 clear");
+        timed_write(REG_STATUS, RECORD_DROPPED, 1'b0, lag);
+        check(lag == write_lag, $sformatf("irq fell %0d cycles after a STATUS write cleared RECORD_DROPPED, not %0d", lag, write_lag));
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b0 && value[4:0] == 16, $sformatf("STATUS %08h after RECORD_DROPPED was written 1", value));
+        reg_read(REG_COUNTERS, value);
+        check(value[7:0] == 1, $sformatf("COUNTERS dropped bursts is %0d after RECORD_DROPPED was cleared", value[7:0]));
+
+        // a read taken in the cycle of the next drop shows the flag still clear, and irq rises a cycle later
+        predicted = drop_edge + DROP_PASS_CYCLES;
+        edge_at = access_edge_at(predicted, write_lag);
+        #(edge_at - 3000.0 - $realtime);
+        irq_rose_at = -1.0;
+        spi_lock();
+        spi_read_at(REG_STATUS, value, edge_at);
+        spi_unlock();
+        check(value[11] === 1'b0, $sformatf("STATUS %08h read in the cycle of a drop shows RECORD_DROPPED set", value));
+        wait (drop_passes_done >= 6);
+        check(irq_rose_at > 0.0 && clk_edge_number(irq_rose_at) == predicted + 1,
+              $sformatf("irq rose at clk edge %0d after the second drop, expected %0d", clk_edge_number(irq_rose_at), predicted + 1));
+        drop_pass_check(6, 16, 2, 0);
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, $sformatf("STATUS %08h after the read in the cycle of a drop has RECORD_DROPPED clear", value));
+
+        // a clearing write in the cycle of the third drop loses to it
+        predicted = drop_edge + 2 * DROP_PASS_CYCLES;
+        edge_at = access_edge_at(predicted, write_lag);
+        #(edge_at - 6000.0 - $realtime);
+        irq_fell_at = -1.0;
+        spi_lock();
+        spi_write_at(REG_STATUS, RECORD_DROPPED, edge_at);
+        spi_unlock();
+        wait (drop_passes_done >= 7);
+        check(irq === 1'b1 && irq_fell_at < 0.0,
+              $sformatf("irq fell at clk edge %0d after a STATUS write in the cycle of the drop at %0d", clk_edge_number(irq_fell_at), predicted));
+        drop_pass_check(7, 16, 3, 0);
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, $sformatf("STATUS %08h: a clearing write in the cycle of a drop cleared RECORD_DROPPED", value));
+
+        // with the stream stopped, IRQ_ENABLE as in release 1.0, and the first four records kept whole
+        reg_write(REG_CONTROL, SEARCH_ENABLE | IRQ_ENABLE);
+        check(irq === 1'b1, "irq low with IRQ_ENABLE set and the FIFO full");
+        spi_lock();
+        spi_transfer({1'b0, REG_FIFO_DATA}, 16, 0, 0.0, 0);
+        for (int w = 0; w < 16; w++)
+            words[w] = spi_rx[w];
+        spi_unlock();
+        for (int r = 0; r < 4; r++)
+            check(words[4 * r + 2][23:16] == 8'(r), $sformatf("FIFO record %0d has sequence number %0d", r, words[4 * r + 2][23:16]));
+        wait_clk(8);
+        check(irq === 1'b0, "irq high with the FIFO empty, RECORD_DROPPED set and DROP_IRQ_ENABLE clear");
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1 && value[4:0] == 0, $sformatf("STATUS %08h after the FIFO was read empty", value));
+
+        // The datapath reset, set in mid-traffic, clears the flag and the count in the cycle in which the
+        // write takes effect, so irq falls one cycle later, as after a clearing write. The first read after
+        // the reset ends takes its value more than 100 clk cycles after the releasing write, because the
+        // next transfer needs its gap, its lead and a command byte, so that read is the earliest the pins allow.
+        reg_write(REG_CONTROL, DROP_IRQ_ENABLE);
+        check(irq === 1'b1, "irq low with DROP_IRQ_ENABLE and RECORD_DROPPED set");
+        tdm_mode = TDM_TRAFFIC;
+        tdm_wait_periods(4);
+        timed_write(REG_CONTROL, DP_RESET | DROP_IRQ_ENABLE, 1'b0, lag);
+        check(lag == write_lag, $sformatf("irq fell %0d cycles after DP_RESET was set with RECORD_DROPPED set, not %0d", lag, write_lag));
+        expect_reg(REG_STATUS, 32'h0, "in the datapath reset");
+        expect_reg(REG_CONTROL, DP_RESET | DROP_IRQ_ENABLE, "in the datapath reset");
+        reg_write(REG_CONTROL, DROP_IRQ_ENABLE);
+        expect_reg(REG_STATUS, 32'h0, "first read after the datapath reset");
+        expect_reg(REG_COUNTERS, 32'h0, "after the datapath reset");
+        drop_possible = 0;
+        tdm_wait_periods(4);
+        check(irq === 1'b0, "irq high with traffic after the datapath reset cleared RECORD_DROPPED");
+
+        // the chip reset clears DROP_IRQ_ENABLE, read first
+        first_read_address = REG_CONTROL;
+        chip_reset(0.0, 1);
+        first_read_address = REG_ID;
+        tdm_mode = TDM_IDLE;
+    endtask
+
+    // Each reset below empties the FIFO, so it needs four new records and a fifth one dropped before it,
+    // about 70 ms of stream. That is why they stand in a run of their own beside drop_irq. The stream
+    // follows a datapath reset with the bit clock stopped, so the capture's first frame is the stream's
+    // first, as after the chip reset, and every pass offers its record where drop_irq's does.
+    task automatic drop_fill(input bit reload);
+        logic [31:0] first_count;
+        logic [31:0] value;
+        extend_watchdog(90.0e6);
+        tdm_mode = TDM_STOP;
+        #(FRAME_NS + BIT_NS);
+        drop_possible = 0;
+        reg_write(REG_CONTROL, DP_RESET | DROP_IRQ_ENABLE);
+        if (reload)
+            load_replica(0, case_replica_words);
+        reg_write(REG_THRESHOLD, 32'h0);
+        reg_write(REG_DETECT, DROP_DETECT);
+        reg_write(REG_CONTROL, SEARCH_ENABLE | DROP_IRQ_ENABLE);
+        reg_read(REG_SAMPLE_COUNT, first_count);
+        drop_passes_done = 0;
+        fork
+            drop_stream(DROP_FILL_PASSES);
+        join_none
+
+        for (int pass = 1; pass <= DROP_FILL_PASSES; pass++) begin
+            if (pass == DROP_FILL_PASSES)
+                drop_possible = 1;
+            wait (drop_passes_done >= pass);
+            if (pass < DROP_FILL_PASSES)
+                drop_pass_check(pass, 4 * pass, 0, first_count);
+            else
+                drop_pass_check(pass, 16, 1, first_count);
+        end
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1, $sformatf("STATUS %08h has RECORD_DROPPED clear after a dropped record", value));
+        check(irq === 1'b1, "irq low after a dropped record with CONTROL.DROP_IRQ_ENABLE set");
+    endtask
+
+    // STATUS polled while BIST runs, until BIST_ACTIVE is set and the FIFO is empty, which only the
+    // datapath hold can do here. That read must show RECORD_DROPPED clear, and irq low by its end.
+    task automatic drop_bist_watch(input realtime started);
+        logic [31:0] status;
+        realtime     deadline;
+        deadline = $realtime + 60000.0;
+        do
+            reg_read(REG_STATUS, status);
+        while (!(status[6] && status[4:0] == 0) && $realtime < deadline);
+        check(status[6] === 1'b1 && status[4:0] == 0, $sformatf("STATUS %08h: BIST never emptied the FIFO", status));
+        check(status[11] === 1'b0, $sformatf("STATUS %08h in BIST: the FIFO is empty and RECORD_DROPPED still set", status));
+        check(irq === 1'b0 && irq_fell_at > started, "irq still high in BIST's datapath reset with DROP_IRQ_ENABLE set");
+    endtask
+
+    // BIST with RECORD_DROPPED set and every lane busy. No access can be placed in the first cycle after
+    // the hold, because neither STATUS nor the TAP marks the hold's end to the cycle.
+    task automatic drop_bist();
+        logic [31:0] value;
+        logic [9:0]  status;
+        int          cycles;
+        realtime     started;
+
+        tdm_mode = TDM_TRAFFIC;
+        tdm_wait_periods(4);
+        reg_read(REG_STATUS, value);
+        check(value[11] === 1'b1 && value[4:0] == 16 && irq === 1'b1,
+              $sformatf("STATUS %08h and irq %b before BIST, RECORD_DROPPED and a full FIFO expected", value, irq));
+        started = $realtime;
+        irq_fell_at = -1.0;
+        bist_finished = 0;
+        host_finished = 0;
+        fork
+            begin
+                bist_run(cycles, status);
+                bist_finished = 1;
+            end
+            begin
+                drop_bist_watch(started);
+                host_finished = 1;
+            end
+        join_none
+        wait (bist_finished && host_finished);
+        bist_check(cycles, status, 0);
+        drop_possible = 0;
+
+        // the host registers keep their values, and irq stays low with DROP_IRQ_ENABLE set
+        expect_reg(REG_STATUS, 32'h0, "after BIST with RECORD_DROPPED set");
+        expect_reg(REG_COUNTERS, 32'h0, "after BIST with a dropped record counted");
+        expect_reg(REG_CONTROL, SEARCH_ENABLE | DROP_IRQ_ENABLE, "after BIST");
+        tdm_wait_periods(2);
+        check(irq === 1'b0, "irq high after BIST cleared RECORD_DROPPED");
+    endtask
+
+    // the chip reset with RECORD_DROPPED and DROP_IRQ_ENABLE set, STATUS read first
+    task automatic drop_chip_reset();
+        tdm_mode = TDM_TRAFFIC;
+        tdm_wait_periods(4);
+        check(irq === 1'b1, "irq low before the chip reset with RECORD_DROPPED and DROP_IRQ_ENABLE set");
+        first_read_address = REG_STATUS;
+        chip_reset(0.0, 1);
+        first_read_address = REG_ID;
+        expect_reg(REG_COUNTERS, 32'h0, "after the chip reset with a dropped record counted");
+
+        // the flag is gone, so setting the enable again leaves irq low
+        reg_write(REG_CONTROL, DROP_IRQ_ENABLE);
+        wait_clk(8);
+        check(irq === 1'b0, "irq high with DROP_IRQ_ENABLE set again after the chip reset");
+        expect_reg(REG_STATUS, 32'h0, "with DROP_IRQ_ENABLE set again after the chip reset");
+        tdm_mode = TDM_IDLE;
+    endtask
+
+    // No early return here: Verilator compiles it to a jump across drop_bist's scope, which C++ refuses.
+    task automatic run_drop_resets();
+        load_case(case_name);
+        if (case_loaded) begin
+            case_ping_count = 0;
+            case_frame_count = DROP_END_FRAME;
+            case_prologue(0);
+            @(posedge clk);
+            clk_origin = $realtime;
+
+            drop_fill(0);
+            drop_bist();
+            drop_fill(1);
+            drop_chip_reset();
+        end
+    endtask
--- a/tb/queich_spi.svh
+++ b/tb/queich_spi.svh
@@ -191,15 +191,20 @@
             irq_enabled = 1;
         if (address == REG_CONTROL && (value & SEARCH_ENABLE) != 0)
             search_enabled = 1;
+        if (address == REG_CONTROL && (value & DROP_IRQ_ENABLE) != 0)
+            drop_irq_enabled = 1;
     endtask
 
     task automatic control_written_after(input logic [6:0] address, input logic [31:0] value);
-        if (address == REG_CONTROL && (value & (IRQ_ENABLE | SEARCH_ENABLE)) != (IRQ_ENABLE | SEARCH_ENABLE)) begin
+        if (address == REG_CONTROL && ((value & (IRQ_ENABLE | SEARCH_ENABLE)) != (IRQ_ENABLE | SEARCH_ENABLE)
+                                       || (drop_irq_enabled && (value & DROP_IRQ_ENABLE) == 0))) begin
             wait_clk(8);
             if ((value & IRQ_ENABLE) == 0)
                 irq_enabled = 0;
             if ((value & SEARCH_ENABLE) == 0)
                 search_enabled = 0;
+            if ((value & DROP_IRQ_ENABLE) == 0)
+                drop_irq_enabled = 0;
         end
     endtask
 
--- a/tb/queich_tb.sv
+++ b/tb/queich_tb.sv
@@ -29,6 +29,10 @@
     localparam logic [31:0] TDM_RESET     = 32'h04;
     localparam logic [31:0] IRQ_ENABLE    = 32'h08;
     localparam logic [31:0] PEAK_CLEAR    = 32'h10;
+    localparam logic [31:0] DROP_IRQ_ENABLE = 32'h20;
+
+    // status bits
+    localparam logic [31:0] RECORD_DROPPED = 32'h800;
 
     // detector states
     localparam int STATE_IDLE        = 0;
@@ -113,14 +117,16 @@
         power_on_reset();
 
         case (test_name)
-            "workload":   run_workload();
-            "bist":       run_bist();
-            "bearing":    run_case();
-            "tdm_reset":  run_case();
-            "resets":     run_resets();
-            "search_off": run_search_off();
-            "spi":        run_spi();
-            default:      check(0, $sformatf("unknown test '%s'", test_name));
+            "workload":    run_workload();
+            "bist":        run_bist();
+            "bearing":     run_case();
+            "tdm_reset":   run_case();
+            "resets":      run_resets();
+            "search_off":  run_search_off();
+            "spi":         run_spi();
+            "drop_irq":    run_drop_irq();
+            "drop_resets": run_drop_resets();
+            default:       check(0, $sformatf("unknown test '%s'", test_name));
         endcase
 
         finish_run();
