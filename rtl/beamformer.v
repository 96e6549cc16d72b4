module beamformer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        weights_ready,
    input  wire [8:0]  peak_addr,
    input  wire        stop,
    input  wire        sample_done,
    input  wire [8:0]  sample_addr,
    output wire [3:0]  weight_channel,
    input  wire [23:0] weight_value,
    output wire        bf_req,
    output wire [2:0]  bf_bank,
    output wire [8:0]  bf_addr,
    input  wire        bf_ack,
    input  wire        bf_rvalid,
    input  wire [63:0] bf_bus,
    output wire        out_valid,
    output wire        out_first,
    output wire [15:0] out_i,
    output wire [15:0] out_q
);

    reg  [8:0]  newest_q;
    reg         steering_q;
    reg         first_q;
    reg  [8:0]  next_addr_q;
    reg  [2:0]  next_bank_q;
    reg         req_q;
    reg  [2:0]  req_bank_q;
    reg  [8:0]  req_addr_q;
    reg         pending_q;
    reg         stale_q;
    reg  [63:0] word_q;
    reg  [2:0]  word_bank_q;
    reg         busy_q;
    reg  [3:0]  pass_q;

    reg  signed [15:0] mul_a_q;
    reg  signed [6:0]  mul_b_q;
    reg                issue_valid_q;
    reg                issue_select_q;
    reg                issue_subtract_q;
    reg                issue_high_q;
    reg                issue_first_q;
    reg                issue_last_q;
    reg  signed [22:0] product_q;
    reg                product_valid_q;
    reg                product_select_q;
    reg                product_subtract_q;
    reg                product_high_q;
    reg                product_first_q;
    reg                product_last_q;
    reg  signed [31:0] acc_i_q;
    reg  signed [31:0] acc_q_q;

    reg         out_valid_q;
    reg         out_first_q;
    reg  [15:0] out_i_q;
    reg  [15:0] out_q_q;

    wire restart;
    wire capture;
    wire available;
    wire word_free;
    wire issue_fetch;

    assign restart = stop | weights_ready;
    assign capture = bf_rvalid & pending_q & ~stale_q;

    // a sample may be read once sample_done has named it; the ring never runs 511 samples ahead
    assign available = (next_addr_q != newest_q + 9'd1);

    // the next word arrives at least five cycles after its request, after the last load of the current word
    assign word_free = ~busy_q | (pass_q[3] & (pass_q[2] | pass_q[1]));
    assign issue_fetch = steering_q & ~req_q & ~pending_q & word_free & available;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_q <= 9'd0;
        end else if (sample_done) begin
            newest_q <= sample_addr;
        end
    end

    // steering run and bank reads, one outstanding; a read in flight at a restart completes and is dropped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steering_q <= 1'b0;
            first_q <= 1'b0;
            next_addr_q <= 9'd0;
            next_bank_q <= 3'd0;
            req_q <= 1'b0;
            req_bank_q <= 3'd0;
            req_addr_q <= 9'd0;
            pending_q <= 1'b0;
            stale_q <= 1'b0;
        end else begin
            if (restart) begin
                steering_q <= ~stop;
                first_q <= 1'b1;
                next_addr_q <= peak_addr + 9'd1;
                next_bank_q <= 3'd0;
                stale_q <= req_q | (pending_q & ~bf_rvalid);
            end else if (issue_fetch) begin
                next_bank_q <= next_bank_q + 3'd1;
                if (next_bank_q == 3'd7) begin
                    next_addr_q <= next_addr_q + 9'd1;
                end
            end else if (bf_rvalid & pending_q) begin
                stale_q <= 1'b0;
            end

            if (product_valid_q & product_last_q & ~restart) begin
                first_q <= 1'b0;
            end

            if (issue_fetch & ~restart) begin
                req_q <= 1'b1;
                req_bank_q <= next_bank_q;
                req_addr_q <= next_addr_q;
            end else if (bf_ack) begin
                req_q <= 1'b0;
            end

            if (req_q & bf_ack) begin
                pending_q <= 1'b1;
            end else if (bf_rvalid) begin
                pending_q <= 1'b0;
            end
        end
    end

    // sixteen multiplier passes per word, eight per channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 64'd0;
            word_bank_q <= 3'd0;
            busy_q <= 1'b0;
            pass_q <= 4'd0;
        end else if (restart) begin
            busy_q <= 1'b0;
        end else if (capture) begin
            word_q <= bf_bus;
            word_bank_q <= req_bank_q;
            busy_q <= 1'b1;
            pass_q <= 4'd0;
        end else if (busy_q) begin
            pass_q <= pass_q + 4'd1;
            if (pass_q == 4'd15) begin
                busy_q <= 1'b0;
            end
        end
    end

    assign weight_channel = {word_bank_q, pass_q[3]};

    // passes of w z: wI zI, -wQ zQ into I, wI zQ, wQ zI into Q, low six bits of w then the high six
    wire [31:0] channel_word;
    wire [15:0] sample_part;
    wire [11:0] weight_part;

    assign channel_word = pass_q[3] ? word_q[63:32] : word_q[31:0];
    assign sample_part = (pass_q[2] ^ pass_q[1]) ? channel_word[15:0] : channel_word[31:16];
    assign weight_part = pass_q[1] ? weight_value[11:0] : weight_value[23:12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_a_q <= 16'sd0;
            mul_b_q <= 7'sd0;
            issue_valid_q <= 1'b0;
            issue_select_q <= 1'b0;
            issue_subtract_q <= 1'b0;
            issue_high_q <= 1'b0;
            issue_first_q <= 1'b0;
            issue_last_q <= 1'b0;
            product_q <= 23'sd0;
            product_valid_q <= 1'b0;
            product_select_q <= 1'b0;
            product_subtract_q <= 1'b0;
            product_high_q <= 1'b0;
            product_first_q <= 1'b0;
            product_last_q <= 1'b0;
        end else begin
            mul_a_q <= sample_part;
            mul_b_q <= pass_q[0] ? {weight_part[11], weight_part[11:6]} : {1'b0, weight_part[5:0]};
            issue_valid_q <= busy_q & ~restart;
            issue_select_q <= pass_q[2];
            issue_subtract_q <= ~pass_q[2] & pass_q[1];
            issue_high_q <= pass_q[0];
            issue_first_q <= (word_bank_q == 3'd0) & ~pass_q[3] & (pass_q[1:0] == 2'd0);
            issue_last_q <= (word_bank_q == 3'd7) & (pass_q == 4'd15);
            product_q <= mul_a_q * mul_b_q;
            product_valid_q <= issue_valid_q & ~restart;
            product_select_q <= issue_select_q;
            product_subtract_q <= issue_subtract_q;
            product_high_q <= issue_high_q;
            product_first_q <= issue_first_q;
            product_last_q <= issue_last_q;
        end
    end

    // accumulate, starting each sample at half an output step for rounding
    wire signed [31:0] addend;
    wire signed [31:0] acc_start;
    wire signed [31:0] acc_sum;

    assign addend = product_high_q ? {{3{product_q[22]}}, product_q, 6'd0} : {{9{product_q[22]}}, product_q};
    assign acc_start = product_first_q ? 32'sd16384 : (product_select_q ? acc_q_q : acc_i_q);
    assign acc_sum = product_subtract_q ? acc_start - addend : acc_start + addend;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i_q <= 32'sd0;
            acc_q_q <= 32'sd0;
        end else if (product_valid_q) begin
            if (product_select_q) begin
                acc_q_q <= acc_sum;
            end else begin
                acc_i_q <= acc_sum;
            end
        end
    end

    // the last pass adds into Q, so I is final one cycle earlier
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_first_q <= 1'b0;
            out_i_q <= 16'd0;
            out_q_q <= 16'd0;
        end else begin
            out_valid_q <= product_valid_q & product_last_q & ~restart;
            if (product_valid_q & product_last_q & ~restart) begin
                out_first_q <= first_q;
                out_i_q <= (acc_i_q[31] == acc_i_q[30]) ? acc_i_q[30:15] : {acc_i_q[31], {15{~acc_i_q[31]}}};
                out_q_q <= (acc_sum[31] == acc_sum[30]) ? acc_sum[30:15] : {acc_sum[31], {15{~acc_sum[31]}}};
            end
        end
    end

    assign bf_req = req_q;
    assign bf_bank = req_bank_q;
    assign bf_addr = req_addr_q;
    assign out_valid = out_valid_q;
    assign out_first = out_first_q;
    assign out_i = out_i_q;
    assign out_q = out_q_q;

endmodule
