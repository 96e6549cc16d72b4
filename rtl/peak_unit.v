module peak_unit #(
    parameter CHANNELS = 6,
    parameter FIRST_CHANNEL = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [29:0] sum_up_i,
    input  wire [29:0] sum_up_q,
    input  wire [29:0] sum_dn_i,
    input  wire [29:0] sum_dn_q,
    input  wire        sum_valid,
    input  wire [2:0]  sum_slot,
    input  wire [8:0]  frame_addr,
    input  wire        peak_clear,
    output reg         res_valid,
    output wire [3:0]  res_channel,
    output reg  [15:0] res_up_mag,
    output reg  [15:0] res_dn_mag,
    input  wire [2:0]  dv_local,
    output reg  [31:0] dv_data,
    input  wire [2:0]  pk_local,
    input  wire        pk_replica,
    output reg  [24:0] pk_data
);

    function [29:0] absolute(input [29:0] value);
        begin
            absolute = value[29] ? (~value + 30'd1) : value;
        end
    endfunction

    // the larger operand is chosen by a registered compare, which keeps the compare out of the adder's cycle
    function [15:0] magnitude(input [29:0] abs_i, input [29:0] abs_q, input i_larger);
        reg [29:0] larger;
        reg [28:0] half_smaller;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [29:0] estimate;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            if (i_larger) begin
                larger = abs_i;
                half_smaller = abs_q[29:1];
            end else begin
                larger = abs_q;
                half_smaller = abs_i[29:1];
            end
            estimate = larger + {1'b0, half_smaller};
            magnitude = (|estimate[29:28]) ? 16'hffff : estimate[27:12];
        end
    endfunction

    function [15:0] down_part(input [17:0] shifted);
        begin
            if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
                down_part = shifted[15:0];
            end else begin
                down_part = shifted[17] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    // magnitudes of the finished channel, res_valid four cycles after its last accumulate
    wire        abs_clk;
    reg  [29:0] abs_up_i;
    reg  [29:0] abs_up_q;
    reg  [29:0] abs_dn_i;
    reg  [29:0] abs_dn_q;
    reg         abs_ready;

    clock_gate u_abs_gate (
        .clk(clk),
        .enable(sum_valid),
        .test_enable(test_mode),
        .gclk(abs_clk)
    );

    always @(posedge abs_clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_up_i <= 30'd0;
            abs_up_q <= 30'd0;
            abs_dn_i <= 30'd0;
            abs_dn_q <= 30'd0;
        end else begin
            abs_up_i <= absolute(sum_up_i);
            abs_up_q <= absolute(sum_up_q);
            abs_dn_i <= absolute(sum_dn_i);
            abs_dn_q <= absolute(sum_dn_q);
        end
    end

    reg up_i_larger;
    reg dn_i_larger;
    reg compare_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_ready <= 1'b0;
            compare_ready <= 1'b0;
            res_valid <= 1'b0;
            up_i_larger <= 1'b0;
            dn_i_larger <= 1'b0;
            res_up_mag <= 16'd0;
            res_dn_mag <= 16'd0;
        end else begin
            abs_ready <= sum_valid;
            compare_ready <= abs_ready;
            res_valid <= compare_ready;
            up_i_larger <= (abs_up_i >= abs_up_q);
            dn_i_larger <= (abs_dn_i >= abs_dn_q);
            res_up_mag <= magnitude(abs_up_i, abs_up_q, up_i_larger);
            res_dn_mag <= magnitude(abs_dn_i, abs_dn_q, dn_i_larger);
        end
    end

    localparam integer FIRST_INDEX = FIRST_CHANNEL;
    localparam [3:0] FIRST = FIRST_INDEX[3:0];

    assign res_channel = FIRST + {1'b0, sum_slot};

    // running peaks, read for the update
    wire [25*CHANNELS-1:0] peak_up_all;
    wire [25*CHANNELS-1:0] peak_dn_all;
    reg  [15:0]            stored_up_mag;
    reg  [15:0]            stored_dn_mag;
    wire                   up_larger;
    wire                   dn_larger;
    wire [24:0]            up_entry;
    wire [24:0]            dn_entry;

    integer c;

    always @* begin
        stored_up_mag = 16'd0;
        stored_dn_mag = 16'd0;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (sum_slot == c[2:0]) begin
                stored_up_mag = peak_up_all[25*c +: 16];
                stored_dn_mag = peak_dn_all[25*c +: 16];
            end
        end
    end

    assign up_larger = res_valid & (res_up_mag > stored_up_mag);
    assign dn_larger = res_valid & (res_dn_mag > stored_dn_mag);

    // a clear in the cycle of an update wins, and that frame's value is lost
    assign up_entry = peak_clear ? 25'd0 : {frame_addr, res_up_mag};
    assign dn_entry = peak_clear ? 25'd0 : {frame_addr, res_dn_mag};

    // per-channel storage, each group on its own clock gate
    wire [32*CHANNELS-1:0] down_all;

    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
            wire        this_slot;
            wire        dv_clk;
            wire        up_clk;
            wire        dn_clk;
            reg  [31:0] down_value;
            reg  [24:0] peak_up;
            reg  [24:0] peak_dn;

            assign this_slot = (sum_slot == channel);

            clock_gate u_dv_gate (
                .clk(clk),
                .enable(sum_valid & this_slot),
                .test_enable(test_mode),
                .gclk(dv_clk)
            );

            clock_gate u_up_gate (
                .clk(clk),
                .enable(peak_clear | (up_larger & this_slot)),
                .test_enable(test_mode),
                .gclk(up_clk)
            );

            clock_gate u_dn_gate (
                .clk(clk),
                .enable(peak_clear | (dn_larger & this_slot)),
                .test_enable(test_mode),
                .gclk(dn_clk)
            );

            always @(posedge dv_clk or negedge rst_n) begin
                if (!rst_n) begin
                    down_value <= 32'd0;
                end else begin
                    down_value <= {down_part(sum_dn_i[29:12]), down_part(sum_dn_q[29:12])};
                end
            end

            always @(posedge up_clk or negedge rst_n) begin
                if (!rst_n) begin
                    peak_up <= 25'd0;
                end else begin
                    peak_up <= up_entry;
                end
            end

            always @(posedge dn_clk or negedge rst_n) begin
                if (!rst_n) begin
                    peak_dn <= 25'd0;
                end else begin
                    peak_dn <= dn_entry;
                end
            end

            assign down_all[32*channel +: 32] = down_value;
            assign peak_up_all[25*channel +: 25] = peak_up;
            assign peak_dn_all[25*channel +: 25] = peak_dn;
        end
    endgenerate

    // reads for the bearing unit and the host
    integer r;

    always @* begin
        dv_data = 32'd0;
        pk_data = 25'd0;
        for (r = 0; r < CHANNELS; r = r + 1) begin
            if (dv_local == r[2:0]) begin
                dv_data = down_all[32*r +: 32];
            end
            if (pk_local == r[2:0]) begin
                pk_data = pk_replica ? peak_dn_all[25*r +: 25] : peak_up_all[25*r +: 25];
            end
        end
    end

endmodule
