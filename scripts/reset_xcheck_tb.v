`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real BCLK_PERIOD = 81.38;
    localparam real TCK_PERIOD = 100.0;
    localparam real SPI_PERIOD = 200.0;
    localparam [31:0] ID_VALUE = 32'h51550001;

    reg        clk;
    reg        rst_n;
    reg        tdm_bclk;
    reg        tdm_fsync;
    reg  [3:0] tdm_data;
    reg        spi_sclk;
    reg        spi_cs_n;
    reg        spi_mosi;
    wire       spi_miso;
    wire       irq;
    reg        ping_sync;
    reg        jtag_tck;
    reg        jtag_tms;
    reg        jtag_tdi;
    wire       jtag_tdo;
    reg        jtag_trst_n;
    reg        test_mode;
    reg        scan_en;
    reg  [5:0] scan_in;
    wire [5:0] scan_out;

    queich_usbl dut (
        .clk(clk),
        .rst_n(rst_n),
        .tdm_bclk(tdm_bclk),
        .tdm_fsync(tdm_fsync),
        .tdm_data(tdm_data),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq(irq),
        .ping_sync(ping_sync),
        .jtag_tck(jtag_tck),
        .jtag_tms(jtag_tms),
        .jtag_tdi(jtag_tdi),
        .jtag_tdo(jtag_tdo),
        .jtag_trst_n(jtag_trst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // three free-running clocks at unrelated phases
    initial begin
        clk = 1'b0;
        #1.1;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        tdm_bclk = 1'b0;
        #7.3;
        forever #(BCLK_PERIOD / 2.0) tdm_bclk = ~tdm_bclk;
    end

    initial begin
        jtag_tck = 1'b0;
        #13.7;
        forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
    end

    integer errors;
    integer strobes;
    reg     judging;
    reg     tap_shifting;
    real    cs_rise_time;

    task complain;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("reset_xcheck_tb: at %0.1f ns: %0s", $realtime, message);
        end
    endtask

    // control outputs, strobed in the middle of every clk cycle once reset is released
    always @(negedge clk) begin
        if (judging) begin
            strobes = strobes + 1;
            if (irq !== 1'b0 && irq !== 1'b1)
                complain("irq is unknown");
            if (scan_out !== 6'b000000)
                complain("scan_out is not held low outside test mode");
            if (spi_miso === 1'bx)
                complain("spi_miso is unknown");
            if (spi_cs_n && $realtime - cs_rise_time > 100.0 && spi_miso !== 1'bz)
                complain("spi_miso is not released while spi_cs_n is high");
            if (jtag_tdo === 1'bx)
                complain("jtag_tdo is unknown");
            if (!tap_shifting && jtag_tdo !== 1'bz)
                complain("jtag_tdo is driven outside Shift-IR and Shift-DR");
        end
    end

    // SPI mode 0: mosi changes after the falling edge, miso is read 10 ns before each rising edge
    task spi_read;
        input  [6:0]  address;
        output [31:0] value;
        integer bit_index;
        reg [7:0] command;
        begin
            command = {1'b0, address};
            value = 32'hxxxxxxxx;
            if ($realtime < cs_rise_time + 150.0)
                #(cs_rise_time + 150.0 - $realtime);
            spi_mosi = command[7];
            spi_cs_n = 1'b0;
            #(100.0 - SPI_PERIOD / 2.0);
            for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
                #(SPI_PERIOD / 2.0 - 10.0);
                if (bit_index < 8) begin
                    if (spi_miso !== 1'b0)
                        complain("spi_miso is not a driven 0 during the command byte");
                end else begin
                    value[39 - bit_index] = spi_miso;
                end
                #10.0;
                spi_sclk = 1'b1;
                #(SPI_PERIOD / 2.0);
                spi_sclk = 1'b0;
                if (bit_index < 7)
                    spi_mosi = command[6 - bit_index];
                else
                    spi_mosi = 1'b0;
            end
            #10.0;
            spi_cs_n = 1'b1;
            cs_rise_time = $realtime;
        end
    endtask

    task read_register;
        input [6:0]      address;
        input [8*16-1:0] name;
        output [31:0]    value;
        begin
            spi_read(address, value);
            $display("reset_xcheck_tb: %0s reads %h", name, value);
            if (^value === 1'bx)
                complain({name, " reads unknown bits"});
        end
    endtask

    // inputs change 5 ns after the falling edge of jtag_tck, and jtag_tdo is read there
    task tap_step;
        input  tms;
        input  tdi;
        output tdo;
        begin
            @(negedge jtag_tck);
            #5.0;
            tdo = jtag_tdo;
            jtag_tms = tms;
            jtag_tdi = tdi;
        end
    endtask

    reg [31:0] value;
    reg [3:0]  captured;
    reg        tdo;
    integer    index;
    real       chip_reset_ns;
    real       tap_reset_ns;

    initial begin
        errors = 0;
        strobes = 0;
        judging = 1'b0;
        tap_shifting = 1'b0;
        cs_rise_time = 0.0;
        rst_n = 1'b1;
        jtag_trst_n = 1'b1;
        tdm_fsync = 1'b0;
        tdm_data = 4'b0000;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        ping_sync = 1'b0;
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 6'b000000;
        if (!$value$plusargs("chip_reset_ns=%f", chip_reset_ns))
            chip_reset_ns = 4.0 * BCLK_PERIOD;
        if (!$value$plusargs("tap_reset_ns=%f", tap_reset_ns))
            tap_reset_ns = 3.0 * TCK_PERIOD;

        // both resets at their minimum length, from an unknown state with the clocks running
        #200.0;
        rst_n = 1'b0;
        jtag_trst_n = 1'b0;
        fork
            #(chip_reset_ns) rst_n = 1'b1;
            #(tap_reset_ns) jtag_trst_n = 1'b1;
        join
        $display("reset_xcheck_tb: rst_n low for %0.2f ns, jtag_trst_n low for %0.2f ns", chip_reset_ns, tap_reset_ns);
        cs_rise_time = $realtime;
        judging = 1'b1;

        // register reads over SPI
        #1000.0;
        read_register(7'h00, "ID", value);
        if (value !== ID_VALUE)
            complain("ID does not read 51550001");
        read_register(7'h01, "CONTROL", value);
        read_register(7'h02, "STATUS", value);
        read_register(7'h03, "THRESHOLD", value);
        read_register(7'h04, "DETECT", value);
        read_register(7'h07, "FIFO_DATA", value);
        read_register(7'h08, "PING_TIME", value);
        read_register(7'h09, "SAMPLE_COUNT", value);
        read_register(7'h0C, "FRAME_CYCLES", value);
        read_register(7'h0D, "STEER_CYCLES", value);
        read_register(7'h0E, "COUNTERS", value);
        read_register(7'h10, "PEAK_DATA", value);

        // instruction register capture from Test-Logic-Reset through Shift-IR
        tap_step(0, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(1, 0, tdo);
        tap_step(0, 0, tdo);
        tap_shifting = 1'b1;
        tap_step(0, 0, tdo);
        for (index = 0; index < 4; index = index + 1) begin
            tap_step(index == 3, 1'b1, tdo);
            captured[index] = tdo;
        end
        tap_step(1, 0, tdo);
        tap_shifting = 1'b0;
        tap_step(0, 0, tdo);
        tap_step(0, 0, tdo);
        $display("reset_xcheck_tb: instruction register captures %b", captured);
        if (captured !== 4'b0001)
            complain("the instruction register does not capture 0001 on jtag_tdo");

        #500.0;
        $display("reset_xcheck_tb: %0d strobes of the control outputs", strobes);
        if (errors == 0)
            $display("reset_xcheck_tb: RESULT PASS");
        else
            $display("reset_xcheck_tb: RESULT FAIL %0d", errors);
        $finish;
    end

endmodule
