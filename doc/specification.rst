Queich-USBL specification
=========================

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2. It receives four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel down to 48 kS/s complex baseband and keeps a ring of 512 samples (10.7 ms) of each channel in eight SRAM banks. At every baseband sample, correlator lanes match every channel against an up-chirp and a down-chirp replica over 384 taps. A preamble is an up chirp followed by a down chirp. When the down peak is found, the bearing unit turns the 16 peak values into azimuth, elevation and 16 steering weights, the beamformer sums the buffered payload into one steered stream, and a fractionally spaced QPSK equalizer decodes a 32-bit depth and status frame protected by CRC-16. Results wait in a FIFO that the host reads over SPI, with an interrupt pin.

The chip is one flat level, ``queich_usbl``, with 51 pads, about 31,000 standard cells and nine SRAM macros. Port, register and result formats are given in the interface specification, which also lists what release 1.1 changes in the host interface (a dropped-record flag and its interrupt enable); everything else in this specification holds for both releases.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``clk``
     - pad ``clk``
     - 8.333 ns (120 MHz)
     - everything but the two below
   * - ``tdm_bclk``
     - pad ``tdm_bclk``
     - 81.38 ns (12.288 MHz)
     - the four TDM receivers
   * - ``jtag_tck``
     - pad ``jtag_tck``
     - 100 ns (10 MHz)
     - the TAP and its registers
   * - ``spi_vclk``
     - virtual
     - 100 ns (10 MHz)
     - reference for the SPI, ``irq`` and ``ping_sync`` budgets

The three real clocks are asynchronous to each other. There are no divided clocks. The TDM frame rate (96 kHz), the baseband sample rate (48 kS/s), the equalizer's input rate (16 kS/s) and the symbol rate (8 kbaud) are clock enables on ``clk``. A correlator lane with no channel left in the frame, the bearing unit between runs and the equalizer between bursts stop behind clock gates (``clock_gate``, built on ``sg13g2_slgcp_1``, test enable tied to ``test_mode``).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Scope
     - Minimum length
   * - chip
     - pad ``rst_n``, asserted asynchronously, released through ``reset_sync`` in each clock
     - everything but the TAP
     - 4 periods of ``tdm_bclk`` (326 ns) with ``clk`` and ``tdm_bclk`` running
   * - TAP
     - pad ``jtag_trst_n``, released through ``reset_sync`` in ``jtag_tck``
     - TAP and its data registers only
     - 3 periods of ``jtag_tck`` (300 ns) with ``jtag_tck`` running
   * - datapath
     - CONTROL.DP_RESET, and ``mbist`` during a BIST run
     - capture, correlator control and lanes, bank ports' request registers, detector, bearing unit, beamformer, equalizer and results FIFO
     - one SPI write (the bit is held until the host clears it)
   * - TDM
     - CONTROL.TDM_RESET
     - the four TDM receivers and the capture's side of their crossing
     - one SPI write; the bit must stay set for 4 periods of ``tdm_bclk``, which any two SPI accesses exceed

The host interface registers, the replica port and the range timer are reset by the chip reset alone, so the host keeps its settings, and the replica can be loaded while the datapath is held in reset. In test mode (``test_mode`` = 1) every reset synchronizer passes the pad ``rst_n`` straight through, so scan controls all flip-flop resets.

No port accepts a transfer while the logic behind it is in reset. A reset of one side of a crossing never creates or loses a transfer:

* Each toggle or level detector on the ``clk`` side follows its synchronizer output without reporting an event while its own side or the sending side is in reset, and for three cycles after both have left reset.
* A TDM receiver sends nothing until the first ``tdm_fsync`` after its reset.
* The BIST start level (``jtag_tck`` to ``clk``) and the done level (``clk`` to ``jtag_tck``) follow the same rule.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - as in the clock table
     - operation
   * - ``bist``
     - 0
     - 0
     - as in the clock table
     - March C- through the macros' BIST ports
   * - ``shift``
     - 1
     - 1
     - all four at 50 ns
     - scan load and unload
   * - ``capture``
     - 1
     - 0
     - all four at 50 ns
     - scan capture

``func`` holds the macros' ``A_BIST_EN`` at 0 and ``bist`` at 1, by case analysis on the register in ``mbist`` that drives it.

Data path
=========

TDM input
---------

Each line carries four slots of 32 bits per frame, 128 bits at 12.288 MHz, so frames come at 96 kHz. Data and frame sync change after the falling edge of ``tdm_bclk`` and are sampled on its rising edge. The rising edge at which ``tdm_fsync`` is first seen high after being low carries bit 31 (the MSB) of slot 0 of every line. Each slot is sent MSB first, and its first 16 bits are the sample, a two's complement value. The other 16 bits are ignored. Line ``l`` slot ``s`` carries channel ``c = 4l + s``.

