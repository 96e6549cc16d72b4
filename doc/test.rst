Queich-USBL test
================

The logic of Queich-USBL is tested by full scan in six chains, and the nine SRAM macros by a March C- memory BIST that a tester starts and reads through an IEEE 1149.1 TAP. Both run from the chip's pins alone. Scan needs ``test_mode`` high, BIST runs in the functional setting with ``test_mode`` low. Chain lengths, segments and simulation results below are those of the layout ``eco3`` unless another layout is named.

Test pins
---------

Pad numbers are those of the pinout document.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pad
     - Use
   * - ``test_mode``
     - 18
     - 1 for scan shift and capture, held for the whole scan session; 0 in operation and BIST
   * - ``scan_en``
     - 19
     - 1 in shift, 0 in capture
   * - ``scan_in[0]`` to ``scan_in[2]``
     - 15, 25, 28
     - chain inputs, south edge
   * - ``scan_out[0]`` to ``scan_out[2]``
     - 16, 26, 29
     - chain outputs, south edge
   * - ``scan_in[3]`` to ``scan_in[5]``
     - 35, 37, 39
     - chain inputs, east edge
   * - ``scan_out[3]`` to ``scan_out[5]``
     - 36, 38, 40
     - chain outputs, east edge
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 21, 22, 23, 24, 20
     - TAP for the memory BIST
   * - ``clk``, ``tdm_bclk``, ``rst_n``
     - 1, 2, 8
     - scan clocks and the scan-controlled reset (with ``jtag_tck``)

Outside test mode the board ties ``test_mode``, ``scan_en`` and ``scan_in`` low, and ``scan_out`` is held low by an AND gate with ``test_mode`` in front of each output pad.

Scan
----

Every one of the 8,235 flip-flops is a scan flop (8,119 ``sg13g2_sdfrbpq_1`` and 116 ``sg13g2_sdfrbpq_2``) on one of six chains. The chains are stitched by placement after global placement, balanced to within one flop, and each ``sync_2ff`` and ``reset_sync`` is stitched whole, entered at its first stage and left at its last. A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<n>``) stands wherever a chain passes from one clock to another. It is transparent while its clock is low, so the bit leaving the earlier segment is held for half a period past the common rising edge.

From release 1.2 two more ``sg13g2_dllrq_1`` latches, ``u_tdo_latch`` and ``u_tdo_en_latch`` in the TAP, stand between the TAP's output registers and the ``jtag_tdo`` pad. They are on no chain. They are open while ``jtag_tck`` is low, so in shift and capture, as in operation, ``jtag_tdo`` follows its registers from the falling edge. The registers themselves stay on their chain, and the chains are those of release 1.1.

In shift and in capture the tester drives all three clock pads, ``clk``, ``tdm_bclk`` and ``jtag_tck``, at 50 ns (20 MHz) from one time base, each high for the first 25 ns of its period, with the rising edges together. ``spi_vclk`` is the virtual reference of the SPI pins at the same period.

Chains
~~~~~~

