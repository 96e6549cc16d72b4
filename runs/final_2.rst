final_2: the last ECO rounds, own metal fill and the whole sign-off run on eco4
==============================================================================

final_1 left the layout ``eco2`` with three kinds of miss in its sign-off run: Metal2 to Metal4 under the 25% density minimum in 25 windows of 800 um, four nets over the slew limit and five over 300 fF after the second round's reroute, and mutant 22's proof cut short by the DRC load. This run added a third ECO round ``eco3``, an own Metal2 to Metal5 fill, a metal ECO ``eco4`` for one clock pin, and the whole sign-off run on ``eco4`` on an otherwise idle machine. Commits ``2c84f64`` (``eco3``, fill) and ``981b939`` (``eco4``).

Metal fill
----------

The kit's metal fill places 5 x 2 um rectangles on a fixed grid, which seldom fit between the routed wires of the north band and the spine's mouth. ``flow/scripts/fill_metal.py`` runs after it and draws bars along each layer's routing direction (1 um wide at a 1.5 um pitch, 4, 2 and 1 um long), 0.5 um from every wire and fill shape, in the 400 um tiles where the layer is under 32%. Filling every tile instead (first trial on ``eco2``'s GDS) brought Metal4 to an estimated 57.2% of the die, close to the 60% global maximum, so the sparse-tile rule was kept. The first trial also put bars on the outlines of bond pads and macros (13,029 Metal2 markers of the spacing to drawn metal in a scratch deck of the kit's filler rules, 5.18) and a few hundred bars too close to each other; the outlines are now kept 0.5 um away, and a last check drops every bar that breaks a filler rule.

.. list-table:: Estimated density (the script's own figures, macros at their average; ``eco4``)
   :header-rows: 1

   * - Layer
     - tiles filled
     - bars drawn (dropped)
     - lowest window before, after
     - share of the die before, after
   * - Metal2
     - 22
     - 122,125 (165)
     - 17.8%, 27.5%
     - 35.2%, 39.0%
   * - Metal3
     - 20
     - 175,219 (203)
     - 17.5%, 29.4%
     - 41.7%, 46.9%
   * - Metal4
     - 10
     - 177,557 (402)
     - 22.0%, 36.7%
     - 46.2%, 51.2%
   * - Metal5
     - 21
     - 259,186 (144)
     - 26.3%, 35.8%
     - 43.7%, 50.8%

On ``eco2``'s GDS with this fill, the kit's density deck (run alone, four threads) reported no window, and the scratch filler-rule deck no marker. The sign-off run on ``eco3`` was stopped after its density, front-end, well and back-end decks had ended with no marker beyond the 687 counted-out pad markers (two of its extra rule decks and ``gatesim`` and ``mutants`` had not ended), to start the run on ``eco4`` on an idle machine.

ECO rounds
----------

``eco3`` (``flow/scripts/eco_electrical.tcl``) reads the sign-off parasitics of ``eco2`` and repairs slew and capacitance with 25% margins, then setup and hold with the earlier rounds' margins (0.05 and 0.1 ns). ``repair_design`` found 31 slew, 97 capacitance and 1 fanout violations within the margins, inserted 115 buffers and resized 7 cells; hold repair added 1 buffer; 250 nets were routed again with 0 router violations, and 11 antenna nets were cleared in one antenna round.

The sign-off run on ``eco3`` cleared every slew and capacitance miss but the two tri-state pads, and passed ``slack`` (84 of 84), but ``clocks`` failed on one pin: ``u_core/g_bank[4].u_port.rdata[6]`` had a clock slew of 151.45 ps at the typical corner against 150 ps (148.97 ps on ``eco2``). The tree builder had left that read register on a trunk net, ``clknet_7_96_0_core_clk_regs``, 725 um from its buffer, while its siblings sit on the leaf buffer ``clkbuf_leaf_11_core_clk_regs`` 27 um away. ``eco4`` (``flow/scripts/eco_clock_leaf.tcl``) moves the pin to that leaf (7 sinks, within the fanout limit of 8) and routes the two nets again: 0 router violations, 0 antenna nets. A partial sign-off run on ``eco4`` (``--only slack,clocks,electrical``) then passed ``clocks`` 38 of 38 (clock slew 139.8 ps worst) and ``slack`` 84 of 84 (setup +0.075 ns, hold +0.004 ns).

Whole run on ``eco4``
---------------------

The whole sign-off run on ``eco4`` (``signoff run signoff/queich_usbl.toml -j 8 --record`` at commit ``981b939``, 79 minutes, nothing else running on the machine) ends in **SIGNOFF OPEN**: 27 checks pass, and ``electrical`` and ``routing`` fail only on their pending rows, both listed as the command's (``tool:``). Its figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  crossings    17 of 17 items passed, 111 s
   PASS  placement    3 of 3 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  bench        12 of 12 items passed, 159 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 330 s
   OPEN  electrical   25 of 37 items passed, 338 s
   PASS  corners      18 of 18 items passed, 342 s
   PASS  slack        84 of 84 items passed, 342 s
   PASS  grid         11 of 11 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  constrained  33 of 33 items passed, 741 s
   PASS  exceptions   3 of 3 items passed, 741 s
   PASS  clocks       38 of 38 items passed, 741 s
   PASS  sdc          44 of 44 items passed, 741 s
   PASS  power        5 of 5 items passed, 1627 s
   PASS  lvs          26 of 26 items passed, 2272 s
   PASS  macros       11 of 11 items passed, 2381 s
   OPEN  routing      5 of 6 items passed, 2418 s
   PASS  ir           2 of 2 items passed, 2474 s
   PASS  gatesim      14 of 14 items passed, 2484 s
   PASS  rtl          6 of 6 items passed, 2491 s
   PASS  mutants      2 of 2 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 3749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN queich_usbl (not signed off): 27 passed; open: routing, electrical

Figures of this run:

- ``slack``: all 84 items in ``func``, ``bist``, ``shift`` and ``capture`` at the slow, typical and fast corners. Setup +0.075 ns (``func``, slow: ``g_lane[2].u_lane/replica[13]`` to ``prod_up_i[20]``), hold +0.004 ns (``shift`` and ``capture``, fast: ``spi_sclk`` into its synchronizer through the pad's delay chain); ``func`` hold +0.100 ns worst.
- ``clocks``: 38 of 38, clock slew 139.8 ps worst at the typical corner (limit 150 ps).
- ``drc``: 863 rules of the kit's deck and the density deck, no marker; 687 markers inside the kit's pad cells where a bond pad meets its I/O cell are counted out by the command.
- ``lvs``: 206,163 instances, 58,352 nets and 37 ports compared, clean. ``antenna``, ``routing`` opens, shorts and rules (0 violations): pass.
- ``ir``: 0.446% on VDD (5.35 mV), 0.350% on VSS (4.2 mV), against 1.6%.
- ``power``: 47.81 mW at the workload (35.42 internal, 12.37 switching, 0.02 leakage; clock tree 17.93, macros 7.14).
- ``mutants``: 26 of 30 over all modules (86.7%, at least 85%; 3 others proved equivalent, mutant 22 among them), 17 of 20 in control logic (85%). Survivors 8, 13, 19 and 28 (all) and 90, 95 and 97 (control) are named in the run's notes.
- ``coverage``: lines 98.2% (1,878 of 1,912), branches 95.6% (928 of 971).
- ``gatesim``: 14 of 14 (seven runs on the synthesized and on the final netlist, four starts each).
- ``placement``: 58,158 placed cells, 1,018,374 um2 of cell area; core 2,108.16 x 2,109.24 um, die 2,822 um square (``goals``: die area at its bound).
- ``bench``: seven runs pass; 99 s in all against the 40 s that the command notes.

Own checks on ``eco4`` (``make own-checks``): scan shift through all six chains (2,815 cycles), the four-state reset check, hold buffers 1.71% of cell area (1,067 cells), accumulator loops +1.108 ns worst (lane 0), no routed shape above Metal5 in 956,406 wire segments, and the floorplan check on the final database (utilization 52.4%, keep-out empty and blocked, pads, macros, 528 read registers within 60 um, six chains balanced with lockups). Each was seen to fail on its bad input (``make own-checks-fails``).

Not done
--------

The sign-off run on ``eco3`` was stopped before two of its extra DRC decks, ``gatesim`` and ``mutants`` had ended. ``make signoff`` was not run end to end from a clean checkout in one command; its stages ran one by one (``base`` to ``eco2`` in final_1, ``eco3`` and ``eco4`` here).
