`timescale 1ns/1ps

module queich_tb;

    // register map
    localparam logic [6:0] REG_ID            = 7'h00;
    localparam logic [6:0] REG_CONTROL       = 7'h01;
    localparam logic [6:0] REG_STATUS        = 7'h02;
    localparam logic [6:0] REG_THRESHOLD     = 7'h03;
    localparam logic [6:0] REG_DETECT        = 7'h04;
    localparam logic [6:0] REG_REPLICA_ADDR  = 7'h05;
    localparam logic [6:0] REG_REPLICA_DATA  = 7'h06;
    localparam logic [6:0] REG_FIFO_DATA     = 7'h07;
    localparam logic [6:0] REG_PING_TIME     = 7'h08;
    localparam logic [6:0] REG_SAMPLE_COUNT  = 7'h09;
    localparam logic [6:0] REG_BEARING_SCALE = 7'h0A;
    localparam logic [6:0] REG_EQ_CONFIG     = 7'h0B;
    localparam logic [6:0] REG_FRAME_CYCLES  = 7'h0C;
    localparam logic [6:0] REG_STEER_CYCLES  = 7'h0D;
    localparam logic [6:0] REG_COUNTERS      = 7'h0E;
    localparam logic [6:0] REG_PEAK_SELECT   = 7'h0F;
    localparam logic [6:0] REG_PEAK_DATA     = 7'h10;

    localparam logic [31:0] CHIP_ID = 32'h51550001;

    // control bits
    localparam logic [31:0] SEARCH_ENABLE = 32'h01;
    localparam logic [31:0] DP_RESET      = 32'h02;
    localparam logic [31:0] TDM_RESET     = 32'h04;
    localparam logic [31:0] IRQ_ENABLE    = 32'h08;
    localparam logic [31:0] PEAK_CLEAR    = 32'h10;

    // detector states
    localparam int STATE_IDLE        = 0;
    localparam int STATE_SEARCH      = 1;
    localparam int STATE_UP_TRACK    = 2;
    localparam int STATE_DOWN_WINDOW = 3;
    localparam int STATE_DECODE      = 4;

    // tap instructions
    localparam logic [3:0] IR_BYPASS       = 4'b1111;
    localparam logic [3:0] IR_MBIST_START  = 4'b0010;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

    // limits of the specification
    localparam int  CORR_CYCLES_MAX  = 2500;
    localparam int  STEER_CYCLES_MAX = 2500;
    // shortest steering latency: frame_done, the bearing unit's run and the beamformer's first sample
    localparam int  STEER_CYCLES_MIN = 6 + 513 + 137;
    localparam int  BIST_CYCLES_MAX  = 20000;
    localparam int  LANE_CYCLES_MIN  = 4 * 384;
    localparam real CHIP_RESET_NS    = 326.0;
    localparam real TAP_RESET_NS     = 300.0;

    // pins
    logic       clk;
    logic       rst_n;
    logic       tdm_bclk;
    logic       tdm_fsync;
    logic [3:0] tdm_data;
    logic       spi_sclk;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire        spi_miso;
    wire        irq;
    logic       ping_sync;
    logic       jtag_tck;
    logic       jtag_tms;
    logic       jtag_tdi;
    wire        jtag_tdo;
    logic       jtag_trst_n;
    logic       test_mode;
    logic       scan_en;
    logic [5:0] scan_in;
    wire  [5:0] scan_out;

    // released tri-state outputs read high
    pullup (spi_miso);
    pullup (jtag_tdo);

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

    `include "tb/queich_base.svh"
    `include "tb/queich_tdm.svh"
    `include "tb/queich_spi.svh"
    `include "tb/queich_jtag.svh"
    `include "tb/queich_case.svh"
    `include "tb/queich_runs.svh"

    initial begin
        bench_setup();
        power_on_reset();

        case (test_name)
            "workload":   run_workload();
            "bist":       run_bist();
            "bearing":    run_case();
            "tdm_reset":  run_case();
            "resets":     run_resets();
            "search_off": run_search_off();
            "spi":        run_spi();
            default:      check(0, $sformatf("unknown test '%s'", test_name));
        endcase

        finish_run();
    end

endmodule
