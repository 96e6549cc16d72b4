    bit side_traffic_on = 0;
    bit side_traffic_running = 0;
    bit tap_scan_running = 0;

    // A read that the beamformer has in flight when a restart comes completes and is dropped (unit
    // description Beamformer, Restart and stop). In the cases bearing and tdm_reset the bit clock
    // pauses once in each burst, before the frame that completes the sample after the last restart's
    // peak, for a whole number of core clock periods, so that the last restart lands while the read
    // of bank 7 is in flight: a word taken from that read would give an early first output and a
    // steering latency under its minimum. The pauses were placed by simulating the RTL at seed 1 with
    // the beamformer's read and restart signals traced; at other seeds, or after a change of the
    // RTL's cycle timing, the restart may miss the three cycles of that read, and the run still passes.
    task automatic run_case();
        load_case(case_name);
        if (!case_loaded)
            return;
        if (case_name == "bearing") begin
            tdm_pause_before(1577, 247);
            tdm_pause_before(3805, 249);
        end else if (case_name == "tdm_reset") begin
            tdm_pause_before(1597, 248);
        end
        case_prologue(0);
        case_stream(-1, 0);
    endtask

    // the sustained workload. Ahead of frame 0 the replica is loaded in datapath reset, and the
    // datapath and TDM resets are set and released by one write just before the fsync of frame 0.
    // From a third of the way on, the host writes the whole replica again. None of it may change
    // a record.
    task automatic run_workload();
        logic [31:0] control;
        longint      period_number;
        load_case(case_name);
        if (!case_loaded)
            return;
        case_prologue(1);
        control = 32'h0;
        for (int i = 0; i < case_setup_count; i++)
            if (case_setup[i][38:32] == REG_CONTROL)
                control = case_setup[i][31:0];
        reg_write(REG_CONTROL, control | DP_RESET | TDM_RESET);
        spi_lock();
        @(tdm_period_begun);
        period_number = tdm_period;
        spi_write_at(REG_CONTROL, control, tdm_bit_time(period_number + 1, 122.0) + real'($urandom_range(0, 8)) * clk_period_ns);
        spi_unlock();
        case_stream(case_frame_count / 3, 1);
        $display("FIGURE corr_cycles %0d", corr_cycles_seen);
        $display("FIGURE steer_cycles %0d", steer_cycles_seen);

        // power window: the burst in DECODE, with every lane correlating and TDM streaming. The
        // record reaches irq a few cycles after the equalizer's done, so the window ends a frame before.
        if (decode_seen_at > 0.0 && first_irq_at - FRAME_NS > decode_seen_at) begin
            $display("FIGURE power_from_ns %0d", longint'($ceil(decode_seen_at)));
            $display("FIGURE power_to_ns %0d", longint'($floor(first_irq_at - FRAME_NS)));
        end
    endtask

    // while search is off the detector stays idle and nothing reaches the FIFO
    task automatic watch_search_off();
        logic [31:0] status;
        while (!tdm_case_done) begin
            tdm_wait_periods(200);
            if (!search_enabled && !tdm_case_done) begin
                reg_read(REG_STATUS, status);
                check(status[10:8] == 3'(STATE_IDLE) && status[4:0] == 0,
                      $sformatf("STATUS %08h with SEARCH_ENABLE clear", status));
            end
        end
    endtask

    task automatic run_search_off();
        load_case(case_name);
        if (!case_loaded)
            return;
        case_prologue(0);
        fork
            watch_search_off();
        join_none
        case_stream(-1, 0);
    endtask

    // host traffic while BIST runs: served, with the replica write refused
    task automatic bist_host_traffic();
        logic [31:0] status;
        logic [31:0] value;
        realtime     deadline;
        deadline = $realtime + 60000.0;
        do
            reg_read(REG_STATUS, status);
        while (!status[6] && $realtime < deadline);
        check(status[6] === 1'b1, "STATUS.BIST_ACTIVE never read 1 during BIST");
        if (!status[6])
            return;
        reg_write(REG_REPLICA_DATA, 32'h0000_5A5A);
        reg_read(REG_STATUS, status);
        if (status[6]) begin
            check(status[7] === 1'b1, "STATUS.REPLICA_REFUSED clear after a replica write during BIST");
            reg_read(REG_COUNTERS, value);
            check(value[31:24] == 1, $sformatf("COUNTERS refused writes is %0d after one refused write", value[31:24]));
        end else
            check(0, "bench: BIST ended before the refused replica write could be judged");
        expect_reg(REG_ID, CHIP_ID, "ID during BIST");

        // word 383 meets the newest sample at tap 0, so a stray write there would show at once
        reg_write(REG_REPLICA_ADDR, 32'd383);
        expect_reg(REG_REPLICA_ADDR, 32'd383, "REPLICA_ADDR written during BIST");
    endtask

    // running peaks of one channel of each lane
    task automatic check_lane_peaks(input bit expect_zero, input string what);
        logic [15:0] magnitude;
        logic [8:0]  address;
        for (int channel = 0; channel < 16; channel += 6)
            for (int replica = 0; replica < 2; replica++) begin
                peak_read(channel, replica[0], magnitude, address);
                if (expect_zero)
                    check(magnitude == 0 && address == 0,
                          $sformatf("%s: channel %0d replica %0d running peak %0d at %0d, not 0", what, channel, replica, magnitude, address));
                else
                    check(magnitude > 0, $sformatf("%s: channel %0d replica %0d running peak is 0", what, channel, replica));
            end
    endtask

    // BIST entered and left with every lane busy
    bit bist_finished;
    bit host_finished;
    bit read_finished;
    bit scan_finished;

    task automatic run_bist();
        logic [31:0] value;
        logic [9:0]  status;
        int          cycles;

        load_case(case_name);
        extend_watchdog(40.0e6);

        // codes without a register of their own select the bypass register
        for (int code = 0; code < 16; code++)
            if (code != int'(IR_MBIST_START) && code != int'(IR_MBIST_STATUS) && code % 3 == 0) begin
                tap_expect_ir(4'(code), $sformatf("instruction %b", 4'(code)));
                tap_expect_bypass($sformatf("instruction %b", 4'(code)));
            end

        // every lane busy: replica loaded, search on, TDM streaming
        if (case_loaded)
            case_prologue(0);
        else
            reg_write(REG_CONTROL, SEARCH_ENABLE | IRQ_ENABLE);
        tdm_mode = TDM_TRAFFIC;
        tdm_wait_periods(8);
        reg_read(REG_FRAME_CYCLES, value);
        check(value[31:16] >= LANE_CYCLES_MIN, $sformatf("FRAME_CYCLES %08h before BIST: no frame has run", value));
        wait_clk($urandom_range(0, 2500));

        bist_finished = 0;
        host_finished = 0;
        fork
            begin
                bist_run(cycles, status);
                bist_finished = 1;
            end
            begin
                bist_host_traffic();
                host_finished = 1;
            end
        join_none
        wait (bist_finished && host_finished);
        bist_check(cycles, status, 1);
        reg_read(REG_STATUS, value);
        check(value[6] === 1'b0, "STATUS.BIST_ACTIVE still set after done");
        check(value[7] === 1'b1, "STATUS.REPLICA_REFUSED not sticky");
        reg_write(REG_STATUS, 32'h80);
        reg_read(REG_STATUS, value);
        check(value[7] === 1'b0, "STATUS.REPLICA_REFUSED not cleared by writing 1");

        // BIST leaves the replica cleared and the refused write wrote nothing, so every correlation
        // of loud traffic is 0, and so is every running peak
        tdm_loud = 1;
        tdm_wait_periods(6);
        check_lane_peaks(1, "loud traffic after BIST");

        // the replica again, in datapath reset, and frames run once more
        reg_write(REG_CONTROL, DP_RESET);
        if (case_loaded)
            load_replica(0, case_replica_words);
        reg_write(REG_CONTROL, SEARCH_ENABLE | IRQ_ENABLE);
        tdm_wait_periods(8);
        reg_read(REG_FRAME_CYCLES, value);
        check(value[31:16] >= LANE_CYCLES_MIN, $sformatf("FRAME_CYCLES %08h after BIST: no frame has run", value));
        if (case_loaded)
            check_lane_peaks(0, "loud traffic with the replica loaded again");
        reg_read(REG_COUNTERS, value);
        check(value == 32'h0100_0000, $sformatf("COUNTERS %08h after BIST, one refused write expected", value));
        tdm_loud = 0;
        bist_cut();
        tdm_mode = TDM_IDLE;
    endtask

    // A chip reset cuts a second run between the middle of up(r0, w1) and the middle of up(r1, w0),
    // 1,280 to 2,290 cycles into the March, while replica words 379 to 383 hold the ones of w1.
    // The macros keep them through the reset, so steady traffic gives every lane a running peak.
    task automatic bist_cut();
        logic [63:0] out;
        logic [31:0] status;
        longint      capture_clk;
        longint      update_clk;
        realtime     release_at;

        tap_expect_ir(IR_MBIST_START, "MBIST_START");
        tap_dr(1, 64'h1, out, capture_clk, update_clk);
        check(out[0] === 1'b0, $sformatf("MBIST_START captured %b before the run to be cut, not 0", out[0]));
        reg_read(REG_STATUS, status);
        check(status[6] === 1'b1, "STATUS.BIST_ACTIVE clear in the run to be cut");
        tdm_steady = 1;
        release_at = real'(update_clk + longint'($urandom_range(1550, 2050))) * clk_period_ns + CHIP_RESET_NS;
        chip_reset(release_at, 0);

        // the TAP keeps the start level, and the cut run never reports done
        tap_expect_ir(IR_MBIST_STATUS, "MBIST_STATUS");
        tap_dr(10, 64'h0, out, capture_clk, update_clk);
        check(out[0] === 1'b0, "MBIST_STATUS done set after a chip reset cut the run");
        tap_expect_ir(IR_MBIST_START, "MBIST_START");
        tap_dr(1, 64'h0, out, capture_clk, update_clk);
        check(out[0] === 1'b1, $sformatf("MBIST_START captured %b after a chip reset, not the start level 1", out[0]));

        tdm_wait_periods(8);
        check_lane_peaks(0, "steady traffic after a chip reset cut BIST");
        tdm_steady = 0;
    endtask

    // registers, masks and SPI framing, every transfer at a random phase to clk
    task automatic run_spi();
        logic [31:0] value;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] ping;
        logic [6:0]  address;
        logic [31:0] mask;
        longint      period_number;

        // reset values, with no TDM frame since the reset
        tdm_mode = TDM_TRAFFIC;
        tdm_wait_periods(3);
        chip_reset(0.0, 1);
        expect_reg(REG_ID, CHIP_ID, "reset value");
        expect_reg(REG_CONTROL, 32'h0, "reset value");
        expect_reg(REG_STATUS, 32'h0, "reset value");
        expect_reg(REG_THRESHOLD, 32'h400, "reset value");
        expect_reg(REG_DETECT, 32'h2008, "reset value");
        expect_reg(REG_REPLICA_ADDR, 32'h0, "reset value");
        expect_reg(REG_FIFO_DATA, 32'h0, "reset value");
        expect_reg(REG_PING_TIME, 32'h0, "reset value");
        expect_reg(REG_SAMPLE_COUNT, 32'h0, "reset value");
        expect_reg(REG_EQ_CONFIG, 32'h0, "reset value");
        expect_reg(REG_FRAME_CYCLES, 32'h0, "reset value");
        expect_reg(REG_STEER_CYCLES, 32'h0, "reset value");
        expect_reg(REG_COUNTERS, 32'h0, "reset value");
        expect_reg(REG_PEAK_SELECT, 32'h0, "reset value");
        expect_reg(REG_PEAK_DATA, 32'h0, "reset value");
        for (int i = 0; i < 6; i++) begin
            address = 7'($urandom_range(17, 127));
            expect_reg(address, 32'h0, "unlisted address");
        end

        // writable bits
        for (int i = 0; i < 24; i++) begin
            value = $urandom;
            case (i % 6)
                0: begin address = REG_THRESHOLD;     mask = 32'hFFFF; end
                1: begin address = REG_DETECT;        mask = 32'hFFFF; end
                2: begin address = REG_REPLICA_ADDR;  mask = 32'h1FF;  end
                3: begin address = REG_BEARING_SCALE; mask = 32'hFFFF; end
                4: begin address = REG_EQ_CONFIG;     mask = 32'hFFFF; end
                default: begin address = REG_PEAK_SELECT; mask = 32'h1F; end
            endcase
            if (i >= 18)
                value = 32'hFFFF_FFFF;
            reg_write(address, value);
            expect_reg(address, value & mask, "written value");
        end
        reg_write(REG_CONTROL, 32'hFFFF_FFFF);
        expect_reg(REG_CONTROL, 32'h0F, "CONTROL written with all ones");
        reg_write(REG_CONTROL, 32'h0);
        expect_reg(REG_CONTROL, 32'h0, "CONTROL written with zero");

        // read-only registers keep their value
        for (int i = 0; i < 7; i++) begin
            case (i)
                0: address = REG_ID;
                1: address = REG_PING_TIME;
                2: address = REG_SAMPLE_COUNT;
                3: address = REG_FRAME_CYCLES;
                4: address = REG_STEER_CYCLES;
                5: address = REG_COUNTERS;
                default: address = REG_PEAK_DATA;
            endcase
            reg_write(address, 32'hFFFF_FFFF);
            expect_reg(address, address == REG_ID ? CHIP_ID : 32'h0, "read-only register after a write");
        end
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        expect_reg(REG_STATUS, 32'h0, "STATUS after writing all ones");

        // words of one transfer share the address
        spi_lock();
        spi_transfer({1'b0, REG_ID}, 3, 0, 0.0, 0);
        for (int w = 0; w < 3; w++)
            check(spi_rx[w] == CHIP_ID, $sformatf("word %0d of a three-word ID read is %08h", w, spi_rx[w]));
        first = $urandom & 32'hFFFF;
        second = $urandom & 32'hFFFF;
        spi_tx[0] = first;
        spi_tx[1] = second;
        spi_transfer({1'b1, REG_THRESHOLD}, 2, 0, 0.0, 0);
        spi_unlock();
        expect_reg(REG_THRESHOLD, second, "THRESHOLD after a two-word write");

        // a cut word is not written
        spi_lock();
        spi_tx[0] = first ^ 32'h0000_FFFF;
        spi_transfer({1'b1, REG_THRESHOLD}, 1, 8 + 20, 0.0, 0);
        spi_transfer({1'b1, REG_THRESHOLD}, 1, 8 + 31, 0.0, 0);
        spi_unlock();
        expect_reg(REG_THRESHOLD, second, "THRESHOLD after cut writes");

        // the empty FIFO reads 0 and stays empty
        spi_lock();
        spi_transfer({1'b0, REG_FIFO_DATA}, 2, 0, 0.0, 0);
        check(spi_rx[0] == 0 && spi_rx[1] == 0, "FIFO_DATA of an empty FIFO is not 0");
        spi_transfer({1'b0, REG_FIFO_DATA}, 1, 8 + 12, 0.0, 0);
        spi_unlock();
        expect_reg(REG_STATUS, 32'h0, "STATUS after reads of the empty FIFO");

        // the replica address wraps, in datapath reset and with the datapath running
        reg_write(REG_CONTROL, DP_RESET);
        load_replica(510, 4);
        reg_write(REG_CONTROL, 32'h0);
        load_replica(100, 3);

        // irq low with the FIFO empty, and PEAK_CLEAR reading 0
        reg_write(REG_CONTROL, IRQ_ENABLE | PEAK_CLEAR);
        expect_reg(REG_CONTROL, IRQ_ENABLE, "CONTROL after PEAK_CLEAR");
        check(irq === 1'b0, "irq high with the FIFO empty");
        reg_read(REG_STATUS, value);
        check(value[5] === 1'b0, "STATUS.IRQ_PENDING set with the FIFO empty");

        // many accesses at random phases
        for (int i = 0; i < 32; i++) begin
            value = $urandom & 32'hFFFF;
            reg_write(REG_THRESHOLD, value);
            expect_reg(REG_THRESHOLD, value, "THRESHOLD at a random phase");
        end

        // the sample counter takes two samples in four frames, and a ping latches it
        tdm_mode = TDM_TRAFFIC;
        tdm_wait_periods(4);
        spi_lock();
        @(tdm_period_begun);
        period_number = tdm_period;
        spi_read_at(REG_SAMPLE_COUNT, first, tdm_bit_time(period_number + 1, 64.0));
        spi_read_at(REG_SAMPLE_COUNT, second, tdm_bit_time(period_number + 5, 64.0));
        spi_unlock();
        check(second - first == 2, $sformatf("SAMPLE_COUNT rose by %0d over four frames", second - first));
        for (int i = 0; i < 3; i++) begin
            reg_read(REG_SAMPLE_COUNT, first);
            #(real'($urandom_range(1000, 30000)));
            ping_sync = 1;
            #(real'($urandom_range(500, 2000)));
            ping_sync = 0;
            #(200.0);
            reg_read(REG_PING_TIME, ping);
            reg_read(REG_SAMPLE_COUNT, second);
            check(ping >= first && ping <= second && ping != 0,
                  $sformatf("PING_TIME %0d, SAMPLE_COUNT %0d before and %0d after the ping", ping, first, second));
        end

        // With clk slowed to 10.5 ns a frame outlasts a sample, so about every other sample is an
        // overrun and is not correlated. The host makes no access at that clock.
        reg_read(REG_COUNTERS, first);
        spi_lock();
        clk_stretch_ns = 10.5 - clk_period_ns;
        tdm_wait_periods(8);
        clk_stretch_ns = 0.0;
        tdm_wait_periods(4);
        spi_unlock();
        reg_read(REG_COUNTERS, second);
        check(second[15:8] - first[15:8] >= 1 && second[15:8] - first[15:8] <= 4,
              $sformatf("%0d frame overruns in four samples with clk at 10.5 ns", second[15:8] - first[15:8]));
        tdm_wait_periods(8);
        reg_read(REG_COUNTERS, first);
        check(first[15:8] == second[15:8], $sformatf("%0d frame overruns at the nominal clock", first[15:8] - second[15:8]));
        tdm_mode = TDM_IDLE;
    endtask

    // chip reset alone, in mid-traffic, released across one period of tdm_bclk
    task automatic resets_chip_sweep();
        realtime release_at;
        int      rising;
        for (int step = 0; step < 10; step++) begin
            reg_write(REG_THRESHOLD, 32'h1234);
            side_traffic_running = 1;
            fork
                begin
                    logic [31:0] ignored;
                    read_finished = 0;
                    scan_finished = 0;
                    fork
                        begin
                            reg_read(REG_ID, ignored);
                            read_finished = 1;
                        end
                        begin
                            tap_expect_bypass("scan across a chip reset");
                            scan_finished = 1;
                        end
                    join_none
                    wait (read_finished && scan_finished);
                    side_traffic_running = 0;
                end
            join_none
            #(1500.0);
            rising = int'(($realtime + 500.0 - tdm_period_start) / BIT_NS) + 1;
            release_at = tdm_bit_time(tdm_period, real'(rising)) + real'(step) * BIT_NS / 10.0;
            chip_reset(release_at, 0);
            expect_reg(REG_THRESHOLD, 32'h400, "THRESHOLD after the chip reset");
            wait (!side_traffic_running);
        end
    endtask

    // host traffic that a TAP reset must not disturb
    task automatic side_host_traffic(input logic [31:0] threshold);
        side_traffic_running = 1;
        while (side_traffic_on) begin
            expect_reg(REG_ID, CHIP_ID, "ID during TAP resets");
            expect_reg(REG_THRESHOLD, threshold, "THRESHOLD during TAP resets");
        end
        side_traffic_running = 0;
    endtask

    // the TAP reset at its minimum length, released step * 10 ns after a rising edge of jtag_tck
    task automatic tap_reset_at(input int step);
        realtime release_at;
        tck_users++;
        tap_abort = 1;
        jtag_trst_n = 0;
        @(posedge jtag_tck);
        release_at = tck_rise_time;
        while (release_at < $realtime + TAP_RESET_NS)
            release_at += 100.0;
        release_at += real'(step) * 10.0;
        #(release_at - $realtime);
        jtag_trst_n = 1;
        wait (!tap_scan_running);
        tap_abort = 0;
        tck_users--;
    endtask

    // TAP reset alone, in mid-scan, released across one period of jtag_tck, and BIST right after one
    task automatic resets_tap_sweep();
        logic [31:0] first;
        logic [31:0] second;
        logic [9:0]  status;
        int          cycles;

        reg_write(REG_THRESHOLD, 32'h2345);
        reg_read(REG_SAMPLE_COUNT, first);
        side_traffic_on = 1;
        fork
            side_host_traffic(32'h2345);
        join_none
        for (int step = 0; step < 10; step++) begin
            tap_scan_running = 1;
            fork
                begin
                    logic [63:0] out;
                    longint      capture_clk;
                    longint      update_clk;
                    tap_dr(60, {$urandom, $urandom}, out, capture_clk, update_clk);
                    tap_scan_running = 0;
                end
            join_none
            #(real'($urandom_range(1000, 4000)));
            tck_users++;
            tap_reset_at(step);
            tap_after_reset();
            tck_users--;
        end

        tck_users++;
        tap_reset_at(int'($urandom_range(0, 9)));
        jtag_tms = 0;
        tap_idle(4);
        bist_run(cycles, status);
        tck_users--;
        bist_check(cycles, status, 0);

        side_traffic_on = 0;
        wait (!side_traffic_running);
        reg_read(REG_SAMPLE_COUNT, second);
        check(second > first, "SAMPLE_COUNT stopped across the TAP resets");
    endtask

    // chip and TAP reset together, with the datapath and TDM reset bits set
    task automatic resets_together();
        reg_write(REG_CONTROL, DP_RESET | TDM_RESET | SEARCH_ENABLE);
        spi_abort = 1;
        spi_expect_cut = 1;
        #(real'($urandom_range(0, 20000)));
        power_on_reset();
    endtask

    // datapath or TDM reset alone in mid-traffic, at one SPI write, asserted or released in each clk
    // cycle around the ends of bit 16 and bit 32 of a frame. Afterwards the samples must come at
    // their rate, the host settings and the sample counter must stand, and no frame may overrun.
    task automatic resets_one_sided_sweep(input logic [31:0] reset_bit);
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] last;
        logic [31:0] value;
        longint      period_number;
        real         window;
        real         offset;
        realtime     assert_at;
        realtime     release_at;
        logic [7:0]  overruns;

        reg_write(REG_THRESHOLD, 32'h3456);
        reg_read(REG_COUNTERS, value);
        overruns = value[15:8];
        reg_read(REG_SAMPLE_COUNT, last);
        for (int step = 0; step < 40; step++) begin
            window = (step % 2 == 0) ? 16.0 : 32.0;
            offset = real'(step / 2 - 10) * clk_period_ns;
            spi_lock();
            @(tdm_period_begun);
            period_number = tdm_period;
            if (reset_bit == DP_RESET) begin
                assert_at = tdm_bit_time(period_number + 1, 64.0);
                release_at = tdm_bit_time(period_number + 2, window) + offset;
            end else begin
                assert_at = tdm_bit_time(period_number + 1, window) + offset;
                release_at = tdm_bit_time(period_number + 2, 64.0);
            end
            spi_write_at(REG_CONTROL, reset_bit, assert_at);
            spi_write_at(REG_CONTROL, 32'h0, release_at);
            spi_read_at(REG_SAMPLE_COUNT, first, tdm_bit_time(period_number + 4, 64.0));
            spi_read_at(REG_SAMPLE_COUNT, second, tdm_bit_time(period_number + 8, 64.0));
            spi_unlock();
            check(second - first == 2,
                  $sformatf("SAMPLE_COUNT rose by %0d over four frames after reset %08h number %0d", second - first, reset_bit, step));
            check(first >= last, $sformatf("SAMPLE_COUNT fell from %0d to %0d across reset %08h", last, first, reset_bit));
            last = second;
            if (reset_bit == DP_RESET)
                overruns = 0;
            reg_read(REG_COUNTERS, value);
            check(value[15:8] == overruns,
                  $sformatf("%0d frame overruns after %s reset %0d, landing %0.1f bits into the frame",
                            value[15:8] - overruns, reset_bit == DP_RESET ? "datapath" : "TDM", step,
                            window + offset / BIT_NS));
            overruns = value[15:8];
            if (step % 8 == 7) begin
                reg_read(REG_FRAME_CYCLES, value);
                check(value[31:16] >= LANE_CYCLES_MIN && value[15:0] <= CORR_CYCLES_MAX,
                      $sformatf("FRAME_CYCLES %08h after reset %08h number %0d", value, reset_bit, step));
            end
        end
        expect_reg(REG_THRESHOLD, 32'h3456, "THRESHOLD after one-sided resets");
    endtask

    task automatic run_resets();
        extend_watchdog(40.0e6);
        tdm_mode = TDM_TRAFFIC;
        resets_chip_sweep();
        resets_tap_sweep();
        resets_together();
        resets_one_sided_sweep(DP_RESET);
        resets_one_sided_sweep(TDM_RESET);
        tdm_mode = TDM_IDLE;
    endtask
