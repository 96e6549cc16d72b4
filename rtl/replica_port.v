module replica_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [15:0] rdata,
    input  wire        host_req,
    input  wire [8:0]  host_addr,
    input  wire [15:0] host_data,
    output wire        host_ack,
    output wire        host_refused,
    output wire        wr_req,
    input  wire        wr_slot,
    input  wire        bist_busy,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_cmp,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output reg         bist_fail
);

    // host write handshake
    // a write is refused during BIST, goes at once while the datapath is in reset,
    // and otherwise waits for a slot in which no lane reads the replica
    wire write_now;

    assign write_now = host_req & ~bist_busy & (~dp_rst_n | wr_slot);
    assign wr_req = host_req & ~bist_busy & dp_rst_n;
    assign host_ack = write_now | (host_req & bist_busy);
    assign host_refused = host_req & bist_busy;

    // request registers at the macro pins
    reg        macro_men;
    reg        macro_wen;
    reg        macro_ren;
    reg [8:0]  macro_addr;
    reg [15:0] macro_din;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= 1'b0;
            macro_wen <= 1'b0;
            macro_ren <= 1'b0;
            macro_addr <= 9'd0;
            macro_din <= 16'd0;
        end else begin
            macro_men <= write_now | rd_en;
            macro_wen <= write_now;
            macro_ren <= rd_en;
            macro_addr <= write_now ? host_addr : rd_addr;
            macro_din <= host_data;
        end
    end

    // macro
    wire [15:0] dout;

    sram_replica u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .men(macro_men),
        .wen(macro_wen),
        .ren(macro_ren),
        .addr(macro_addr),
        .din(macro_din),
        .dout(dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({16{bist_data}})
    );

    // read data register at the pins, loaded every cycle as in bank_port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 16'd0;
        end else begin
            rdata <= dout;
        end
    end

    // bist comparator
    wire mismatch;

    assign mismatch = |(rdata ^ {16{bist_expect}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_cmp && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
