module sine_table (
    input  wire [7:0]  phase,
    output reg  [12:0] magnitude,
    output wire        negative
);

    // quarter wave, the second and fourth quadrants read it backwards
    wire [6:0] index;

    assign index = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};
    assign negative = phase[7];

    always @(*) begin
        case (index)
            7'd0: magnitude = 13'd0;
            7'd1: magnitude = 13'd101;
            7'd2: magnitude = 13'd201;
            7'd3: magnitude = 13'd301;
            7'd4: magnitude = 13'd401;
            7'd5: magnitude = 13'd501;
            7'd6: magnitude = 13'd601;
            7'd7: magnitude = 13'd700;
            7'd8: magnitude = 13'd799;
            7'd9: magnitude = 13'd897;
            7'd10: magnitude = 13'd995;
            7'd11: magnitude = 13'd1092;
            7'd12: magnitude = 13'd1189;
            7'd13: magnitude = 13'd1285;
            7'd14: magnitude = 13'd1380;
            7'd15: magnitude = 13'd1474;
            7'd16: magnitude = 13'd1567;
            7'd17: magnitude = 13'd1660;
            7'd18: magnitude = 13'd1751;
            7'd19: magnitude = 13'd1842;
            7'd20: magnitude = 13'd1931;
            7'd21: magnitude = 13'd2019;
            7'd22: magnitude = 13'd2106;
            7'd23: magnitude = 13'd2191;
            7'd24: magnitude = 13'd2276;
            7'd25: magnitude = 13'd2359;
            7'd26: magnitude = 13'd2440;
            7'd27: magnitude = 13'd2520;
            7'd28: magnitude = 13'd2598;
            7'd29: magnitude = 13'd2675;
            7'd30: magnitude = 13'd2751;
            7'd31: magnitude = 13'd2824;
            7'd32: magnitude = 13'd2896;
            7'd33: magnitude = 13'd2967;
            7'd34: magnitude = 13'd3035;
            7'd35: magnitude = 13'd3102;
            7'd36: magnitude = 13'd3166;
            7'd37: magnitude = 13'd3229;
            7'd38: magnitude = 13'd3290;
            7'd39: magnitude = 13'd3349;
            7'd40: magnitude = 13'd3406;
            7'd41: magnitude = 13'd3461;
            7'd42: magnitude = 13'd3513;
            7'd43: magnitude = 13'd3564;
            7'd44: magnitude = 13'd3612;
            7'd45: magnitude = 13'd3659;
            7'd46: magnitude = 13'd3703;
            7'd47: magnitude = 13'd3745;
            7'd48: magnitude = 13'd3784;
            7'd49: magnitude = 13'd3822;
            7'd50: magnitude = 13'd3857;
            7'd51: magnitude = 13'd3889;
            7'd52: magnitude = 13'd3920;
            7'd53: magnitude = 13'd3948;
            7'd54: magnitude = 13'd3973;
            7'd55: magnitude = 13'd3996;
            7'd56: magnitude = 13'd4017;
            7'd57: magnitude = 13'd4036;
            7'd58: magnitude = 13'd4052;
            7'd59: magnitude = 13'd4065;
            7'd60: magnitude = 13'd4076;
            7'd61: magnitude = 13'd4085;
            7'd62: magnitude = 13'd4091;
            7'd63: magnitude = 13'd4095;
            7'd64: magnitude = 13'd4096;
            default: magnitude = 13'd0;
        endcase
    end

endmodule
