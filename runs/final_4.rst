final_4: supply pads on the grid, an empty keep-out corner, power at the workload, and repair that matches sign-off
=====================================================================================================================

A new layout, ``eco3``, replaces ``eco4`` of final_2. Five faults found in the first full pass were fixed at their cause, and the chip was built once with all of them. ``make signoff`` ran in one command in a fresh clone of commit ``1865077`` with an empty build folder (run clean, 02:59 to 06:32, 3 h 33 min at eight threads a stage). Its sign-off run failed ``drc`` on the pad straps' cuts and ``record`` on the figures that had moved. A stage of the signed-off round now clears those cuts on the routed database (commit ``f8b6e1f``), and ``make signoff`` went on in the same clone from that stage, with ``--record`` on the sign-off run (run padcut, 06:43 to 08:13, 1 h 30 min with the own checks and the hand-off views).

An earlier build of commits ``c11851f`` to ``e846a8f`` on a machine since replaced (run rebuild) found the two faults that ``e846a8f`` and ``1865077`` fixed, described below. Its layouts are gone with that machine, but every figure of it quoted in the commit messages, from the base layout's test-mode cells to the ECO rounds' slacks and the pad currents, came out the same in run clean.

Causes and fixes
----------------

Supply pads. The north and south core supply pads reached the core ring only through the I/O ring's supply bus, and the ring's own pad connections landed on the fillers' buses of the west and east edges. On ``eco4`` the south pads carried 3.2 mA of the 39.8 mA of each net and the west VSS pad 13.1 mA (``scripts/pad_currents.py`` on the IR check's current files of the eco4 sign-off run). The power grid stage now straps every core supply pad, found by its master, from its core-side bus pins to the ring of its net, 28 um wide, with TopVia2 arrays where the layers differ. The floorplan check fails when a supply pad has no strap to its ring. It failed on the ``eco4`` database (seven pads) and on a placed copy with the north VDD strap removed, and passes on ``eco3``.

Keep-out corner. Activ, GatPoly, metal and top-metal fill covered the 350 um corner on ``eco4`` (32,232 shapes, ``scripts/keepout_gds.py``). The GDS stage now marks the corner on the kit's nine no-fill layers, the kit's filler honours them and the own fill steps subtract them. A trial on eco4's DEF (variant gdstest) left the corner empty, and the sign-off ``drc`` check with the density deck passed on it (863 rules, 0 markers, 56 min at four threads), so no extra fill round it was needed.

Power at the workload. The ``power`` check averaged the whole ``workload`` run. The run now prints ``power_from_ns`` and ``power_to_ns``, the decode of the burst in which every lane correlates, TDM streams and the equalizer runs (18,840,738 to 25,582,210 ns at seed 1), and the ``[power]`` table takes that window. On ``eco4`` (run power_window) this gave 52.42 mW against 47.81 mW for the whole run.

Repair against sign-off. The sign-off command extracts once and writes the capacitance at 1.12 times (slow) and 0.88 times (fast) with the same resistance. Fitted over 57,625 nets of ``eco4``, the estimates of ``flow/scripts/rc.tcl`` use 0.44 ohm/um and 0.156 to 0.171 fF/um on Metal2 to Metal5, 20 ohm per via, and the same scaling per corner. The platform's values had 2 ohm vias and one capacitance for both corners. The flow's own extraction now writes a SPEF copy per corner with the sign-off capacitance unit. Read with the old single SPEF, the first base layout gave -0.017 ns, and with the unit patched, exactly sign-off's -0.737 ns.

Test-mode hold. Two stages repair hold in ``shift`` and then ``capture``, each in a session of that mode's constraints, after the functional repair and at the start of the first two ECO rounds. The hand-counted delay chains are gone. The tree stage moves read registers off trunk clock nets (eight on this placement, among them bank 4 and bank 6 ``rdata[48]``), so the metal ECO ``eco4`` of final_2 is no longer needed. The floorplan check fails on a read register on a trunk net once the tree exists (seven on ``eco4``).

Base layout
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - first base layout (final_1)
     - base layout (run clean)
   * - flow's routed timing, ``func`` setup, slow
     - -0.017 ns (one SPEF for both corners)
     - -0.429 ns (SPEF per corner)
   * - sign-off setup, ``func`` and ``bist``, slow
     - -0.737 ns, 30 endpoints, TNS -5.01 ns
     - -0.429 ns, 1 endpoint
   * - sign-off hold, ``func``, worst corner
     - -0.049 ns, 6 endpoints
     - +0.040 ns (fast)
   * - sign-off hold and removal, ``shift`` and ``capture``
     - -2.70 and -2.43 ns, 86 and 508 endpoints
     - +0.033 ns (fast) and +0.227 ns
   * - test-mode delay cells
     - none (chains added by hand in the ECO rounds)
     - 267 (``shift``), 0 (``capture``)

