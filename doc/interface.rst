Queich-USBL interface
=====================

The host sees Queich-USBL through an SPI slave with a register file, a results FIFO and an interrupt pin. The ADCs deliver samples over four TDM lines. A tester reaches the memory BIST through an IEEE 1149.1 TAP and the logic through six scan chains.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Timing
     - Function
   * - ``clk``
     - in
     - west
     - 120 MHz
     - core clock
   * - ``rst_n``
     - in
     - west
     - asynchronous
     - chip reset, active low
   * - ``tdm_bclk``
     - in
     - west
     - 12.288 MHz
     - TDM bit clock, forwarded with the data
   * - ``tdm_fsync``
     - in
     - west
     - 36 ns after the falling edge of ``tdm_bclk``
     - TDM frame sync
   * - ``tdm_data[3:0]``
     - in
     - west
     - 36 ns after the falling edge of ``tdm_bclk``
     - TDM data, line 0 to 3
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - 45 ns against ``spi_vclk``, synchronized
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out (tri-state)
     - north
     - 45 ns against ``spi_vclk``
     - SPI data out, driven while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - north
     - 45 ns against ``spi_vclk``
     - interrupt, active high
   * - ``ping_sync``
     - in
     - north
     - asynchronous, synchronized, high and low for at least two ``clk`` periods (16.7 ns) each
     - rising edge marks a ping
   * - ``jtag_tck``
     - in
     - south
     - 10 MHz
     - TAP clock
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - south
     - 45 ns against ``jtag_tck``
     - TAP inputs
   * - ``jtag_tdo``
     - out (tri-state)
     - south
     - 45 ns against ``jtag_tck``, launched on the falling edge
     - TAP output
   * - ``jtag_trst_n``
     - in
     - south
     - asynchronous
     - TAP reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - south
     - 22 ns
     - scan shift enable
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - south
     - 22 ns
     - scan chains 0 to 2
   * - ``scan_in[5:3]``, ``scan_out[5:3]``
     - in, out
     - east
     - 22 ns
     - scan chains 3 to 5

Inputs use ``sg13g2_IOPadIn``, ``irq`` and ``scan_out`` use ``sg13g2_IOPadOut30mA``, and ``spi_miso`` and ``jtag_tdo`` use ``sg13g2_IOPadTriOut30mA``. Board loads are 10 pF. ``scan_out`` is held low unless ``test_mode`` is set.

SPI protocol
------------

The slave works in mode 0 and oversamples its three inputs in ``clk`` through ``sync_2ff``. It samples ``spi_mosi`` and advances ``spi_miso`` on the synchronized rising edge of ``spi_sclk``, so each new bit is on the pin about 41 ns after the rising edge that the master used, and the master must sample ``spi_miso`` at the next rising edge. This departs from the usual mode 0 timing, in which the slave changes data on the falling edge. The host must hold ``spi_cs_n`` low for at least 80 ns before the first rising edge of ``spi_sclk``, and high for at least 100 ns between transfers. ``spi_sclk`` may run at up to 10 MHz with a high and a low time of at least 45 ns each.

A transfer starts when ``spi_cs_n`` falls. The first byte is a command, MSB first: bit 7 is 1 for a write and 0 for a read, bits 6:0 the register address. Data words of 32 bits follow, MSB first, for as long as ``spi_cs_n`` stays low. Every word of a transfer accesses the same address, which suits REPLICA_DATA and FIFO_DATA. A write takes effect when the word's 32nd bit has been sampled. A read takes the register's value when the command byte or the previous word is complete, and ``spi_miso`` carries it MSB first during the next 32 clocks. ``spi_miso`` is 0 during the command byte. A transfer cut short leaves the partial word unused. A word of FIFO_DATA leaves the FIFO at the first rising edge of ``spi_sclk`` after its value was taken, so a read that ends on a word boundary takes nothing more, and a read cut short inside a word has still taken that word.

After the chip reset the slave accepts a transfer only once it has seen ``spi_cs_n`` high, so the host keeps ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises. A transfer that a chip reset cuts off is ignored to its end.

Registers
---------

