`timescale 1ns/1ps

module scan_shift_tb;

    reg        tester_clock;
    reg  [5:0] scan_in;
    reg        scan_en;
    reg        test_mode;
    reg        rst_n;
    wire [5:0] scan_out;
    wire       spi_miso;
    wire       irq;
    wire       jtag_tdo;

    // every clock pad takes the tester's one clock in shift
    queich_usbl dut (
        .clk(tester_clock),
        .rst_n(rst_n),
        .tdm_bclk(tester_clock),
        .tdm_fsync(1'b0),
        .tdm_data(4'b0000),
        .spi_sclk(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .irq(irq),
        .ping_sync(1'b0),
        .jtag_tck(tester_clock),
        .jtag_tms(1'b1),
        .jtag_tdi(1'b0),
        .jtag_tdo(jtag_tdo),
        .jtag_trst_n(1'b1),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    reg [5:0] stimulus [0:65535];
    integer   cycles;
    integer   cycle;
    integer   observed;
    reg [1023:0] stimulus_file;
    reg [1023:0] observed_file;

    // 50 ns cycle: inputs at 0, strobe at 5, clocks high from 10 to 35
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
                || !$value$plusargs("observed=%s", observed_file)) begin
            $display("scan_shift_tb: missing +cycles, +stimulus or +observed");
            $finish;
        end
        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        observed = $fopen(observed_file, "w");
        tester_clock = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        scan_in = 6'b000000;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #5;
            $fdisplay(observed, "%b", scan_out);
            #5;
            tester_clock = 1'b1;
            #25;
            tester_clock = 1'b0;
            #15;
        end
        $fclose(observed);
        $display("scan_shift_tb: %0d cycles done", cycles);
        $finish;
    end

endmodule
