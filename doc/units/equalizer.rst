Equalizer
---------

The equalizer (``qpsk_eq``) decodes the steered payload of one burst. It sums the samples in threes to two samples a symbol, normalizes their level by a power of two, removes the carrier phase with a rotator, and runs a fractionally spaced decision-feedback equalizer of 8 feedforward and 4 feedback taps. The taps adapt by complex LMS, on the 32 known training symbols first and on its own decisions after, and a second-order loop tracks the carrier phase. The 24 decided symbols after the training carry the 32-bit frame and its CRC-16.

All arithmetic is done in integers by one serial multiplier-accumulator under a sequencer. The unit's reference model computes the same results bit for bit.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, datapath reset (asynchronous, active low)
   * - ``test_mode``
     - in
     - 1
     - test enable of the unit's clock gates
   * - ``config_word``
     - in
     - 16
     - EQ_CONFIG[15:0]
   * - ``in_valid``
     - in
     - 1
     - one cycle per steered sample
   * - ``in_first``
     - in
     - 1
     - with ``in_valid``, marks sample 0 of a burst and restarts the unit
   * - ``in_i``, ``in_q``
     - in
     - 16
     - steered sample, two's complement, valid with ``in_valid``
   * - ``stop``
     - in
     - 1
     - abandons the burst; the unit goes idle
   * - ``done``
     - out
     - 1
     - one-cycle pulse when symbol 55 is decided
   * - ``crc_ok``
     - out
     - 1
     - the CRC of the frame matched; 0 from ``in_first`` until ``done``
   * - ``frame``
     - out
     - 32
     - decoded frame, bits 31:16 depth and 15:0 status; valid from ``done`` until the next ``in_first``

Samples
~~~~~~~

Sample j is the input taken with the j-th ``in_valid`` counted from the one with ``in_first`` (j = 0), y[j] = in_i + j in_q. Half-symbol sample k is the sum of three:

  u[k] = y[3k] + y[3k + 1] + y[3k + 2]

which needs 18 bits. With rectangular pulses of six samples, symbol n of a burst that starts at sample 0 lies in u[2n] and u[2n + 1].

The level is set once per burst from u[0]. With mag(v) = v for v >= 0 and -v - 1 for v < 0, let L be the bit length of mag(Re u[0]) OR mag(Im u[0]) (bitwise, 0 for a zero value). The shift is g = 20 - max(L, 6), from 3 to 14, and every half-symbol sample is normalized to

  n[k] = sat14(rnd(u[k] 2^g, 10))

for each of I and Q, so that a clean symbol arrives with components of magnitude 512 to 1023. Here rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0, rnd(v, 0) = v, and satW clamps to the W-bit two's complement range. These two rules hold for every rounding and limit below.

Carrier rotation
~~~~~~~~~~~~~~~~

The carrier phase theta is 16 bits, 2^16 to a turn, and the index p = theta >> 8 (its upper 8 bits) selects a table value. The quarter-wave table holds

  Q[i] = floor(4096 sin(pi i / 128) + 0.5), i = 0 .. 64

and the sine of index p, with a = p mod 64, is Q[a], Q[64 - a], -Q[a] and -Q[64 - a] for p / 64 (integer division) of 0, 1, 2 and 3. The cosine of p is the sine of (p + 64) mod 256. Each normalized sample is rotated by -theta as it arrives:

  Re x[k] = sat14(rnd(Re n[k] C + Im n[k] S, 12))
  Im x[k] = sat14(rnd(Im n[k] C - Re n[k] S, 12))

with C and S the cosine and sine of p at that time.

Filter and decisions
~~~~~~~~~~~~~~~~~~~~

The equalizer holds 12 complex taps t[0] to t[11] of 16 bits per component. Taps 0 to 7 are the feedforward taps at half-symbol spacing and 8 to 11 the feedback taps. Symbol n is computed when x[2n + 4] has arrived, from the regressor

  r[m] = x[2n + 4 - m] for m = 0 .. 7 (0 for a negative index)
  r[8 + i] = 256 d[n - 1 - i] for i = 0 .. 3 (0 before symbol 0)

where d[n] is the reference symbol of symbol n, with components +1 or -1. Taps 3 and 4 are the centre of the feedforward span, on u[2n + 1] and u[2n]. The equalizer output is

  z = sum over m = 0 .. 11 of t[m] r[m] (complex product)
  y[n] = sat14(rnd(Re z, 12)) + j sat14(rnd(Im z, 12))

The slicer decides b0 = 1 when Re y[n] < 0 and b1 = 1 when Im y[n] < 0. For symbols 0 to 31 the reference d[n] is the training symbol (see Burst format), and from symbol 32 on it is the decision, d[n] = (1 - 2 b0) + j (1 - 2 b1). The aim of the adaptation is y[n] = 1024 d[n].

Adaptation
~~~~~~~~~~

