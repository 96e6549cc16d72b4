Queich-USBL integration
=======================

Queich-USBL is delivered as one flat die of 2,822 x 2,822 um in IHP SG13G2, with 51 wire-bond pads (33 signal, 10 core supply and 8 I/O supply pads), a seal ring and fill. The pad order, bond-pad centres and pin states are given in the pinout document, and scan and BIST in the test document. Figures below come from the layout ``eco4`` and its sign-off run (run final_2) unless another run is named.

The chip is not signed off: the sign-off run on ``eco4`` ends in SIGNOFF OPEN, with 27 checks passing and two checks open on items that the sign-off command counts itself (see Open items).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Voltage (slow, typical, fast corner)
     - Feeds
   * - VDD
     - 11 (west), 13 (south), 31 and 33 (east), 48 (north)
     - 1.08, 1.20, 1.32 V
     - core logic and the nine SRAM macros
   * - VSS
     - 10 (west), 14 (south), 32 and 34 (east), 45 (north)
     - 0 V
     - core ground
   * - IOVDD
     - 9 (west), 17 (south), 41 (east), 42 (north)
     - 3.0, 3.3, 3.6 V
     - pad drivers and input buffers, through the pad ring
   * - IOVSS
     - 12 (west), 27 (south), 30 (east), 51 (north)
     - 0 V
     - pad ring ground

Every edge has at least one pad of each net. The core grid is a TopMetal1 and TopMetal2 ring round the core with straps across it, as the floorplan document's power grid section describes. On ``eco4`` only the west and east core supply pads are strapped to the core ring, and the north and south pads reach it through the pad ring's supply bus alone. The IR figures below assume that all five VDD and all five VSS pads are bonded.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, whole run
     - 47.8 mW (35.4 mW internal, 12.4 mW switching, 0.02 mW leakage; 17.9 mW in the clock trees, 7.1 mW in the macros)
     - sign-off run on ``eco4`` (run final_2), ``power``: the bench's ``workload`` run, 26.17 ms with ``clk`` at 8.333 ns, typical corner, ``func``
   * - power at the workload, over a measurement window
     - **TO BE UPDATED** (being measured again over a window of the workload)
     - to be named with the figure
   * - static IR drop at the workload's power
     - 0.45% on VDD (5.35 mV), 0.35% on VSS (4.2 mV); limit 1.6%
     - sign-off run on ``eco4`` (run final_2), ``ir``

The workload is the sustained preamble search: every lane busy, TDM streaming on all four lines and the equalizer decoding. At 1.2 V the whole-run figure is about 40 mA on VDD. The IR analysis leaves the pads' own current out and does not analyse IOVDD and IOVSS. The specification's IR limit is 2% at 1.25 times the workload's power, which is 1.6% at the workload's power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency in operation
     - Requirement
   * - ``clk``
     - 1
     - 120 MHz (8.333 ns)
     - free-running; must run during the chip reset
   * - ``tdm_bclk``
     - 2
     - 12.288 MHz (81.38 ns)
     - forwarded by the ADCs with their data; must run during the chip reset
   * - ``jtag_tck``
     - 21
     - up to 10 MHz (100 ns)
     - must run during the TAP reset

The three clocks are asynchronous to each other. Timing assumes 0.25 ns of setup and 0.05 ns of hold uncertainty on every clock, which must cover the board clocks' jitter. In scan test all three are driven at 20 MHz from one time base.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pad or source
     - Minimum length
     - Scope
   * - chip
     - ``rst_n`` (8), active low, asynchronous assertion
     - 4 periods of ``tdm_bclk`` (326 ns) with ``clk`` and ``tdm_bclk`` running
     - everything but the TAP
   * - TAP
     - ``jtag_trst_n`` (20), active low
     - 3 periods of ``jtag_tck`` (300 ns) with ``jtag_tck`` running
     - the TAP and its data registers
   * - datapath
     - CONTROL.DP_RESET over SPI
     - one SPI write
     - capture to results FIFO
   * - TDM
     - CONTROL.TDM_RESET over SPI
     - one SPI write, the bit set for 4 periods of ``tdm_bclk``
     - the four TDM receivers

At power-on both pad resets are asserted together. After ``rst_n`` rises the host must keep ``spi_cs_n`` high for at least 100 ns before its first transfer. The TAP leaves reset on the second rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises.

Board drivers and loads
-----------------------

Timing assumes that every input is driven by the kit's ``sg13g2_buf_4`` and that every output drives 10 pF. The external delays in operation (modes ``func`` and ``bist``) are:

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Budget outside the chip
   * - ``tdm_fsync``, ``tdm_data[3:0]``
     - ``tdm_bclk``
     - change up to 36 ns after the falling edge, sampled on the rising edge
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``ping_sync``
     - 10 MHz virtual clock
     - 45 ns; synchronized in ``clk``, so no hold requirement
   * - ``spi_miso``, ``irq``
     - 10 MHz virtual clock
     - 45 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck``
     - 45 ns
   * - ``jtag_tdo``
     - ``jtag_tck``
     - 45 ns, launched on the rising edge
   * - ``rst_n``
     - none
     - asynchronous, released through synchronizers

The SPI protocol, including the rule that ``spi_miso`` advances on the rising edge of ``spi_sclk`` and the 80 ns lead of ``spi_cs_n``, is given in the interface specification. Scan pins are timed only in test mode, with 22 ns at 50 ns, and in operation the board must tie ``test_mode``, ``scan_en`` and ``scan_in[5:0]`` low. ``spi_miso`` and ``jtag_tdo`` are tri-state and need a pull-up on the board.

The worst output setup slack in ``func`` at the slow corner is +2.818 ns, on ``spi_miso``.

Keep-out corner
---------------

