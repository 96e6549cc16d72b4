module corr_lane #(
    parameter NBANKS = 3,
    parameter FIRST_CHANNEL = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire [64*NBANKS-1:0] bank_rdata,
    input  wire [15:0]          rep_rdata,
    input  wire                 lane_valid,
    input  wire                 lane_first,
    input  wire                 lane_last,
    input  wire [2:0]           lane_slot,
    input  wire [8:0]           frame_addr,
    output wire                 res_valid,
    output wire [3:0]           res_channel,
    output wire [15:0]          res_up_mag,
    output wire [15:0]          res_dn_mag,
    input  wire [2:0]           dv_local,
    output wire [31:0]          dv_data,
    input  wire [2:0]           pk_local,
    input  wire                 pk_replica,
    output wire [24:0]          pk_data,
    input  wire                 peak_clear
);

    localparam CHANNELS = 2 * NBANKS;

    // channel of this slot, if the lane has one
    wire in_use;

    assign in_use = lane_valid & (lane_slot < CHANNELS[2:0]);

    reg [31:0] selected;

    integer c;

    always @* begin
        selected = 32'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (lane_slot == c[2:0]) begin
                selected = bank_rdata[32*c +: 32];
            end
        end
    end

    // pipeline flags
    reg       sel_valid;
    reg       sel_first;
    reg       sel_last;
    reg       prod_valid;
    reg       prod_first;
    reg       prod_last;
    reg       sums_ready;
    reg [2:0] result_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel_first <= 1'b0;
            sel_last <= 1'b0;
            prod_valid <= 1'b0;
            prod_first <= 1'b0;
            prod_last <= 1'b0;
            sums_ready <= 1'b0;
            result_slot <= 3'd0;
        end else begin
            sel_valid <= in_use;
            sel_first <= lane_first;
            sel_last <= lane_last;
            prod_valid <= sel_valid;
            prod_first <= sel_first;
            prod_last <= sel_last;
            sums_ready <= prod_valid & prod_last;
            if (in_use && lane_last) begin
                result_slot <= lane_slot;
            end
        end
    end

    // select and product stages stop while the lane has no channel in flight
    wire pipe_clk;

    clock_gate u_pipe_gate (
        .clk(clk),
        .enable(in_use | sel_valid),
        .test_enable(test_mode),
        .gclk(pipe_clk)
    );

    reg [15:0] sample_i;
    reg [15:0] sample_q;
    reg [15:0] replica;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 16'd0;
            sample_q <= 16'd0;
            replica <= 16'd0;
        end else begin
            sample_i <= selected[31:16];
            sample_q <= selected[15:0];
            replica <= rep_rdata;
        end
    end

    // 16 x 4 signed products as two radix-4 booth rows, each 0, +-x or +-2x
    function [18:0] booth_row(input [15:0] value, input [2:0] bits);
        reg [18:0] single;
        reg [18:0] double;
        begin
            single = {{3{value[15]}}, value};
            double = {{2{value[15]}}, value, 1'b0};
            case (bits)
                3'b001, 3'b010: booth_row = single;
                3'b011: booth_row = double;
                3'b100: booth_row = -double;
                3'b101, 3'b110: booth_row = -single;
                default: booth_row = 19'd0;
            endcase
        end
    endfunction

    function [20:0] times(input [15:0] value, input [3:0] factor);
        reg [18:0] low;
        reg [18:0] high;
        begin
            low = booth_row(value, {factor[1:0], 1'b0});
            high = booth_row(value, factor[3:1]);
            times = {{2{low[18]}}, low} + {high, 2'b00};
        end
    endfunction

    // sample times the conjugate replica: (a + jb)(p - jq) = (ap + bq) + j(bp - aq)
    wire [3:0]  up_p;
    wire [3:0]  up_q;
    wire [3:0]  dn_p;
    wire [3:0]  dn_q;
    wire [20:0] up_re;
    wire [20:0] up_im;
    wire [20:0] dn_re;
    wire [20:0] dn_im;

    assign up_p = replica[15:12];
    assign up_q = replica[11:8];
    assign dn_p = replica[7:4];
    assign dn_q = replica[3:0];
    assign up_re = times(sample_i, up_p) + times(sample_q, up_q);
    assign up_im = times(sample_q, up_p) - times(sample_i, up_q);
    assign dn_re = times(sample_i, dn_p) + times(sample_q, dn_q);
    assign dn_im = times(sample_q, dn_p) - times(sample_i, dn_q);

    reg [20:0] prod_up_i;
    reg [20:0] prod_up_q;
    reg [20:0] prod_dn_i;
    reg [20:0] prod_dn_q;

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_up_i <= 21'd0;
            prod_up_q <= 21'd0;
            prod_dn_i <= 21'd0;
            prod_dn_q <= 21'd0;
        end else begin
            prod_up_i <= up_re;
            prod_up_q <= up_im;
            prod_dn_i <= dn_re;
            prod_dn_q <= dn_im;
        end
    end

    // accumulators hold through stalls on their own clock gate, so only the load mux sits in the loop
    wire acc_clk;

    clock_gate u_acc_gate (
        .clk(clk),
        .enable(prod_valid),
        .test_enable(test_mode),
        .gclk(acc_clk)
    );

    reg [29:0] acc_up_i;
    reg [29:0] acc_up_q;
    reg [29:0] acc_dn_i;
    reg [29:0] acc_dn_q;

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_up_i <= 30'd0;
            acc_up_q <= 30'd0;
            acc_dn_i <= 30'd0;
            acc_dn_q <= 30'd0;
        end else if (prod_first) begin
            acc_up_i <= {{9{prod_up_i[20]}}, prod_up_i};
            acc_up_q <= {{9{prod_up_q[20]}}, prod_up_q};
            acc_dn_i <= {{9{prod_dn_i[20]}}, prod_dn_i};
            acc_dn_q <= {{9{prod_dn_q[20]}}, prod_dn_q};
        end else begin
            acc_up_i <= acc_up_i + {{9{prod_up_i[20]}}, prod_up_i};
            acc_up_q <= acc_up_q + {{9{prod_up_q[20]}}, prod_up_q};
            acc_dn_i <= acc_dn_i + {{9{prod_dn_i[20]}}, prod_dn_i};
            acc_dn_q <= acc_dn_q + {{9{prod_dn_q[20]}}, prod_dn_q};
        end
    end

    // magnitudes, down values and running peaks
    peak_unit #(
        .CHANNELS(CHANNELS),
        .FIRST_CHANNEL(FIRST_CHANNEL)
    ) u_peak (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sum_up_i(acc_up_i),
        .sum_up_q(acc_up_q),
        .sum_dn_i(acc_dn_i),
        .sum_dn_q(acc_dn_q),
        .sum_valid(sums_ready),
        .sum_slot(result_slot),
        .frame_addr(frame_addr),
        .peak_clear(peak_clear),
        .res_valid(res_valid),
        .res_channel(res_channel),
        .res_up_mag(res_up_mag),
        .res_dn_mag(res_dn_mag),
        .dv_local(dv_local),
        .dv_data(dv_data),
        .pk_local(pk_local),
        .pk_replica(pk_replica),
        .pk_data(pk_data)
    );

endmodule
