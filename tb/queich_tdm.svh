    localparam real BCLK_HALF_NS = 40.69;
    localparam real BIT_NS       = 81.38;
    localparam real FRAME_NS     = 128.0 * 81.38;
    localparam real TDM_DRIVE_NS = 36.0;
    localparam int  MAX_FRAMES   = 8192;

    // what the master sends in each 128-bit period
    localparam int TDM_IDLE    = 0;
    localparam int TDM_TRAFFIC = 1;
    localparam int TDM_CASE    = 2;
    localparam int TDM_STOP    = 3;

    logic [255:0] case_frames [0:MAX_FRAMES-1];
    int           case_frame_count = 0;

    int      tdm_mode = TDM_IDLE;
    longint  tdm_period = 0;
    realtime tdm_period_start = 0.0;
    int      tdm_case_next = 0;
    int      tdm_case_current = -1;
    bit      tdm_case_done = 0;
    int      tdm_ping_index = 0;
    int      case_ping_count = 0;
    int      case_pings [0:63];
    event    tdm_period_begun;

    // bit clock pauses: before case frame tdm_pause_frame[i] the clock stays high for
    // tdm_pause_cycles[i] core clock periods. Whole periods keep the clocks' phase.
    int      tdm_pause_count = 0;
    int      tdm_pause_frame [0:7];
    int      tdm_pause_cycles [0:7];

    // one 128-bit period from its first falling edge. A frame has fsync high from bit 0 for a random
    // number of bits, and each slot MSB first, the sample in its first 16 bits and random bits in the
    // rest. An idle period keeps fsync and the data low.
    task automatic tdm_send_period(input bit framed, input logic [255:0] frame);
        int          fsync_bits;
        int          slot;
        int          position;
        logic [15:0] junk [0:15];
        case ($urandom_range(0, 4))
            0: fsync_bits = 1;
            1: fsync_bits = 2;
            2: fsync_bits = 16;
            3: fsync_bits = 64;
            default: fsync_bits = 127;
        endcase
        foreach (junk[i])
            junk[i] = 16'($urandom);

        tdm_period++;
        tdm_period_start = $realtime + BCLK_HALF_NS;
        -> tdm_period_begun;
        for (int b = 0; b < 128; b++) begin
            slot = b / 32;
            position = b % 32;
            tdm_bclk = 0;
            #(TDM_DRIVE_NS);
            tdm_fsync = framed && b < fsync_bits;
            for (int line = 0; line < 4; line++)
                tdm_data[line] = !framed ? 1'b0
                               : position < 16 ? frame[16 * (4 * line + slot) + 15 - position]
                               : junk[4 * line + slot][31 - position];

            // ping_sync rises with the first bit of its frame and falls with the first bit of the next
            if (b == 0) begin
                ping_sync = 0;
                if (tdm_case_current >= 0 && tdm_ping_index < case_ping_count
                    && tdm_case_current == case_pings[tdm_ping_index]) begin
                    ping_sync = 1;
                    tdm_ping_index++;
                end
            end
            #(BCLK_HALF_NS - TDM_DRIVE_NS);
            tdm_bclk = 1;
            #(BCLK_HALF_NS);
        end
    endtask

    // after the last frame, so that its last slot is handed over before the bit clock stops
    task automatic tdm_send_idle_bits(input int count);
        repeat (count) begin
            tdm_bclk = 0;
            #(TDM_DRIVE_NS);
            tdm_fsync = 0;
            tdm_data = 4'b0;
            ping_sync = 0;
            #(BCLK_HALF_NS - TDM_DRIVE_NS);
            tdm_bclk = 1;
            #(BCLK_HALF_NS);
        end
        tdm_bclk = 0;
    endtask

    // traffic frames carry small random samples, so they keep the lanes busy and raise no burst.
    // Loud traffic goes to a quarter of full scale, so that one replica word gives a magnitude.
    // Steady traffic holds every channel at full scale, which the capture turns into I samples of
    // alternating sign and Q near 0, so that a few replica words of one value give a fixed magnitude.
    bit tdm_loud = 0;
    bit tdm_steady = 0;

    function automatic logic [255:0] traffic_frame();
        logic [255:0] frame;
        for (int c = 0; c < 16; c++)
            if (tdm_steady)
                frame[16 * c +: 16] = 16'h7FFF;
            else
                frame[16 * c +: 16] = tdm_loud ? 16'($signed(14'($urandom))) : 16'($signed(7'($urandom)));
        return frame;
    endfunction

    initial begin : tdm_master
        tdm_bclk = 0;
        tdm_fsync = 0;
        tdm_data = 4'b0;
        ping_sync = 0;
        #(real'($urandom_range(0, 81379)) / 1000.0);
        forever begin
            case (tdm_mode)
                TDM_CASE: begin
                    tdm_case_current = tdm_case_next;
                    tdm_case_next++;
                    for (int i = 0; i < tdm_pause_count; i++)
                        if (tdm_pause_frame[i] == tdm_case_current)
                            #(real'(tdm_pause_cycles[i]) * clk_period_ns);
                    tdm_send_period(1, case_frames[tdm_case_current]);
                    if (tdm_case_next >= case_frame_count) begin
                        tdm_case_current = -1;
                        tdm_send_idle_bits(8);
                        tdm_mode = TDM_STOP;
                        tdm_case_done = 1;
                    end
                end
                TDM_TRAFFIC: begin
                    tdm_case_current = -1;
                    tdm_send_period(1, traffic_frame());
                end
                TDM_STOP: begin
                    tdm_bclk = 0;
                    wait (tdm_mode != TDM_STOP);
                end
                default: begin
                    tdm_case_current = -1;
                    tdm_send_period(0, '0);
                end
            endcase
        end
    end

    task automatic tdm_pause_before(input int frame, input int cycles);
        tdm_pause_frame[tdm_pause_count] = frame;
        tdm_pause_cycles[tdm_pause_count] = cycles;
        tdm_pause_count++;
    endtask

    // the case's frames go out back to back, from the period after the next, or with at_once
    // from the next
    task automatic tdm_start_case(input bit at_once);
        tdm_case_next = 0;
        tdm_case_done = 0;
        tdm_ping_index = 0;
        if (!at_once)
            @(tdm_period_begun);
        tdm_mode = TDM_CASE;
    endtask

    // rising edge of a bit of a period, counted on from the period in progress
    function automatic realtime tdm_bit_time(input longint period_number, input real bit_position);
        return tdm_period_start + real'(period_number - tdm_period) * FRAME_NS + bit_position * BIT_NS;
    endfunction

    task automatic tdm_wait_periods(input int count);
        repeat (count)
            @(tdm_period_begun);
    endtask