The flow's routed timing of the base layout (``make routed-timing``, 6_final.spef per corner) read the same figures as the sign-off ``slack`` check on it (``signoff run --only slack -D variant=base``, run base_slack) in every mode and corner: -0.429, +0.077, +0.040 and +0.033 ns. The one setup miss is the beamformer's ``product_q[7]``, behind 14 ``rebuffer`` cells in a row that the global-route repair strung on the path and then gave up on (-0.91 ns on global-route estimates).

ECO rounds
----------

The ECO rounds now remove such rows of single-load rebuffer cells before their repair (37 cells on the base layout, which on placement estimates alone moved that database from -0.076 to +0.190 ns). Each round reads the sign-off parasitics of the layout before it.

.. list-table::
   :header-rows: 1

   * - Round
     - at the start (sign-off parasitics)
     - cells
     - nets routed again, router violations
   * - ``eco`` (from ``base``)
     - setup -0.429 ns, shift hold +0.033 ns
     - 274 shift delay cells, 37 rebuffer cells removed, 45 buffers for fanout and capacitance, 1 resized
     - 1,023 and 88, 0
   * - ``eco2`` (from ``eco``)
     - setup +0.021 ns, shift hold +0.078 ns
     - 2 shift delay cells, 6 buffers, 1 resized, 1 pin swap
     - 15 and 15, 0
   * - ``eco3`` (from ``eco2``, slew and capacitance with 25% margins)
     - setup -0.064 ns
     - 116 buffers, 2 resized, 1 hold buffer
     - 244, 0

Round 2's repair read +0.107 ns on its mixed parasitics, and its reroute brought the sign-off figure to -0.064 ns. Round 3 repaired that back. The flow's routed timing of ``eco3`` read +0.127 ns setup and +0.092 ns hold (fast) in every mode before the sign-off run, and the sign-off ``slack`` check read exactly those figures.

Faults found by the builds
--------------------------

Round 1 of run rebuild stopped with RSZ-3009 at ``u_pad_tdm_fsync``, whose loads were all kept delay cells. The test-mode stage now opens the earlier delay cells to its repair and names a round's cells apart (commit ``e846a8f``).

The first sign-off run of run rebuild on ``eco3`` failed ``grid``: 1,086 supply pins on no net, all of them on ``test_hold_*`` cells. ``global_connect`` passes over kept cells, and the test-mode stages keep their cells from the moment they add them, so the finish stage of every round left them unconnected. A stage in the signed-off round now lifts the keep for one ``global_connect`` (``flow/scripts/eco_supply.tcl``, commit ``1865077``). In run clean it joined 1,452 pins of 543 kept cells and left none, and ``grid`` passed. The stage is not in the finish stage of every round, so the layouts ``base``, ``eco`` and ``eco2`` still have those pins open. They are only read for their parasitics.

The sign-off run of run clean failed ``drc`` on three rules of the kit's deck, none of which the density trial on ``eco4``'s database could show, since that database had no pad straps::

    fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (578.37, 345.82)
    fail rule/TV2.a: 235 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (1375.09, 2470.10) ...
    fail rule/TV2.b: 623 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (1376.09, 2474.06) ...

The power grid stage lays each pad strap's TopVia2 array over the whole overlap of strap and ring. Where a core strap of the same net meets the ring inside that overlap, the grid's own array is already there, and the two arrays' cuts overlap at an offset of 0.18 by 0.08 um, which the deck reads as cuts of the wrong size and too close. The south VSS strap, placed 5 um from other nets' shapes, stopped 0.42 um short of a VSS core strap. The supply stage of the signed-off round now removes every pad-strap cut closer than the TopVia2 space to a grid cut or to a kept cut, and widens a strap to a same-net neighbour closer than the layer's space (commit ``f8b6e1f``). On ``eco3`` it removed 302 of 923 cuts, and each of the 858 TV2 markers of run clean touches one of them. The straps keep 40 to 112 cuts each, and the south VSS strap now meets its core strap at 578.16 um.

.. list-table:: Pad straps after the cut repair (``FLOW-PADCUT`` lines of run padcut)
   :header-rows: 1

   * - Pad
     - Strap
     - Cuts kept
     - Cuts removed
   * - VDD west (11)
     - TopMetal2
     - 40
     - 25
   * - VDD east (31, 33)
     - TopMetal2
     - 65 and 65
     - 0 and 0
   * - VDD north (48), south (13)
     - TopMetal2, onto the TopMetal2 ring
     - none needed
     - none
   * - VSS west (10)
     - TopMetal2
     - 112
     - 84
   * - VSS east (32, 34)
     - TopMetal2
     - 112 and 112
     - 84 and 84
   * - VSS north (45)
     - TopMetal1
     - 50
     - 20
   * - VSS south (14)
     - TopMetal1, widened by 0.42 um
     - 65
     - 5

The cause is in the power grid stage, which still lays the arrays as before. Fixing it there would rebuild every layout from the floorplan, so the repair stands as a stage of the signed-off round, and the layouts before it still carry the crowded cuts. They are only read for their parasitics.

