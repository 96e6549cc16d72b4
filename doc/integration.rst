Queich-USBL integration
=======================

Queich-USBL is delivered as one flat die of 2,822 x 2,822 um in IHP SG13G2, with 51 wire-bond pads (33 signal, 10 core supply and 8 I/O supply pads), a seal ring and fill. The pad order, bond-pad centres and pin states are given in the pinout document, and scan and BIST in the test document. Figures below come from the layout ``eco3`` of release 1.0 and its sign-off run (run v1.0, ``make signoff`` from a clean checkout of ``2a9a3eb``) unless another run is named.

The chip is not signed off. The sign-off run on ``eco3`` (run v1.0) ends in SIGNOFF OPEN: 28 checks pass, among them ``slack``, ``drc`` with density, ``lvs``, ``power``, ``ir``, ``grid``, ``gatesim``, ``lock`` (against the locked limits) and ``record`` (within 2% of the figures in ``runs/signoff.csv``), and ``electrical`` and ``routing`` are open only on the two items that the sign-off command counts itself (see Open items). ``signoff run --release`` on the same layout (run v1.0 release) ended in SIGNOFF FAIL with 28 checks passed, failing only ``routing`` and ``electrical`` on those same two items, which a release run does not accept as open.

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

Every edge has at least one pad of each net. The core grid is a TopMetal1 and TopMetal2 ring round the core with straps across it, as the floorplan document's power grid section describes. Every core supply pad is strapped to the ring of its net, so all ten feed the core grid directly. The IR figures below assume that all five VDD and all five VSS pads are bonded.

The current that enters the core grid at each pad is summed from the sign-off ``ir`` check's current files over the grid segments that leave the pad's feed box (``scripts/pad_currents.py`` with the final DEF). The table gives the figures of ``eco4`` (run final_2) beside those of ``eco3``. On ``eco4`` the north and south pads were not strapped to the ring, and its figures are at the whole workload run's power (47.8 mW) rather than the window's, so only the shares compare.

.. list-table:: Current into the core grid per pad, run v1.0, sign-off ``ir`` check
   :header-rows: 1

   * - Pad
     - Net
     - Current on ``eco3`` (mA)
     - Share
     - On ``eco4`` (mA, share)
   * - 11 (west)
     - VDD
     - 8.33
     - 19.1%
     - 10.64 (26.7%)
   * - 13 (south)
     - VDD
     - 5.92
     - 13.5%
     - 3.23 (8.1%)
   * - 31 (east)
     - VDD
     - 7.39
     - 16.9%
     - 8.57 (21.5%)
   * - 33 (east)
     - VDD
     - 8.21
     - 18.8%
     - 10.50 (26.4%)
   * - 48 (north)
     - VDD
     - 13.86
     - 31.7%
     - 6.86 (17.2%)
   * - all five
     - VDD
     - 43.72
     - 100%
     - 39.80
   * - 10 (west)
     - VSS
     - 9.89
     - 22.6%
     - 13.12 (33.0%)
   * - 14 (south)
     - VSS
     - 7.17
     - 16.4%
     - 3.22 (8.1%)
   * - 32 (east)
     - VSS
     - 6.63
     - 15.2%
     - 7.82 (19.6%)
   * - 34 (east)
     - VSS
     - 8.95
     - 20.5%
     - 10.99 (27.6%)
   * - 45 (north)
     - VSS
     - 11.07
     - 25.3%
     - 4.66 (11.7%)
   * - all five
     - VSS
     - 43.72
     - 100%
     - 39.81

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, over its measurement window
     - 52.55 mW (38.47 mW internal, 14.06 mW switching, 0.02 mW leakage; 18.55 mW in the clock trees, 8.41 mW in the macros)
     - sign-off run v1.0, ``power``: the bench's ``workload`` run with ``clk`` at 8.333 ns, typical corner, ``func``, averaged from 18,840,738 to 25,582,210 ns of the run (6.74 ms)
   * - the whole ``workload`` run on ``eco4``
     - 47.8 mW (35.4 mW internal, 12.4 mW switching, 0.02 mW leakage; 17.9 mW in the clock trees, 7.1 mW in the macros)
     - sign-off run on ``eco4`` (run final_2), ``power``, 26.17 ms
   * - static IR drop at the window's power
     - 0.34% on VDD (4.13 mV), 0.28% on VSS (3.32 mV); limit 1.6%
     - sign-off run v1.0, ``ir``

