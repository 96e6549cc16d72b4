Beamformer
----------

The beamformer (``beamformer``) sums the 16 channels of each buffered sample with the bearing unit's weights into one steered stream for the equalizer. A run starts at ``weights_ready`` and steers the ring from the sample after the peak onwards, one sample for each sample that the capture writes, until ``stop`` or the next ``weights_ready``. The detector stops the beamformer when the equalizer is done. One 16 x 7 multiplier does each 16 x 12 product in two passes. The unit's reference model computes the same outputs bit for bit.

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
   * - ``weights_ready``
     - in
     - 1
     - starts a run from ``peak_addr`` + 1, or restarts the one in progress
   * - ``peak_addr``
     - in
     - 9
     - ring address of the peak sample, taken with ``weights_ready``
   * - ``stop``
     - in
     - 1
     - ends the run
   * - ``sample_done``, ``sample_addr``
     - in
     - 1, 9
     - the capture has written the sample at ``sample_addr`` to all eight banks
   * - ``weight_channel``, ``weight_value``
     - out, in
     - 4, 24
     - read port of the bearing unit's weights
   * - ``bf_req``, ``bf_bank``, ``bf_addr``
     - out
     - 1, 3, 9
     - bank read request, held with its bank and address until ``bf_ack``
   * - ``bf_ack``
     - in
     - 1
     - the request is taken in this cycle
   * - ``bf_rvalid``, ``bf_bus``
     - in
     - 1, 64
     - read data, four cycles after ``bf_ack``
   * - ``out_valid``
     - out
     - 1
     - one-cycle pulse per steered sample
   * - ``out_first``
     - out
     - 1
     - with ``out_valid``, marks the first sample of a run
   * - ``out_i``, ``out_q``
     - out
     - 16
     - steered sample, two's complement, held until the next ``out_valid``

Steered sum
~~~~~~~~~~~

For a sample with channel values z_c = I_c + j Q_c and weights w_c = wI_c + j wQ_c,

  YI = 2^14 + sum over c of (wI_c I_c - wQ_c Q_c)
  YQ = 2^14 + sum over c of (wI_c Q_c + wQ_c I_c)
  out_i = sat16(YI >> 15), out_q = sat16(YQ >> 15)

with >> an arithmetic shift, so the result is rounded, and sat16 clamping to -32768 .. 32767. Both sums fit 32 bits. With weights of magnitude 2047 the output is the mean of the 16 aligned channels, on the scale of one channel. Each product is formed as two passes, one with the low six bits of the weight (unsigned) and one with the high six bits (signed, weighted by 64).

Reading the ring
~~~~~~~~~~~~~~~~

At ``weights_ready`` the unit sets its read address to ``peak_addr`` + 1 (modulo 512) and reads the eight banks of that sample in the order 0 to 7, one request at a time. Bank b holds channels 2b (bits 31:0) and 2b + 1 (bits 63:32), each with I in its high half. The unit records the ``sample_addr`` of every ``sample_done`` and reads a sample only when its address is not the one after the last recorded address, so it never reads a sample that has not been written. This relies on at least one ``sample_done`` since the datapath reset, which the detector's fill rule ensures, and on steering never falling 511 samples behind.

A bank word takes 16 multiplier passes, eight per channel. The request for the next bank is raised while the last six passes of the current word run, so with every request granted at once a sample takes 128 cycles, and ``out_valid`` comes 137 cycles after the ``weights_ready`` or the ``sample_done`` that made the sample available, a few more when a read of the previous run is still in flight. Each grant costs the lanes one cycle, eight per steered sample.

Restart and stop
~~~~~~~~~~~~~~~~

A ``weights_ready`` during a run starts a new run from its own ``peak_addr`` + 1 and drops the sample in progress. ``stop`` ends the run the same way and has priority when both come in one cycle. Neither withdraws a request: a request that is waiting for ``bf_ack`` stays up with its bank and address until it is granted, and the data of that read, or of one granted but not yet returned, are discarded when they arrive. The new run raises its first request only after that. No ``out_valid`` of the old run follows a restart, and the first output of the new run carries ``out_first``.