The ``record`` check failed because ``runs/signoff.csv`` held ``eco4``'s figures (power 47.81 mW, 620 excepted endpoints) and not the window's start and end. The sign-off run of run padcut wrote the new figures with ``--record``, so its ``record`` check compared nothing.

Sign-off
--------

Run padcut's sign-off run on ``eco3`` ends in SIGNOFF OPEN: 26 checks pass, ``electrical`` and ``routing`` are open only on their ``tool:`` rows (tried again, unchanged), and ``record`` (written with ``--record``), ``lock`` (no locked limits beside the clone), ``frozen``, ``rebuilt``, ``levels`` and ``faults`` are N/A.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco4`` (run final_2)
     - ``eco3``, run clean
     - ``eco3``, run padcut
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF FAIL on ``drc`` and ``record``, 25 passed
     - SIGNOFF OPEN, 26 passed
   * - setup, slow (``func``, ``bist``)
     - +0.075 ns
     - +0.127 ns
     - +0.127 ns
   * - hold, fast, worst mode
     - +0.004 ns (``shift``, ``capture``)
     - +0.092 ns
     - +0.092 ns (every mode)
   * - removal, fast
     - not recorded here
     - +0.175 ns
     - +0.175 ns
   * - DRC markers, kit's deck and density deck
     - 0
     - 859 (TV2.a 235, TV2.b 623, TM1.b 1)
     - 0
   * - power over the window
     - 52.42 mW (run power_window)
     - 52.55 mW
     - 52.55 mW
   * - IR drop, VDD and VSS
     - 0.45% and 0.35% (whole run's power)
     - 0.34% and 0.28%
     - 0.34% and 0.28%
   * - clock slew
     - 139.8 ps
     - 124.2 ps
     - 124.2 ps
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - placed cells, utilization
     - 58,158, 52.4%
     - 58,087, 52.4%
     - 58,087, 52.4%

Removing the 302 cuts moved the pad currents by at most 0.5 mA (VSS south 6.67 to 7.17 mA, VSS west 10.12 to 9.89 mA) and left the drops unchanged to 0.01 mV.

Own checks and hand-off
-----------------------

``make signoff`` ran the own checks and the hand-off views after the sign-off run (run padcut). All pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``eco3``
   * - ``make scan-shift``
     - PASS, six chains of 1,372 to 1,373 flops, 2,815 cycles, 93 s
   * - ``make reset-xcheck``
     - PASS, no control output or register read unknown after reset, 34 s
   * - ``make hold-share``
     - PASS, 425 delay cells, 0.68% of the cell area (1.71% on ``eco4``); the script's pattern left out the test-mode delay cells, which :doc:`final_7` counts
   * - ``make accumulator-loop``
     - PASS, +1.100 ns worst (lane 0)
   * - ``make wire-layers``
     - PASS, 956,168 segments, none above Metal5
   * - ``make floorplan-final``
     - PASS, 52.4%, every supply pad strapped, read registers on leaf nets, keep-out corner empty in the GDS but for the 9 no-fill markers
   * - ``make macro-clock-lead``
     - PASS, smallest lead +0.030 ns (bank 3, -0.040 ns without the common-path credit), +0.174 to +0.412 ns on the other macros
   * - ``make handoff-readback``
     - PASS, every mode and corner equal to the sign-off figures to 0.1 ps; GDS top cell ``queich_usbl``, 2,822 um square

``make own-checks-fails`` was not run on ``eco3``. The failing twins were last seen to fail on ``eco4`` (final_3 and the hand-off work), and the floorplan twin runs in CI on every landing.

Release run
-----------

``signoff run --release -j 6`` ran once on the layout of run padcut, beside its sign-off run, in a second clone of ``f8b6e1f`` whose locked limits were present (run release, 06:55 to about 08:50). It ended in SIGNOFF FAIL, 27 checks passed, ``lock`` among them: ``routing`` and ``electrical`` on the two ``tool:`` items, which a release does not accept as open, and ``record``, because that clone's ``runs/signoff.csv`` still held ``eco4``'s figures while the run beside it rewrote the project's copy. Its ``drc`` passed without the kit's extra decks, which the command leaves out of a release of over 10,000 cells.

Not done
--------

- ``make signoff`` was not one command from a clean checkout of the final commit. Run clean was, at ``1865077``, and run padcut continued it in the same clone after ``f8b6e1f``. The stages are keyed on content, so only ``eco3``'s supply stage and those after it ran again.
- The pad straps' cut crowding is removed in the signed-off round, not at its cause in the power grid stage, and the layouts ``base``, ``eco`` and ``eco2`` keep it and the delay cells' open supply pins.
- ``make own-checks-fails`` was not run on ``eco3``.
- The release's own ``make signoff`` from a clean checkout of the release commit was not run, and no ``v1.0`` tag was set.
