module qpsk_eq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [15:0] config_word,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    input  wire        stop,
    output reg         done,
    output reg         crc_ok,
    output reg  [31:0] frame
);

    localparam IDLE = 4'd0;
    localparam GAIN = 4'd1;
    localparam NORM = 4'd2;
    localparam ROTATE = 4'd3;
    localparam INSERT = 4'd4;
    localparam SEED_I = 4'd5;
    localparam SEED_Q = 4'd6;
    localparam SEED = 4'd7;
    localparam FILTER_I = 4'd8;
    localparam FILTER_Q = 4'd9;
    localparam DECIDE = 4'd10;
    localparam ERROR = 4'd11;
    localparam LOOP = 4'd12;
    localparam UPDATE = 4'd13;
    localparam PUSH = 4'd14;
    localparam FINISH = 4'd15;

    localparam KIND_SKIP = 3'd0;
    localparam KIND_TERM = 3'd1;
    localparam KIND_WRITE = 3'd2;
    localparam KIND_ROTATE = 3'd3;
    localparam KIND_ACTION = 3'd4;

    localparam MODE_ADD = 2'd0;
    localparam MODE_CLEAR = 2'd1;
    localparam MODE_PRELOAD = 2'd2;

    localparam A_U_I = 3'd0;
    localparam A_U_Q = 3'd1;
    localparam A_VALUE_I = 3'd2;
    localparam A_VALUE_Q = 3'd3;
    localparam A_REG_I = 3'd4;
    localparam A_REG_Q = 3'd5;
    localparam A_ONE = 3'd6;

    localparam B_TAP_I = 4'd0;
    localparam B_TAP_Q = 4'd1;
    localparam B_ERR_I = 4'd2;
    localparam B_ERR_Q = 4'd3;
    localparam B_COS = 4'd4;
    localparam B_SIN = 4'd5;
    localparam B_NU = 4'd6;
    localparam B_THETA = 4'd7;
    localparam B_ONE = 4'd8;

    localparam D_PAIR_I = 3'd0;
    localparam D_PAIR_Q = 3'd1;
    localparam D_VALUE_I = 3'd2;
    localparam D_VALUE_Q = 3'd3;
    localparam D_ERR_I = 3'd4;
    localparam D_ERR_Q = 3'd5;
    localparam D_NU = 3'd6;
    localparam D_THETA = 3'd7;

    localparam W16 = 2'd0;
    localparam W14 = 2'd1;
    localparam W13 = 2'd2;
    localparam WRAP = 2'd3;

    // unit clock
    wire unit_clk;
    reg  [3:0] phase;

    clock_gate u_gate (
        .clk(clk),
        .enable(in_valid | stop | done | (phase != IDLE)),
        .test_enable(test_mode),
        .gclk(unit_clk)
    );

    // input
    reg         running;
    reg  [1:0]  triple;
    reg  [17:0] u_i;
    reg  [17:0] u_q;
    wire        restart;
    wire        accept;
    wire        arrival;
    wire [17:0] sample_i;
    wire [17:0] sample_q;

    assign restart = in_valid && in_first && !stop;
    assign accept = in_valid && (in_first || running) && !stop;
    assign arrival = accept && !in_first && (triple == 2'd2);
    assign sample_i = {{2{in_i[15]}}, in_i};
    assign sample_q = {{2{in_q[15]}}, in_q};

    // sequencer state
    reg  [3:0]  position;
    reg  [3:0]  slot;
    reg         issued;
    reg  [6:0]  half_count;
    reg  [5:0]  symbol;
    reg  [3:0]  gain;

    // working registers
    reg  [15:0] pair_i;
    reg  [15:0] pair_q;
    reg  [13:0] value_i;
    reg  [13:0] value_q;
    reg  [12:0] error_i;
    reg  [12:0] error_q;
    reg  [15:0] nu;
    reg  [15:0] theta;
    reg         decision_i;
    reg         decision_q;
    reg  [11:0] history;
    reg  [6:0]  prbs;

    // slot decode
    reg  [2:0]  kind;
    reg         last;
    reg  [1:0]  mac_mode;
    reg  [2:0]  a_select;
    reg  [3:0]  b_select;
    reg  [4:0]  term_shift;
    reg  [3:0]  term_pre;
    reg         term_wide;
    reg         term_negate;
    reg  [2:0]  write_dest;
    reg  [1:0]  write_width;
    reg  [3:0]  position_last;
    reg  [3:0]  phase_next;

    wire        training;
    wire        feedback;
    wire [1:0]  train_step;
    wire [1:0]  track_step;
    wire [1:0]  feedback_step;
    wire [1:0]  phase_gain;
    wire [1:0]  frequency_gain;
    wire [4:0]  update_shift;
    wire        lut_negative;

    assign training = !symbol[5];
    assign feedback = position[3];
    // bits 15:10 of EQ_CONFIG are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] reserved_config;
    /* verilator lint_on UNUSEDSIGNAL */

    assign reserved_config = config_word[15:10];
    assign train_step = config_word[1:0];
    assign track_step = config_word[3:2];
    assign feedback_step = config_word[5:4];
    assign phase_gain = config_word[7:6];
    assign frequency_gain = config_word[9:8];
    assign update_shift = feedback ? (5'd6 - {3'd0, feedback_step}) : training ? (5'd4 - {3'd0, train_step}) : (5'd3 - {3'd0, track_step});

    always @(*) begin
        kind = KIND_SKIP;
        last = 1'b0;
        mac_mode = MODE_ADD;
        a_select = A_ONE;
        b_select = B_ONE;
        term_shift = 5'd0;
        term_pre = 4'd0;
        term_wide = 1'b0;
        term_negate = 1'b0;
        write_dest = D_PAIR_I;
        write_width = W16;
        case (phase)
            NORM: begin
                term_shift = {1'b0, gain} + 5'd7;
                term_pre = 4'd7;
                write_width = W14;
                case (slot)
                    4'd0: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_CLEAR;
                        a_select = A_U_I;
                    end
                    4'd1: begin
                        kind = KIND_WRITE;
                        write_dest = D_VALUE_I;
                    end
                    4'd2: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_CLEAR;
                        a_select = A_U_Q;
                    end
                    default: begin
                        kind = KIND_WRITE;
                        write_dest = D_VALUE_Q;
                        last = 1'b1;
                    end
                endcase
            end
            ROTATE: begin
                term_shift = 5'd5;
                term_pre = 4'd2;
                term_wide = 1'b1;
                term_negate = lut_negative;
                write_width = W14;
                case (slot)
                    4'd0: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_CLEAR;
                        a_select = A_VALUE_I;
                        b_select = B_COS;
                    end
                    4'd1: begin
                        kind = KIND_TERM;
                        a_select = A_VALUE_Q;
                        b_select = B_SIN;
                    end
                    4'd2: begin
                        kind = KIND_WRITE;
                        write_dest = D_PAIR_I;
                    end
                    4'd3: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_CLEAR;
                        a_select = A_VALUE_Q;
                        b_select = B_COS;
                    end
                    4'd4: begin
                        kind = KIND_TERM;
                        a_select = A_VALUE_I;
                        b_select = B_SIN;
                        term_negate = !lut_negative;
                    end
                    default: begin
                        kind = KIND_WRITE;
                        write_dest = D_PAIR_Q;
                        last = 1'b1;
                    end
                endcase
            end
            SEED_I, SEED_Q: begin
                term_shift = 5'd17;
                term_pre = 4'd5;
                write_dest = (phase == SEED_I) ? D_PAIR_I : D_PAIR_Q;
                case (slot)
                    4'd0: begin
                        kind = (position < 4'd2) ? KIND_TERM : KIND_SKIP;
                        mac_mode = (position == 4'd0) ? MODE_CLEAR : MODE_ADD;
                        a_select = A_REG_I;
                    end
                    4'd1: begin
                        kind = (position < 4'd2) ? KIND_TERM : KIND_SKIP;
                        a_select = A_REG_Q;
                        term_negate = (phase == SEED_Q);
                    end
                    4'd2: begin
                        kind = KIND_ROTATE;
                        last = (position != 4'd7);
                    end
                    default: begin
                        kind = KIND_WRITE;
                        last = 1'b1;
                    end
                endcase
            end
            FILTER_I, FILTER_Q: begin
                term_shift = 5'd5;
                term_pre = 4'd2;
                term_wide = 1'b1;
                write_dest = (phase == FILTER_I) ? D_VALUE_I : D_VALUE_Q;
                write_width = W14;
                case (slot)
                    4'd0: begin
                        kind = KIND_TERM;
                        mac_mode = (position == 4'd0) ? MODE_CLEAR : MODE_ADD;
                        a_select = (phase == FILTER_I) ? A_REG_I : A_REG_Q;
                        b_select = B_TAP_I;
                    end
                    4'd1: begin
                        kind = KIND_TERM;
                        a_select = (phase == FILTER_I) ? A_REG_Q : A_REG_I;
                        b_select = B_TAP_Q;
                        term_negate = (phase == FILTER_I);
                    end
                    4'd2: begin
                        kind = KIND_ROTATE;
                        last = (position != 4'd11);
                    end
                    default: begin
                        kind = KIND_WRITE;
                        last = 1'b1;
                    end
                endcase
            end
            ERROR: begin
                write_width = W13;
                case (slot)
                    4'd0, 4'd3: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_CLEAR;
                        term_shift = 5'd27;
                        term_pre = 4'd9;
                        term_negate = (slot == 4'd0) ? decision_i : decision_q;
                    end
                    4'd1, 4'd4: begin
                        kind = KIND_TERM;
                        a_select = (slot == 4'd1) ? A_VALUE_I : A_VALUE_Q;
                        term_shift = 5'd17;
                        term_pre = 4'd5;
                        term_negate = 1'b1;
                    end
                    4'd2: begin
                        kind = KIND_WRITE;
                        write_dest = D_ERR_I;
                    end
                    default: begin
                        kind = KIND_WRITE;
                        write_dest = D_ERR_Q;
                        last = 1'b1;
                    end
                endcase
            end
            LOOP: begin
                case (slot)
                    4'd0, 4'd4: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_PRELOAD;
                        b_select = (slot == 4'd0) ? B_NU : B_THETA;
                    end
                    4'd1, 4'd6: begin
                        kind = KIND_TERM;
                        a_select = A_VALUE_Q;
                        term_shift = (slot == 4'd1) ? (5'd11 - {3'd0, frequency_gain}) : (5'd16 - {3'd0, phase_gain});
                        term_pre = 4'd6;
                        term_negate = decision_i;
                    end
                    4'd2, 4'd7: begin
                        kind = KIND_TERM;
                        a_select = A_VALUE_I;
                        term_shift = (slot == 4'd2) ? (5'd11 - {3'd0, frequency_gain}) : (5'd16 - {3'd0, phase_gain});
                        term_pre = 4'd6;
                        term_negate = !decision_q;
                    end
                    4'd3: begin
                        kind = KIND_WRITE;
                        write_dest = D_NU;
                    end
                    4'd5: begin
                        kind = KIND_TERM;
                        b_select = B_NU;
                        term_shift = 5'd17;
                        term_pre = 4'd5;
                        term_wide = 1'b1;
                    end
                    default: begin
                        kind = KIND_WRITE;
                        write_dest = D_THETA;
                        write_width = WRAP;
                        last = 1'b1;
                    end
                endcase
            end
            UPDATE: begin
                term_shift = update_shift;
                term_pre = 4'd3;
                term_wide = 1'b1;
                case (slot)
                    4'd0, 4'd4: begin
                        kind = KIND_TERM;
                        mac_mode = MODE_PRELOAD;
                        b_select = (slot == 4'd0) ? B_TAP_I : B_TAP_Q;
                    end
                    4'd1, 4'd5: begin
                        kind = KIND_TERM;
                        a_select = A_REG_I;
                        b_select = (slot == 4'd1) ? B_ERR_I : B_ERR_Q;
                    end
                    4'd2, 4'd6: begin
                        kind = KIND_TERM;
                        a_select = A_REG_Q;
                        b_select = (slot == 4'd2) ? B_ERR_Q : B_ERR_I;
                        term_negate = (slot == 4'd6);
                    end
                    4'd3, 4'd7: begin
                        kind = KIND_WRITE;
                        write_dest = (slot == 4'd3) ? D_PAIR_I : D_PAIR_Q;
                    end
                    default: begin
                        kind = KIND_ROTATE;
                        last = 1'b1;
                    end
                endcase
            end
            INSERT, SEED: begin
                kind = KIND_ROTATE;
                last = 1'b1;
            end
            IDLE: begin
                kind = KIND_SKIP;
            end
            default: begin
                kind = KIND_ACTION;
                last = 1'b1;
            end
        endcase
    end

    // phase order
    always @(*) begin
        position_last = 4'd0;
        phase_next = IDLE;
        case (phase)
            GAIN: begin
                phase_next = NORM;
            end
            NORM: begin
                phase_next = ROTATE;
            end
            ROTATE: begin
                phase_next = INSERT;
            end
            INSERT: begin
                position_last = 4'd14;
                if (half_count == 7'd1) begin
                    phase_next = SEED_I;
                end else if ((half_count >= 7'd4) && !half_count[0]) begin
                    phase_next = FILTER_I;
                end
            end
            SEED_I: begin
                position_last = 4'd7;
                phase_next = SEED_Q;
            end
            SEED_Q: begin
                position_last = 4'd7;
                phase_next = SEED;
            end
            SEED: begin
                position_last = 4'd11;
            end
            FILTER_I: begin
                position_last = 4'd11;
                phase_next = FILTER_Q;
            end
            FILTER_Q: begin
                position_last = 4'd11;
                phase_next = DECIDE;
            end
            DECIDE: begin
                phase_next = (symbol == 6'd55) ? FINISH : ERROR;
            end
            ERROR: begin
                phase_next = LOOP;
            end
            LOOP: begin
                phase_next = UPDATE;
            end
            UPDATE: begin
                position_last = 4'd11;
                phase_next = PUSH;
            end
            default: begin
                phase_next = IDLE;
            end
        endcase
    end

    // operands
    wire [27:0] x_head;
    wire [31:0] tap_head;
    wire [13:0] history_i;
    wire [13:0] history_q;
    wire [13:0] regressor_i;
    wire [13:0] regressor_q;
    wire [7:0]  lut_phase;
    wire [12:0] lut_magnitude;
    reg  [17:0] operand_a;
    reg  [15:0] operand_b;

    // a feedback regressor is 256 times the reference symbol, or 0 before symbol 0
    assign history_i = !history[2] ? 14'd0 : history[1] ? 14'h3F00 : 14'h0100;
    assign history_q = !history[2] ? 14'd0 : history[0] ? 14'h3F00 : 14'h0100;
    assign regressor_i = feedback ? history_i : x_head[27:14];
    assign regressor_q = feedback ? history_q : x_head[13:0];
    assign lut_phase = {theta[15:14] + {1'b0, (b_select == B_COS)}, theta[13:8]};

    sine_table u_sine (
        .phase(lut_phase),
        .magnitude(lut_magnitude),
        .negative(lut_negative)
    );

    always @(*) begin
        case (a_select)
            A_U_I: operand_a = u_i;
            A_U_Q: operand_a = u_q;
            A_VALUE_I: operand_a = {{4{value_i[13]}}, value_i};
            A_VALUE_Q: operand_a = {{4{value_q[13]}}, value_q};
            A_REG_I: operand_a = {{4{regressor_i[13]}}, regressor_i};
            A_REG_Q: operand_a = {{4{regressor_q[13]}}, regressor_q};
            default: operand_a = 18'd1;
        endcase
    end

    always @(*) begin
        case (b_select)
            B_TAP_I: operand_b = tap_head[31:16];
            B_TAP_Q: operand_b = tap_head[15:0];
            B_ERR_I: operand_b = {{3{error_i[12]}}, error_i};
            B_ERR_Q: operand_b = {{3{error_q[12]}}, error_q};
            B_COS, B_SIN: operand_b = {3'd0, lut_magnitude};
            B_NU: operand_b = nu;
            B_THETA: operand_b = theta;
            default: operand_b = 16'd1;
        endcase
    end

    // multiplier-accumulator
    wire        mac_start;
    wire        mac_finish;
    wire [21:0] total;
    wire        step_done;

    assign mac_start = (kind == KIND_TERM) && !issued;
    assign step_done = (kind == KIND_TERM) ? mac_finish : (phase != IDLE);

    serial_mac u_mac (
        .clk(unit_clk),
        .rst_n(rst_n),
        .cancel(restart | stop),
        .start(mac_start),
        .mode(mac_mode),
        .operand_a(operand_a),
        .operand_b(operand_b),
        .shift(term_shift),
        .pre_cycles(term_pre),
        .wide(term_wide),
        .negate(term_negate),
        .finish(mac_finish),
        .total(total)
    );

    // result limits
    wire        over16;
    wire        over14;
    wire        over13;
    reg  [15:0] result;

    assign over16 = !((&total[21:15]) || !(|total[21:15]));
    assign over14 = !((&total[21:13]) || !(|total[21:13]));
    assign over13 = !((&total[21:12]) || !(|total[21:12]));

    always @(*) begin
        case (write_width)
            W16: result = over16 ? {total[21], {15{!total[21]}}} : total[15:0];
            W14: result = over14 ? {{3{total[21]}}, {13{!total[21]}}} : {{2{total[13]}}, total[13:0]};
            W13: result = over13 ? {{4{total[21]}}, {12{!total[21]}}} : {{3{total[12]}}, total[12:0]};
            default: result = total[15:0];
        endcase
    end

    // banks
    wire        rotation;
    wire        rotate_x;
    wire        replace_x;
    wire [27:0] data_x;
    wire        rotate_taps;
    wire        replace_taps;
    wire [31:0] data_taps;
    wire        walk;

    assign rotation = (kind == KIND_ROTATE);
    assign walk = (phase == FILTER_I) || (phase == FILTER_Q) || (phase == UPDATE);
    assign rotate_x = rotation && ((phase == INSERT) || (phase == SEED_I) || (phase == SEED_Q) || (walk && !feedback));
    assign replace_x = (phase == INSERT) && ((position == 4'd7) || ((half_count == 7'd0) && (position < 4'd7)));
    assign data_x = (position == 4'd7) ? {pair_i[13:0], pair_q[13:0]} : 28'd0;
    assign rotate_taps = rotation && ((phase == SEED) || walk);
    assign replace_taps = (phase == SEED) || (phase == UPDATE);
    assign data_taps = ((phase == SEED) && (position != 4'd3) && (position != 4'd4)) ? 32'd0 : {pair_i, pair_q};

    rotating_bank #(
        .DEPTH(8),
        .WIDTH(28)
    ) u_samples (
        .clk(unit_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rotate(rotate_x),
        .replace(replace_x),
        .data(data_x),
        .head(x_head)
    );

    rotating_bank #(
        .DEPTH(12),
        .WIDTH(32)
    ) u_taps (
        .clk(unit_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rotate(rotate_taps),
        .replace(replace_taps),
        .data(data_taps),
        .head(tap_head)
    );

    // gain from the first half-symbol sample
    wire [16:0] level;
    reg  [3:0]  gain_next;
    integer     offset;

    assign level = (u_i[16:0] ^ {17{u_i[17]}}) | (u_q[16:0] ^ {17{u_q[17]}});

    // g = 20 - max(bit length, 6), from the highest set bit of the level
    always @(*) begin
        gain_next = 4'd14;
        for (offset = 10; offset >= 0; offset = offset - 1) begin
            if (level[16 - offset]) begin
                gain_next = 4'd3 + offset[3:0];
            end
        end
    end

    // training symbols and decisions
    wire prbs_first;
    wire prbs_second;
    wire decide;
    wire crc_zero;

    assign prbs_first = prbs[6] ^ prbs[5];
    assign prbs_second = prbs[5] ^ prbs[4];
    assign decide = (phase == DECIDE);

    crc16 u_crc (
        .clk(unit_clk),
        .rst_n(rst_n),
        .clear(restart),
        .enable(decide && !training),
        .first_bit(value_i[13]),
        .second_bit(value_q[13]),
        .zero(crc_zero)
    );

    // input decimation
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            triple <= 2'd0;
            u_i <= 18'd0;
            u_q <= 18'd0;
        end else begin
            if (stop || (phase == FINISH)) begin
                running <= 1'b0;
            end else if (restart) begin
                running <= 1'b1;
            end
            if (accept) begin
                if (in_first) begin
                    triple <= 2'd1;
                end else if (triple == 2'd2) begin
                    triple <= 2'd0;
                end else begin
                    triple <= triple + 2'd1;
                end
                if (in_first || (triple == 2'd0)) begin
                    u_i <= sample_i;
                    u_q <= sample_q;
                end else begin
                    u_i <= u_i + sample_i;
                    u_q <= u_q + sample_q;
                end
            end
        end
    end

    // sequencer
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            position <= 4'd0;
            slot <= 4'd0;
            issued <= 1'b0;
            half_count <= 7'd0;
            symbol <= 6'd0;
        end else if (restart || stop) begin
            phase <= IDLE;
            position <= 4'd0;
            slot <= 4'd0;
            issued <= 1'b0;
            half_count <= 7'd0;
            symbol <= 6'd0;
        end else if (phase == IDLE) begin
            if (arrival) begin
                phase <= (half_count == 7'd0) ? GAIN : NORM;
            end
        end else begin
            if (kind == KIND_TERM) begin
                issued <= !mac_finish;
            end
            if (step_done) begin
                if (!last) begin
                    slot <= slot + 4'd1;
                end else if (position != position_last) begin
                    position <= position + 4'd1;
                    slot <= 4'd0;
                end else begin
                    phase <= phase_next;
                    position <= 4'd0;
                    slot <= 4'd0;
                    if (phase == INSERT) begin
                        half_count <= half_count + 7'd1;
                    end
                end
            end
            if (phase == PUSH) begin
                symbol <= symbol + 6'd1;
            end
        end
    end

    // results of the multiplier-accumulator
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_i <= 16'd0;
            pair_q <= 16'd0;
            value_i <= 14'd0;
            value_q <= 14'd0;
            error_i <= 13'd0;
            error_q <= 13'd0;
            nu <= 16'd0;
            theta <= 16'd0;
        end else if (restart) begin
            nu <= 16'd0;
            theta <= 16'd0;
        end else if (kind == KIND_WRITE) begin
            case (write_dest)
                D_PAIR_I: pair_i <= result;
                D_PAIR_Q: pair_q <= result;
                D_VALUE_I: value_i <= result[13:0];
                D_VALUE_Q: value_q <= result[13:0];
                D_ERR_I: error_i <= result[12:0];
                D_ERR_Q: error_q <= result[12:0];
                D_NU: nu <= result;
                default: theta <= result;
            endcase
        end
    end

    // gain, decisions, history and outputs
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= 4'd0;
            decision_i <= 1'b0;
            decision_q <= 1'b0;
            history <= 12'd0;
            prbs <= 7'h7F;
            frame <= 32'd0;
            crc_ok <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= (phase == FINISH);
            if (restart) begin
                history <= 12'd0;
                prbs <= 7'h7F;
                crc_ok <= 1'b0;
            end else begin
                if (phase == GAIN) begin
                    gain <= gain_next;
                end
                if (decide) begin
                    decision_i <= training ? prbs_first : value_i[13];
                    decision_q <= training ? prbs_second : value_q[13];
                    if (training) begin
                        prbs <= {prbs[4:0], prbs_first, prbs_second};
                    end else if (symbol[5:4] == 2'b10) begin
                        frame <= {frame[29:0], value_i[13], value_q[13]};
                    end
                end
                if (rotation && walk && feedback) begin
                    history <= {history[2:0], history[11:3]};
                end
                if (phase == PUSH) begin
                    history <= {history[8:0], 1'b1, decision_i, decision_q};
                end
                if (phase == FINISH) begin
                    crc_ok <= crc_zero;
                end
            end
        end
    end

    // a sample triple must not complete while the previous one is still being processed
    assert property (@(posedge clk) !(arrival && (phase != IDLE)));

endmodule