The workload is the sustained preamble search. Its measurement window is the decode of the burst in which every lane correlates, TDM streams on all four lines and the equalizer runs, and the ``workload`` run prints it as ``power_from_ns`` and ``power_to_ns``. The sign-off ``power`` check averages only that window. At 1.2 V the window's figure is about 44 mA on VDD. The IR analysis leaves the pads' own current out and does not analyse IOVDD and IOVSS. The specification's IR limit is 2% at 1.25 times the workload's power, which is 1.6% at the workload's power.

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
     - 45 ns, launched on the falling edge
   * - ``rst_n``
     - none
     - asynchronous, released through synchronizers

The SPI protocol, including the rule that ``spi_miso`` advances on the rising edge of ``spi_sclk`` and the 80 ns lead of ``spi_cs_n``, is given in the interface specification. Scan pins are timed only in test mode, with 22 ns at 50 ns, and in operation the board must tie ``test_mode``, ``scan_en`` and ``scan_in[5:0]`` low. ``spi_miso`` and ``jtag_tdo`` are tri-state and need a pull-up on the board.

In release 1.0 the worst output setup slack in ``func`` at the slow corner is +2.795 ns, on ``spi_miso``, and the worst output hold slack +1.396 ns at the fast corner, on ``jtag_tdo`` (run v1.0, ``slack``). In release 1.2 ``jtag_tdo`` misses its setup by 1.959 ns at the slow corner and has +51.619 ns of hold at the fast corner (run r12).

Keep-out corner
---------------

The core's north-east corner, 350 um on a side, must stay empty on every drawn layer, fill included, so that the foundry's test program can place a process monitor and its ESD clamp there. In die coordinates it is x 2,114.32 to 2,464.32 um and y 2,114.56 to 2,464.56 um (x 1,758.16 to 2,108.16 um and y 1,759.24 to 2,109.24 um from the core's south-west corner).

.. list-table::
   :header-rows: 1

   * - Check
     - State on ``eco3``
     - Run
   * - every drawn layer of the final GDS, cells, wires, straps and fill included
     - empty on every layer but the kit's no-fill markers
     - ``make floorplan-final`` (``scripts/keepout_gds.py``) on the final GDS of ``eco3``, run v1.0: PASS, nothing drawn in the corner, the 9 no-fill markers over it (66 layers read)
   * - density rules with the corner empty
     - no DRC marker with the kit's deck (863 rules) and its density deck
     - sign-off run v1.0, ``drc``

The GDS stage marks the corner on the kit's nine no-fill layers (datatype 23 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2). The kit's filler honours them and the own fill steps subtract them, so the markers are the only shapes in the corner. They must stay in the GDS until the foundry's test program has placed its structures.

Seal ring and fill
------------------

The GDS stage draws the kit's seal ring round the die and then fills it in four steps: Activ and GatPoly tiles, Metal1 bars between the rails of filler cells, the kit's own metal and top-metal fill, and Metal2 to Metal5 bars in the 400 um tiles that are still under 32%. The floorplan document's fill section gives the rules and sizes. LVS of ``eco3`` is clean, and the kit's deck and its density deck find no DRC marker (run v1.0, ``lvs`` and ``drc``). Run clean's GDS, before the power grid stage kept the pad straps' cuts clear of the grid's arrays, had 859 markers.

Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff`` with no option. It takes the variant and stage from the ``[vars]`` table of the sign-off configuration (``eco3`` and ``6_final`` for the views described here), and the parasitics from that configuration's sign-off run in ``build/signoff/queich_usbl``. It first checks that the final database and GDS are byte for byte the files that the sign-off run judged (their SHA-256 in the run's report), writes them to ``SOURCE``, and stops otherwise. The views are not committed.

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

``make handoff-readback`` on the views of ``eco3`` (run v1.0) read back the sign-off run's worst setup and hold slack in every mode and corner with no difference at 0.1 ps:

.. list-table:: ``make handoff-readback`` on ``eco3``: worst slack in ns, read back (sign-off run v1.0 the same in every case)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, typical
     - Hold, typical
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.1418
     - +0.1191
     - +3.1291
     - +0.1006
     - +3.6011
     - +0.1013
   * - ``bist``
     - +0.1418
     - +0.1191
     - +3.1291
     - +0.1006
     - +3.6011
     - +0.1013
   * - ``shift``
     - +16.9786
     - +0.1191
     - +21.1840
     - +0.1006
     - +23.3015
     - +0.1013
   * - ``capture``
     - +2.9673
     - +0.1191
     - +5.0125
     - +0.1006
     - +6.1434
     - +0.1013

The GDS read back with the single top cell ``queich_usbl``, 2,822.000 x 2,822.000 um from the origin, 338 cells and 66 layers. ``make handoff-readback-fails`` failed as it must on these views (run v1.0) and on run padcut's.

``make pinout`` writes the pinout document from the same database, and ``make scan-chains`` lists the chain segments that the test document gives.

Release 1.1
-----------

Release 1.1 is the layout ``eco_1p1``, a functional ECO on release 1.0's ``eco3`` that adds STATUS.RECORD_DROPPED and CONTROL.DROP_IRQ_ENABLE (interface specification, Releases). Pads, pinout, outline, power grid, clock tree and every 1.0 cell's place are those of release 1.0, so the sections above hold for both releases except where the table below differs. A host tells the two apart by writing CONTROL bit 5 and reading it back. Figures come from run eco11_held and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run r10b)
     - Release 1.1 (run eco11_held)
   * - registers and scan chains
     - 8,235 flops, chains of 1,373 x 3 and 1,372 x 3
     - 8,237 flops, chains of 1,373 x 5 and 1,372 x 1
   * - placed cells
     - 58,074
     - 58,135 (95 added with 4 diodes, 37 gates and 1 diode removed)
   * - worst setup and hold, every mode and corner
     - +0.142 ns, +0.101 ns
     - +0.142 ns, +0.101 ns
   * - power at the workload's window
     - 52.54 mW
     - 52.56 mW
   * - static IR drop, VDD and VSS
     - 0.344%, 0.276%
     - 0.344%, 0.277%
   * - DRC with density, LVS, antennas (``check_antennas``)
     - none, clean, none
     - none, clean, none
   * - hand-off views
     - ``build/handoff`` (``make handoff``)
     - ``build/handoff_eco_1p1`` (``make eco11-handoff``)

``make eco11-handoff`` builds the same views of ``eco_1p1`` in ``build/handoff_eco_1p1``, from the ECO sign-off run in ``build/signoff/queich_usbl_eco``, after the same checksum test. ``make eco11-own-checks`` read them back: OpenROAD gave the ECO sign-off run's worst setup and hold in all four modes at all three corners with no difference (``func`` slow setup +0.1418 ns), and KLayout found the single top cell of 2,822.000 um square (run eco11_held).

Release 1.2
-----------

Release 1.2 is the layout ``eco_1p2``, a functional ECO on release 1.1's ``eco_1p1`` that moves ``jtag_tdo`` and its driver to the falling edge of ``jtag_tck`` (interface specification, Test access port and Releases). Two latches, ``u_core.u_tap.u_tdo_latch`` and ``u_core.u_tap.u_tdo_en_latch``, stand beside the TAP between its output registers and the pad. Pads, pinout, outline, power grid, scan chains and every 1.1 cell's place are release 1.1's. Figures come from run r12 and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run eco11_held)
     - Release 1.2 (run r12)
   * - registers and scan chains
     - 8,237 flops, chains of 1,373 x 5 and 1,372 x 1
     - the same, and two latches on no chain
   * - placed cells
     - 58,135
     - 58,137 (2 latches added, 6 nets rerouted)
   * - ``jtag_tdo``
     - changes after the rising edge of ``jtag_tck``
     - changes after the falling edge, at most 6.71 ns later at the slow corner into 10 pF, and holds through the rising edge; misses the 45 ns budget by 1.959 ns
   * - worst setup and hold, every other endpoint
     - +0.142 ns, +0.101 ns
     - +0.142 ns, +0.101 ns
   * - power at the workload's window
     - 52.56 mW
     - 52.56 mW
   * - static IR drop, VDD and VSS
     - 0.344%, 0.277%
     - 0.344%, 0.277%
   * - DRC with density, LVS, antennas (``check_antennas``)
     - none, clean, none
     - none, clean, none
   * - hand-off views
     - ``build/handoff_eco_1p1`` (``make eco11-handoff``)
     - ``build/handoff_eco_1p2`` (``make eco12-handoff``)

