module host_if (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dp_rst_n,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         spi_miso_en,
    output wire         irq,
    input  wire         ping_sync,
    output wire         search_enable,
    output wire         dp_reset,
    output wire         tdm_reset,
    output wire         peak_clear,
    output wire [15:0]  threshold,
    output wire [7:0]   fall_count,
    output wire [7:0]   window_half,
    output wire [15:0]  bearing_scale,
    output wire [15:0]  eq_config,
    output wire         rep_req,
    output wire [8:0]   rep_addr,
    output wire [15:0]  rep_data,
    input  wire         rep_ack,
    input  wire         rep_refused,
    input  wire         sample_done,
    output wire [31:0]  sample_count,
    output wire [31:0]  ping_time,
    input  wire         rec_valid,
    input  wire [127:0] rec_data,
    output wire         rec_ack,
    input  wire [15:0]  frame_cycles_max,
    input  wire [15:0]  frame_cycles_last,
    input  wire         frame_overrun,
    input  wire [15:0]  steer_cycles_max,
    input  wire [15:0]  steer_cycles_last,
    input  wire         missed_down,
    input  wire [2:0]   detect_state,
    input  wire         bist_busy,
    output wire [3:0]   pk_channel,
    output wire         pk_replica,
    input  wire [24:0]  pk_value
);

    localparam [6:0] ADDR_ID = 7'h00;
    localparam [6:0] ADDR_CONTROL = 7'h01;
    localparam [6:0] ADDR_STATUS = 7'h02;
    localparam [6:0] ADDR_THRESHOLD = 7'h03;
    localparam [6:0] ADDR_DETECT = 7'h04;
    localparam [6:0] ADDR_REPLICA_ADDR = 7'h05;
    localparam [6:0] ADDR_REPLICA_DATA = 7'h06;
    localparam [6:0] ADDR_FIFO_DATA = 7'h07;
    localparam [6:0] ADDR_PING_TIME = 7'h08;
    localparam [6:0] ADDR_SAMPLE_COUNT = 7'h09;
    localparam [6:0] ADDR_BEARING_SCALE = 7'h0A;
    localparam [6:0] ADDR_EQ_CONFIG = 7'h0B;
    localparam [6:0] ADDR_FRAME_CYCLES = 7'h0C;
    localparam [6:0] ADDR_STEER_CYCLES = 7'h0D;
    localparam [6:0] ADDR_COUNTERS = 7'h0E;
    localparam [6:0] ADDR_PEAK_SELECT = 7'h0F;
    localparam [6:0] ADDR_PEAK_DATA = 7'h10;

    localparam [31:0] CHIP_ID = 32'h51550001;

    // spi slave
    wire        transfer_active;
    wire        bit_strobe;
    wire        read_take;
    wire [6:0]  read_address;
    reg  [31:0] read_data;
    wire        write_strobe;
    wire [6:0]  write_address;
    wire [15:0] write_data;

    spi_slave u_spi (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_miso_en(spi_miso_en),
        .transfer_active(transfer_active),
        .bit_strobe(bit_strobe),
        .read_take(read_take),
        .read_address(read_address),
        .read_data(read_data),
        .write_strobe(write_strobe),
        .write_address(write_address),
        .write_data(write_data)
    );

    wire write_control;
    wire write_status;
    wire write_threshold;
    wire write_detect;
    wire write_replica_addr;
    wire write_replica_data;
    wire write_bearing_scale;
    wire write_eq_config;
    wire write_peak_select;

    assign write_control = write_strobe & (write_address == ADDR_CONTROL);
    assign write_status = write_strobe & (write_address == ADDR_STATUS);
    assign write_threshold = write_strobe & (write_address == ADDR_THRESHOLD);
    assign write_detect = write_strobe & (write_address == ADDR_DETECT);
    assign write_replica_addr = write_strobe & (write_address == ADDR_REPLICA_ADDR);
    assign write_replica_data = write_strobe & (write_address == ADDR_REPLICA_DATA);
    assign write_bearing_scale = write_strobe & (write_address == ADDR_BEARING_SCALE);
    assign write_eq_config = write_strobe & (write_address == ADDR_EQ_CONFIG);
    assign write_peak_select = write_strobe & (write_address == ADDR_PEAK_SELECT);

    // settings
    reg [3:0]  control_q;
    reg        peak_clear_q;
    reg [15:0] threshold_q;
    reg [15:0] detect_q;
    reg [15:0] bearing_scale_q;
    reg [15:0] eq_config_q;
    reg [4:0]  peak_select_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_q <= 4'd0;
            peak_clear_q <= 1'b0;
            threshold_q <= 16'h0400;
            detect_q <= 16'h2008;
            bearing_scale_q <= 16'hAD80;
            eq_config_q <= 16'h0000;
            peak_select_q <= 5'd0;
        end else begin
            peak_clear_q <= write_control & write_data[4];
            if (write_control) begin
                control_q <= write_data[3:0];
            end
            if (write_threshold) begin
                threshold_q <= write_data[15:0];
            end
            if (write_detect) begin
                detect_q <= write_data[15:0];
            end
            if (write_bearing_scale) begin
                bearing_scale_q <= write_data[15:0];
            end
            if (write_eq_config) begin
                eq_config_q <= write_data[15:0];
            end
            if (write_peak_select) begin
                peak_select_q <= write_data[4:0];
            end
        end
    end

    assign search_enable = control_q[0];
    assign dp_reset = control_q[1];
    assign tdm_reset = control_q[2];
    assign peak_clear = peak_clear_q;
    assign threshold = threshold_q;
    assign fall_count = detect_q[7:0];
    assign window_half = detect_q[15:8];
    assign bearing_scale = bearing_scale_q;
    assign eq_config = eq_config_q;
    assign pk_channel = peak_select_q[3:0];
    assign pk_replica = peak_select_q[4];

    // replica loading; a write while the previous one still waits is refused
    reg        rep_req_q;
    reg [8:0]  replica_addr_q;
    reg [15:0] rep_data_q;
    reg        refused_flag_q;
    reg [7:0]  refused_count_q;

    wire host_refused;
    wire ack_refused;

    assign host_refused = rep_req_q & (write_replica_data | write_replica_addr);
    assign ack_refused = rep_ack & rep_refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_req_q <= 1'b0;
            replica_addr_q <= 9'd0;
            rep_data_q <= 16'd0;
        end else if (rep_req_q) begin
            if (rep_ack) begin
                rep_req_q <= 1'b0;
                replica_addr_q <= replica_addr_q + 9'd1;
            end
        end else if (write_replica_data) begin
            rep_req_q <= 1'b1;
            rep_data_q <= write_data[15:0];
        end else if (write_replica_addr) begin
            replica_addr_q <= write_data[8:0];
        end
    end

    assign rep_req = rep_req_q;
    assign rep_addr = replica_addr_q;
    assign rep_data = rep_data_q;

    // a refusal in the cycle of a write-one-to-clear keeps the flag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_flag_q <= 1'b0;
        end else if (host_refused || ack_refused) begin
            refused_flag_q <= 1'b1;
        end else if (write_status && write_data[7]) begin
            refused_flag_q <= 1'b0;
        end
    end

    wire [8:0] refused_sum;

    assign refused_sum = {1'b0, refused_count_q} + {8'd0, host_refused} + {8'd0, ack_refused};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_count_q <= 8'd0;
        end else if (refused_sum[8]) begin
            refused_count_q <= 8'd255;
        end else begin
            refused_count_q <= refused_sum[7:0];
        end
    end

    // range timer; no ping event until the synchronizer has settled after reset
    reg  [1:0] ping_settle_q;
    wire       ping_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ping_settle_q <= 2'd0;
        end else if (!ping_ready) begin
            ping_settle_q <= ping_settle_q + 2'd1;
        end
    end

    assign ping_ready = (ping_settle_q == 2'd3);

    wire        ping_sync_q;
    reg         ping_level_q;
    reg  [31:0] sample_count_q;
    reg  [31:0] ping_time_q;

    sync_2ff u_sync_ping (
        .clk(clk),
        .rst_n(rst_n),
        .d(ping_sync),
        .q(ping_sync_q)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ping_level_q <= 1'b0;
            sample_count_q <= 32'd0;
            ping_time_q <= 32'd0;
        end else begin
            ping_level_q <= ping_sync_q;
            if (sample_done) begin
                sample_count_q <= sample_count_q + 32'd1;
            end
            if (ping_ready && ping_sync_q && !ping_level_q) begin
                ping_time_q <= sample_count_q;
            end
        end
    end

    assign sample_count = sample_count_q;
    assign ping_time = ping_time_q;

    // results fifo
    wire [31:0] fifo_head;
    wire [4:0]  fifo_level;
    wire        fifo_dropped;
    wire        fifo_take;

    assign fifo_take = read_take & (read_address == ADDR_FIFO_DATA);

    results_fifo u_fifo (
        .clk(clk),
        .rst_n(dp_rst_n),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ack(rec_ack),
        .take(fifo_take),
        .bit_strobe(bit_strobe),
        .transfer_active(transfer_active),
        .head(fifo_head),
        .level(fifo_level),
        .dropped(fifo_dropped)
    );

    reg irq_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= control_q[3] & (fifo_level != 5'd0);
        end
    end

    assign irq = irq_q;

    // datapath event counters, saturating
    reg [7:0] dropped_count_q;
    reg [7:0] overrun_count_q;
    reg [7:0] missed_count_q;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            dropped_count_q <= 8'd0;
            overrun_count_q <= 8'd0;
            missed_count_q <= 8'd0;
        end else begin
            if (fifo_dropped && dropped_count_q != 8'd255) begin
                dropped_count_q <= dropped_count_q + 8'd1;
            end
            if (frame_overrun && overrun_count_q != 8'd255) begin
                overrun_count_q <= overrun_count_q + 8'd1;
            end
            if (missed_down && missed_count_q != 8'd255) begin
                missed_count_q <= missed_count_q + 8'd1;
            end
        end
    end

    // read mux
    always @* begin
        case (read_address)
            ADDR_ID: read_data = CHIP_ID;
            ADDR_CONTROL: read_data = {28'd0, control_q};
            ADDR_STATUS: read_data = {21'd0, detect_state, refused_flag_q, bist_busy, fifo_level != 5'd0, fifo_level};
            ADDR_THRESHOLD: read_data = {16'd0, threshold_q};
            ADDR_DETECT: read_data = {16'd0, detect_q};
            ADDR_REPLICA_ADDR: read_data = {23'd0, replica_addr_q};
            ADDR_FIFO_DATA: read_data = fifo_head;
            ADDR_PING_TIME: read_data = ping_time_q;
            ADDR_SAMPLE_COUNT: read_data = sample_count_q;
            ADDR_BEARING_SCALE: read_data = {16'd0, bearing_scale_q};
            ADDR_EQ_CONFIG: read_data = {16'd0, eq_config_q};
            ADDR_FRAME_CYCLES: read_data = {frame_cycles_last, frame_cycles_max};
            ADDR_STEER_CYCLES: read_data = {steer_cycles_last, steer_cycles_max};
            ADDR_COUNTERS: read_data = {refused_count_q, missed_count_q, overrun_count_q, dropped_count_q};
            ADDR_PEAK_SELECT: read_data = {27'd0, peak_select_q};
            ADDR_PEAK_DATA: read_data = {7'd0, pk_value};
            default: read_data = 32'd0;
        endcase
    end

endmodule
