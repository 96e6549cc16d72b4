module mbist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start_tck,
    output wire       hold,
    output wire       busy,
    output wire       done,
    output wire       bist_en,
    output wire       bist_men,
    output wire       bist_wen,
    output wire       bist_ren,
    output wire [8:0] bist_addr,
    output wire       bist_data,
    output wire       bist_cmp,
    output wire       bist_expect,
    output wire       bist_clear
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SETUP = 3'd1;
    localparam [2:0] ENTER = 3'd2;
    localparam [2:0] MARCH = 3'd3;
    localparam [2:0] LEAVE = 3'd4;
    localparam [2:0] QUIET = 3'd5;
    localparam [2:0] FINISHED = 3'd6;

    // start level from the tap, no events during reset and three cycles after
    wire      start_sync;
    reg       start_level_q;
    reg [1:0] settle_q;
    wire      settled;
    wire      start_rise;

    sync_2ff u_sync_start (
        .clk(clk),
        .rst_n(rst_n),
        .d(start_tck),
        .q(start_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_level_q <= 1'b0;
            settle_q <= 2'd0;
        end else begin
            start_level_q <= start_sync;
            if (!settled) begin
                settle_q <= settle_q + 2'd1;
            end
        end
    end

    assign settled = (settle_q == 2'd3);
    assign start_rise = settled & start_sync & ~start_level_q;

    // march sequence: element 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    reg [2:0] state_q;
    reg [1:0] wait_q;
    reg [2:0] element_q;
    reg       second_q;
    reg [8:0] addr_q;

    wire one_op;
    wire descending;
    wire element_end;
    wire march_end;

    assign one_op = (element_q == 3'd0) | (element_q == 3'd5);
    assign descending = (element_q >= 3'd3);
    assign element_end = (one_op | second_q) & (descending ? (addr_q == 9'd0) : (addr_q == 9'd511));
    assign march_end = element_end & (element_q == 3'd5);

    reg [2:0] next_element;
    reg       next_second;
    reg [8:0] next_addr;

    always @* begin
        next_element = element_q;
        next_second = 1'b0;
        next_addr = addr_q;
        if (!one_op && !second_q) begin
            next_second = 1'b1;
        end else if (element_end) begin
            next_element = element_q + 3'd1;
            next_addr = (element_q >= 3'd2) ? 9'd511 : 9'd0;
        end else if (descending) begin
            next_addr = addr_q - 9'd1;
        end else begin
            next_addr = addr_q + 9'd1;
        end
    end

    // data read first in each element: 0 in elements 1, 3 and 5, 1 in elements 2 and 4
    wire next_one_op;
    wire next_background;
    wire next_write;

    assign next_one_op = (next_element == 3'd0) | (next_element == 3'd5);
    assign next_background = (next_element == 3'd2) | (next_element == 3'd4);
    assign next_write = (next_element == 3'd0) | next_second;

    // control and macro pins
    reg hold_q;
    reg busy_q;
    reg done_q;
    reg clear_q;
    reg en_q;
    reg men_q;
    reg wen_q;
    reg ren_q;
    reg data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            wait_q <= 2'd0;
            element_q <= 3'd0;
            second_q <= 1'b0;
            addr_q <= 9'd0;
            hold_q <= 1'b0;
            busy_q <= 1'b0;
            done_q <= 1'b0;
            clear_q <= 1'b0;
            en_q <= 1'b0;
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
            data_q <= 1'b0;
        end else begin
            clear_q <= 1'b0;
            if (wait_q != 2'd0) begin
                wait_q <= wait_q - 2'd1;
            end
            case (state_q)
                IDLE: begin
                    if (start_rise) begin
                        state_q <= SETUP;
                        wait_q <= 2'd3;
                        hold_q <= 1'b1;
                        busy_q <= 1'b1;
                        clear_q <= 1'b1;
                    end
                end
                SETUP: begin
                    if (wait_q == 2'd0) begin
                        state_q <= ENTER;
                        wait_q <= 2'd1;
                        en_q <= 1'b1;
                    end
                end
                ENTER: begin
                    if (wait_q == 2'd0) begin
                        state_q <= MARCH;
                        element_q <= 3'd0;
                        second_q <= 1'b0;
                        addr_q <= 9'd0;
                        men_q <= 1'b1;
                        wen_q <= 1'b1;
                        ren_q <= 1'b0;
                        data_q <= 1'b0;
                    end
                end
                MARCH: begin
                    if (march_end) begin
                        state_q <= LEAVE;
                        wait_q <= 2'd1;
                        men_q <= 1'b0;
                        wen_q <= 1'b0;
                        ren_q <= 1'b0;
                    end else begin
                        element_q <= next_element;
                        second_q <= next_second;
                        addr_q <= next_addr;
                        wen_q <= next_write;
                        ren_q <= ~next_write;
                        data_q <= next_one_op ? 1'b0 : (next_background ^ next_second);
                    end
                end
                LEAVE: begin
                    if (wait_q == 2'd0) begin
                        state_q <= QUIET;
                        wait_q <= 2'd1;
                        en_q <= 1'b0;
                    end
                end
                QUIET: begin
                    if (wait_q == 2'd0) begin
                        hold_q <= 1'b0;
                        if (start_sync) begin
                            state_q <= FINISHED;
                            done_q <= 1'b1;
                        end else begin
                            state_q <= IDLE;
                            busy_q <= 1'b0;
                        end
                    end
                end
                FINISHED: begin
                    if (!start_sync) begin
                        state_q <= IDLE;
                        done_q <= 1'b0;
                        busy_q <= 1'b0;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // compare two cycles after each read, when the bank ports' read register holds it
    reg read_delay_q;
    reg expect_delay_q;
    reg cmp_q;
    reg expect_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay_q <= 1'b0;
            expect_delay_q <= 1'b0;
            cmp_q <= 1'b0;
            expect_q <= 1'b0;
        end else begin
            read_delay_q <= men_q & ren_q;
            expect_delay_q <= data_q;
            cmp_q <= read_delay_q;
            expect_q <= expect_delay_q;
        end
    end

    assign hold = hold_q;
    assign busy = busy_q;
    assign done = done_q;
    assign bist_clear = clear_q;
    assign bist_en = en_q;
    assign bist_men = men_q;
    assign bist_wen = wen_q;
    assign bist_ren = ren_q;
    assign bist_addr = addr_q;
    assign bist_data = data_q;
    assign bist_cmp = cmp_q;
    assign bist_expect = expect_q;

endmodule
