    localparam real SPI_PERIOD_NS = 100.0;
    localparam real SPI_LEAD_NS   = 80.0;
    localparam real SPI_GAP_NS    = 100.0;
    localparam real SPI_SETUP_NS  = 45.0;
    localparam real SPI_TAIL_NS   = 10.0;
    localparam real SPI_RELEASE_NS = 90.0;
    localparam real SPI_MOSI_LATE_NS = 45.0;

    logic [31:0] spi_tx [0:511];
    logic [31:0] spi_rx [0:511];
    bit          spi_busy = 0;
    bit          spi_abort = 0;
    bit          spi_expect_cut = 0;
    bit          spi_gap_free = 0;
    realtime     spi_cs_rise_time = 0.0;

    logic [7:0]  spi_request_command;
    int          spi_request_words = 0;
    int          spi_request_bits = 0;
    realtime     spi_request_at = 0.0;
    int          spi_request_edge = 0;
    bit          spi_request = 0;
    bit          spi_done = 0;

    task automatic spi_lock();
        wait (!spi_busy);
        spi_busy = 1;
    endtask

    task automatic spi_unlock();
        spi_busy = 0;
    endtask

    task automatic spi_wait_idle();
        wait (!spi_busy);
    endtask

    // one transfer: the command byte, then whole words. bits_limit > 0 cuts it short after that many bits.
    // align_at > 0 puts rising edge align_edge at that time, else the transfer starts at a random phase to clk.
    task automatic spi_transfer(input logic [7:0] command, input int words, input int bits_limit,
                                input realtime align_at, input int align_edge);
        spi_request_command = command;
        spi_request_words = words;
        spi_request_bits = bits_limit;
        spi_request_at = align_at;
        spi_request_edge = align_edge;
        spi_request = 1;
        wait (spi_done);
        spi_request = 0;
        wait (!spi_done);
    endtask

    // a single process drives the bus, so that the transfer is compiled once
    initial begin : spi_engine
        forever begin
            wait (spi_request);
            spi_drive(spi_request_command, spi_request_words, spi_request_bits, spi_request_at, spi_request_edge);
            spi_done = 1;
            wait (!spi_request);
            spi_done = 0;
        end
    end

    // spi_miso is sampled SPI_SETUP_NS before each rising edge, and must hold until the edge
    task automatic spi_drive(input logic [7:0] command, input int words, input int bits_limit,
                             input realtime align_at, input int align_edge);
        int          bits;
        realtime     start;
        realtime     wanted;
        realtime     rise;
        realtime     mosi_at;
        logic        mosi_next;
        logic        sampled;
        logic [31:0] word;
        bit          judge;

        bits = 8 + 32 * words;
        if (bits_limit > 0 && bits_limit < bits)
            bits = bits_limit;

        start = spi_gap_free ? $realtime : spi_cs_rise_time + SPI_GAP_NS;
        spi_gap_free = 0;
        if (align_at > 0.0) begin
            wanted = align_at - SPI_LEAD_NS - real'(align_edge) * SPI_PERIOD_NS;
            if (wanted < start || wanted < $realtime)
                check(0, $sformatf("bench: an aligned SPI transfer was due at %0.1f ns and could not start", wanted));
            else
                start = wanted;
        end else begin
            if (start < $realtime)
                start = $realtime;
            start += real'($urandom_range(0, 8332)) / 1000.0;
        end
        if (start > $realtime)
            #(start - $realtime);

        judge = outputs_judged && !spi_expect_cut;
        spi_mosi = command[7];
        spi_cs_n = 0;
        mosi_at = 0.0;
        mosi_next = 1'b0;
        for (int i = 0; i < bits; i++) begin
            rise = start + SPI_LEAD_NS + real'(i) * SPI_PERIOD_NS;
            if (mosi_at > 0.0 && mosi_at <= rise - SPI_SETUP_NS) begin
                #(mosi_at - $realtime);
                spi_mosi = mosi_next;
                mosi_at = 0.0;
            end
            #(rise - SPI_SETUP_NS - $realtime);
            if (spi_abort)
                break;
            sampled = spi_miso;
            if (mosi_at > 0.0) begin
                #(mosi_at - $realtime);
                spi_mosi = mosi_next;
                mosi_at = 0.0;
            end
            #(rise - $realtime);
            spi_sclk = 1;
            judge = judge && outputs_judged && !spi_expect_cut;
            if (judge && spi_miso !== sampled)
                check(0, $sformatf("spi_miso changed less than 45 ns before rising edge %0d of command %02h", i, command));
            if (i < 8) begin
                if (judge && sampled !== 1'b0)
                    check(0, $sformatf("spi_miso is %b, not a driven 0, in bit %0d of command %02h", sampled, i, command));
            end else begin
                word = spi_rx[(i - 8) / 32];
                word[31 - (i - 8) % 32] = sampled;
                spi_rx[(i - 8) / 32] = word;
            end
            #(SPI_PERIOD_NS / 2.0);
            spi_sclk = 0;

            // spi_mosi may change up to 45 ns after the falling edge, and half the bits come at that limit
            if (i + 1 < bits) begin
                if (i + 1 < 8)
                    mosi_next = command[6 - i];
                else
                    mosi_next = spi_tx[(i + 1 - 8) / 32][31 - (i + 1 - 8) % 32];
                if ($urandom_range(0, 1) == 1)
                    mosi_at = $realtime + SPI_MOSI_LATE_NS;
                else
                    mosi_at = $realtime + real'($urandom_range(0, 45000)) / 1000.0;
            end
        end
        spi_sclk = 0;
        #(SPI_TAIL_NS);
        spi_cs_n = 1;
        spi_mosi = 0;
        spi_cs_rise_time = $realtime;

        // released once spi_cs_n is high
        #(SPI_RELEASE_NS);
        if (judge && outputs_judged && !spi_expect_cut && spi_cs_n && spi_miso !== 1'b1)
            check(0, $sformatf("spi_miso still driven %0.0f ns after spi_cs_n rose", SPI_RELEASE_NS));
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
        spi_lock();
        spi_transfer({1'b0, address}, 1, 0, 0.0, 0);
        value = spi_rx[0];
        spi_unlock();
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
        spi_lock();
        control_written_before(address, value);
        spi_tx[0] = value;
        spi_transfer({1'b1, address}, 1, 0, 0.0, 0);
        control_written_after(address, value);
        spi_unlock();
    endtask

    // the caller holds the lock, and the write takes effect at its last rising edge, placed at edge_at
    task automatic spi_write_at(input logic [6:0] address, input logic [31:0] value, input realtime edge_at);
        control_written_before(address, value);
        spi_tx[0] = value;
        spi_transfer({1'b1, address}, 1, 0, edge_at, 39);
        control_written_after(address, value);
    endtask

    // the caller holds the lock, and the register is read when the command byte ends, placed at edge_at
    task automatic spi_read_at(input logic [6:0] address, output logic [31:0] value, input realtime edge_at);
        spi_transfer({1'b0, address}, 1, 0, edge_at, 7);
        value = spi_rx[0];
    endtask

    // irq may rise as soon as the enable is written, and may take a moment to fall after it is cleared
    task automatic control_written_before(input logic [6:0] address, input logic [31:0] value);
        if (address == REG_CONTROL && (value & IRQ_ENABLE) != 0)
            irq_enabled = 1;
        if (address == REG_CONTROL && (value & SEARCH_ENABLE) != 0)
            search_enabled = 1;
    endtask

    task automatic control_written_after(input logic [6:0] address, input logic [31:0] value);
        if (address == REG_CONTROL && (value & (IRQ_ENABLE | SEARCH_ENABLE)) != (IRQ_ENABLE | SEARCH_ENABLE)) begin
            wait_clk(8);
            if ((value & IRQ_ENABLE) == 0)
                irq_enabled = 0;
            if ((value & SEARCH_ENABLE) == 0)
                search_enabled = 0;
        end
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic load_replica(input int first, input int count);
        logic [31:0] address;
        reg_write(REG_REPLICA_ADDR, 32'(first));
        spi_lock();
        for (int i = 0; i < count; i++)
            spi_tx[i] = {16'h0, case_replica[(first + i) % 512]};
        spi_transfer({1'b1, REG_REPLICA_DATA}, count, 0, 0.0, 0);
        spi_unlock();
        reg_read(REG_REPLICA_ADDR, address);
        check(address == 32'((first + count) % 512),
              $sformatf("REPLICA_ADDR is %0d after %0d replica words from %0d", address, count, first));
    endtask
