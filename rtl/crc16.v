module crc16 (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire enable,
    input  wire first_bit,
    input  wire second_bit,
    output wire zero
);

    // polynomial 0x1021, two message bits per enable, first_bit ahead of second_bit
    reg  [15:0] remainder;
    wire [15:0] after_first;
    wire [15:0] after_second;

    assign after_first = {remainder[14:0], 1'b0} ^ ({16{remainder[15] ^ first_bit}} & 16'h1021);
    assign after_second = {after_first[14:0], 1'b0} ^ ({16{after_first[15] ^ second_bit}} & 16'h1021);
    assign zero = (remainder == 16'h0000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 16'hFFFF;
        end else if (clear) begin
            remainder <= 16'hFFFF;
        end else if (enable) begin
            remainder <= after_second;
        end
    end

endmodule
