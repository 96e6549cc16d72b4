module rotating_bank #(
    parameter DEPTH = 8,
    parameter WIDTH = 28
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             rotate,
    input  wire             replace,
    input  wire [WIDTH-1:0] data,
    output wire [WIDTH-1:0] head
);

    // entry 0 is the head; a rotation moves every entry down one place and the head to the tail
    wire             bank_clk;
    wire [WIDTH-1:0] tail;
    reg  [DEPTH*WIDTH-1:0] entries;

    clock_gate u_gate (
        .clk(clk),
        .enable(rotate),
        .test_enable(test_mode),
        .gclk(bank_clk)
    );

    assign tail = replace ? data : entries[WIDTH-1:0];
    assign head = entries[WIDTH-1:0];

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            entries <= {DEPTH*WIDTH{1'b0}};
        end else begin
            entries <= {tail, entries[DEPTH*WIDTH-1:WIDTH]};
        end
    end

endmodule