Lengths, lockup latches and segments were traced in the netlist of the ``eco3`` final database by ``scripts/scan_chains.py`` (``make scan-chains``), in shift order from ``scan_in`` to ``scan_out``. Every flop is clocked on the rising edge of its clock. No chain inverts.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` pad
     - ``scan_out`` pad
     - Flops
     - Lockup latches
     - Segments, from ``scan_in``
   * - 0
     - 15
     - 16
     - 1,373
     - 1 (``scan_lockup_0_0``)
     - 177 on ``tdm_bclk``, latch, 1,196 on ``clk``
   * - 1
     - 25
     - 26
     - 1,373
     - 1 (``scan_lockup_1_0``)
     - 2 on ``jtag_tck``, latch, 1,371 on ``clk``
   * - 2
     - 28
     - 29
     - 1,372
     - 1 (``scan_lockup_2_0``)
     - 39 on ``jtag_tck``, latch, 1,333 on ``clk``
   * - 3
     - 35
     - 36
     - 1,373
     - 0
     - 1,373 on ``clk``
   * - 4
     - 37
     - 38
     - 1,372
     - 0
     - 1,372 on ``clk``
   * - 5
     - 39
     - 40
     - 1,372
     - 0
     - 1,372 on ``clk``

A full load or unload therefore takes 1,373 shift clocks, 68.65 us at 20 MHz.

Release 1.1 adds two host interface flops by ECO (``u_core/u_host/drop_irq_enable_q`` and ``u_core/u_host/record_dropped_q``), each as a scan flop on a leaf net of ``clk``. The ECO stage puts each into one of the shortest chains, ahead of the nearest flop on the same clock. After it, chains 0, 1, 3, 4 and 5 hold 1,373 flops and chain 2 holds 1,372, so a load still takes 1,373 shift clocks. No lockup latch was added.

.. list-table:: Scan hops added in release 1.1 (run eco11_held)
   :header-rows: 1

   * - Chain
     - Hop
     - Length
     - ``shift`` setup, slow
     - ``shift`` hold, fast
   * - 5
     - ``u_corr_ctrl/slot[1]`` to ``drop_irq_enable_q``, then to ``u_corr_ctrl/rep_wr_slot``
     - 268.8 um to the next flop
     - +48.538 ns, +48.276 ns
     - +0.263 ns, +0.310 ns
   * - 4
     - ``u_beamformer/acc_q_q[2]`` to ``record_dropped_q``, then to ``u_beamformer/product_select_q``
     - 804.1 um to the next flop
     - +48.346 ns, +47.703 ns
     - +0.217 ns, +0.408 ns

Lengths are Manhattan distances between cell centres. The slacks come from ``make eco11-scan-hops`` on the ECO sign-off run's parasitics. ``make scan-shift`` with ``CHECK_VARIANT=eco_1p1`` shifts through all six chains of the ECO layout in 2,815 cycles (run eco11_held).

Tester timing
~~~~~~~~~~~~~

The ``shift`` and ``capture`` constraints give every pin the same 22 ns budget, against the clock of its interface. An input may change from the rising edge of its clock up to 22 ns after it, and is taken at the next rising edge. An output is valid from 28 ns after the rising edge that launched it until at least the next rising edge, so the tester strobes it in the last 22 ns of the period.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference clock
     - Input change after the edge
     - Output strobe window
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``
     - ``clk``
     - 0 to 22 ns
     -
   * - ``scan_out[5:0]``
     - ``clk``
     -
     - 28 to 50 ns
   * - ``tdm_fsync``, ``tdm_data[3:0]``
     - ``tdm_bclk``
     - 0 to 22 ns
     -
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``ping_sync``
     - ``spi_vclk``
     - 0 to 22 ns
     -
   * - ``spi_miso``, ``irq``
     - ``spi_vclk``
     -
     - 28 to 50 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``
     - 0 to 22 ns
     -
   * - ``jtag_tdo``
     - ``jtag_tck``
     -
     - 28 to 50 ns in release 1.0 and 1.1; from 31.7 ns to at least 75 ns in release 1.2

The sign-off run on ``eco3`` (run v1.0) meets these budgets with 5% OCV and the clock uncertainties of every mode. In release 1.2 ``jtag_tdo`` changes after the falling edge at 25 ns and is valid 6.7 ns later at the slow corner, so it misses its strobe window by 3.959 ns (run r12). It is masked in scan patterns, and a tester that reads it in test mode strobes it from 32 ns on. The hold figures come from the flow's own hold repair in both test modes, where ``eco4`` (run final_2) had +0.004 ns through delay chains sized by hand.

.. list-table:: Sign-off run on ``eco3`` (run v1.0)
   :header-rows: 1

   * - Mode
     - Worst setup slack (slow corner)
     - Worst hold slack (fast corner)
   * - ``shift``
     - +16.979 ns (``scan_out[5]``)
     - +0.101 ns (capture line register into the next one's scan input)
   * - ``capture``
     - +2.967 ns (TDM slot number into the capture)
     - +0.101 ns (capture line register into the next one's scan input)

Resets and clocks in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high, every ``reset_sync`` passes the pad ``rst_n`` straight to its own two stages and to its output, so ``rst_n`` drives the asynchronous reset of every flip-flop of all three clocks, the TAP's included. ``jtag_trst_n``, CONTROL.DP_RESET, CONTROL.TDM_RESET and the BIST controller's datapath hold have no effect. ``rst_n`` must stay high during shift. In capture a pattern may pulse it, and the pattern sets the order of its edges against the clock edges.

Every clock gate (``sg13g2_slgcp_1``) has its test enable tied to ``test_mode``, so the gated clocks of the lanes, the bearing unit, the equalizer and the capture's line registers run on every pulse of ``clk``. The chip makes no clock of its own, and each scan clock reaches its flops only through its own tree from its pad.

``spi_miso``, ``jtag_tdo`` and ``irq`` follow scanned flops in test mode (the tri-state enables included) and must be masked by the tester.

What scan leaves to BIST
~~~~~~~~~~~~~~~~~~~~~~~~

The nine SRAM macros are not on any chain. Their read data are unknown in a capture unless the pattern has written them, so the read registers behind them must be masked. Their arrays, their BIST ports, their read-data pins and the read registers and comparators behind them are tested by the memory BIST. The functional address, data and enable pins of the macros are observed by neither scan nor BIST.

The project shifts patterns through the chains in simulation but generates no ATPG patterns, so no fault coverage is stated.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` (``scripts/scan_shift.py``) traces the chains in the netlist written from the final database, then shifts 0011 over the longest chain followed by a random tail of 64 bits through all six at once in Icarus, with the three clocks pulsed together at 50 ns. Each chain must return its pattern after exactly its own length. The simulation has no delays, so it shows the chains' connections but not shift hold, which the sign-off run times in ``shift``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make scan-shift`` on the final database of ``eco3`` (run v1.0)
     - PASS: six chains of 1,372 to 1,373 flops, 8,235 scan flops, every chain's strobes match after its own length, 2,815 shift cycles, 91 s

Memory BIST
-----------

The BIST controller (``mbist``) runs March C- over all nine macros in parallel with one address sequence: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), down(r0), 10 x 512 operations. It takes over the macros through their BIST ports and holds the datapath in reset from before ``A_BIST_EN`` rises until after it falls, so a run may start while the lanes are busy. Each bank port and the replica port compare their registered read data with the expected background and keep a sticky fail flag per macro. A run leaves every macro cleared, so the host loads the replica again afterwards. SPI accesses are served during a run, but replica writes are refused and flagged.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001 and resets to BYPASS. There is no boundary-scan register and no IDCODE. ``jtag_tdo`` is driven only in Shift-IR and Shift-DR, and it changes on the falling edge of ``jtag_tck`` and holds through the next rising edge.

.. list-table::
   :header-rows: 1

   * - Code (bit 3 to 0)
     - Instruction
     - Data register
   * - 0010
     - MBIST_START
     - 1 bit
   * - 0011
     - MBIST_STATUS
     - 10 bits
   * - 1111, and every other code
     - BYPASS
     - 1 bit, captures 0

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Capture-DR loads
     - Update-DR
   * - MBIST_START
     - 0
     - the present start level
     - sets the start level to the bit shifted in; a run starts on a rising level
   * - MBIST_STATUS
     - 0
     - done (set at the end of a run, held until the start level falls)
     - no effect
   * - MBIST_STATUS
     - 1 to 8
     - fail flags of banks 0 to 7, each ANDed with done
     - no effect
   * - MBIST_STATUS
     - 9
     - fail flag of the replica, ANDed with done
     - no effect

