module capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_xing_n,
    input  wire        test_mode,
    input  wire [63:0] rx_sample,
    input  wire [7:0]  rx_slot,
    input  wire [3:0]  rx_toggle,
    output reg         wr_req,
    output reg  [2:0]  wr_bank,
    output reg  [8:0]  wr_addr,
    output wire [63:0] wr_data,
    input  wire        wr_ack,
    output reg         sample_done,
    output wire [8:0]  sample_addr
);

    genvar line;

    // toggle synchronizers, one per line
    wire [3:0] toggle_sync;
    reg  [3:0] toggle_seen_q;

    generate
        for (line = 0; line < 4; line = line + 1) begin : g_sync
            sync_2ff u_sync (
                .clk(clk),
                .rst_n(rst_xing_n),
                .d(rx_toggle[line]),
                .q(toggle_sync[line])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_xing_n) begin
        if (!rst_xing_n) begin
            toggle_seen_q <= 4'd0;
        end else begin
            toggle_seen_q <= toggle_sync;
        end
    end

    // no events while either side is in reset and for three cycles after
    wire       quiet_rst_n;
    reg  [1:0] quiet_q;
    wire       events_on;
    wire [3:0] event_line;

    assign quiet_rst_n = rst_n & rst_xing_n;

    always @(posedge clk or negedge quiet_rst_n) begin
        if (!quiet_rst_n) begin
            quiet_q <= 2'd0;
        end else if (!events_on) begin
            quiet_q <= quiet_q + 2'd1;
        end
    end

    assign events_on = (quiet_q == 2'd3);
    assign event_line = (toggle_sync ^ toggle_seen_q) & {4{events_on}};

    // held samples, taken on their line's event
    wire [3:0]  line_clk;
    wire [63:0] line_sample;

    generate
        for (line = 0; line < 4; line = line + 1) begin : g_line
            clock_gate u_gate (
                .clk(clk),
                .enable(event_line[line]),
                .test_enable(test_mode),
                .gclk(line_clk[line])
            );

            reg [15:0] sample_q;

            always @(posedge line_clk[line] or negedge rst_n) begin
                if (!rst_n) begin
                    sample_q <= 16'd0;
                end else begin
                    sample_q <= rx_sample[16*line +: 16];
                end
            end

            assign line_sample[16*line +: 16] = sample_q;
        end
    endgenerate

    // a slot's group, gathered for three cycles after its first event
    localparam WAIT = 2'd0;
    localparam GATHER = 2'd1;
    localparam RUN = 2'd2;

    reg  [1:0] phase_q;
    reg  [1:0] gather_q;
    reg  [3:0] pending_q;
    reg  [1:0] group_slot_q;
    reg  [1:0] first_slot;
    wire       step;
    wire       group_end;

    always @(*) begin
        if (event_line[0]) begin
            first_slot = rx_slot[1:0];
        end else if (event_line[1]) begin
            first_slot = rx_slot[3:2];
        end else if (event_line[2]) begin
            first_slot = rx_slot[5:4];
        end else begin
            first_slot = rx_slot[7:6];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= WAIT;
            gather_q <= 2'd0;
            group_slot_q <= 2'd0;
        end else begin
            case (phase_q)
                WAIT: begin
                    if (|event_line) begin
                        phase_q <= GATHER;
                        gather_q <= 2'd0;
                        group_slot_q <= first_slot;
                    end
                end
                GATHER: begin
                    gather_q <= gather_q + 2'd1;
                    if (gather_q == 2'd2) begin
                        phase_q <= RUN;
                    end
                end
                default: begin
                    if (group_end) begin
                        phase_q <= WAIT;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 4'd0;
        end else if (group_end) begin
            pending_q <= event_line;
        end else begin
            pending_q <= pending_q | event_line;
        end
    end

    // ring position (slot, line) and frame count t
    reg  [1:0] slot_q;
    reg  [1:0] line_q;
    reg  [9:0] frame_q;
    wire       last_line;
    wire       odd_frame;
    wire       odd_slot;
    wire       write_step;
    wire       fill;

    assign last_line = (line_q == 2'd3);
    assign odd_frame = frame_q[0];
    assign odd_slot = slot_q[0];
    assign write_step = step & odd_frame & odd_slot;
    assign fill = (slot_q != group_slot_q);
    assign group_end = step & last_line & ~fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 2'd0;
            line_q <= 2'd0;
            frame_q <= 10'd0;
        end else if (step) begin
            line_q <= line_q + 2'd1;
            if (last_line) begin
                slot_q <= slot_q + 2'd1;
                if (slot_q == 2'd3) begin
                    frame_q <= frame_q + 10'd1;
                end
            end
        end
    end

    // one channel a step; a write step waits until the previous write is acknowledged
    reg write_b_q;
    reg even_b_q;
    reg [1:0] line_b_q;

    assign step = (phase_q == RUN) & ~wr_req & ~write_b_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_b_q <= 1'b0;
            even_b_q <= 1'b0;
            line_b_q <= 2'd0;
        end else begin
            write_b_q <= write_step;
            even_b_q <= step & odd_frame & ~odd_slot;
            line_b_q <= line_q;
        end
    end

    // channel history ring, 16 entries of E1, E0, O2, O1, O0
    // entry i holds ring position (slot, line) + i; the head is entry 0
    wire        ring_clk;
    reg  [1279:0] ring_q;
    wire [79:0] head;
    wire [15:0] head_e1;
    wire [15:0] head_e0;
    wire [15:0] head_o2;
    wire [15:0] head_o1;
    wire [15:0] head_o0;
    wire [15:0] partner_e0;
    wire [15:0] x;
    wire [79:0] entry;

    assign head = ring_q[79:0];
    assign head_e1 = head[79:64];
    assign head_e0 = head[63:48];
    assign head_o2 = head[47:32];
    assign head_o1 = head[31:16];
    assign head_o0 = head[15:0];

    // the even channel of the head's bank was processed four steps earlier
    assign partner_e0 = ring_q[12*80+48 +: 16];

    // a slot not received counts as zero
    assign x = (pending_q[line_q] & ~fill) ? line_sample[16*line_q +: 16] : 16'd0;

    assign entry = odd_frame ? {head_e1, head_e0, x, head_o2, head_o1} : {x, head_e1, head_o2, head_o1, head_o0};

    clock_gate u_ring_gate (
        .clk(clk),
        .enable(step),
        .test_enable(test_mode),
        .gclk(ring_clk)
    );

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_q <= 1280'd0;
        end else begin
            ring_q <= {entry, ring_q[1279:80]};
        end
    end

    // mixer signs folded into the filter, where t mod 4 = 1 negates I and swaps the differences
    wire        negate;
    wire [16:0] diff_near;
    wire [16:0] diff_far;
    wire [15:0] i_head;
    wire [15:0] i_partner;
    reg  [16:0] diff_near_q;
    reg  [16:0] diff_far_q;

    assign negate = ~frame_q[1];
    assign diff_near = negate ? ({head_o2[15], head_o2} - {head_o1[15], head_o1}) : ({head_o1[15], head_o1} - {head_o2[15], head_o2});
    assign diff_far = negate ? ({x[15], x} - {head_o0[15], head_o0}) : ({head_o0[15], head_o0} - {x[15], x});

    // -(-32768) saturates to 32767, which is its complement
    assign i_head = negate ? (~head_e0 + {15'd0, (head_e0 != 16'h8000)}) : head_e0;
    assign i_partner = negate ? (~partner_e0 + {15'd0, (partner_e0 != 16'h8000)}) : partner_e0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_near_q <= 17'd0;
            diff_far_q <= 17'd0;
        end else begin
            diff_near_q <= diff_near;
            diff_far_q <= diff_far;
        end
    end

    // 9 (near) + far, shifted by 4 and saturated
    wire [20:0] near_ext;
    wire [20:0] far_ext;
    wire [16:0] filter_shift;
    wire [3:0]  fraction_unused;
    wire [15:0] q_out;

    assign near_ext = {{4{diff_near_q[16]}}, diff_near_q};
    assign far_ext = {{4{diff_far_q[16]}}, diff_far_q};
    assign {filter_shift, fraction_unused} = {near_ext[17:0], 3'd0} + near_ext + far_ext;
    assign q_out = (filter_shift[16] == filter_shift[15]) ? filter_shift[15:0] : (filter_shift[16] ? 16'h8000 : 16'h7FFF);

    // even channels' Q, kept per line until the odd channel of the bank
    wire [3:0]  q_even_clk;
    wire [63:0] q_even;

    generate
        for (line = 0; line < 4; line = line + 1) begin : g_even
            localparam [1:0] LINE_ID = line;

            clock_gate u_gate (
                .clk(clk),
                .enable(even_b_q & (line_b_q == LINE_ID)),
                .test_enable(test_mode),
                .gclk(q_even_clk[line])
            );

            reg [15:0] q_q;

            always @(posedge q_even_clk[line] or negedge rst_n) begin
                if (!rst_n) begin
                    q_q <= 16'd0;
                end else begin
                    q_q <= q_out;
                end
            end

            assign q_even[16*line +: 16] = q_q;
        end
    endgenerate

    // bank write with the I halves and the even Q at the step and the odd Q a cycle later
    wire        write_clk;
    wire        q_odd_clk;
    reg  [47:0] write_low_q;
    reg  [15:0] q_odd_q;
    reg         write_fill_q;

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_step),
        .test_enable(test_mode),
        .gclk(write_clk)
    );

    clock_gate u_q_odd_gate (
        .clk(clk),
        .enable(write_b_q),
        .test_enable(test_mode),
        .gclk(q_odd_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_low_q <= 48'd0;
            wr_bank <= 3'd0;
            wr_addr <= 9'd0;
            write_fill_q <= 1'b0;
        end else begin
            write_low_q <= {i_head, i_partner, q_even[16*line_q +: 16]};
            wr_bank <= {line_q, slot_q[1]};
            wr_addr <= frame_q[9:1];
            write_fill_q <= fill;
        end
    end

    always @(posedge q_odd_clk or negedge rst_n) begin
        if (!rst_n) begin
            q_odd_q <= 16'd0;
        end else begin
            q_odd_q <= q_out;
        end
    end

    assign wr_data = {write_low_q[47:32], q_odd_q, write_low_q[31:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
        end else if (write_b_q) begin
            wr_req <= 1'b1;
        end else if (wr_ack) begin
            wr_req <= 1'b0;
        end
    end

    // sample done once bank 7 is written
    // a frame cut by a TDM reset is written but not reported, because its bank 7 write comes with the
    // first slot after the reset, 1.75 frames before the next sample, which is less than a correlator frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_done <= 1'b0;
        end else begin
            sample_done <= wr_req & wr_ack & (wr_bank == 3'd7) & ~write_fill_q;
        end
    end

    assign sample_addr = wr_addr;

endmodule