Hydrophone ``c`` sits in row ``c / 4`` and column ``c mod 4`` of the array (integer division), at a pitch of 28 mm in both directions (see Bearing).

Each receiver loads the slot's sample and its slot number into a register and toggles its flag one ``tdm_bclk`` period after the slot's 16th bit. The capture synchronizes the flag with ``sync_2ff`` and reads the held sample on each change. The held value is stable for 32 bit clocks, far longer than the synchronizer's three ``clk`` cycles. ``tdm_bclk`` may stop between frames. The receivers go on with the next frame when it restarts.

Capture
-------

The capture numbers the TDM frames it receives after leaving reset, t = 0, 1, 2, and so on, per channel. It mixes each channel by a quarter of the 96 kHz rate, so that the 24 kHz carrier lands at 0 Hz. The mixed value v[t] of input x[t] is (x, 0), (0, -x), (-x, 0) and (0, x) for t mod 4 = 0, 1, 2 and 3, as (I, Q).

A 7-tap half-band filter h = (-1, 0, 9, 16, 9, 0, -1) / 32 then decimates by 2. Baseband sample m is produced when frame t = 2m + 1 has arrived:

* S_I[m] = 16 v_I[2m - 2]
* S_Q[m] = -v_Q[2m + 1] + 9 v_Q[2m - 1] + 9 v_Q[2m - 3] - v_Q[2m - 5]
* I[m] = sat16(S_I[m] >> 4), Q[m] = sat16(S_Q[m] >> 4)

where >> is an arithmetic shift (rounding toward minus infinity) and sat16 clamps to -32768 .. 32767. Samples before t = 0 count as zero. Only odd frames produce output, so the first output is m = 0 at t = 1.

Channel pairs 2b and 2b + 1 share bank b. The capture writes sample m of both channels to word m mod 512 of bank b, channel 2b in bits 31:0 and channel 2b + 1 in bits 63:32, each with I in the high half (bits 31:16 of its 32) and Q in the low half. When all eight banks hold sample m, the capture pulses ``sample_done`` with ``sample_addr`` = m mod 512. That pulse starts a frame. Frames therefore follow the ADC clock, not a count of 2,500 cycles.

After its first frame sync a receiver counts 128-bit frames from the bit clock on its own, realigns at every frame sync, and keeps delivering slots for as long as ``tdm_bclk`` runs. After a reset a receiver needs ``tdm_fsync`` sampled low before a rising edge, so a reset released while the frame sync is high waits for the next frame. A sample that is lost counts as zero. A frame that a TDM reset cuts short is completed with zeros when the first slot after the reset arrives, and frames lost whole during the reset are not counted. If the cut frame is odd, its sample is written to the banks without a ``sample_done`` pulse, because it is completed 16 bits into a frame, only 1.75 frames before the next sample is due and sooner than the correlator can finish a frame. The frame count goes on, so the decimation phase is kept. After a datapath reset, t = 0 is the frame of the first slot received, and earlier slots of that frame are zero.

The capture gathers the four lines' samples of a slot and processes them together. In odd frames banks 0, 2, 4 and 6 are written after slot 1 and banks 1, 3, 5 and 7 after slot 3. ``sample_done`` follows the acknowledge of bank 7 by one cycle. Counted from the rising edge of ``tdm_bclk`` that samples the 16th bit of slot 3 of an odd frame, it is registered high at the 27th or 28th rising edge of ``clk`` (223 to 232 ns), depending on the phase between the two clocks. ``sample_addr`` holds until the first write of the next sample.

Bank ports and arbitration
--------------------------

``corr_ctrl`` owns the eight bank ports and decides, for each cycle, one of:

* a lane read: every lane reads word (n - k) mod 512 of the bank that holds its current channel, and all lanes read replica word 383 - k;
* a bank write of the capture (one bank);
* a beamformer read (one bank);
* a replica write slot, in which no lane reads and the replica port may write.

The last three stall every lane and the replica read for that cycle, so the lanes stay in lock step. Priority is bank write, then replica write, then beamformer read, then lane read. Requests are held by their source until acknowledged. A beamformer read returns its data on the shared read bus four cycles after its acknowledge, flagged by ``bf_rvalid``.

Each bank port registers its address and controls next to the macro and registers the read data at the macro's pins, with no logic in front of that register. Write data come from one register in ``corr_ctrl`` that is held for two cycles. While the datapath is in reset every functional ``A_MEN`` is low.

The replica port is reset by the chip reset only, so a host write to the replica works while the datapath is in reset. While the datapath runs, the write waits for a replica write slot. While STATUS.BIST_ACTIVE is set a host write is refused: it is acknowledged, nothing is written, and a sticky flag (STATUS.REPLICA_REFUSED) and a counter are set. Each replica write costs the lanes one cycle.

Frame schedule
--------------