All registers are 32 bits wide. Unlisted bits read as 0 and ignore writes. Unlisted addresses read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x51550001
     - chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - 0 SEARCH_ENABLE, 1 DP_RESET, 2 TDM_RESET, 3 IRQ_ENABLE, 4 PEAK_CLEAR (write 1 to clear the running peaks, reads 0), 5 DROP_IRQ_ENABLE (release 1.1)
   * - 0x02
     - STATUS
     - R, W1C
     - 0x00000000
     - 4:0 FIFO_LEVEL (words), 5 IRQ_PENDING (the FIFO is not empty, whatever IRQ_ENABLE says), 6 BIST_ACTIVE (set from the start of a run until the run has ended and the start level is low; replica writes are refused while it is set), 7 REPLICA_REFUSED (sticky, write 1 to clear), 10:8 DETECT_STATE (0 IDLE, 1 SEARCH, 2 UP_TRACK, 3 DOWN_WINDOW, 4 DECODE), 11 RECORD_DROPPED (release 1.1; sticky, write 1 to clear, cleared by the chip reset and the datapath reset)
   * - 0x03
     - THRESHOLD
     - RW
     - 0x00000400
     - 15:0 detection threshold on the magnitude estimate
   * - 0x04
     - DETECT
     - RW
     - 0x00002008
     - 7:0 FALL_COUNT (frames), 15:8 WINDOW (samples each side of the expected down peak)
   * - 0x05
     - REPLICA_ADDR
     - RW
     - 0x00000000
     - 8:0 next replica word to write
   * - 0x06
     - REPLICA_DATA
     - W
     - 
     - 15:0 replica word; written to REPLICA_ADDR, which then increments modulo 512. A refused write also advances REPLICA_ADDR. Reads 0.
   * - 0x07
     - FIFO_DATA
     - R
     - 
     - next FIFO word; reading takes it from the FIFO. Reads 0 and takes nothing when the FIFO is empty
   * - 0x08
     - PING_TIME
     - R
     - 0x00000000
     - SAMPLE_COUNT at the last rising edge of ``ping_sync``
   * - 0x09
     - SAMPLE_COUNT
     - R
     - 0x00000000
     - ``sample_done`` pulses since the chip reset, modulo 2^32 (the sample of a cut odd frame is written but not counted)
   * - 0x0A
     - BEARING_SCALE
     - RW
     - see Bearing
     - 15:0 phase to direction cosine scale
   * - 0x0B
     - EQ_CONFIG
     - RW
     - 0x00000000
     - 15:0 equalizer settings, see Equalizer
   * - 0x0C
     - FRAME_CYCLES
     - R
     - 0x00000000
     - 15:0 largest frame time since the datapath reset, 31:16 last frame time (cycles from ``sample_done`` to ``last_acc``)
   * - 0x0D
     - STEER_CYCLES
     - R
     - 0x00000000
     - 15:0 largest and 31:16 last steering latency since the datapath reset
   * - 0x0E
     - COUNTERS
     - R
     - 0x00000000
     - 7:0 dropped bursts, 15:8 frame overruns, 23:16 missed down peaks, 31:24 refused replica writes; each saturates at 255 and is cleared by the datapath reset, except 31:24, which the chip reset clears
   * - 0x0F
     - PEAK_SELECT
     - RW
     - 0x00000000
     - 3:0 channel, 4 replica (0 up, 1 down)
   * - 0x10
     - PEAK_DATA
     - R
     - 0x00000000
     - 15:0 running peak magnitude, 24:16 its ring address, of the channel and replica that PEAK_SELECT names. PEAK_CLEAR and the datapath reset set both fields to 0.

``irq`` is high while IRQ_ENABLE is set and the FIFO is not empty, or while DROP_IRQ_ENABLE is set and STATUS.RECORD_DROPPED is set. It is registered, so it follows the FIFO, the flag and the enables one cycle later.

STATUS.RECORD_DROPPED is set in the cycle after every record that the FIFO drops, the cycle in which COUNTERS 7:0 counts it, and stays set, also when the counter has saturated, until the host writes STATUS with bit 11 set, or the datapath reset (CONTROL.DP_RESET, a BIST run or the chip reset) clears it. Writing 0 to bit 11 leaves it as it is. With DROP_IRQ_ENABLE set, ``irq`` therefore tells the host that results were lost without polling COUNTERS.

Results FIFO
------------

The FIFO holds 16 words, four results records. A record is written whole, or dropped and counted when fewer than four words are free.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - ARRIVAL, half samples (1/96,000 s) from the ping current at the up peak
   * - 1
     - 31:16
     - azimuth, binary angle (65536 = one turn), 0 along the array's column axis (+x), increasing toward +y
   * - 1
     - 15:0
     - elevation, binary angle below the horizontal (16384 = straight down)
   * - 2
     - 31
     - CRC good
   * - 2
     - 23:16
     - frame sequence number, modulo 256, counted from the datapath reset
   * - 2
     - 15:0
     - down peak magnitude
   * - 3
     - 31:0
     - the decoded frame (bits 31:16 depth, 15:0 status, as sent)

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register. The instruction register captures 0001 and resets to BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 1111
     - BYPASS
     - 1 bit
   * - 0010
     - MBIST_START
     - 1 bit; Capture-DR loads the present start level, and Update-DR sets the start level to the bit shifted in. A run starts on a rising level, and done stays set until the level is cleared
   * - 0011
     - MBIST_STATUS
     - 10 bits, captured in Capture-DR: bit 0 done, bits 8:1 fail flags of banks 0 to 7, bit 9 fail flag of the replica. Fail flags are valid only with done
   * - others
     - BYPASS
     - 1 bit

