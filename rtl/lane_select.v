module lane_select #(
    parameter LANES = 3
) (
    input  wire [3:0]          dv_channel,
    output wire [2:0]          dv_local,
    input  wire [32*LANES-1:0] dv_data,
    output wire [31:0]         dv_value,
    input  wire [3:0]          pk_channel,
    output wire [2:0]          pk_local,
    input  wire [25*LANES-1:0] pk_data,
    output wire [24:0]         pk_value
);

    // three lanes take channels 0-5, 6-11 and 12-15; four lanes take four each
    function [4:0] lane_and_local(input [3:0] channel);
        begin
            if (LANES == 3) begin
                if (channel < 4'd6) begin
                    lane_and_local = {2'd0, channel[2:0]};
                end else if (channel < 4'd12) begin
                    lane_and_local = {2'd1, channel[2:0] - 3'd6};
                end else begin
                    lane_and_local = {2'd2, channel[2:0] - 3'd4};
                end
            end else begin
                lane_and_local = {channel[3:2], 1'b0, channel[1:0]};
            end
        end
    endfunction

    wire [4:0] dv_map;
    wire [4:0] pk_map;
    wire [1:0] dv_lane;
    wire [1:0] pk_lane;

    assign dv_map = lane_and_local(dv_channel);
    assign pk_map = lane_and_local(pk_channel);
    assign dv_lane = dv_map[4:3];
    assign pk_lane = pk_map[4:3];
    assign dv_local = dv_map[2:0];
    assign pk_local = pk_map[2:0];
    assign dv_value = dv_data[32*dv_lane +: 32];
    assign pk_value = pk_data[25*pk_lane +: 25];

endmodule
