    localparam int MAX_WORDS  = 64;
    localparam int MAX_WRITES = 1024;

    // params.hex words
    localparam int PARAM_FRAMES        = 0;
    localparam int PARAM_SETUP_WRITES  = 1;
    localparam int PARAM_EXPECT_WORDS  = 2;
    localparam int PARAM_PINGS         = 3;
    localparam int PARAM_REPLICA_WORDS = 4;
    localparam int PARAM_STREAM_WRITES = 5;
    localparam int PARAM_SAMPLE_COUNT  = 6;
    localparam int PARAM_PING_TIME     = 7;
    localparam int PARAM_COUNTERS      = 8;

    logic [31:0] case_params [0:8];
    logic [15:0] case_replica [0:511];
    logic [39:0] case_setup [0:63];
    logic [71:0] case_writes [0:MAX_WRITES-1];
    logic [31:0] case_expect [0:MAX_WORDS-1];
    bit          case_loaded = 0;
    int          case_records = 0;
    int          case_replica_words = 0;
    int          case_setup_count = 0;
    int          case_write_count = 0;

    // record reading while a case plays
    bit          reader_on = 0;
    bit          reader_busy = 0;
    int          records_read = 0;
    int          corr_cycles_seen = 0;
    int          steer_cycles_seen = 0;

    // down windows that the detector watch saw close
    int          windows_seen = 0;

    // first poll that found DECODE, and the first irq of the case
    realtime     decode_seen_at = -1.0;
    realtime     first_irq_at = -1.0;

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 0;
        $fclose(fd);
        return 1;
    endfunction

    task automatic load_case(input string name);
        string folder;
        case_loaded = 0;
        folder = {"tests/cases/", name, "/"};
        if (!file_exists({folder, "params.hex"}) || !file_exists({folder, "replica.hex"}) || !file_exists({folder, "setup.hex"})
            || !file_exists({folder, "tdm.hex"}) || !file_exists({folder, "ping.hex"}) || !file_exists({folder, "writes.hex"})
            || !file_exists({folder, "expect.hex"})) begin
            check(0, $sformatf("case %s lacks one of its seven files", name));
            return;
        end
        foreach (case_params[i])
            case_params[i] = '0;
        $readmemh({folder, "params.hex"}, case_params);
        case_frame_count = int'(case_params[PARAM_FRAMES]);
        case_setup_count = int'(case_params[PARAM_SETUP_WRITES]);
        case_records = int'(case_params[PARAM_EXPECT_WORDS]) / 4;
        case_ping_count = int'(case_params[PARAM_PINGS]);
        case_replica_words = int'(case_params[PARAM_REPLICA_WORDS]);
        case_write_count = int'(case_params[PARAM_STREAM_WRITES]);
        if (case_frame_count < 2 || case_frame_count > MAX_FRAMES || case_setup_count > 64
            || case_params[PARAM_EXPECT_WORDS] > MAX_WORDS || case_params[PARAM_EXPECT_WORDS] % 4 != 0
            || case_ping_count > 64 || case_replica_words > 512 || case_write_count > MAX_WRITES) begin
            check(0, $sformatf("case %s: params.hex is out of the bench's range", name));
            return;
        end
        $readmemh({folder, "replica.hex"}, case_replica);
        $readmemh({folder, "tdm.hex"}, case_frames, 0, case_frame_count - 1);
        if (case_setup_count > 0)
            $readmemh({folder, "setup.hex"}, case_setup, 0, case_setup_count - 1);
        if (case_ping_count > 0)
            $readmemh({folder, "ping.hex"}, case_pings, 0, case_ping_count - 1);
        if (case_write_count > 0)
            $readmemh({folder, "writes.hex"}, case_writes, 0, case_write_count - 1);
        if (case_records > 0)
            $readmemh({folder, "expect.hex"}, case_expect, 0, 4 * case_records - 1);
        case_loaded = 1;
        extend_watchdog(real'(case_frame_count) * FRAME_NS + 30.0e6);
        $display("case %s: %0d frames, %0d records", name, case_frame_count, case_records);
    endtask

    task automatic compare_record(input logic [31:0] words [0:3]);
        if (records_read >= case_records) begin
            check(0, $sformatf("record %0d read, the case has %0d: %08h %08h %08h %08h",
                               records_read, case_records, words[0], words[1], words[2], words[3]));
        end else begin
            for (int w = 0; w < 4; w++)
                check(words[w] === case_expect[4 * records_read + w],
                      $sformatf("record %0d word %0d is %08h, expected %08h", records_read, w, words[w], case_expect[4 * records_read + w]));
        end
        records_read++;
    endtask

    // drains the FIFO a record at a time, and checks irq and IRQ_PENDING when irq called for it
    task automatic drain_fifo(input bit irq_driven);
        logic [31:0] words [0:3];
        int          level;
        spi_lock();
        spi_transfer({1'b0, REG_STATUS}, 1, 0, 0.0, 0);
        level = int'(spi_rx[0][4:0]);
        if (irq_driven) begin
            check(level >= 4, $sformatf("irq is high with %0d words in the FIFO", level));
            check(spi_rx[0][5] === 1'b1, "STATUS.IRQ_PENDING is clear with irq high");
        end
        check(level <= 16, $sformatf("FIFO_LEVEL reads %0d", level));
        while (level >= 4) begin
            spi_transfer({1'b0, REG_FIFO_DATA}, 4, 0, 0.0, 0);
            for (int w = 0; w < 4; w++)
                words[w] = spi_rx[w];
            compare_record(words);
            level -= 4;
            if (level < 4) begin
                spi_transfer({1'b0, REG_STATUS}, 1, 0, 0.0, 0);
                level = int'(spi_rx[0][4:0]);
            end
        end
        if (irq_driven && irq === 1'b1)
            check(0, "irq still high with the FIFO empty");
        // each burst's last restart sets the last steering latency before its record is offered
        if (irq_driven) begin
            spi_transfer({1'b0, REG_STEER_CYCLES}, 1, 0, 0.0, 0);
            check(spi_rx[0][31:16] >= STEER_CYCLES_MIN && spi_rx[0][31:16] <= spi_rx[0][15:0],
                  $sformatf("STEER_CYCLES %08h after record %0d: last under %0d or above largest",
                            spi_rx[0], records_read, STEER_CYCLES_MIN));
        end
        spi_unlock();
    endtask

    task automatic record_reader();
        reader_busy = 1;
        while (reader_on) begin
            wait (irq === 1'b1 || !reader_on);
            if (!reader_on)
                break;
            if (first_irq_at < 0.0)
                first_irq_at = $realtime;
            drain_fifo(1);
        end
        reader_busy = 0;
    endtask

    task automatic peak_read(input int channel, input bit replica, output logic [15:0] magnitude, output logic [8:0] address);
        logic [31:0] value;
        reg_write(REG_PEAK_SELECT, {27'h0, replica, 4'(channel)});
        reg_read(REG_PEAK_DATA, value);
        check(value[31:25] === 7'h0, $sformatf("PEAK_DATA %08h of channel %0d replica %0d sets unlisted bits", value, channel, replica));
        magnitude = value[15:0];
        address = value[24:16];
    endtask

    // STATUS.DETECT_STATE polled at bit 40 of every frame, where neither a stream write, which begins
    // with its frame, nor the poll itself reaches the next frame. A poll that finds the interface busy
    // is skipped, so a state may pass unseen. From the first poll in DOWN_WINDOW to the first in DECODE
    // the detector takes 384 + WINDOW - FALL_COUNT steps of one sample, two frames each, and it leaves
    // IDLE at the 384th sample. The watch is left waiting for a frame once the case ends.
    task automatic detector_watch(input int window_steps, input bit check_fill);
        logic [31:0] status;
        int          state;
        int          previous;
        int          frame;
        int          last_poll;
        int          entered;
        int          entered_after;
        int          frames_low;
        int          frames_high;
        windows_seen = 0;
        decode_seen_at = -1.0;
        previous = STATE_IDLE;
        last_poll = -1;
        entered = -1;
        entered_after = -1;
        while (!tdm_case_done) begin
            @(tdm_period_begun);
            #(40.0 * BIT_NS);
            frame = tdm_case_current;
            if (tdm_case_done || frame < 0 || spi_busy)
                continue;
            reg_read(REG_STATUS, status);
            state = int'(status[10:8]);
            if (state != previous) begin
                if (previous == STATE_IDLE && check_fill)
                    check(state == STATE_SEARCH && frame == 2 * 384,
                          $sformatf("detector left IDLE for state %0d at frame %0d, not for SEARCH at frame %0d", state, frame, 2 * 384));
                if (state == STATE_DOWN_WINDOW) begin
                    if (last_poll == frame - 1)
                        check(previous == STATE_UP_TRACK, $sformatf("DOWN_WINDOW entered from state %0d at frame %0d", previous, frame));
                    entered = frame;
                    entered_after = last_poll;
                end
                if (previous == STATE_DOWN_WINDOW) begin
                    check(state == STATE_DECODE, $sformatf("DOWN_WINDOW left for state %0d at frame %0d with a burst in it", state, frame));
                    frames_low = last_poll + 1 - entered;
                    frames_high = frame - entered_after - 1;
                    check(2 * window_steps >= frames_low - 1 && 2 * window_steps <= frames_high + 1,
                          $sformatf("DOWN_WINDOW lasted %0d to %0d frames, from frame %0d, against %0d steps of the window",
                                    frames_low, frames_high, entered, window_steps));
                    windows_seen++;
                end
                if (state == STATE_DECODE && decode_seen_at < 0.0)
                    decode_seen_at = $realtime;
                if (previous == STATE_DECODE && last_poll == frame - 1)
                    check(state == STATE_SEARCH, $sformatf("DECODE left for state %0d at frame %0d", state, frame));
                previous = state;
            end
            last_poll = frame;
        end
    endtask

    task automatic setup_writes();
        for (int i = 0; i < case_setup_count; i++)
            reg_write(case_setup[i][38:32], case_setup[i][31:0]);
    endtask

    // each write begins when its frame begins, or when the one before it ends
    task automatic stream_writes();
        for (int i = 0; i < case_write_count; i++) begin
            wait (tdm_case_current >= int'(case_writes[i][71:40]) || tdm_case_done);
            reg_write(case_writes[i][38:32], case_writes[i][31:0]);
        end
    endtask

    task automatic reload_replica_at(input int frame_index);
        wait (tdm_case_current >= frame_index || tdm_case_done);
        load_replica(0, case_replica_words);
    endtask

    // replica and setup writes after the chip reset, before the first frame
    task automatic case_prologue(input bit hold_datapath);
        if (hold_datapath)
            reg_write(REG_CONTROL, DP_RESET);
        load_replica(0, case_replica_words);
        if (hold_datapath)
            reg_write(REG_CONTROL, 32'h0);
        setup_writes();
    endtask

    // streams the case from frame 0, reading records as irq rises, and checks the end state.
    // reload_frame >= 0 writes the whole replica again from that frame on.
    task automatic case_stream(input int reload_frame, input bit at_once);
        logic [31:0] value;
        logic [31:0] detect;
        int          window_steps;
        records_read = 0;
        first_irq_at = -1.0;
        reader_on = 1;
        reg_read(REG_DETECT, detect);
        window_steps = 384 + int'(detect[15:8]) - (detect[7:0] == 0 ? 1 : int'(detect[7:0]));
        fork
            record_reader();
            stream_writes();
            detector_watch(window_steps, case_write_count == 0);
        join_none
        if (reload_frame >= 0)
            fork
                reload_replica_at(reload_frame);
            join_none
        tdm_start_case(at_once);
        wait (tdm_case_done);

        // the stream ends, then the host waits and drains the FIFO
        wait_clk(5000);
        reader_on = 0;
        wait (!reader_busy);
        drain_fifo(0);
        check(records_read == case_records, $sformatf("%0d records read, %0d expected", records_read, case_records));
        if (search_enabled)
            check(windows_seen == case_records, $sformatf("%0d down windows seen, %0d records expected", windows_seen, case_records));
        check(irq === 1'b0, "irq high with the FIFO empty at the end of the case");
        reg_read(REG_SAMPLE_COUNT, value);
        check(value === case_params[PARAM_SAMPLE_COUNT],
              $sformatf("SAMPLE_COUNT is %0d, expected %0d", value, case_params[PARAM_SAMPLE_COUNT]));
        reg_read(REG_PING_TIME, value);
        check(value === case_params[PARAM_PING_TIME],
              $sformatf("PING_TIME is %0d, expected %0d", value, case_params[PARAM_PING_TIME]));
        reg_read(REG_COUNTERS, value);
        check(value[23:0] === case_params[PARAM_COUNTERS][23:0],
              $sformatf("COUNTERS bits 23:0 are %06h, expected %06h", value[23:0], case_params[PARAM_COUNTERS][23:0]));
        check_cycle_registers(case_records > 0);
        if (case_records > 0)
            check_running_peaks();
    endtask

    // A plane wave reaches every hydrophone at one level, within the array's 4 samples of delay,
    // so after a burst every channel's running peak is near the largest. The largest down peak is
    // the preamble's, which the records report.
    task automatic check_running_peaks();
        logic [15:0] magnitude [0:1][0:15];
        logic [8:0]  address [0:1][0:15];
        logic [15:0] largest [0:1];
        int          strongest [0:1];
        logic [15:0] reported;
        logic [31:0] threshold;
        int          distance;
        string       name;
        reg_read(REG_THRESHOLD, threshold);
        reported = 0;
        for (int r = 0; r < case_records; r++)
            if (case_expect[4 * r + 2][15:0] > reported)
                reported = case_expect[4 * r + 2][15:0];
        for (int replica = 0; replica < 2; replica++) begin
            largest[replica] = 0;
            strongest[replica] = 0;
            for (int channel = 0; channel < 16; channel++) begin
                peak_read(channel, replica[0], magnitude[replica][channel], address[replica][channel]);
                if (magnitude[replica][channel] > largest[replica]) begin
                    largest[replica] = magnitude[replica][channel];
                    strongest[replica] = channel;
                end
            end
        end
        check(largest[1] == reported, $sformatf("largest running down peak %0d, the records report %0d", largest[1], reported));
        check(largest[0] > threshold[15:0], $sformatf("largest running up peak %0d, under THRESHOLD %0d", largest[0], threshold[15:0]));
        for (int replica = 0; replica < 2; replica++) begin
            name = replica == 1 ? "down" : "up";
            for (int channel = 0; channel < 16; channel++) begin
                check(2 * int'(magnitude[replica][channel]) >= int'(largest[replica]),
                      $sformatf("channel %0d running %s peak %0d, under half of the largest %0d", channel,
                                name, magnitude[replica][channel], largest[replica]));
                distance = int'(address[replica][channel]) - int'(address[replica][strongest[replica]]);
                if (distance > 256)
                    distance -= 512;
                if (distance < -256)
                    distance += 512;
                if (case_records == 1)
                    check(distance >= -5 && distance <= 5,
                          $sformatf("channel %0d running %s peak at ring address %0d, channel %0d at %0d", channel,
                                    name, address[replica][channel], strongest[replica], address[replica][strongest[replica]]));
            end
        end
    endtask

    task automatic check_cycle_registers(input bit steered);
        logic [31:0] frame_cycles;
        logic [31:0] steer_cycles;
        reg_read(REG_FRAME_CYCLES, frame_cycles);
        reg_read(REG_STEER_CYCLES, steer_cycles);
        check(frame_cycles[15:0] <= CORR_CYCLES_MAX,
              $sformatf("FRAME_CYCLES largest %0d, over %0d", frame_cycles[15:0], CORR_CYCLES_MAX));
        check(frame_cycles[15:0] >= LANE_CYCLES_MIN && frame_cycles[31:16] <= frame_cycles[15:0],
              $sformatf("FRAME_CYCLES %08h: largest below %0d or last above largest", frame_cycles, LANE_CYCLES_MIN));
        check(steer_cycles[15:0] <= STEER_CYCLES_MAX,
              $sformatf("STEER_CYCLES largest %0d, over %0d", steer_cycles[15:0], STEER_CYCLES_MAX));
        check(steer_cycles[31:16] <= steer_cycles[15:0], $sformatf("STEER_CYCLES %08h: last above largest", steer_cycles));
        if (steered)
            check(steer_cycles[31:16] >= STEER_CYCLES_MIN,
                  $sformatf("STEER_CYCLES %08h after a decoded burst: last under %0d", steer_cycles, STEER_CYCLES_MIN));
        corr_cycles_seen = int'(frame_cycles[15:0]);
        steer_cycles_seen = int'(steer_cycles[15:0]);
    endtask