After each decision from symbol 0 to 54 the error, the carrier loop and all 12 taps are updated in this order:

  Re e = sat13(1024 Re d[n] - Re y[n]), Im e = sat13(1024 Im d[n] - Im y[n])
  phi = Im y[n] Re d[n] - Re y[n] Im d[n]
  nu = sat16(nu + rnd(phi, K2))
  theta = (theta + nu + rnd(phi, K1)) mod 2^16
  Re t[m] = sat16(Re t[m] + rnd(Re e Re r[m] + Im e Im r[m], S[m]))
  Im t[m] = sat16(Im t[m] + rnd(Im e Re r[m] - Re e Im r[m], S[m]))

theta is updated with the new nu. The step shift S[m] is ST for the feedforward taps while training (symbols 0 to 31), SD for them after, and SB for the feedback taps throughout. The rotation of a half-symbol sample uses theta as it stands when the sample arrives, so x[2n + 4] is rotated before the update of symbol n.

Start
~~~~~

``in_first`` clears every tap, theta, nu and the feedback history, and sample 0 starts u[0]. Once x[1] is in, the two centre taps are set from the first training symbol, which is 1 + j:

  v = x[0] + x[1]
  t[3] = t[4] = sat16(Re v + Im v) + j sat16(Re v - Im v)

This is conj(v) (1 + j), so the first outputs already have the right phase and a level within a factor of two of 1024. The other taps stay at zero.

Frame and CRC
~~~~~~~~~~~~~

The bit pairs (b0, b1) of symbols 32 to 55 form a stream of 48 bits, b0 first. Bits 0 to 31 are the frame, MSB first. All 48 bits go through the CRC-16 of the burst format from the start value 0xFFFF, and ``crc_ok`` is set when the register is then zero, which is the case exactly when the last 16 bits are the CRC of the first 32. ``done`` is raised at the decision of symbol 55, so the unit reads 3 (2 x 55 + 4) + 3 = 345 samples of a burst, nine past the end of the payload.

EQ_CONFIG
~~~~~~~~~

The fields adjust the step shifts from their defaults. The reset value 0 gives the defaults, which decode bursts with the payload at sample 0 of the stream or one sample either side of it, at any carrier phase and with a carrier offset of several hertz.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 1:0
     - TRAIN_STEP
     - ST = 13 + TRAIN_STEP, feedforward step while training
   * - 3:2
     - TRACK_STEP
     - SD = 14 + TRACK_STEP, feedforward step after training
   * - 5:4
     - FEEDBACK_STEP
     - SB = 11 + FEEDBACK_STEP, feedback step
   * - 7:6
     - PHASE_GAIN
     - K1 = 1 + PHASE_GAIN, proportional path of the carrier loop
   * - 9:8
     - FREQUENCY_GAIN
     - K2 = 6 + FREQUENCY_GAIN, integral path of the carrier loop
   * - 15:10
     -
     - ignored

A larger value halves the step or the loop gain for each count.

Sequencer and timing
~~~~~~~~~~~~~~~~~~~~

The unit computes with one multiplier-accumulator of 39 bits, which adds an 18-bit operand times a 16-bit operand, shifted left by up to 27 places, taking one bit of the 16-bit operand a cycle. Every sum above is formed exactly in it, with 2^16 added for the rounding, and the result is taken from bits 38:17 and limited to its width. No sum can overflow the 39 bits. A sequencer steps through the terms. The half-symbol samples and the taps sit in two rotating banks (8 x 28 and 12 x 32 bits) that the sequencer turns one place at a time, so that every operand is read from the head of its bank.

The sequencer starts when ``in_valid`` completes a half-symbol sample. The work and its length in cycles, counted from the cycle of that ``in_valid`` to the first idle cycle, are:

.. list-table::
   :header-rows: 1

   * - Half-symbol sample
     - Work
     - Cycles
   * - x[0]
     - level, normalization, rotation, insertion
     - 121
   * - x[1]
     - as any other, and the centre taps
     - 238
   * - any other x[k]
     - normalization, rotation, insertion
     - 120
   * - x[2n + 4], n = 0 .. 54
     - as any other, then filter, decision, error, carrier loop and update of all taps
     - 2,281
   * - x[114]
     - as any other, then filter and the decision of symbol 55
     - 1,108

The work on a half-symbol sample must end before the next one is complete, so ``in_valid`` pulses must come at least 800 cycles apart. The beamformer gives one sample a frame, about 2,500 cycles apart. A half-symbol sample that completes while the sequencer is still busy is lost, and the RTL asserts that this never happens.

``done`` is high in cycle c + 1,108 when ``in_valid`` carries sample 344 of the burst in cycle c. The frame bits are shifted into ``frame`` as symbols 32 to 47 are decided, so ``frame`` changes during a burst and holds from ``done`` on. ``crc_ok`` is cleared by ``in_first`` and set at ``done``.

``in_first`` restarts the unit at any time, also in the middle of a burst. ``stop`` abandons the burst at once without ``done``, and the outputs keep their values. A sample that comes without ``in_first`` while no burst runs, or after ``done``, is ignored. ``stop`` wins over ``in_first`` in the same cycle.

The unit's clock passes its ``clock_gate`` only in cycles with ``in_valid`` or ``stop``, while the sequencer runs, and in the cycle of ``done``. Each bank has a gate of its own that is open only in the cycles in which the bank turns.