With three lanes (``LANES`` = 3) lane 0 owns banks 0 to 2 (channels 0 to 5), lane 1 banks 3 to 5 (channels 6 to 11) and lane 2 banks 6 and 7 (channels 12 to 15). With four lanes each owns two banks. No two lanes ever read one bank.

A frame for sample n runs slot s = 0 to 5 (0 to 3 with four lanes). In slot s each lane takes its local channel s, if it has one, and walks taps k = 0 to 383. All lanes share s and k, so one replica read serves them all. Lane 0 needs 6 x 384 = 2,304 read cycles. With 8 bank writes and up to 16 beamformer reads the frame's last accumulate comes by about 2,335 cycles, against the 2,500 cycles of a sample. A ``sample_done`` that arrives while a frame is still running is counted as an overrun and that sample is not correlated.

``last_acc`` marks the cycle in which the product register holds the frame's last tap, so the last accumulate follows on the next edge. The lanes' results (``res_valid``) come 4 cycles and ``frame_done`` 6 cycles after ``last_acc``. Frame time without stalls is 2,310 cycles with three lanes and 1,542 with four. The accumulators hold through stall cycles behind their own clock gate.

Burst format
------------

A reply burst, as seen at baseband after the capture, is an up chirp, a down chirp and a QPSK payload, back to back with no gap. Each chirp lasts 384 samples (8 ms). The up chirp sweeps from -8 kHz to +8 kHz and the down chirp from +8 kHz to -8 kHz. The chirp phase at sample k is 2 pi (-8000 tau + 10^6 tau^2) for the up chirp and 2 pi (8000 tau - 10^6 tau^2) for the down chirp, with tau = k / 48,000 s. The host loads the replicas, each value rounded to the nearest integer in -7 .. 7 from 7 cos and 7 sin of the chirp phase. Word k of the replica macro holds sample k of both chirps.

The payload runs at 8 kbaud, six baseband samples a symbol, with rectangular pulses. Bit pairs map to symbols MSB first, (b0, b1) to I = 1 - 2 b0 and Q = 1 - 2 b1. The payload is:

1. 32 training symbols, from the first 64 bits of the PRBS7 sequence x^7 + x^6 + 1 with all ones as its start state, each output bit being the new feedback bit (the sequence begins 0000001000001100);
2. the 32-bit frame, depth in bits 31:16 and status in bits 15:0, MSB first;
3. its CRC-16 (polynomial 0x1021, start value 0xFFFF, MSB first, not reflected, no final inversion), MSB first.

That is 56 symbols, 336 samples. The first payload sample follows the down chirp's last sample, which is the sample of the down correlation peak.

Correlator lane
---------------

The lane pipeline is:

1. bank read data register at the macro (bank port);
2. bank and half select into one 32-bit register next to the lane, and the lane's own copy of the replica read register;
3. eight 16 x 4 signed products, summed into two complex products, registered;
4. four accumulators of 30 bits (up I, up Q, down I, down Q), each closing its loop in one cycle. The first tap of a channel loads instead of adding, so channels follow with no gap.

Replica word w holds up I in bits 15:12, up Q in 11:8, down I in 7:4 and down Q in 3:0, each a 4-bit two's complement value. For channel c of frame n the lane computes

  A[c] = sum over k = 0 .. 383 of x_c[n - k] * conj(r[383 - k])

for both replicas, where (a + jb) conj(p + jq) = (ap + bq) + j(bp - aq). The sum cannot overflow 30 bits (384 x 2 x 32768 x 8 < 2^28).

At a channel's last tap the four sums go to the lane's peak unit, which computes for each replica the magnitude estimate

  M = max(|I|, |Q|) + (min(|I|, |Q|) >> 1), mag = min(M >> 12, 65535)

With these widths M >> 12 is at most 54,951, so the clamp never acts.

and the down value dI = sat16(A_down_I >> 12), dQ = sat16(A_down_Q >> 12). It sends (channel, up mag, down mag) to the detector, keeps the down value of each of its channels for the current frame, and keeps for each channel and replica the running peak magnitude and its ring address n. A peak is replaced only by a strictly larger magnitude. The running peaks are cleared by the datapath reset and by CONTROL.PEAK_CLEAR.

Detector and burst sequence
---------------------------

