module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_n
);

    // in test mode the chip reset pin drives both the stages and the output, so scan controls them
    wire stage_rst_n;
    reg  stage1_q;
    reg  stage2_q;

    assign stage_rst_n = test_mode ? test_rst_n : arst_n;

    always @(posedge clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule
