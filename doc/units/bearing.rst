Bearing
-------

The bearing unit (``bearing``) turns the 16 down values of the peak frame into two phase steps, one along the rows and one along the columns of the array, and from them into 16 steering weights, the azimuth and the elevation. It works on integers throughout, with one 17 x 9 multiplier used in two passes per product, one iterative CORDIC (``cordic``) and an integer square root. The unit's reference model computes the same results bit for bit.

Array and phase
~~~~~~~~~~~~~~~

Hydrophone ``c`` sits at column ``c mod 4`` along x and row ``c / 4`` along y, at a pitch d = 28 mm. Let (ux, uy, uz) be the unit vector from the array towards the source, with the source below the array. The hydrophones nearer the source receive first, so at the carrier f0 = 24 kHz the down value of channel c carries the phase

  pi p (col ux + row uy) + a common phase, with p = 2 d f0 / c_w

where c_w is the sound speed (p = 0.896 at 1,500 m/s). The step between neighbours is below pi for every direction while c_w exceeds 2 d f0 = 1,344 m/s; at 1,450 m/s the largest step is 0.927 pi. The neighbour products below therefore need no unwrapping, and the common phase cancels in them.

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
     - test enable of the unit's two clock gates
   * - ``start``
     - in
     - 1
     - one-cycle pulse; starts a run, or restarts the one in progress
   * - ``scale``
     - in
     - 16
     - BEARING_SCALE[15:0]
   * - ``dv_channel``
     - out
     - 4
     - channel whose down value is read
   * - ``dv_value``
     - in
     - 32
     - down value of ``dv_channel``, {dI, dQ}, combinational from the lanes; taken at the end of the cycle
   * - ``weights_ready``
     - out
     - 1
     - one-cycle pulse when all 16 weights of the run can be read
   * - ``weight_channel``
     - in
     - 4
     - channel whose weight is read
   * - ``weight_value``
     - out
     - 24
     - weight of ``weight_channel``, {wI, wQ}, each 12-bit two's complement; combinational
   * - ``azimuth``, ``elevation``
     - out
     - 16
     - results of the last run, binary angles (65536 to the turn)

Neighbour sums
~~~~~~~~~~~~~~

With z_c = dI_c + j dQ_c, the unit forms at full precision

  Sx = sum over r = 0 .. 3, k = 0 .. 2 of z(r, k + 1) conj(z(r, k))
  Sy = sum over k = 0 .. 3, r = 0 .. 2 of z(r + 1, k) conj(z(r, k))

where z(r, k) is the value of channel 4 r + k and (a + jb) conj(e + jf) = (ae + bf) + j(be - af). Each component fits 36 bits. Each sum is then normalized by the smallest arithmetic right shift s (s_x for Sx, s_y for Sy, 0 to 14) after which both its components lie in -2^21 .. 2^21 - 1.

CORDIC
~~~~~~

Every angle is found by one CORDIC run on a 24-bit signed x and y and a 19-bit angle register A (2^19 to the turn). A run starts from x0, y0 and a 16-bit angle a:

* rotation: A = 8 a;
* vectoring: A = 8 a + 4, half a step of the 16-bit result, so that truncation rounds it.

Seventeen steps follow. In each step the turn is counter-clockwise when, for rotation, A is below 2^18 (A read as a signed value is not negative) and, for vectoring, y is negative. A counter-clockwise step is

  x' = X - (y >> i), y' = Y + (x >> i), A' = A - T

and a clockwise step is

  x' = X + (y >> i), y' = Y - (x >> i), A' = A + T

with >> an arithmetic shift and A taken modulo 2^19. The first step is a quarter turn: X = Y = 0, i = 0 and T = 2^17. Steps 2 to 17 use i = 0 to 15, X = x, Y = y and T = t[i] from the table below, t[i] = round(2^19 atan(2^-i) / 2 pi). The result angle is A >> 3 (16 bits). The 16 steps scale the vector by K16 = 1.6467602579.

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - t[i]
     - 65536
     - 38688
     - 20442
     - 10377
     - 5208
     - 2607
     - 1304
     - 652
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - t[i]
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3

Weights
~~~~~~~

The phase steps are the vectoring angles of the normalized sums, phi_x of Sx and phi_y of Sy (16 bits, a = 0). Read as signed values, they are 32768 p ux and 32768 p uy. Channel c, in row r and column k, gets the angle

  theta_c = -(k phi_x + r phi_y) mod 2^16

and its weight is a rotation of x0 = 1,272,879, y0 = 0 by a = theta_c:

  wI = (x + 512) >> 10, wQ = (y + 512) >> 10

so w_c is close to 2047 exp(j theta_c), Q1.11, within 0.8 LSB of it. Over all 65,536 angles both components stay within -2047 .. 2047, so no limit is needed. The weights are computed in the order of the rows, even rows from column 0 up and odd rows from column 3 down, and ``weight_value`` shows the weight of any channel once ``weights_ready`` has pulsed.

Azimuth and elevation
~~~~~~~~~~~~~~~~~~~~~

The azimuth is the vectoring angle of (64 phi_x, 64 phi_y), with phi_x and phi_y read as signed values: 0 along +x, increasing towards +y. The same run gives the magnitude m (its final x). The horizontal direction cosine, in Q15, is

  rho = min(((m >> 7) scale + 2^14) >> 15, 32767)

with ``scale`` read as unsigned. For an ideal phase step m >> 7 is about 2^14 K16 p sqrt(ux^2 + uy^2), so rho is the horizontal cosine when scale = 65536 / (K16 p). The vertical cosine is the floor square root

  uz = isqrt(2^30 - rho^2)

found one result bit a step, and the elevation below the horizontal is the vectoring angle of (64 rho, 64 uz), 0 to 16384 (16384 straight down).

BEARING_SCALE resets to 44416 = round(65536 / (K16 x 0.896)), the value for 1,500 m/s. The scale is proportional to the sound speed, so for a speed c_w the host writes round(44416 c_w / 1500), for example 42935 at 1,450 m/s. A scale set too high for the water makes rho reach its limit for directions near the horizontal, which then read as an elevation of about 0.45 degrees (81).

Sequence and timing
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``start`` is high. The unit reads the down values through ``dv_channel`` in the row pairs first and the column pairs second, re-reading channels as it needs them, and keeps none of them beyond the product it is working on. Each complex product takes eight multiplier passes (aI bI, aQ bQ into I, aQ bI and -aI bQ into Q, each as two passes over the low and high bytes of b). The CORDIC turns Sx into phi_x while the column products run. With the shifts s_x and s_y of the normalization:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle after ``start``
     - Range
   * - down values read through ``dv_channel``
     - 1 to 203 + s_x
     - last read by 217
   * - new weights in the store, one every 18 cycles
     - 243 + s_x + s_y to 513 + s_x + s_y
     -
   * - ``weights_ready`` high
     - 513 + s_x + s_y
     - 513 to 541
   * - new ``azimuth``
     - 531 + s_x + s_y
     - 531 to 559
   * - new ``elevation``, unit idle
     - 576 + s_x + s_y
     - 576 to 604

The lanes overwrite the down values with the next frame's from about 400 cycles after the peak frame's end, well after the last read. A ``start`` during a run restarts it at once on the current down values. Outputs keep their old values until the run overwrites them, and the weights of the previous run stay readable until the store begins to change. The beamformer goes on with the weights that are there, so in a restarted run its output between the start and the next ``weights_ready`` mixes old and new weights; it is restarted at that ``weights_ready``, and the equalizer with its first sample. Between runs the unit stands behind a clock gate, and the weight store has a gate of its own that is open only in the cycle of each shift.

Accuracy
~~~~~~~~

The figures below come from the reference model on noise-free plane waves, with the carrier phase at random, directions uniform over the lower half-space, down values rounded to integers of magnitude 1,000 to 32,000, and ``scale`` set for the sound speed. They are the largest angles between the true and the reported direction over 20,000 directions at each speed.

.. list-table::
   :header-rows: 1

   * - Directions
     - 1,500 m/s
     - 1,450 m/s
   * - all, down to the horizontal
     - 0.63 degrees
     - 0.63 degrees
   * - elevation 5 degrees and more
     - 0.046 degrees
     - 0.062 degrees
   * - elevation 30 degrees and more
     - 0.013 degrees
     - 0.011 degrees

Near the horizontal the elevation follows from rho through an arccosine, so the error grows there. The steered sum of 16 equal channels with these weights loses at most 0.09 dB against ideal weights.
