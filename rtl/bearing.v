module bearing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire [15:0] scale,
    output wire [3:0]  dv_channel,
    input  wire [31:0] dv_value,
    output wire        weights_ready,
    input  wire [3:0]  weight_channel,
    output wire [23:0] weight_value,
    output wire [15:0] azimuth,
    output wire [15:0] elevation
);

    localparam IDLE      = 4'd0;
    localparam READ      = 4'd1;
    localparam PRODUCT   = 4'd2;
    localparam NORMALIZE = 4'd3;
    localparam VECTOR    = 4'd4;
    localparam ROTATE    = 4'd5;
    localparam AZIMUTH   = 4'd6;
    localparam SCALE     = 4'd7;
    localparam SQUARE    = 4'd8;
    localparam ROOT      = 4'd9;
    localparam ELEVATION = 4'd10;

    localparam SOURCE_SUM       = 2'd0;
    localparam SOURCE_WEIGHT    = 2'd1;
    localparam SOURCE_PHASE     = 2'd2;
    localparam SOURCE_DIRECTION = 2'd3;

    // rotation start value: its CORDIC gain brings it to 2047 * 1024
    localparam signed [23:0] WEIGHT_START = 24'sd1272879;

    reg  [3:0]  state_q;
    reg  [3:0]  count_q;
    reg  [2:0]  pass_q;
    reg         column_q;
    reg  [31:0] older_q;

    reg  signed [16:0] mul_a_q;
    reg  signed [8:0]  mul_b_q;
    reg                issue_valid_q;
    reg                issue_select_q;
    reg                issue_subtract_q;
    reg                issue_high_q;
    reg                issue_first_q;
    reg  [1:0]         issue_base_q;
    reg  signed [25:0] product_q;
    reg                product_valid_q;
    reg                product_select_q;
    reg                product_subtract_q;
    reg                product_high_q;
    reg                product_first_q;
    reg  [1:0]         product_base_q;
    reg  signed [35:0] acc_i_q;
    reg  signed [35:0] acc_q_q;

    reg  [15:0] phi_x_q;
    reg  [15:0] phi_y_q;
    reg  [15:0] theta_q;
    reg  [14:0] rho_q;
    reg  [15:0] rem_q;
    reg  [15:0] root_q;
    reg  [15:0] azimuth_q;
    reg  [15:0] elevation_q;
    reg         weights_ready_q;
    reg  [383:0] weights_q;

    // clocks: the unit runs only between start and its last result, the weight store only when it shifts
    wire unit_clk;
    wire weight_clk;
    wire weight_shift;
    wire cordic_ready;

    clock_gate u_unit_gate (
        .clk(clk),
        .enable(start | (state_q != IDLE)),
        .test_enable(test_mode),
        .gclk(unit_clk)
    );

    assign weight_shift = (state_q == ROTATE) & cordic_ready;

    clock_gate u_weight_gate (
        .clk(clk),
        .enable(weight_shift),
        .test_enable(test_mode),
        .gclk(weight_clk)
    );

    // neighbour reads: rows take channels in order, columns with row and column swapped
    assign dv_channel = column_q ? {count_q[1:0], count_q[3:2]} : count_q;

    wire        drained;
    wire        sum_fits;
    wire        last_product;
    wire        first_product;

    assign drained = ~issue_valid_q & ~product_valid_q;
    assign sum_fits = (acc_i_q[35:21] == {15{acc_i_q[35]}}) & (acc_q_q[35:21] == {15{acc_q_q[35]}});
    assign last_product = (pass_q == 3'd7) & (count_q == 4'd15);
    assign first_product = (count_q == 4'd1);

    // multiplier operands
    reg         issue;
    reg  signed [16:0] next_a;
    reg  signed [8:0]  next_b;
    reg         next_select;
    reg         next_subtract;
    reg         next_high;
    reg         next_first;
    reg  [1:0]  next_base;
    wire [15:0] older_part;
    wire [15:0] newer_part;
    wire [15:0] magnitude;

    assign older_part = pass_q[1] ? older_q[15:0] : older_q[31:16];
    assign newer_part = (pass_q[2] ^ pass_q[1]) ? dv_value[15:0] : dv_value[31:16];

    // passes of z(a) conj z(b): aI bI, aQ bQ into I, aQ bI, -aI bQ into Q, low byte of b then high byte
    always @(*) begin
        issue = 1'b0;
        next_a = {newer_part[15], newer_part};
        next_b = pass_q[0] ? {older_part[15], older_part[15:8]} : {1'b0, older_part[7:0]};
        next_select = pass_q[2];
        next_subtract = pass_q[2] & pass_q[1];
        next_high = pass_q[0];
        next_first = first_product & (pass_q[1:0] == 2'd0);
        next_base = 2'd0;
        case (state_q)
            PRODUCT: begin
                issue = 1'b1;
            end
            SCALE: begin
                issue = ~pass_q[1];
                next_a = {1'b0, magnitude};
                next_b = pass_q[0] ? {1'b0, scale[15:8]} : {1'b0, scale[7:0]};
                next_select = 1'b0;
                next_subtract = 1'b0;
                next_first = ~pass_q[0];
                next_base = 2'd1;
            end
            SQUARE: begin
                issue = ~pass_q[1];
                next_a = {2'b00, rho_q};
                next_b = pass_q[0] ? {2'b00, rho_q[14:8]} : {1'b0, rho_q[7:0]};
                next_select = 1'b0;
                next_subtract = 1'b1;
                next_first = ~pass_q[0];
                next_base = 2'd2;
            end
            default: begin
                issue = 1'b0;
            end
        endcase
    end

    // multiply and accumulate
    wire signed [35:0] addend;
    wire signed [35:0] acc_start;
    wire signed [35:0] acc_base;
    wire signed [35:0] acc_sum;

    assign addend = product_high_q ? {{2{product_q[25]}}, product_q, 8'd0} : {{10{product_q[25]}}, product_q};
    assign acc_base = {5'd0, product_base_q[1], 15'd0, product_base_q[0], 14'd0};
    assign acc_start = product_first_q ? acc_base : (product_select_q ? acc_q_q : acc_i_q);
    assign acc_sum = product_subtract_q ? acc_start - addend : acc_start + addend;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_a_q <= 17'sd0;
            mul_b_q <= 9'sd0;
            issue_valid_q <= 1'b0;
            issue_select_q <= 1'b0;
            issue_subtract_q <= 1'b0;
            issue_high_q <= 1'b0;
            issue_first_q <= 1'b0;
            issue_base_q <= 2'd0;
            product_q <= 26'sd0;
            product_valid_q <= 1'b0;
            product_select_q <= 1'b0;
            product_subtract_q <= 1'b0;
            product_high_q <= 1'b0;
            product_first_q <= 1'b0;
            product_base_q <= 2'd0;
        end else begin
            mul_a_q <= next_a;
            mul_b_q <= next_b;
            issue_valid_q <= issue;
            issue_select_q <= next_select;
            issue_subtract_q <= next_subtract;
            issue_high_q <= next_high;
            issue_first_q <= next_first;
            issue_base_q <= next_base;
            product_q <= mul_a_q * mul_b_q;
            product_valid_q <= issue_valid_q;
            product_select_q <= issue_select_q;
            product_subtract_q <= issue_subtract_q;
            product_high_q <= issue_high_q;
            product_first_q <= issue_first_q;
            product_base_q <= issue_base_q;
        end
    end

    // square root, one result bit a step, radicand pairs from the top of acc_i
    wire [3:0]  pair_index;
    wire [1:0]  radicand_pair;
    wire [17:0] rem_shifted;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] rem_trial;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pair_index = ~count_q;
    assign radicand_pair = acc_i_q[2 * pair_index +: 2];
    assign rem_shifted = {rem_q, radicand_pair};
    assign rem_trial = {1'b0, rem_shifted} - {1'b0, root_q, 2'b01};

    // CORDIC
    reg                cordic_load;
    reg                cordic_rotate;
    reg  [1:0]         cordic_source;
    reg  signed [23:0] cordic_x;
    reg  signed [23:0] cordic_y;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [23:0] cordic_x_out;
    wire signed [23:0] cordic_y_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]        cordic_angle;

    always @(*) begin
        cordic_load = 1'b0;
        cordic_rotate = 1'b0;
        cordic_source = SOURCE_SUM;
        case (state_q)
            NORMALIZE: begin
                cordic_load = drained & sum_fits;
            end
            VECTOR: begin
                cordic_load = cordic_ready;
                cordic_rotate = 1'b1;
                cordic_source = SOURCE_WEIGHT;
            end
            ROTATE: begin
                cordic_load = cordic_ready;
                cordic_rotate = (count_q != 4'd0);
                cordic_source = (count_q != 4'd0) ? SOURCE_WEIGHT : SOURCE_PHASE;
            end
            ELEVATION: begin
                cordic_load = (pass_q == 3'd0);
                cordic_source = SOURCE_DIRECTION;
            end
            default: begin
                cordic_load = 1'b0;
            end
        endcase
    end

    always @(*) begin
        case (cordic_source)
            SOURCE_SUM: begin
                cordic_x = acc_i_q[23:0];
                cordic_y = acc_q_q[23:0];
            end
            SOURCE_WEIGHT: begin
                cordic_x = WEIGHT_START;
                cordic_y = 24'sd0;
            end
            SOURCE_PHASE: begin
                cordic_x = {{2{phi_x_q[15]}}, phi_x_q, 6'd0};
                cordic_y = {{2{phi_y_q[15]}}, phi_y_q, 6'd0};
            end
            default: begin
                cordic_x = {3'd0, rho_q, 6'd0};
                cordic_y = {2'd0, root_q, 6'd0};
            end
        endcase
    end

    cordic #(
        .WIDTH(24)
    ) u_cordic (
        .clk(unit_clk),
        .rst_n(rst_n),
        .load(cordic_load),
        .rotate(cordic_rotate),
        .x_in(cordic_x),
        .y_in(cordic_y),
        .angle_in(cordic_rotate ? theta_q : 16'd0),
        .x_out(cordic_x_out),
        .y_out(cordic_y_out),
        .angle_out(cordic_angle),
        .ready(cordic_ready)
    );

    assign magnitude = cordic_x_out[22:7];

    // steering angle walk, rows in snake order: -phi_x along even rows, +phi_x along odd rows, -phi_y between rows
    wire        row_change;
    wire [15:0] theta_step;
    wire [15:0] theta_next;

    assign row_change = (count_q[1:0] == 2'd3);
    assign theta_step = row_change ? phi_y_q : phi_x_q;
    assign theta_next = (row_change | ~count_q[2]) ? theta_q - theta_step : theta_q + theta_step;

    // sequence
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            count_q <= 4'd0;
            pass_q <= 3'd0;
            column_q <= 1'b0;
            older_q <= 32'd0;
            phi_x_q <= 16'd0;
            phi_y_q <= 16'd0;
            theta_q <= 16'd0;
            rho_q <= 15'd0;
            rem_q <= 16'd0;
            root_q <= 16'd0;
            azimuth_q <= 16'd0;
            elevation_q <= 16'd0;
            weights_ready_q <= 1'b0;
        end else if (start) begin
            state_q <= READ;
            count_q <= 4'd0;
            pass_q <= 3'd0;
            column_q <= 1'b0;
            theta_q <= 16'd0;
            weights_ready_q <= 1'b0;
        end else begin
            weights_ready_q <= 1'b0;
            case (state_q)
                READ: begin
                    older_q <= dv_value;
                    count_q <= count_q + 4'd1;
                    state_q <= PRODUCT;
                end
                PRODUCT: begin
                    pass_q <= pass_q + 3'd1;
                    if (pass_q == 3'd7) begin
                        older_q <= dv_value;
                        count_q <= count_q + 4'd1;
                        if (last_product) begin
                            state_q <= NORMALIZE;
                        end else if (count_q[1:0] == 2'd3) begin
                            state_q <= READ;
                        end
                    end
                end
                NORMALIZE: begin
                    if (drained & sum_fits) begin
                        if (column_q) begin
                            phi_x_q <= cordic_angle;
                            state_q <= VECTOR;
                        end else begin
                            column_q <= 1'b1;
                            state_q <= READ;
                        end
                    end
                end
                VECTOR: begin
                    if (cordic_ready) begin
                        phi_y_q <= cordic_angle;
                        theta_q <= theta_next;
                        count_q <= 4'd1;
                        state_q <= ROTATE;
                    end
                end
                ROTATE: begin
                    if (cordic_ready) begin
                        count_q <= count_q + 4'd1;
                        theta_q <= theta_next;
                        if (count_q == 4'd0) begin
                            weights_ready_q <= 1'b1;
                            state_q <= AZIMUTH;
                        end
                    end
                end
                AZIMUTH: begin
                    if (cordic_ready) begin
                        azimuth_q <= cordic_angle;
                        state_q <= SCALE;
                    end
                end
                SCALE: begin
                    if (pass_q[1]) begin
                        if (drained) begin
                            rho_q <= (acc_i_q[35:30] != 6'd0) ? 15'h7FFF : acc_i_q[29:15];
                            pass_q <= 3'd0;
                            state_q <= SQUARE;
                        end
                    end else begin
                        pass_q <= pass_q + 3'd1;
                    end
                end
                SQUARE: begin
                    if (pass_q[1]) begin
                        if (drained) begin
                            rem_q <= 16'd0;
                            root_q <= 16'd0;
                            count_q <= 4'd0;
                            state_q <= ROOT;
                        end
                    end else begin
                        pass_q <= pass_q + 3'd1;
                    end
                end
                ROOT: begin
                    count_q <= count_q + 4'd1;
                    if (rem_trial[18]) begin
                        rem_q <= rem_shifted[15:0];
                        root_q <= {root_q[14:0], 1'b0};
                    end else begin
                        rem_q <= rem_trial[15:0];
                        root_q <= {root_q[14:0], 1'b1};
                    end
                    if (count_q == 4'd15) begin
                        pass_q <= 3'd0;
                        state_q <= ELEVATION;
                    end
                end
                ELEVATION: begin
                    if (pass_q == 3'd0) begin
                        pass_q <= 3'd1;
                    end else if (cordic_ready) begin
                        elevation_q <= cordic_angle;
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // accumulators
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i_q <= 36'sd0;
            acc_q_q <= 36'sd0;
        end else if ((state_q == NORMALIZE) & drained & ~sum_fits) begin
            acc_i_q <= acc_i_q >>> 1;
            acc_q_q <= acc_q_q >>> 1;
        end else if (product_valid_q) begin
            if (product_select_q) begin
                acc_q_q <= acc_sum;
            end else begin
                acc_i_q <= acc_sum;
            end
        end
    end

    // weight store, entry n holds snake position n; new weights enter at the top
    wire [11:0] weight_i;
    wire [11:0] weight_q;

    assign weight_i = cordic_x_out[21:10] + {11'd0, cordic_x_out[9]};
    assign weight_q = cordic_y_out[21:10] + {11'd0, cordic_y_out[9]};

    always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weights_q <= 384'd0;
        end else begin
            weights_q <= {weight_i, weight_q, weights_q[383:24]};
        end
    end

    wire [3:0] weight_position;

    assign weight_position = {weight_channel[3:2], weight_channel[1:0] ^ {2{weight_channel[2]}}};
    wire [23:0] weight_entry [0:15];

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            assign weight_entry[entry] = weights_q[24 * entry +: 24];
        end
    endgenerate

    assign weight_value = weight_entry[weight_position];

    assign weights_ready = weights_ready_q;
    assign azimuth = azimuth_q;
    assign elevation = elevation_q;

endmodule
