module bank_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_rst_n,
    input  wire [8:0]  addr,
    input  wire        rd_en,
    input  wire        wr_en,
    input  wire        bf_en,
    input  wire [63:0] wr_data,
    output reg  [63:0] rdata,
    output wire [63:0] bf_data,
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

    // request registers at the macro pins
    reg       macro_men;
    reg       macro_wen;
    reg       macro_ren;
    reg [8:0] macro_addr;
    reg       bf_at_pins;
    reg       bf_at_dout;
    reg       bf_at_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men <= 1'b0;
            macro_wen <= 1'b0;
            macro_ren <= 1'b0;
            macro_addr <= 9'd0;
            bf_at_pins <= 1'b0;
            bf_at_dout <= 1'b0;
            bf_at_rdata <= 1'b0;
        end else begin
            macro_men <= rd_en | wr_en | bf_en;
            macro_wen <= wr_en;
            macro_ren <= rd_en | bf_en;
            macro_addr <= addr;
            bf_at_pins <= bf_en;
            bf_at_dout <= bf_at_pins;
            bf_at_rdata <= bf_at_dout;
        end
    end

    // macro
    wire [63:0] dout;

    sram_bank u_sram (
        .clk(clk),
        .rst_n(bist_rst_n),
        .men(macro_men),
        .wen(macro_wen),
        .ren(macro_ren),
        .addr(macro_addr),
        .din(wr_data),
        .dout(dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_data}})
    );

    // read data register at the pins
    // it loads every cycle with no enable in front: the macro holds its output between reads,
    // so it still holds the last read, functional or BIST, in the cycle after the access
    always @(posedge clk or negedge bist_rst_n) begin
        if (!bist_rst_n) begin
            rdata <= 64'd0;
        end else begin
            rdata <= dout;
        end
    end

    // beamformer read bus, zero unless this bank was granted
    assign bf_data = rdata & {64{bf_at_rdata}};

    // bist comparator
    wire mismatch;

    assign mismatch = |(rdata ^ {64{bist_expect}});

    always @(posedge clk or negedge bist_rst_n) begin
        if (!bist_rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_cmp && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
