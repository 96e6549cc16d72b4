module cordic #(
    parameter WIDTH = 24
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    load,
    input  wire                    rotate,
    input  wire signed [WIDTH-1:0] x_in,
    input  wire signed [WIDTH-1:0] y_in,
    input  wire [15:0]             angle_in,
    output wire signed [WIDTH-1:0] x_out,
    output wire signed [WIDTH-1:0] y_out,
    output wire [15:0]             angle_out,
    output wire                    ready
);

    reg signed [WIDTH-1:0] x_q;
    reg signed [WIDTH-1:0] y_q;
    reg [18:0]             angle_q;
    reg [3:0]              step_q;
    reg                    quarter_q;
    reg                    busy_q;
    reg                    rotate_q;

    // arctangent of 2^-step, 2^19 to the turn
    reg [18:0] atan;

    always @(*) begin
        case (step_q)
            4'd0:    atan = 19'd65536;
            4'd1:    atan = 19'd38688;
            4'd2:    atan = 19'd20442;
            4'd3:    atan = 19'd10377;
            4'd4:    atan = 19'd5208;
            4'd5:    atan = 19'd2607;
            4'd6:    atan = 19'd1304;
            4'd7:    atan = 19'd652;
            4'd8:    atan = 19'd326;
            4'd9:    atan = 19'd163;
            4'd10:   atan = 19'd81;
            4'd11:   atan = 19'd41;
            4'd12:   atan = 19'd20;
            4'd13:   atan = 19'd10;
            4'd14:   atan = 19'd5;
            default: atan = 19'd3;
        endcase
    end

    // the first step turns by a quarter with the old coordinates cleared, so no negation is needed on load
    wire signed [WIDTH-1:0] x_base;
    wire signed [WIDTH-1:0] y_base;
    wire signed [WIDTH-1:0] x_shifted;
    wire signed [WIDTH-1:0] y_shifted;
    wire [18:0]             angle_step;
    wire                    ccw;

    assign x_base = quarter_q ? {WIDTH{1'b0}} : x_q;
    assign y_base = quarter_q ? {WIDTH{1'b0}} : y_q;
    assign x_shifted = x_q >>> step_q;
    assign y_shifted = y_q >>> step_q;
    assign angle_step = quarter_q ? 19'h20000 : atan;
    assign ccw = rotate_q ? ~angle_q[18] : y_q[WIDTH-1];

    // vectoring starts half an output step up, so the truncated angle is rounded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_q <= {WIDTH{1'b0}};
            y_q <= {WIDTH{1'b0}};
            angle_q <= 19'd0;
            step_q <= 4'd0;
            quarter_q <= 1'b0;
            busy_q <= 1'b0;
            rotate_q <= 1'b0;
        end else if (load) begin
            x_q <= x_in;
            y_q <= y_in;
            angle_q <= {angle_in, ~rotate, 2'b00};
            step_q <= 4'd0;
            quarter_q <= 1'b1;
            busy_q <= 1'b1;
            rotate_q <= rotate;
        end else if (busy_q) begin
            if (ccw) begin
                x_q <= x_base - y_shifted;
                y_q <= y_base + x_shifted;
                angle_q <= angle_q - angle_step;
            end else begin
                x_q <= x_base + y_shifted;
                y_q <= y_base - x_shifted;
                angle_q <= angle_q + angle_step;
            end
            quarter_q <= 1'b0;
            if (!quarter_q) begin
                step_q <= step_q + 4'd1;
            end
            if (step_q == 4'd15) begin
                busy_q <= 1'b0;
            end
        end
    end

    assign x_out = x_q;
    assign y_out = y_q;
    assign angle_out = angle_q[18:3];
    assign ready = ~busy_q;

endmodule
