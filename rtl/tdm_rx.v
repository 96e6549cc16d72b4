module tdm_rx (
    input  wire        tdm_bclk,
    input  wire        rst_n,
    input  wire        tdm_fsync,
    input  wire        tdm_data,
    output reg  [15:0] sample,
    output reg  [1:0]  slot,
    output reg         toggle
);

    // pad registers with nothing in front, because the input budget leaves 4.7 ns
    reg data_q;
    reg fsync_q;

    always @(posedge tdm_bclk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= 1'b0;
            fsync_q <= 1'b0;
        end else begin
            data_q <= tdm_data;
            fsync_q <= tdm_fsync;
        end
    end

    // frame start on fsync high after a low seen since reset
    reg sampled_q;
    reg fsync_low_q;
    wire frame_start;

    assign frame_start = fsync_q & fsync_low_q;

    always @(posedge tdm_bclk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_q <= 1'b0;
            fsync_low_q <= 1'b0;
        end else begin
            sampled_q <= 1'b1;
            fsync_low_q <= sampled_q & ~fsync_q;
        end
    end

    // bit index of data_q within the frame
    reg [6:0] count_q;
    reg       locked_q;
    wire [6:0] bit_index;
    wire       locked;

    assign bit_index = frame_start ? 7'd0 : count_q;
    assign locked = locked_q | frame_start;

    always @(posedge tdm_bclk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 7'd0;
            locked_q <= 1'b0;
        end else begin
            count_q <= bit_index + 7'd1;
            locked_q <= locked;
        end
    end

    // sample bits, MSB first
    reg [14:0] shift_q;

    always @(posedge tdm_bclk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q <= 15'd0;
        end else begin
            shift_q <= {shift_q[13:0], data_q};
        end
    end

    // held sample after the 16th bit of each slot
    wire load;

    assign load = locked & (bit_index[4:0] == 5'd15);

    always @(posedge tdm_bclk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 16'd0;
            slot <= 2'd0;
            toggle <= 1'b0;
        end else if (load) begin
            sample <= {shift_q, data_q};
            slot <= bit_index[6:5];
            toggle <= ~toggle;
        end
    end

endmodule