``jtag_tdo`` and its driver change on the falling edge of ``jtag_tck`` and hold through the next rising edge, as IEEE 1149.1 requires. The driver turns on at the falling edge in Shift-IR or Shift-DR and off at the falling edge after the state is left. Two latches that are open while ``jtag_tck`` is low pass the TAP's output registers to the pad. The TAP leaves reset on the second rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises, so a tester may start its first scan on the third. Test-Logic-Reset clears the BIST start level.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - capture bank write and lane reads of the same bank
     - the write wins; every lane and the replica read stall one cycle
   * - beamformer read and lane reads
     - the beamformer read takes one cycle, in which every lane stalls
   * - capture write and beamformer read in one cycle
     - the write goes first, the read waits
   * - host replica write while correlating
     - the write waits for a replica write slot, in which every lane stalls one cycle; the lanes never see a half-written word of another tap
   * - host replica write in datapath reset
     - written at once
   * - host replica write during BIST
     - refused and flagged (STATUS.REPLICA_REFUSED, COUNTERS 31:24)
   * - FIFO write and host read in one cycle
     - both take effect; the level counts both
   * - FIFO full when a record is ready
     - the record is dropped whole and counted, and STATUS.RECORD_DROPPED is set (release 1.1)
   * - a STATUS write with bit 11 set in the cycle of a new drop (release 1.1)
     - the drop wins: RECORD_DROPPED stays set, and the drop is counted
   * - a read of STATUS in the cycle of a drop (release 1.1)
     - the read takes the value before the drop; the next read shows RECORD_DROPPED set
   * - a drop in the cycle in which the datapath reset ends (release 1.1)
     - cannot happen: the FIFO is empty while the datapath is in reset and takes four records before it can drop one, so RECORD_DROPPED reads 0 from the reset until the first drop after it
   * - datapath reset and a drop together (release 1.1)
     - the reset wins: RECORD_DROPPED and COUNTERS 7:0 are cleared
   * - a write of CONTROL that sets DROP_IRQ_ENABLE while RECORD_DROPPED is set (release 1.1)
     - ``irq`` rises one cycle after the write takes effect
   * - search disable and a record offer in one cycle
     - the record is offered (written whole, or dropped whole when fewer than four words are free) if the search was still on when it was ready, else not at all
   * - a burst found while one decodes
     - the detector ignores the search until the record of the burst in DECODE is offered; a larger down maximum inside the open window restarts bearing, beamformer and equalizer
   * - BIST started while the lanes run
     - the datapath is held in reset from two cycles before the BIST port takes over until two cycles after it hands back; the frame in progress is lost, and the replica must be loaded again
   * - SPI access during BIST
     - served; replica writes are refused
   * - chip reset during BIST
     - the run stops and done stays 0; the start level, which lives in the TAP outside the chip reset, starts no new run until it is cleared and set again. The macros keep part of the March's pattern, and a word under access when the reset cuts ``A_BIST_EN`` may be corrupted, so the replica must be loaded again. BIST_ACTIVE reads 0 after the reset, and replica writes are taken.
   * - datapath reset during a transfer to the FIFO
     - the FIFO empties; a SPI read in progress returns the word it had already taken
   * - TDM reset in the middle of a slot
     - the rest of the frame is lost and taken as zero, and the receiver waits for the next frame sync. The capture reports no sample from the reset until three cycles after both sides have left it, and a cut odd frame's sample is written to the ring but not reported
   * - CONTROL.PEAK_CLEAR in the cycle of a running peak update
     - the clear wins, and that frame's update of the peak is lost
   * - chip reset
     - every register returns to its reset value; ``spi_miso`` is released

Releases
--------

Release 1.0 is the first layout. Release 1.1 differs from it only in the host interface:

- STATUS bit 11 RECORD_DROPPED, set by every record that the FIFO drops, sticky, write 1 to clear, and cleared by the chip reset and the datapath reset (in 1.0 bit 11 reads 0 and ignores writes);
- CONTROL bit 5 DROP_IRQ_ENABLE, reset 0 (in 1.0 bit 5 reads 0 and ignores writes);
- ``irq`` is also high while DROP_IRQ_ENABLE and RECORD_DROPPED are both set (in 1.0 only the FIFO raises it).

A host written for 1.0 sees no difference as long as it leaves CONTROL bit 5 at 0 and ignores STATUS bit 11. The chip identifier is the same in both; a host tells them apart by writing CONTROL bit 5 and reading it back, which reads 1 only in 1.1 and later.

Release 1.2 differs from 1.1 only in the TAP: ``jtag_tdo`` and its driver change on the falling edge of ``jtag_tck``. In 1.0 and 1.1 they change on the rising edge. A tester that samples ``jtag_tdo`` on the rising edge reads the same bits from all three.

Release 1.3 has release 1.2's function, registers and pins. It differs only in the layout, which adds antenna diodes at the SRAM macros' pins.