The core's north-east corner, 350 um on a side, must stay empty on every drawn layer, fill included, so that the foundry's test program can place a process monitor and its ESD clamp there. In die coordinates it is x 2,114.32 to 2,464.32 um and y 2,114.56 to 2,464.56 um (x 1,758.16 to 2,108.16 um and y 1,759.24 to 2,109.24 um from the core's south-west corner).

.. list-table::
   :header-rows: 1

   * - Layers
     - State on ``eco4``
     - Run
   * - cells, signal wires, vias, power straps
     - none in the corner
     - ``make floorplan-final`` on ``eco4``
   * - every drawn layer of the final GDS, fill included
     - to be confirmed by the final GDS check
     - not yet run; the fill of ``eco4`` covers the corner (see Open items)

Seal ring and fill
------------------

The GDS stage draws the kit's seal ring round the die and then fills it in four steps: Activ and GatPoly tiles, Metal1 bars between the rails of filler cells, the kit's own metal and top-metal fill, and Metal2 to Metal5 bars in the 400 um tiles that are still under 32%. The floorplan document's fill section gives the rules and sizes. The sign-off run on ``eco4`` found no DRC marker with the kit's deck and its density deck, and LVS is clean.

Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff`` with no option. It takes the variant and stage from the ``[vars]`` table of the sign-off configuration (``eco4`` and ``6_final`` for the views described here), and the parasitics from that configuration's sign-off run in ``build/signoff/queich_usbl``. It first checks that the final database and GDS are byte for byte the files that the sign-off run judged (their SHA-256 in the run's report), writes them to ``SOURCE``, and stops otherwise. The views are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``queich_usbl.gds``
     - the signed-off GDS with seal ring and fill
   * - ``queich_usbl.lef``
     - abstract of the die: 2,822 x 2,822 um, 33 signal pins and the 4 supply nets, occupied layers blocked
   * - ``queich_usbl.v``, ``queich_usbl.pg.v``
     - gate-level netlist without and with supply pins; the kit's filler cells left out, decaps kept
   * - ``queich_usbl_<corner>.lib``
     - timing model of the pins in ``func`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, one openroad session each, with propagated clocks and the sign-off parasitics of that corner; the board drivers are left out of the input arcs
   * - ``queich_usbl_<corner>.spef``
     - the sign-off run's parasitics of each corner
   * - ``sdc/func.sdc``, ``sdc/bist.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - the constraints of each mode, each sourcing ``sdc/queich_usbl.sdc`` beside it
   * - ``SOURCE``
     - the variant, the sign-off report and the checksums of the database and GDS the views came from

``make handoff-readback`` reads the views back. For each mode and corner an openroad session reads the kit's LEF and the corner's Liberty, the netlist, the corner's SPEF and the mode's SDC, reports the worst setup and hold slack, and fails when either is more than 10 ps from the sign-off run's figure of that mode and corner. The same session reads the abstract and the timing model and fails unless the abstract is the die's size and both have exactly the netlist's ports. KLayout then reads the GDS and fails unless ``queich_usbl`` is its only top cell and spans the die from the origin. ``make handoff-readback-fails`` must see both fail: the timing on the fast corner's SPEF given as the slow one's, and the GDS check on the kit's replica SRAM in place of the chip.

.. list-table:: ``make handoff-readback`` on ``eco4``: worst slack in ns, read back (sign-off run final_2 the same in every case)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, typical
     - Hold, typical
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.0754
     - +0.1311
     - +3.1573
     - +0.1018
     - +3.6201
     - +0.1004
   * - ``bist``
     - +0.0754
     - +0.1311
     - +3.1573
     - +0.1018
     - +3.6201
     - +0.1004
   * - ``shift``
     - +16.6261
     - +0.0913
     - +20.9285
     - +0.0225
     - +23.1774
     - +0.0041
   * - ``capture``
     - +4.8019
     - +0.0913
     - +6.1586
     - +0.0225
     - +6.9128
     - +0.0041

Every difference from the sign-off figures is under 0.1 ps. The GDS read back with the single top cell ``queich_usbl``, 2,822.000 x 2,822.000 um from the origin, 337 cells and 57 layers. In ``make handoff-readback-fails`` the slow corner read on the fast SPEF gave setup +0.6747 ns and hold +0.2611 ns in ``func`` and failed, and the GDS check failed on the top cell ``RM_IHPSG13_1P_512x16_c2_bm_bist``.

``make pinout`` writes the pinout document from the same database, and ``make scan-chains`` lists the chain segments that the test document gives.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - keep-out corner covered by fill
     - the Activ, GatPoly and metal fill of ``eco4`` covers the 350 um corner, while cells, wires and straps are out of it; whether the density rules pass with the corner empty has not been tried
   * - tri-state pads' load (``spi_miso``, ``jtag_tdo``), counted by the sign-off command
     - 10.35, 10.33 and 10.32 pF (the board's 10 pF plus the pad pin's own 0.345, 0.33 and 0.32 pF) against the pad's table range of 10, 10 and 10.08 pF at the slow, typical and fast corners; the constraints use exactly the specification's 10 pF
   * - top routing layer, counted by the sign-off command
     - the 33 signal pads' bond openings and pad pins, drawn by the kit on TopMetal2, count as signal routing above Metal5; the router's own 956,406 segments stay on Metal2 to Metal5 (``make wire-layers``)
   * - north and south core supply pads
     - not strapped to the core ring on ``eco4``; IR drop passes without them
   * - cell count
     - 58,158 placed cells against the plan's 31,000, about 88% over, within the 62,000 ceiling
   * - hold margin in test mode
     - +0.004 ns worst (``shift`` and ``capture``, fast corner, ``spi_sclk`` into its synchronizer)
   * - bench time
     - 90 s over seven runs against 40 s
   * - mutants
     - 27 of 30 caught over all modules (run function_tb), 17 of 20 in control logic
