    localparam real TAP_DRIVE_NS = 5.0;

    bit     tap_abort = 0;
    longint tap_step_clk = 0;

    // one TCK cycle. Inputs change just after the falling edge, and jtag_tdo, launched on the
    // rising edge, is read 45 ns before the rising edge that shifts it out.
    task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
        tck_users++;
        @(negedge jtag_tck);
        tap_step_clk = clk_cycles_now();
        #(TAP_DRIVE_NS);
        tdo = jtag_tdo;
        jtag_tms = tms;
        jtag_tdi = tdi;
        tck_users--;
    endtask

    task automatic tap_idle(input int cycles);
        logic tdo;
        repeat (cycles)
            tap_step(0, 0, tdo);
    endtask

    // from Run-Test/Idle back to it
    task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
        logic tdo;
        captured = 'x;
        tap_step(1, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        for (int i = 0; i < 4; i++) begin
            if (tap_abort)
                return;
            tap_step(i == 3, code[i], tdo);
            captured[i] = tdo;
        end
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
    endtask

    // from Run-Test/Idle back to it, with capture_clk and update_clk the clk counts at the falling
    // edges that follow Capture-DR and fall in Update-DR
    task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          output longint capture_clk, output longint update_clk);
        logic tdo;
        data_out = '0;
        capture_clk = 0;
        update_clk = 0;
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        for (int i = 0; i < length; i++) begin
            if (tap_abort)
                return;
            tap_step(i == length - 1, data_in[i], tdo);
            if (i == 0)
                capture_clk = tap_step_clk;
            data_out[i] = tdo;
        end
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        update_clk = tap_step_clk;
    endtask

    task automatic tap_expect_ir(input logic [3:0] code, input string what);
        logic [3:0] captured;
        tap_ir(code, captured);
        check(captured === 4'b0001, $sformatf("%s: instruction register captured %b, not 0001", what, captured));
    endtask

    // a one-bit register: captures 0 and delays TDI by one clock
    task automatic tap_expect_bypass(input string what);
        logic [63:0] pattern;
        logic [63:0] out;
        longint      capture_clk;
        longint      update_clk;
        pattern = {$urandom, $urandom};
        tap_dr(24, pattern, out, capture_clk, update_clk);
        check(out[23:0] === {pattern[22:0], 1'b0},
              $sformatf("%s: 24 bits through the bypass register gave %06h for %06h", what, out[23:0], pattern[23:0]));
    endtask

    // first access after the TAP reset: Run-Test/Idle, then an instruction and a bypass scan
    task automatic tap_after_reset();
        tap_abort = 0;
        jtag_tms = 0;
        tap_idle(4);
        tap_expect_ir(IR_BYPASS, "first scan after the TAP reset");
        tap_expect_bypass("first scan after the TAP reset");
    endtask

    // MBIST_START, then MBIST_STATUS until done, counting cycles from the Update-DR to the capture that reads done
    task automatic bist_run(output int cycles, output logic [9:0] status);
        logic [63:0] out;
        longint      capture_clk;
        longint      update_clk;
        longint      started;

        // the start register captures the start level, low before a run
        tap_expect_ir(IR_MBIST_START, "MBIST_START");
        tap_dr(1, 64'h1, out, capture_clk, update_clk);
        started = update_clk;
        check(out[0] === 1'b0, $sformatf("MBIST_START captured %b before the run, not the start level 0", out[0]));
        tap_expect_ir(IR_MBIST_STATUS, "MBIST_STATUS");
        cycles = -1;
        status = '0;
        do begin
            tap_dr(10, 64'h0, out, capture_clk, update_clk);
            status = out[9:0];
            if (status[0])
                cycles = int'(capture_clk - started);
            else if (capture_clk - started > 2 * BIST_CYCLES_MAX) begin
                check(0, $sformatf("BIST not done %0d clk cycles after MBIST_START", capture_clk - started));
                return;
            end
        end while (!status[0]);

        // done holds until the start level falls
        tap_dr(10, 64'h0, out, capture_clk, update_clk);
        check(out[0] === 1'b1, "MBIST_STATUS done fell while the start level was high");
        tap_expect_ir(IR_MBIST_START, "MBIST_START");
        tap_dr(1, 64'h0, out, capture_clk, update_clk);
        check(out[0] === 1'b1, $sformatf("MBIST_START captured %b after the run, not the start level 1", out[0]));
        tap_expect_ir(IR_MBIST_STATUS, "MBIST_STATUS");
        tap_idle(8);
        tap_dr(10, 64'h0, out, capture_clk, update_clk);
        check(out[0] === 1'b0, "MBIST_STATUS done still set after the start level fell");
    endtask

    task automatic bist_check(input int cycles, input logic [9:0] status, input bit figure);
        if (cycles < 0)
            return;
        if (figure)
            $display("FIGURE bist_cycles %0d", cycles);
        check(cycles <= BIST_CYCLES_MAX, $sformatf("BIST took %0d clk cycles, over %0d", cycles, BIST_CYCLES_MAX));
        check(status[9:1] === 9'b0, $sformatf("BIST fail flags %b (replica, banks 7 to 0)", status[9:1]));
    endtask
