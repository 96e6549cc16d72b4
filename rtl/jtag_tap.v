module jtag_tap (
    input  wire       tck,
    input  wire       rst_n,
    input  wire       tms,
    input  wire       tdi,
    output wire       tdo,
    output wire       tdo_en,
    output wire       bist_start,
    input  wire       bist_done,
    input  wire [8:0] bist_fail
);

    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] RUN_IDLE = 4'hC;
    localparam [3:0] UPDATE_IR = 4'hD;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] LOGIC_RESET = 4'hF;

    localparam [3:0] MBIST_START = 4'b0010;
    localparam [3:0] MBIST_STATUS = 4'b0011;
    localparam [3:0] BYPASS = 4'b1111;

    reg [3:0] state_q;
    reg [3:0] state_next;

    // state machine
    always @* begin
        case (state_q)
            LOGIC_RESET: state_next = tms ? LOGIC_RESET : RUN_IDLE;
            RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
            SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
            SELECT_IR: state_next = tms ? LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            default: state_next = tms ? SELECT_DR : RUN_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= LOGIC_RESET;
        end else begin
            state_q <= state_next;
        end
    end

    // done crossing from clk; the fail flags are static while done is set
    wire done_sync;

    sync_2ff u_sync_done (
        .clk(tck),
        .rst_n(rst_n),
        .d(bist_done),
        .q(done_sync)
    );

    // instruction register
    reg  [3:0] ir_q;
    reg  [3:0] ir_shift_q;
    reg  [3:0] ir_shift_next;

    always @* begin
        case (state_q)
            CAPTURE_IR: ir_shift_next = 4'b0001;
            SHIFT_IR: ir_shift_next = {tdi, ir_shift_q[3:1]};
            default: ir_shift_next = ir_shift_q;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift_q <= 4'b0001;
            ir_q <= BYPASS;
        end else begin
            ir_shift_q <= ir_shift_next;
            if (state_q == LOGIC_RESET) begin
                ir_q <= BYPASS;
            end else if (state_q == UPDATE_IR) begin
                ir_q <= ir_shift_q;
            end
        end
    end

    // data registers share one shift register; the one-bit registers use bit 0
    wire       select_start;
    wire       select_status;
    reg  [9:0] dr_shift_q;
    reg  [9:0] dr_shift_next;
    reg        bist_start_q;

    assign select_start = (ir_q == MBIST_START);
    assign select_status = (ir_q == MBIST_STATUS);

    always @* begin
        dr_shift_next = dr_shift_q;
        if (state_q == CAPTURE_DR) begin
            if (select_status) begin
                dr_shift_next = {bist_fail & {9{done_sync}}, done_sync};
            end else begin
                dr_shift_next[0] = select_start & bist_start_q;
            end
        end else if (state_q == SHIFT_DR) begin
            if (select_status) begin
                dr_shift_next = {tdi, dr_shift_q[9:1]};
            end else begin
                dr_shift_next[0] = tdi;
            end
        end
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift_q <= 10'd0;
            bist_start_q <= 1'b0;
        end else begin
            dr_shift_q <= dr_shift_next;
            if (state_q == LOGIC_RESET) begin
                bist_start_q <= 1'b0;
            end else if (state_q == UPDATE_DR && select_start) begin
                bist_start_q <= dr_shift_q[0];
            end
        end
    end

    assign bist_start = bist_start_q;

    // tdo leaves on the rising edge with the bit the falling edge would show, because the
    // output budget cannot be met from the falling edge
    reg tdo_q;
    reg tdo_en_q;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo_q <= 1'b0;
            tdo_en_q <= 1'b0;
        end else begin
            tdo_q <= (state_next == SHIFT_IR) ? ir_shift_next[0] : dr_shift_next[0];
            tdo_en_q <= (state_next == SHIFT_IR) | (state_next == SHIFT_DR);
        end
    end

    assign tdo = tdo_q;
    assign tdo_en = tdo_en_q;

endmodule
