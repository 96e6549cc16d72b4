module detector #(
    parameter LANES = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 search_enable,
    input  wire [15:0]          threshold,
    input  wire [7:0]           fall_count,
    input  wire [7:0]           window_half,
    input  wire                 fill_ok,
    input  wire [LANES-1:0]     res_valid,
    input  wire [16*LANES-1:0]  res_up_mag,
    input  wire [16*LANES-1:0]  res_dn_mag,
    input  wire                 last_acc,
    input  wire                 frame_done,
    input  wire [8:0]           frame_addr,
    input  wire [31:0]          sample_count,
    input  wire [31:0]          ping_time,
    output reg                  bearing_start,
    output reg  [8:0]           peak_addr,
    input  wire                 bf_out_valid,
    input  wire                 bf_out_first,
    output reg                  steer_stop,
    input  wire                 eq_done,
    input  wire                 eq_crc_ok,
    input  wire [31:0]          eq_frame,
    input  wire [15:0]          azimuth,
    input  wire [15:0]          elevation,
    output reg                  rec_valid,
    output wire [127:0]         rec_data,
    input  wire                 rec_ack,
    output reg  [15:0]          steer_cycles_max,
    output reg  [15:0]          steer_cycles_last,
    output reg                  missed_down,
    output wire [2:0]           state
);

    localparam IDLE = 3'd0;
    localparam SEARCH = 3'd1;
    localparam UP_TRACK = 3'd2;
    localparam DOWN_WINDOW = 3'd3;
    localparam DECODE = 3'd4;

    localparam [9:0] CHIRP = 10'd384;

    genvar lane;

    // frame maxima U and D over the lanes' results. Each value carries its valid bit on top,
    // so an invalid lane always loses and the running maximum, valid, always wins over it
    wire [67:0] up_lanes;
    wire [67:0] dn_lanes;
    wire [15:0] up_tree;
    wire [15:0] dn_tree;
    reg  [15:0] run_up_q;
    reg  [15:0] run_dn_q;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_pad
            if (lane < LANES) begin : g_lane
                assign up_lanes[17*lane +: 17] = {res_valid[lane], res_up_mag[16*lane +: 16]};
                assign dn_lanes[17*lane +: 17] = {res_valid[lane], res_dn_mag[16*lane +: 16]};
            end else begin : g_running
                assign up_lanes[17*lane +: 17] = {1'b1, run_up_q};
                assign dn_lanes[17*lane +: 17] = {1'b1, run_dn_q};
            end
        end
    endgenerate

    function [16:0] larger;
        input [16:0] a;
        input [16:0] b;
        begin
            larger = (a > b) ? a : b;
        end
    endfunction

    function [15:0] larger_value;
        input [16:0] a;
        input [16:0] b;
        begin
            larger_value = (a > b) ? a[15:0] : b[15:0];
        end
    endfunction

    // with three lanes the running maximum fills the fourth input, so the tree is two deep
    wire [16:0] up_low_pair;
    wire [16:0] up_high_pair;
    wire [16:0] dn_low_pair;
    wire [16:0] dn_high_pair;

    assign up_low_pair = larger(up_lanes[16:0], up_lanes[33:17]);
    assign up_high_pair = larger(up_lanes[50:34], up_lanes[67:51]);
    assign dn_low_pair = larger(dn_lanes[16:0], dn_lanes[33:17]);
    assign dn_high_pair = larger(dn_lanes[50:34], dn_lanes[67:51]);

    generate
        if (LANES == 4) begin : g_four
            assign up_tree = larger_value(larger(up_low_pair, up_high_pair), {1'b1, run_up_q});
            assign dn_tree = larger_value(larger(dn_low_pair, dn_high_pair), {1'b1, run_dn_q});
        end else begin : g_three
            assign up_tree = larger_value(up_low_pair, up_high_pair);
            assign dn_tree = larger_value(dn_low_pair, dn_high_pair);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_up_q <= 16'd0;
            run_dn_q <= 16'd0;
        end else if (frame_done) begin
            run_up_q <= 16'd0;
            run_dn_q <= 16'd0;
        end else begin
            run_up_q <= up_tree;
            run_dn_q <= dn_tree;
        end
    end

    // the window test takes T - up time modulo 1024, because the window closes by 639. It is
    // registered, since T and the up time never change in the cycle before frame_done.
    reg  [2:0]  state_q;
    reg  [15:0] best_q;
    reg  [9:0]  count_q;
    reg  [9:0]  up_low_q;
    reg  [31:0] relative_q;
    reg         found_q;
    wire        allowed;
    wire [9:0]  offset;
    wire [9:0]  window_low;
    wire [9:0]  window_high;
    reg         in_window_q;
    reg         closing_q;
    wire [8:0]  fall_next;
    wire        up_take;
    wire        down_take;

    assign allowed = search_enable & fill_ok;
    assign offset = sample_count[9:0] - up_low_q;
    assign window_low = CHIRP - {2'd0, window_half};
    assign window_high = CHIRP + {2'd0, window_half};
    assign fall_next = {1'b0, count_q[7:0]} + 9'd1;

    assign up_take = frame_done & allowed & (((state_q == SEARCH) & (run_up_q > threshold)) | ((state_q == UP_TRACK) & (run_up_q > best_q)));
    assign down_take = frame_done & allowed & (state_q == DOWN_WINDOW) & in_window_q & (run_dn_q > threshold) & (run_dn_q > best_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_window_q <= 1'b0;
            closing_q <= 1'b0;
        end else begin
            in_window_q <= (offset >= window_low) & (offset <= window_high);
            closing_q <= (offset >= window_high);
        end
    end

    // burst sequence
    reg  eq_seen_q;
    wire record_taken;

    assign record_taken = rec_valid & rec_ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            best_q <= 16'd0;
            count_q <= 10'd0;
            up_low_q <= 10'd0;
            relative_q <= 32'd0;
            found_q <= 1'b0;
            missed_down <= 1'b0;
        end else begin
            missed_down <= 1'b0;
            if (!allowed) begin
                state_q <= IDLE;
            end else begin
                case (state_q)
                    IDLE: begin
                        state_q <= SEARCH;
                    end
                    SEARCH, UP_TRACK: begin
                        if (up_take) begin
                            best_q <= run_up_q;
                            up_low_q <= sample_count[9:0];
                            relative_q <= sample_count - ping_time;
                            count_q <= 10'd0;
                            state_q <= UP_TRACK;
                        end else if (frame_done && state_q == UP_TRACK) begin
                            count_q <= {1'b0, fall_next};
                            if (fall_next >= {1'b0, fall_count}) begin
                                best_q <= 16'd0;
                                found_q <= 1'b0;
                                state_q <= DOWN_WINDOW;
                            end
                        end
                    end
                    DOWN_WINDOW: begin
                        if (down_take) begin
                            best_q <= run_dn_q;
                            count_q <= offset;
                            found_q <= 1'b1;
                        end
                        if (frame_done && closing_q) begin
                            if (found_q || down_take) begin
                                state_q <= DECODE;
                            end else begin
                                missed_down <= 1'b1;
                                state_q <= SEARCH;
                            end
                        end
                    end
                    default: begin
                        if (record_taken) begin
                            state_q <= SEARCH;
                        end
                    end
                endcase
            end
        end
    end

    assign state = state_q;

    // steering: started by each new down maximum, stopped by the equalizer or by search off
    reg steering_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steering_q <= 1'b0;
            steer_stop <= 1'b0;
            bearing_start <= 1'b0;
            peak_addr <= 9'd0;
        end else begin
            bearing_start <= down_take;
            steer_stop <= 1'b0;
            if (down_take) begin
                steering_q <= 1'b1;
                peak_addr <= frame_addr;
            end else if (steering_q && (!allowed || eq_done)) begin
                steering_q <= 1'b0;
                steer_stop <= 1'b1;
            end
        end
    end

    // results record, offered in DECODE once the equalizer is done. The equalizer holds its
    // frame and CRC flag from done until the next in_first, which only a bearing start can cause.
    reg [7:0]  sequence_q;
    wire [31:0] arrival;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_seen_q <= 1'b0;
        end else if (down_take || !allowed) begin
            eq_seen_q <= 1'b0;
        end else if (steering_q && eq_done) begin
            eq_seen_q <= 1'b1;
        end else if (state_q == DECODE) begin
            eq_seen_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            sequence_q <= 8'd0;
        end else if (record_taken) begin
            rec_valid <= 1'b0;
            sequence_q <= sequence_q + 8'd1;
        end else if (allowed && state_q == DECODE && eq_seen_q) begin
            rec_valid <= 1'b1;
        end
    end

    // up time + down time - 2 up ping = 2 (up time - up ping) + (down time - up time)
    assign arrival = (relative_q << 1) + {22'd0, count_q};
    assign rec_data = {eq_frame, eq_crc_ok, 7'd0, sequence_q, best_q, azimuth, elevation, arrival};

    // steering latency from the last accumulate of the peak's frame
    // frame_done follows last_acc by a few cycles, so six bits span that gap
    reg [5:0]  since_acc_q;
    reg [15:0] steer_count_q;
    reg        measuring_q;
    wire [5:0] since_next;
    wire [15:0] steer_next;

    assign since_next = (since_acc_q == 6'd63) ? since_acc_q : since_acc_q + 6'd1;
    assign steer_next = (steer_count_q == 16'hFFFF) ? steer_count_q : steer_count_q + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_acc_q <= 6'd0;
        end else if (last_acc) begin
            since_acc_q <= 6'd1;
        end else begin
            since_acc_q <= since_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_count_q <= 16'd0;
            measuring_q <= 1'b0;
            steer_cycles_last <= 16'd0;
            steer_cycles_max <= 16'd0;
        end else if (down_take) begin
            steer_count_q <= {10'd0, since_next};
            measuring_q <= 1'b1;
        end else if (measuring_q) begin
            steer_count_q <= steer_next;
            if (bf_out_valid && bf_out_first) begin
                measuring_q <= 1'b0;
                steer_cycles_last <= steer_count_q;
                if (steer_count_q > steer_cycles_max) begin
                    steer_cycles_max <= steer_count_q;
                end
            end else if (steer_stop) begin
                measuring_q <= 1'b0;
            end
        end
    end

endmodule