Bits shift out least significant first. Test-Logic-Reset and ``jtag_trst_n`` clear the start level.

Procedure
~~~~~~~~~

The sequence below is the one the testbench's ``bist`` run drives. ``jtag_tck`` runs at 10 MHz, and ``jtag_tms`` and ``jtag_tdi`` change just after each falling edge. ``jtag_tdo`` is read before the rising edge that shifts the next bit out. ``rst_n`` must be high and ``clk`` running. The TAP is reset by holding ``jtag_trst_n`` low for at least 300 ns (3 periods) with ``jtag_tck`` running, and leaves reset on the second rising edge after ``jtag_trst_n`` rises. Five clocks with ``jtag_tms`` high reach Test-Logic-Reset from any state as well.

.. list-table::
   :header-rows: 1

   * - Step
     - ``jtag_tms``, one value per clock
     - ``jtag_tdi``
     - Clocks
     - Expected on ``jtag_tdo``
   * - 1. Test-Logic-Reset to Run-Test/Idle
     - 0 0 0 0
     - 0
     - 4
     - released
   * - 2. instruction MBIST_START
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - 0 1 0 0 while shifting (0010, bit 0 first)
     - 10
     - 1 0 0 0 while shifting (0001 captured)
   * - 3. start level 1
     - 1 0 0, then 1 while shifting, then 1 0
     - 1 while shifting
     - 6
     - 0 (start level before the run); the run starts at Update-DR
   * - 4. instruction MBIST_STATUS
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - 1 1 0 0 while shifting (0011, bit 0 first)
     - 10
     - 1 0 0 0 while shifting
   * - 5. wait
     - 0 for each clock in Run-Test/Idle
     - 0
     - 5,209 ``clk`` cycles after step 3 or more, the longest run measured (43.4 us at 120 MHz, 435 clocks of ``jtag_tck`` at 10 MHz)
     - released
   * - 6. read status
     - 1 0 0, then 0 (9 times) and 1 while shifting, then 1 0
     - 0
     - 15
     - 1 0 0 0 0 0 0 0 0 0: done, then banks 0 to 7 and the replica passing. If done reads 0, repeat this step.
   * - 7. start level 0
     - step 2, then step 3 with ``jtag_tdi`` 0
     - as steps 2 and 3
     - 16
     - 1 in step 3 (start level still high)
   * - 8. confirm
     - step 4, 8 clocks in Run-Test/Idle, then step 6
     - as steps 4 and 6
     - 33
     - done reads 0

A fail flag of 1 with done set marks the macro that failed. A chip reset during a run stops it and leaves done at 0, and the start level, which the chip reset does not clear, starts no new run until it is cleared and set again.

The testbench counts ``bist_cycles`` in ``clk`` cycles from the Update-DR of step 3 to the Capture-DR of the first status read that returns done. It polls step 6 back to back, one read every 15 clocks of ``jtag_tck`` (180 ``clk`` cycles), so the figure includes up to one polling interval. The limit is the specification's 20,000 cycles.

BIST results
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - ``bist_cycles``
   * - sign-off run v1.0, ``bench``
     - RTL
     - pass, 88 checks and 0 failed
     - 5,208
   * - same run, ``gatesim``, run ``bist`` from four starts
     - final netlist of ``eco3``
     - pass, 88 checks and 0 failed in each; fail flags 0 on all nine macros
     - 5,208 (seed 1, flops at ones), 5,209 (seeds 2 and 3)
   * - same run, ``gatesim``, run ``bist`` from four starts
     - synthesized netlist
     - pass, 88 checks and 0 failed in each
     - 5,208 (seed 1, flops at ones), 5,209 (seeds 2 and 3)

The ``bist`` run starts BIST while every lane is busy, serves SPI traffic during the run (a replica write is refused and flagged), checks that done holds until the start level falls, reloads the replica and runs frames again, and then cuts a second run with a chip reset.
