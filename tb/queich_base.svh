    int      errors = 0;
    int      checks = 0;
    string   test_name;
    string   case_name;
    real     clk_period_ns = 8.333;
    real     watchdog_ns = 5.0e6;
    bit      outputs_judged = 0;
    bit      irq_enabled = 0;
    bit      search_enabled = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("ERROR at %0.1f ns: %s", $realtime, what);
            if (errors >= 25)
                finish_run();
        end
    endtask

    task automatic finish_run();
        $display("%0d checks, %0d failed", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
        $finish;
    endtask

    task automatic bench_setup();
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case=%s", case_name))
            case (test_name)
                "bist":  case_name = "workload";
                default: case_name = test_name;
            endcase
        void'($value$plusargs("period_ns=%f", clk_period_ns));

        rst_n = 0;
        jtag_trst_n = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = 6'($urandom);
        spi_sclk = 0;
        spi_cs_n = 1;
        spi_mosi = 0;
        jtag_tms = 1;
        jtag_tdi = 0;
        $display("test %s, case %s, clk %0.3f ns", test_name, case_name, clk_period_ns);
    endtask

    // clk, with its half periods rounded to the picosecond so that whole periods keep their length
    real clk_high_ns = 0.0;
    real clk_low_ns = 0.0;
    real clk_stretch_ns = 0.0;

    initial begin : clk_source
        clk = 0;
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        #(real'($urandom_range(0, 8000)) / 1000.0);
        clk_high_ns = real'(longint'(clk_period_ns * 500.0)) / 1000.0;
        clk_low_ns = clk_period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns + clk_stretch_ns) clk = 1;
            #(clk_high_ns) clk = 0;
        end
    end

    // clk cycles counted from time 0
    function automatic longint clk_cycles_now();
        return longint'($realtime / clk_period_ns);
    endfunction

    realtime tck_rise_time = 0.0;
    always @(posedge jtag_tck)
        tck_rise_time = $realtime;

    // jtag_tck, 10 MHz, running while the TAP master has a use for it, and stopped low between uses
    int tck_users = 0;

    initial begin : tck_source
        jtag_tck = 0;
        forever begin
            if (tck_users == 0)
                wait (tck_users > 0);
            #50.0 jtag_tck = 1;
            #50.0 jtag_tck = 0;
        end
    end

    initial begin : watchdog
        forever begin
            #100000.0;
            if ($realtime > watchdog_ns) begin
                check(0, $sformatf("watchdog: no verdict after %0.1f ms", watchdog_ns / 1.0e6));
                finish_run();
            end
        end
    end

    task automatic extend_watchdog(input real more_ns);
        watchdog_ns = $realtime + more_ns;
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // scan outputs stay low outside test mode
    always @(scan_out)
        if (outputs_judged && scan_out !== 6'b0)
            check(0, $sformatf("scan_out is %b with test_mode low", scan_out));

    always @(posedge irq)
        if (outputs_judged) begin
            if (!irq_enabled)
                check(0, "irq rose with CONTROL.IRQ_ENABLE clear");
            else if (!search_enabled)
                check(0, "irq rose with CONTROL.SEARCH_ENABLE clear");
        end

    // all resets together from the power-on state, each released at a random time past its minimum
    bit chip_released;
    bit tap_released;

    task automatic power_on_reset();
        real chip_ns;
        real tap_ns;
        outputs_judged = 0;
        rst_n = 0;
        jtag_trst_n = 0;
        chip_ns = CHIP_RESET_NS + real'($urandom_range(0, 200000)) / 1000.0;
        tap_ns = TAP_RESET_NS + real'($urandom_range(0, 200000)) / 1000.0;
        chip_released = 0;
        tap_released = 0;
        // join_none and a wait, because Verilator's split output loses a blocking join's state
        fork
            begin
                #(chip_ns);
                rst_n = 1;
                outputs_judged = 1;
                after_chip_reset();
                chip_released = 1;
            end
            begin
                tck_users++;
                #(tap_ns);
                jtag_trst_n = 1;
                tap_after_reset();
                tck_users--;
                tap_released = 1;
            end
        join_none
        wait (chip_released && tap_released);
    endtask

    // chip reset at its minimum length in mid-traffic, with rst_n rising at release_at if that is late enough
    task automatic chip_reset(input realtime release_at, input bit stop_tdm);
        if (tdm_mode == TDM_STOP) begin
            tdm_mode = TDM_IDLE;
            tdm_wait_periods(1);
        end
        if (release_at > $realtime + CHIP_RESET_NS)
            #(release_at - CHIP_RESET_NS - $realtime);
        outputs_judged = 0;
        spi_abort = 1;
        spi_expect_cut = 1;
        rst_n = 0;
        #(CHIP_RESET_NS);
        rst_n = 1;
        if (stop_tdm)
            tdm_mode = TDM_IDLE;
        outputs_judged = 1;
        after_chip_reset();
    endtask

    // first access after the chip reset: spi_cs_n falls as soon as the interface allows, 100 ns after
    // rst_n rises. This read and the state the reset leaves are checked after every chip reset.
    task automatic after_chip_reset();
        logic [31:0] value;
        realtime     released;
        released = $realtime;
        irq_enabled = 0;
        search_enabled = 0;
        wait_clk(2);
        check(irq === 1'b0, "irq is not low after the chip reset");
        spi_wait_idle();
        spi_abort = 0;
        spi_expect_cut = 0;
        check(spi_miso === 1'b1, "spi_miso is driven after the chip reset");
        spi_lock();
        spi_gap_free = 1;
        spi_transfer({1'b0, REG_ID}, 1, 0, released + SPI_GAP_NS + SPI_LEAD_NS, 0);
        spi_unlock();
        check(spi_rx[0] == CHIP_ID, $sformatf("ID read right after the chip reset gives %08h", spi_rx[0]));
        reg_read(REG_CONTROL, value);
        check(value == 0, $sformatf("CONTROL after the chip reset is %08h", value));
        reg_read(REG_STATUS, value);
        check(value == 0, $sformatf("STATUS after the chip reset is %08h", value));
    endtask
