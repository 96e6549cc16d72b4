module queich_usbl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       tdm_bclk,
    input  wire       tdm_fsync,
    input  wire [3:0] tdm_data,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    input  wire       ping_sync,
    input  wire       jtag_tck,
    input  wire       jtag_tms,
    input  wire       jtag_tdi,
    output wire       jtag_tdo,
    input  wire       jtag_trst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [5:0] scan_in,
    output wire [5:0] scan_out
);

    wire       core_clk;
    wire       core_rst_n;
    wire       core_tdm_bclk;
    wire       core_tdm_fsync;
    wire [3:0] core_tdm_data;
    wire       core_spi_sclk;
    wire       core_spi_cs_n;
    wire       core_spi_mosi;
    wire       core_spi_miso;
    wire       core_spi_miso_en;
    wire       core_irq;
    wire       core_ping_sync;
    wire       core_jtag_tck;
    wire       core_jtag_tms;
    wire       core_jtag_tdi;
    wire       core_jtag_tdo;
    wire       core_jtag_tdo_en;
    wire       core_jtag_trst_n;
    wire       core_test_mode;
    wire       core_scan_en;
    wire [5:0] core_scan_in;
    wire [5:0] core_scan_out;

    // west edge
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_tdm_bclk (.pad(tdm_bclk), .p2c(core_tdm_bclk));
    sg13g2_IOPadIn u_pad_tdm_fsync (.pad(tdm_fsync), .p2c(core_tdm_fsync));
    sg13g2_IOPadIn u_pad_tdm_data_0 (.pad(tdm_data[0]), .p2c(core_tdm_data[0]));
    sg13g2_IOPadIn u_pad_tdm_data_1 (.pad(tdm_data[1]), .p2c(core_tdm_data[1]));
    sg13g2_IOPadIn u_pad_tdm_data_2 (.pad(tdm_data[2]), .p2c(core_tdm_data[2]));
    sg13g2_IOPadIn u_pad_tdm_data_3 (.pad(tdm_data[3]), .p2c(core_tdm_data[3]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

    // north edge
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
    sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_en));
    sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(core_irq));
    sg13g2_IOPadIn u_pad_ping_sync (.pad(ping_sync), .p2c(core_ping_sync));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    // south edge
    sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(core_jtag_tck));
    sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(core_jtag_tms));
    sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(core_jtag_tdi));
    sg13g2_IOPadTriOut30mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(core_jtag_tdo), .c2p_en(core_jtag_tdo_en));
    sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(core_jtag_trst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    // east edge
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
    sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
    sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
    sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
    sg13g2_IOPadOut30mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
    sg13g2_IOPadOut30mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

    usbl_core u_core (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .tdm_bclk(core_tdm_bclk),
        .tdm_fsync(core_tdm_fsync),
        .tdm_data(core_tdm_data),
        .spi_sclk(core_spi_sclk),
        .spi_cs_n(core_spi_cs_n),
        .spi_mosi(core_spi_mosi),
        .spi_miso(core_spi_miso),
        .spi_miso_en(core_spi_miso_en),
        .irq(core_irq),
        .ping_sync(core_ping_sync),
        .jtag_tck(core_jtag_tck),
        .jtag_tms(core_jtag_tms),
        .jtag_tdi(core_jtag_tdi),
        .jtag_tdo(core_jtag_tdo),
        .jtag_tdo_en(core_jtag_tdo_en),
        .jtag_trst_n(core_jtag_trst_n),
        .test_mode(core_test_mode),
        .scan_en(core_scan_en),
        .scan_in(core_scan_in),
        .scan_out(core_scan_out)
    );

endmodule