The detector searches only while CONTROL.SEARCH_ENABLE is set and at least 384 ``sample_done`` pulses have come since the datapath reset, so an unwritten ring never raises a burst. The replica macro powers up with random content, so the host loads the replica before it sets SEARCH_ENABLE. At each ``frame_done`` it takes U, the largest up magnitude of the 16 channels, and D, the largest down magnitude, and steps through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - IDLE
     - not searching; goes to SEARCH when search is allowed
   * - SEARCH
     - if U > THRESHOLD: up best = U, up time = T, up ping = PING_TIME, fall = 0, go to UP_TRACK
   * - UP_TRACK
     - if U > up best, take U, T and PING_TIME and set fall = 0, else fall = fall + 1. When fall reaches DETECT.FALL_COUNT, the window opens from up time + 384 - DETECT.WINDOW to up time + 384 + DETECT.WINDOW, down best = 0, go to DOWN_WINDOW
   * - DOWN_WINDOW
     - inside the window, if D > THRESHOLD and D > down best: down best = D, down time = T, and the bearing unit starts at once on this frame's down values; the beamformer and the equalizer restart from the next sample. At the window's last frame: go to DECODE if a down peak was found, else count a missed down peak and go to SEARCH
   * - DECODE
     - wait for the equalizer to finish, then offer the results record to the FIFO and go to SEARCH

Each ``frame_done`` is handled in the state that holds at it. With SEARCH_ENABLE set, the first frame searched is that of the 384th ``sample_done`` after the datapath reset, and the frame in which the window opens does not test D. T is the value of the sample counter (SAMPLE_COUNT) for the frame's sample. Clearing SEARCH_ENABLE returns the detector to IDLE from any state and stops the beamformer and the equalizer.

The arrival time is the mean of the two peak times, which cancels the Doppler shift of the linear chirps. It is reported in half samples (1/96,000 s) from the ping that was current at the up peak: ARRIVAL = up time + down time - 2 x up ping, modulo 2^32. The sample counter runs freely from the chip reset, counting ``sample_done`` pulses, and PING_TIME latches it at each rising edge of ``ping_sync``, so a ping between the two peaks does not disturb the result.

``steer_cycles`` is counted from the ``last_acc`` of the down peak's frame to the cycle in which the first steered sample after that peak enters the equalizer. The detector keeps the last and the largest value (STEER_CYCLES). A later, larger down maximum restarts the count.

T is the sample counter at ``frame_done``, which equals its value at the frame's own ``sample_done``, because ``frame_done`` comes a few cycles after ``last_acc`` and long before the next sample. The window test uses (T - up time) modulo 1024, which is exact because the window closes by 384 + 255 samples. The window's last frame is the first with T - up time of at least 384 + WINDOW, and its D is still taken. A FALL_COUNT of 0 acts as 1.

If the equalizer finishes inside the window, the record waits for the window to close, and a later, larger maximum discards it. The record's sequence number counts records offered, dropped ones included, from 0 after the datapath reset. STEER_CYCLES saturates at 65,535.

When the equalizer finishes, the detector offers the four-word results record to the FIFO. If the FIFO cannot take all four words, the whole record is dropped and counted.

.. include:: units/bearing.rst

.. include:: units/beamformer.rst

.. include:: units/equalizer.rst

Memories and BIST
=================

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - bank 0 to 7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - snapshot ring, two channels a word
   * - replica
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - word k: up I, up Q, down I, down Q

Each macro sits behind a wrapper (``sram_bank``, ``sram_replica``) that ties ``A_DLY`` to 1 and the bit masks to all ones, drives ``A_BIST_CLK`` from the ``A_CLK`` net, and asserts that no operation takes place in the cycle before, of or after a change of ``A_BIST_EN``. Clock to read data is 6.4 to 6.7 ns at the slow corner, so read data go straight into a register next to the pins.

``mbist`` runs March C- over all nine macros in parallel with one address sequence:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0). Each bank port compares its registered read data with the expected background and keeps a sticky fail flag, which ``mbist`` clears at the start of a run. The run is:

1. the start level rises (TAP instruction MBIST_START, data 1), seen through ``sync_2ff``;
2. ``mbist`` asserts the datapath hold, which forces every functional ``A_MEN`` low;
3. four cycles later it raises ``A_BIST_EN`` from a register, and keeps ``A_BIST_MEN`` low for two cycles on each side of that edge;
4. the six March elements, 10 x 512 operations;
5. ``A_BIST_EN`` falls, two quiet cycles, and the datapath hold is released;
6. done is set, and stays set until the start level falls.

A run leaves every macro cleared, so the host loads the replica again afterwards. The host can watch STATUS.BIST_ACTIVE. ``bist_cycles`` is counted by the test bench in ``clk`` cycles from the TAP's Update-DR of MBIST_START to the first MBIST_STATUS capture that reads done.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``corr_cycles``
     - the largest count over a run of ``clk`` cycles from a frame's ``sample_done`` to its ``last_acc`` (FRAME_CYCLES)
     - 2,500
   * - ``steer_cycles``
     - the largest count over a run of ``clk`` cycles from the ``last_acc`` of a down peak's frame to the first steered sample after it entering the equalizer (STEER_CYCLES)
     - 2,500
   * - ``bist_cycles``
     - ``clk`` cycles from the Update-DR that starts BIST to the status capture that first reads done
     - 20,000
