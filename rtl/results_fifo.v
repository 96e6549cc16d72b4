module results_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rec_valid,
    input  wire [127:0] rec_data,
    output wire         rec_ack,
    input  wire         take,
    input  wire         bit_strobe,
    input  wire         transfer_active,
    output wire [31:0]  head,
    output wire [4:0]   level,
    output wire         dropped
);

    // records are pushed whole, so the write pointer counts records and stays aligned
    reg [511:0] storage_q;
    reg [1:0]  write_record_q;
    reg [3:0]  read_word_q;
    reg [4:0]  level_q;
    reg        ack_q;
    reg        pending_q;

    wire empty;
    wire room;
    wire push;
    wire pop;

    assign empty = (level_q == 5'd0);
    assign room = (level_q <= 5'd12);

    // handshake, one acknowledge per record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= rec_valid & ~ack_q;
        end
    end

    assign rec_ack = ack_q;
    assign push = rec_valid & ack_q & room;
    assign dropped = rec_valid & ack_q & ~room;

    // a taken word leaves the fifo only when the host clocks its first bit, so a transfer
    // that ends on a word boundary loses nothing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
        end else if (!transfer_active) begin
            pending_q <= 1'b0;
        end else if (take) begin
            pending_q <= ~empty;
        end else if (bit_strobe) begin
            pending_q <= 1'b0;
        end
    end

    assign pop = pending_q & bit_strobe;

    // storage
    genvar record;
    generate
        for (record = 0; record < 4; record = record + 1) begin : g_record
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    storage_q[128*record +: 128] <= 128'd0;
                end else if (push && write_record_q == record) begin
                    storage_q[128*record +: 128] <= rec_data;
                end
            end
        end
    endgenerate

    // pointers and level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_record_q <= 2'd0;
            read_word_q <= 4'd0;
            level_q <= 5'd0;
        end else begin
            if (push) begin
                write_record_q <= write_record_q + 2'd1;
            end
            if (pop) begin
                read_word_q <= read_word_q + 4'd1;
            end
            level_q <= level_q + (push ? 5'd4 : 5'd0) - (pop ? 5'd1 : 5'd0);
        end
    end

    assign head = empty ? 32'd0 : storage_q[32*read_word_q +: 32];
    assign level = level_q;

endmodule
