module spi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_en,
    output wire        transfer_active,
    output wire        bit_strobe,
    output wire        read_take,
    output wire [6:0]  read_address,
    input  wire [31:0] read_data,
    output wire        write_strobe,
    output wire [6:0]  write_address,
    output wire [15:0] write_data
);

    // pin synchronizers
    wire sclk_sync;
    wire cs_n_sync;
    wire mosi_sync;

    sync_2ff u_sync_sclk (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_sclk),
        .q(sclk_sync)
    );

    sync_2ff u_sync_cs_n (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_cs_n),
        .q(cs_n_sync)
    );

    sync_2ff u_sync_mosi (
        .clk(clk),
        .rst_n(rst_n),
        .d(spi_mosi),
        .q(mosi_sync)
    );

    // edge and frame detection
    reg        armed_q;
    reg        sclk_q;
    reg [4:0]  bit_count_q;
    reg        command_q;
    reg        write_q;
    reg [6:0]  address_q;
    reg [14:0] receive_q;
    reg [30:0] transmit_q;
    reg        miso_q;
    reg        miso_en_q;

    wire selected;
    wire rise;
    wire boundary;
    wire reading;

    assign selected = armed_q & ~cs_n_sync;
    assign rise = selected & sclk_sync & ~sclk_q;

    // the counter wraps every 32 bits, so bit 7 ends the command byte and then every data word
    assign boundary = rise & (bit_count_q == 5'd7);

    assign read_address = command_q ? {receive_q[5:0], mosi_sync} : address_q;
    assign reading = command_q ? ~receive_q[6] : ~write_q;
    assign read_take = boundary & reading;

    assign write_strobe = boundary & ~command_q & write_q;
    assign write_address = address_q;
    assign write_data = {receive_q, mosi_sync};

    assign transfer_active = selected;
    assign bit_strobe = rise;

    // a transfer cut by the chip reset is ignored until spi_cs_n has been seen high
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            sclk_q <= 1'b0;
        end else begin
            armed_q <= armed_q | cs_n_sync;
            sclk_q <= sclk_sync;
        end
    end

    // command and receive shift; no register uses more than the low 16 bits of a written word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count_q <= 5'd0;
            command_q <= 1'b1;
            write_q <= 1'b0;
            address_q <= 7'd0;
            receive_q <= 15'd0;
        end else if (!selected) begin
            bit_count_q <= 5'd0;
            command_q <= 1'b1;
        end else if (rise) begin
            bit_count_q <= bit_count_q + 5'd1;
            receive_q <= {receive_q[13:0], mosi_sync};
            if (boundary && command_q) begin
                command_q <= 1'b0;
                write_q <= receive_q[6];
                address_q <= {receive_q[5:0], mosi_sync};
            end
        end
    end

    // transmit shift; the pin bit moves on the same edge that samples mosi
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transmit_q <= 31'd0;
            miso_q <= 1'b0;
        end else if (!selected) begin
            transmit_q <= 31'd0;
            miso_q <= 1'b0;
        end else if (read_take) begin
            transmit_q <= read_data[30:0];
            miso_q <= read_data[31];
        end else if (rise) begin
            transmit_q <= {transmit_q[29:0], 1'b0};
            miso_q <= transmit_q[30];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miso_en_q <= 1'b0;
        end else begin
            miso_en_q <= selected;
        end
    end

    assign spi_miso = miso_q;
    assign spi_miso_en = miso_en_q;

endmodule
