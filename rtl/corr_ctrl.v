module corr_ctrl #(
    parameter SLOTS = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_done,
    input  wire [8:0]  sample_addr,
    input  wire        cap_wr_req,
    input  wire [2:0]  cap_wr_bank,
    input  wire [8:0]  cap_wr_addr,
    input  wire [63:0] cap_wr_data,
    output wire        cap_wr_ack,
    input  wire        bf_req,
    input  wire [2:0]  bf_bank,
    input  wire [8:0]  bf_addr,
    output wire        bf_ack,
    output wire        bf_rvalid,
    input  wire        rep_wr_req,
    output reg         rep_wr_slot,
    output reg  [8:0]  port_addr,
    output reg  [7:0]  port_rd_en,
    output reg  [7:0]  port_wr_en,
    output reg  [7:0]  port_bf_en,
    output reg  [63:0] port_wr_data,
    output reg         rep_rd_en,
    output reg  [8:0]  rep_rd_addr,
    output wire        lane_valid,
    output wire        lane_first,
    output wire        lane_last,
    output wire [2:0]  lane_slot,
    output reg         last_acc,
    output wire        frame_done,
    output reg  [8:0]  frame_addr,
    output wire        fill_ok,
    output reg  [15:0] frame_cycles_max,
    output reg  [15:0] frame_cycles_last,
    output reg         frame_overrun
);

    localparam [8:0] LAST_TAP = 9'd383;
    localparam integer FINAL_INDEX = SLOTS - 1;
    localparam [2:0] FINAL_SLOT = FINAL_INDEX[2:0];

    // the lanes' peak units deliver res_valid four cycles after last_acc;
    // frame_done follows two cycles later, so the detector has taken every result
    localparam DONE_DELAY = 6;

    // banks read in each slot: lane l reads bank FIRST_BANK(l) + slot / 2
    function [7:0] slot_banks(input [2:0] slot);
        begin
            if (SLOTS == 6) begin
                case (slot)
                    3'd0, 3'd1: slot_banks = 8'b0100_1001;
                    3'd2, 3'd3: slot_banks = 8'b1001_0010;
                    default: slot_banks = 8'b0010_0100;
                endcase
            end else begin
                case (slot)
                    3'd0, 3'd1: slot_banks = 8'b0101_0101;
                    default: slot_banks = 8'b1010_1010;
                endcase
            end
        end
    endfunction

    // frame state
    reg       busy;
    reg       issuing;
    reg [2:0] slot;
    reg [8:0] tap;
    reg [8:0] ring;

    wire frame_start;
    wire last_tap;
    wire last_slot;

    assign frame_start = sample_done & ~busy;
    assign last_tap = (tap == 9'd0);
    assign last_slot = (slot == FINAL_SLOT);

    // arbitration: capture write, replica write, beamformer read, lane read
    wire grant_write;
    wire grant_replica;
    wire grant_bf;
    wire grant_lane;

    // a write stays two cycles behind the previous one, because port_wr_data is held for two
    assign grant_write = cap_wr_req & ~(|port_wr_en);
    assign grant_replica = rep_wr_req & ~rep_wr_slot & ~grant_write;
    assign grant_bf = bf_req & ~grant_write & ~grant_replica;
    assign grant_lane = issuing & ~grant_write & ~grant_replica & ~grant_bf;

    assign cap_wr_ack = grant_write;
    assign bf_ack = grant_bf;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            issuing <= 1'b0;
            slot <= 3'd0;
            tap <= LAST_TAP;
            ring <= 9'd0;
            frame_addr <= 9'd0;
        end else begin
            if (frame_start) begin
                busy <= 1'b1;
                issuing <= 1'b1;
                slot <= 3'd0;
                tap <= LAST_TAP;
                ring <= sample_addr;
                frame_addr <= sample_addr;
            end else if (grant_lane) begin
                if (last_tap) begin
                    tap <= LAST_TAP;
                    ring <= frame_addr;
                    slot <= slot + 3'd1;
                    if (last_slot) begin
                        issuing <= 1'b0;
                    end
                end else begin
                    tap <= tap - 9'd1;
                    ring <= ring - 9'd1;
                end
            end
            if (frame_done) begin
                busy <= 1'b0;
            end
        end
    end

    // port requests
    reg       issue_valid;
    reg       issue_first;
    reg       issue_last;
    reg [2:0] issue_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_addr <= 9'd0;
            port_rd_en <= 8'd0;
            port_wr_en <= 8'd0;
            port_bf_en <= 8'd0;
            port_wr_data <= 64'd0;
            rep_rd_en <= 1'b0;
            rep_rd_addr <= 9'd0;
            rep_wr_slot <= 1'b0;
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_slot <= 3'd0;
        end else begin
            if (grant_write) begin
                port_addr <= cap_wr_addr;
                port_wr_data <= cap_wr_data;
            end else if (grant_bf) begin
                port_addr <= bf_addr;
            end else begin
                port_addr <= ring;
            end
            port_rd_en <= grant_lane ? slot_banks(slot) : 8'd0;
            port_wr_en <= grant_write ? (8'd1 << cap_wr_bank) : 8'd0;
            port_bf_en <= grant_bf ? (8'd1 << bf_bank) : 8'd0;
            rep_rd_en <= grant_lane;
            rep_rd_addr <= tap;
            rep_wr_slot <= grant_replica;
            issue_valid <= grant_lane;
            issue_first <= (tap == LAST_TAP);
            issue_last <= last_tap;
            issue_slot <= slot;
        end
    end

    // lane controls, delayed to the cycle in which the read data registers hold the tap
    reg [5:0] lane_delay1;
    reg [5:0] lane_delay2;
    reg [5:0] lane_delay3;
    reg       final_read;
    reg [2:0] bf_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_delay1 <= 6'd0;
            lane_delay2 <= 6'd0;
            lane_delay3 <= 6'd0;
            final_read <= 1'b0;
            last_acc <= 1'b0;
            bf_delay <= 3'd0;
        end else begin
            lane_delay1 <= {issue_valid, issue_first, issue_last, issue_slot};
            lane_delay2 <= lane_delay1;
            lane_delay3 <= lane_delay2;
            final_read <= lane_valid & lane_last & (lane_slot == FINAL_SLOT);
            last_acc <= final_read;
            bf_delay <= {bf_delay[1:0], |port_bf_en};
        end
    end

    assign lane_valid = lane_delay3[5];
    assign lane_first = lane_delay3[4];
    assign lane_last = lane_delay3[3];
    assign lane_slot = lane_delay3[2:0];
    assign bf_rvalid = bf_delay[2];

    // frame end
    reg [DONE_DELAY-1:0] done_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_delay <= {DONE_DELAY{1'b0}};
        end else begin
            done_delay <= {done_delay[DONE_DELAY-2:0], last_acc};
        end
    end

    assign frame_done = done_delay[DONE_DELAY-1];

    // frame time and overruns
    reg [15:0] frame_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_time <= 16'd0;
            frame_cycles_last <= 16'd0;
            frame_cycles_max <= 16'd0;
            frame_overrun <= 1'b0;
        end else begin
            if (frame_start) begin
                frame_time <= 16'd1;
            end else begin
                frame_time <= frame_time + 16'd1;
            end
            if (last_acc) begin
                frame_cycles_last <= frame_time;
                if (frame_time > frame_cycles_max) begin
                    frame_cycles_max <= frame_time;
                end
            end
            frame_overrun <= sample_done & busy;
        end
    end

    // ring fill count
    reg [8:0] fill_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 9'd0;
        end else if (sample_done && !fill_ok) begin
            fill_count <= fill_count + 9'd1;
        end
    end

    assign fill_ok = (fill_count == 9'd384);

endmodule
