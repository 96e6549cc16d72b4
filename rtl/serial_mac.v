module serial_mac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cancel,
    input  wire        start,
    input  wire [1:0]  mode,
    input  wire [17:0] operand_a,
    input  wire [15:0] operand_b,
    input  wire [4:0]  shift,
    input  wire [3:0]  pre_cycles,
    input  wire        wide,
    input  wire        negate,
    output wire        finish,
    output wire [21:0] total
);

    localparam MODE_CLEAR = 2'd1;
    localparam MODE_PRELOAD = 2'd2;

    reg         busy;
    reg  [3:0]  pre_left;
    reg  [4:0]  iterations_left;
    reg  [4:0]  shift_left;
    reg  [38:0] multiplicand;
    reg  [15:0] multiplier;
    reg  [19:0] low;
    reg  [18:0] high;
    reg         carry;
    reg         negate_held;
    reg         wide_held;
    reg         subtract;
    reg         add;
    wire        pre_phase;
    wire [38:0] addend;
    wire [20:0] low_sum;
    wire [18:0] high_sum;
    wire [38:0] preload_value;

    assign pre_phase = (pre_left != 4'd0);
    assign finish = (start && (mode == MODE_PRELOAD)) || (busy && !pre_phase && (iterations_left == 5'd1));
    assign total = {high, low[19:17]};

    // the carry between the two halves is taken one cycle late, and the last
    // iteration of every term adds nothing so that the sum is whole at finish
    assign addend = add ? (multiplicand ^ {39{subtract}}) : 39'd0;
    assign low_sum = {1'b0, low} + {1'b0, addend[19:0]} + {20'd0, add && subtract};
    assign high_sum = high + addend[38:20] + {18'd0, carry};

    // operand b at 2^17 plus the rounding constant
    assign preload_value = {{6{operand_b[15]}}, operand_b, 1'b1, 16'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pre_left <= 4'd0;
            iterations_left <= 5'd0;
            shift_left <= 5'd0;
            multiplicand <= 39'd0;
            multiplier <= 16'd0;
            low <= 20'd0;
            high <= 19'd0;
            carry <= 1'b0;
            negate_held <= 1'b0;
            wide_held <= 1'b0;
            subtract <= 1'b0;
            add <= 1'b0;
        end else if (cancel) begin
            busy <= 1'b0;
            carry <= 1'b0;
            add <= 1'b0;
        end else if (start) begin
            busy <= (mode != MODE_PRELOAD);
            pre_left <= pre_cycles;
            iterations_left <= wide ? 5'd17 : 5'd2;
            shift_left <= shift;
            multiplicand <= {{21{operand_a[17]}}, operand_a};
            multiplier <= operand_b;
            negate_held <= negate;
            wide_held <= wide;
            subtract <= negate;

            // add holds, one cycle ahead, whether the next cycle adds
            add <= (mode != MODE_PRELOAD) && (pre_cycles == 4'd0) && operand_b[0];
            if (mode == MODE_CLEAR) begin
                high <= 19'd0;
                low <= 20'h10000;
            end else if (mode == MODE_PRELOAD) begin
                high <= preload_value[38:20];
                low <= preload_value[19:0];
            end
        end else if (busy) begin
            if (pre_phase) begin
                pre_left <= pre_left - 4'd1;
                add <= (pre_left == 4'd1) && multiplier[0];
                if (shift_left >= 5'd4) begin
                    multiplicand <= {multiplicand[34:0], 4'd0};
                    shift_left <= shift_left - 5'd4;
                end else if (shift_left != 5'd0) begin
                    multiplicand <= {multiplicand[37:0], 1'b0};
                    shift_left <= shift_left - 5'd1;
                end
            end else begin
                low <= low_sum[19:0];
                high <= high_sum;
                carry <= low_sum[20];
                multiplicand <= {multiplicand[37:0], 1'b0};
                multiplier <= {1'b0, multiplier[15:1]};
                iterations_left <= iterations_left - 5'd1;
                add <= multiplier[1];

                // the sign bit of a wide operand weighs -2^15
                if (wide_held && (iterations_left == 5'd3)) begin
                    subtract <= !negate_held;
                end
                if (iterations_left == 5'd1) begin
                    busy <= 1'b0;
                end
            end
        end
    end

endmodule
