module usbl_core #(
    parameter LANES = 3
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       tdm_bclk,
    input  wire       tdm_fsync,
    input  wire [3:0] tdm_data,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       spi_miso_en,
    output wire       irq,
    input  wire       ping_sync,
    input  wire       jtag_tck,
    input  wire       jtag_tms,
    input  wire       jtag_tdi,
    output wire       jtag_tdo,
    output wire       jtag_tdo_en,
    input  wire       jtag_trst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [5:0] scan_in,
    output wire [5:0] scan_out
);

    localparam SLOTS = (LANES == 3) ? 6 : 4;

    // scan chains are stitched after placement, so these stay tied until then
    assign scan_out = 6'b000000;

    // resets
    wire rst_core_n;
    wire rst_dp_n;
    wire rst_tdm_n;
    wire rst_tdm_clk_n;
    wire rst_tap_n;
    wire dp_reset_bit;
    wire tdm_reset_bit;
    wire mbist_hold;

    reset_sync u_rst_core (
        .clk(clk),
        .arst_n(rst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_core_n)
    );

    reset_sync u_rst_dp (
        .clk(clk),
        .arst_n(rst_n & ~dp_reset_bit & ~mbist_hold),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_dp_n)
    );

    reset_sync u_rst_tdm (
        .clk(tdm_bclk),
        .arst_n(rst_n & ~tdm_reset_bit),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_tdm_n)
    );

    reset_sync u_rst_tdm_clk (
        .clk(clk),
        .arst_n(rst_n & ~tdm_reset_bit),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_tdm_clk_n)
    );

    reset_sync u_rst_tap (
        .clk(jtag_tck),
        .arst_n(jtag_trst_n),
        .test_mode(test_mode),
        .test_rst_n(rst_n),
        .rst_n(rst_tap_n)
    );

    // TDM receivers
    wire [63:0] rx_sample;
    wire [7:0]  rx_slot;
    wire [3:0]  rx_toggle;

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_rx
            tdm_rx u_rx (
                .tdm_bclk(tdm_bclk),
                .rst_n(rst_tdm_n),
                .tdm_fsync(tdm_fsync),
                .tdm_data(tdm_data[line]),
                .sample(rx_sample[16*line +: 16]),
                .slot(rx_slot[2*line +: 2]),
                .toggle(rx_toggle[line])
            );
        end
    endgenerate

    // capture
    wire        cap_wr_req;
    wire [2:0]  cap_wr_bank;
    wire [8:0]  cap_wr_addr;
    wire [63:0] cap_wr_data;
    wire        cap_wr_ack;
    wire        sample_done;
    wire [8:0]  sample_addr;

    capture u_capture (
        .clk(clk),
        .rst_n(rst_dp_n),
        .rst_xing_n(rst_tdm_clk_n),
        .test_mode(test_mode),
        .rx_sample(rx_sample),
        .rx_slot(rx_slot),
        .rx_toggle(rx_toggle),
        .wr_req(cap_wr_req),
        .wr_bank(cap_wr_bank),
        .wr_addr(cap_wr_addr),
        .wr_data(cap_wr_data),
        .wr_ack(cap_wr_ack),
        .sample_done(sample_done),
        .sample_addr(sample_addr)
    );

    // correlator control and bank arbitration
    wire [8:0]  port_addr;
    wire [7:0]  port_rd_en;
    wire [7:0]  port_wr_en;
    wire [7:0]  port_bf_en;
    wire [63:0] port_wr_data;
    wire        rep_rd_en;
    wire [8:0]  rep_rd_addr;
    wire        rep_wr_req;
    wire        rep_wr_slot;
    wire        bf_req;
    wire [2:0]  bf_bank;
    wire [8:0]  bf_addr;
    wire        bf_ack;
    wire        bf_rvalid;
    wire        lane_valid;
    wire        lane_first;
    wire        lane_last;
    wire [2:0]  lane_slot;
    wire        last_acc;
    wire        frame_done;
    wire [8:0]  frame_addr;
    wire        fill_ok;
    wire [15:0] frame_cycles_max;
    wire [15:0] frame_cycles_last;
    wire        frame_overrun;

    corr_ctrl #(
        .SLOTS(SLOTS)
    ) u_corr_ctrl (
        .clk(clk),
        .rst_n(rst_dp_n),
        .sample_done(sample_done),
        .sample_addr(sample_addr),
        .cap_wr_req(cap_wr_req),
        .cap_wr_bank(cap_wr_bank),
        .cap_wr_addr(cap_wr_addr),
        .cap_wr_data(cap_wr_data),
        .cap_wr_ack(cap_wr_ack),
        .bf_req(bf_req),
        .bf_bank(bf_bank),
        .bf_addr(bf_addr),
        .bf_ack(bf_ack),
        .bf_rvalid(bf_rvalid),
        .rep_wr_req(rep_wr_req),
        .rep_wr_slot(rep_wr_slot),
        .port_addr(port_addr),
        .port_rd_en(port_rd_en),
        .port_wr_en(port_wr_en),
        .port_bf_en(port_bf_en),
        .port_wr_data(port_wr_data),
        .rep_rd_en(rep_rd_en),
        .rep_rd_addr(rep_rd_addr),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_last(lane_last),
        .lane_slot(lane_slot),
        .last_acc(last_acc),
        .frame_done(frame_done),
        .frame_addr(frame_addr),
        .fill_ok(fill_ok),
        .frame_cycles_max(frame_cycles_max),
        .frame_cycles_last(frame_cycles_last),
        .frame_overrun(frame_overrun)
    );

    // memory BIST buses, common to all nine macros
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        bist_cmp;
    wire        bist_expect;
    wire        bist_clear;
    wire        bist_busy;
    wire [8:0]  bist_fail;

    // bank ports
    wire [511:0] bank_rdata;
    wire [511:0] bank_bf_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            bank_port u_port (
                .clk(clk),
                .rst_n(rst_dp_n),
                .bist_rst_n(rst_core_n),
                .addr(port_addr),
                .rd_en(port_rd_en[bank]),
                .wr_en(port_wr_en[bank]),
                .bf_en(port_bf_en[bank]),
                .wr_data(port_wr_data),
                .rdata(bank_rdata[64*bank +: 64]),
                .bf_data(bank_bf_data[64*bank +: 64]),
                .bist_en(bist_en),
                .bist_men(bist_men),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_addr),
                .bist_data(bist_data),
                .bist_cmp(bist_cmp),
                .bist_expect(bist_expect),
                .bist_clear(bist_clear),
                .bist_fail(bist_fail[bank])
            );
        end
    endgenerate

    // the beamformer's read bus: only the granted port drives non-zero data
    wire [63:0] bf_bus_a;
    wire [63:0] bf_bus_b;
    wire [63:0] bf_bus;

    assign bf_bus_a = bank_bf_data[64*0 +: 64] | bank_bf_data[64*1 +: 64] | bank_bf_data[64*2 +: 64] | bank_bf_data[64*6 +: 64];
    assign bf_bus_b = bank_bf_data[64*3 +: 64] | bank_bf_data[64*4 +: 64] | bank_bf_data[64*5 +: 64] | bank_bf_data[64*7 +: 64];
    assign bf_bus = bf_bus_a | bf_bus_b;

    // replica port
    wire        host_rep_req;
    wire [8:0]  host_rep_addr;
    wire [15:0] host_rep_data;
    wire        host_rep_ack;
    wire        rep_refused;
    wire [15:0] rep_rdata;

    replica_port u_replica (
        .clk(clk),
        .rst_n(rst_core_n),
        .dp_rst_n(rst_dp_n),
        .rd_en(rep_rd_en),
        .rd_addr(rep_rd_addr),
        .rdata(rep_rdata),
        .host_req(host_rep_req),
        .host_addr(host_rep_addr),
        .host_data(host_rep_data),
        .host_ack(host_rep_ack),
        .host_refused(rep_refused),
        .wr_req(rep_wr_req),
        .wr_slot(rep_wr_slot),
        .bist_busy(bist_busy),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[8])
    );

    // correlator lanes; lane l owns banks FIRST_BANK(l) onwards
    wire [LANES-1:0]    res_valid;
    wire [4*LANES-1:0]  res_channel;
    wire [16*LANES-1:0] res_up_mag;
    wire [16*LANES-1:0] res_dn_mag;
    wire [2:0]          dv_local;
    wire [32*LANES-1:0] dv_data;
    wire [2:0]          pk_local;
    wire                pk_replica;
    wire [25*LANES-1:0] pk_data;
    wire                peak_clear;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam FIRST_BANK = (LANES == 3) ? 3 * lane : 2 * lane;
            localparam NBANKS = (LANES == 3) ? ((lane == 2) ? 2 : 3) : 2;
            corr_lane #(
                .NBANKS(NBANKS),
                .FIRST_CHANNEL(2 * FIRST_BANK)
            ) u_lane (
                .clk(clk),
                .rst_n(rst_dp_n),
                .test_mode(test_mode),
                .bank_rdata(bank_rdata[64*FIRST_BANK +: 64*NBANKS]),
                .rep_rdata(rep_rdata),
                .lane_valid(lane_valid),
                .lane_first(lane_first),
                .lane_last(lane_last),
                .lane_slot(lane_slot),
                .frame_addr(frame_addr),
                .res_valid(res_valid[lane]),
                .res_channel(res_channel[4*lane +: 4]),
                .res_up_mag(res_up_mag[16*lane +: 16]),
                .res_dn_mag(res_dn_mag[16*lane +: 16]),
                .dv_local(dv_local),
                .dv_data(dv_data[32*lane +: 32]),
                .pk_local(pk_local),
                .pk_replica(pk_replica),
                .pk_data(pk_data[25*lane +: 25]),
                .peak_clear(peak_clear)
            );
        end
    endgenerate

    // channel reads from the lanes, for the bearing unit and the host
    wire [3:0]  dv_channel;
    wire [3:0]  pk_channel;
    wire [31:0] dv_value;
    wire [24:0] pk_value;

    lane_select #(
        .LANES(LANES)
    ) u_lane_select (
        .dv_channel(dv_channel),
        .dv_local(dv_local),
        .dv_data(dv_data),
        .dv_value(dv_value),
        .pk_channel(pk_channel),
        .pk_local(pk_local),
        .pk_data(pk_data),
        .pk_value(pk_value)
    );

    // detector
    wire        search_enable;
    wire [15:0] threshold;
    wire [7:0]  fall_count;
    wire [7:0]  window_half;
    wire [31:0] sample_count;
    wire [31:0] ping_time;
    wire        bearing_start;
    wire [8:0]  peak_addr;
    wire        weights_ready;
    wire        bf_out_valid;
    wire        bf_out_first;
    wire [15:0] bf_out_i;
    wire [15:0] bf_out_q;
    wire        steer_stop;
    wire        eq_done;
    wire        eq_crc_ok;
    wire [31:0] eq_frame;
    wire [15:0] azimuth;
    wire [15:0] elevation;
    wire        rec_valid;
    wire [127:0] rec_data;
    wire        rec_ack;
    wire [15:0] steer_cycles_max;
    wire [15:0] steer_cycles_last;
    wire        missed_down;
    wire [2:0]  detect_state;

    detector #(
        .LANES(LANES)
    ) u_detector (
        .clk(clk),
        .rst_n(rst_dp_n),
        .search_enable(search_enable),
        .threshold(threshold),
        .fall_count(fall_count),
        .window_half(window_half),
        .fill_ok(fill_ok),
        .res_valid(res_valid),
        .res_up_mag(res_up_mag),
        .res_dn_mag(res_dn_mag),
        .last_acc(last_acc),
        .frame_done(frame_done),
        .frame_addr(frame_addr),
        .sample_count(sample_count),
        .ping_time(ping_time),
        .bearing_start(bearing_start),
        .peak_addr(peak_addr),
        .bf_out_valid(bf_out_valid),
        .bf_out_first(bf_out_first),
        .steer_stop(steer_stop),
        .eq_done(eq_done),
        .eq_crc_ok(eq_crc_ok),
        .eq_frame(eq_frame),
        .azimuth(azimuth),
        .elevation(elevation),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ack(rec_ack),
        .steer_cycles_max(steer_cycles_max),
        .steer_cycles_last(steer_cycles_last),
        .missed_down(missed_down),
        .state(detect_state)
    );

    // bearing unit
    wire [15:0] bearing_scale;
    wire [3:0]  weight_channel;
    wire [23:0] weight_value;

    bearing u_bearing (
        .clk(clk),
        .rst_n(rst_dp_n),
        .test_mode(test_mode),
        .start(bearing_start),
        .scale(bearing_scale),
        .dv_channel(dv_channel),
        .dv_value(dv_value),
        .weights_ready(weights_ready),
        .weight_channel(weight_channel),
        .weight_value(weight_value),
        .azimuth(azimuth),
        .elevation(elevation)
    );

    // beamformer
    beamformer u_beamformer (
        .clk(clk),
        .rst_n(rst_dp_n),
        .weights_ready(weights_ready),
        .peak_addr(peak_addr),
        .stop(steer_stop),
        .sample_done(sample_done),
        .sample_addr(sample_addr),
        .weight_channel(weight_channel),
        .weight_value(weight_value),
        .bf_req(bf_req),
        .bf_bank(bf_bank),
        .bf_addr(bf_addr),
        .bf_ack(bf_ack),
        .bf_rvalid(bf_rvalid),
        .bf_bus(bf_bus),
        .out_valid(bf_out_valid),
        .out_first(bf_out_first),
        .out_i(bf_out_i),
        .out_q(bf_out_q)
    );

    // equalizer
    wire [15:0] eq_config;

    qpsk_eq u_eq (
        .clk(clk),
        .rst_n(rst_dp_n),
        .test_mode(test_mode),
        .config_word(eq_config),
        .in_valid(bf_out_valid),
        .in_first(bf_out_first),
        .in_i(bf_out_i),
        .in_q(bf_out_q),
        .stop(steer_stop),
        .done(eq_done),
        .crc_ok(eq_crc_ok),
        .frame(eq_frame)
    );

    // host interface
    wire       bist_start_tck;
    wire       bist_done;

    host_if u_host (
        .clk(clk),
        .rst_n(rst_core_n),
        .dp_rst_n(rst_dp_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_miso_en(spi_miso_en),
        .irq(irq),
        .ping_sync(ping_sync),
        .search_enable(search_enable),
        .dp_reset(dp_reset_bit),
        .tdm_reset(tdm_reset_bit),
        .peak_clear(peak_clear),
        .threshold(threshold),
        .fall_count(fall_count),
        .window_half(window_half),
        .bearing_scale(bearing_scale),
        .eq_config(eq_config),
        .rep_req(host_rep_req),
        .rep_addr(host_rep_addr),
        .rep_data(host_rep_data),
        .rep_ack(host_rep_ack),
        .rep_refused(rep_refused),
        .sample_done(sample_done),
        .sample_count(sample_count),
        .ping_time(ping_time),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ack(rec_ack),
        .frame_cycles_max(frame_cycles_max),
        .frame_cycles_last(frame_cycles_last),
        .frame_overrun(frame_overrun),
        .steer_cycles_max(steer_cycles_max),
        .steer_cycles_last(steer_cycles_last),
        .missed_down(missed_down),
        .detect_state(detect_state),
        .bist_busy(bist_busy),
        .pk_channel(pk_channel),
        .pk_replica(pk_replica),
        .pk_value(pk_value)
    );

    // test access port and memory BIST
    jtag_tap u_tap (
        .tck(jtag_tck),
        .rst_n(rst_tap_n),
        .tms(jtag_tms),
        .tdi(jtag_tdi),
        .tdo(jtag_tdo),
        .tdo_en(jtag_tdo_en),
        .bist_start(bist_start_tck),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    mbist u_mbist (
        .clk(clk),
        .rst_n(rst_core_n),
        .start_tck(bist_start_tck),
        .hold(mbist_hold),
        .busy(bist_busy),
        .done(bist_done),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear)
    );

endmodule