At 10 MHz a tester or the next device on the chain that samples ``jtag_tdo`` on the rising edge therefore sees it valid 43.3 ns before that edge at the slow corner, against the 45 ns that the budget leaves the board, and for the whole next half period after it (output hold +51.619 ns at the fast corner, run r12).

Release 1.3
-----------

Release 1.3 is the layout ``eco_1p3``: release 1.2's ``eco_1p2`` with antenna diodes (``sg13g2_antennanp``) in front of every signal input of the nine SRAM macros, beside every cell input that an SRAM output drives, and beside every cell input within 10% of the antenna limit. Function, registers, pins, pads, outline, power grid, scan chains and every 1.2 cell's place are release 1.2's; only the nets that the diodes join were routed again. Figures come from run r13 and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run r12; antennas run r13)
     - Release 1.3 (run r13)
   * - placed cells
     - 58,137
     - 61,094 (2,957 diodes added, 2,143 nets rerouted)
   * - antennas on the GDS, the SRAMs' own metal and gates counted, a diode counted from the layer that joins it (``make antenna-strict``)
     - 32 gates over 200 on 16 nets (15 into SRAMs, 202.25 to 244.60; one buffer input, 200.48)
     - none
   * - worst setup and hold, every endpoint but ``jtag_tdo``
     - +0.142 ns, +0.101 ns
     - +0.125 ns, +0.101 ns
   * - power at the workload's window
     - 52.56 mW
     - 52.56 mW
   * - static IR drop, VDD and VSS
     - 0.344%, 0.277%
     - 0.344%, 0.276%
   * - DRC with density, LVS, antennas (``check_antennas``)
     - none, clean, none
     - none, clean, none
   * - hand-off views
     - ``build/handoff_eco_1p2`` (``make eco12-handoff``)
     - ``build/handoff_eco_1p3`` (``make eco13-handoff``)

Open items
----------

The sign-off configuration's pending list gives the reasons of the first three items. The others are figures off the plan's targets and steps not yet taken.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - tri-state pads' load (``spi_miso``, ``jtag_tdo``), counted by the sign-off command
     - 10.35, 10.33 and 10.32 pF (the board's 10 pF plus the pad pin's own 0.345, 0.33 and 0.32 pF) against the pad's table range of 10, 10 and 10.08 pF at the slow, typical and fast corners; the constraints use exactly the specification's 10 pF
   * - top routing layer, counted by the sign-off command
     - the 33 signal pads' bond openings and pad pins, drawn by the kit on TopMetal2, count as signal routing above Metal5; the router's own segments stay on Metal2 to Metal5 (955,941 segments on ``eco3``, ``make wire-layers``)
   * - antennas of releases 1.0 to 1.2
     - release 1.2's GDS breaks the antenna rule on 16 nets, 15 of them into the SRAMs (run r13); releases 1.0 and 1.1 were not measured; only release 1.3 carries the diodes
   * - ``jtag_tdo`` output budget (releases 1.2 and 1.3)
     - launched on the falling edge, -1.959 ns against 45 ns in ``func`` and ``bist`` at the slow corner, and -3.959, -1.444 and -0.161 ns against the test modes' 22 ns; the pads alone take more than the budget leaves (run r12)
   * - pad-strap cuts
     - laid clear of the grid's own arrays by the power grid stage since ``2a9a3eb``; run clean's GDS had 859 DRC markers from them, run v1.0's none
   * - cell count
     - 58,074 placed cells with ``LANES`` = 3 against the plan's estimate of 31,000, within the 62,000 ceiling
   * - bench time
     - 100 to 111 s over seven runs inside the sign-off runs against 40 s
   * - mutants
     - 27 of 30 caught over all modules, 17 of 20 in control logic (run v1.0)
   * - release
     - ``signoff run --release`` cannot pass while the two items of the sign-off command and the ``jtag_tdo`` budget stay open
