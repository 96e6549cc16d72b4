final_1: the first layout to GDS, sign-off and two ECO rounds
=============================================================

route_5's layout (variant ``spine4``, renamed ``base``) went on through the ECO stage on the flow's own extraction, the second antenna stage, fill, the grid check and the GDS with seal ring and fill (``make final``). The sign-off command judged it, and two ECO rounds on the sign-off run's own parasitics followed (variants ``eco`` and ``eco2``, ``flow/scripts/eco_signoff.tcl``). ``eco2`` is the layout that is signed off. The figures of the whole run stand in the README's table and in ``runs/signoff.csv``, written by that run.

Base layout
-----------

The flow's ECO stage on the routed database of route_5 read -0.318 ns setup and -0.228 / -0.138 ns hold at the slow and fast corners on its own extraction, repaired them to +0.003 and +0.072 / +0.040 ns, and routed 119 nets again with 0 router violations. The antenna stage after it cleared the last net. Routed timing from the flow's extraction then read -0.017 ns setup in ``func``.

The sign-off run on this layout was stopped after 26 of its checks, once the ECO round on its parasitics had been built. ``lock``, ``design``, ``size``, ``structure``, ``bench``, ``crossings``, ``antenna``, ``placement``, ``equiv``, ``coverage``, ``parasitics``, ``corners``, ``grid``, ``lvs``, ``power``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``ir`` and ``macros`` passed. These failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.73677 ns, u_core/u_beamformer/bf_req$_DFFE_PN0P_/Q to
        u_core/u_beamformer/next_addr_q[6]$_DFFE_PN0P_/D; 30 of 17817 endpoints miss, by 5.01 ns in all
   fail hold/func/slow_1p08V_125C: -0.048626 ns, u_core/u_beamformer/out_i[2]$_DFFE_PN0P_/Q to u_core/u_eq/u_i[2]$_DFFE_PN0P_/D
   fail removal/shift/slow_1p08V_125C: -2.4274 ns, rst_n to u_core/u_rst_core.stage1_q$_DFF_PN0_/RESET_B; 508 of 8235 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.696 ns, spi_cs_n to u_core/u_host/u_spi.u_sync_cs_n.stage1_q$_DFF_PN0_/D; 86 endpoints miss
   fail slew/func/slow_1p08V_125C: 62 pins over; worst u_core/u_corr_ctrl/port_rd_en[4]$_DFF_PN0_/D 3.664 ns (at most 2.507)
   fail top_layer: 33 nets above Metal5: clk on TopMetal2 at 105.000 2305.000 um, ...

The setup miss was not a placement fault but the flow's extraction: read with the sign-off run's parasitics, which take the slow corner at maximum RC, the flow's timer gave the same -0.737 ns and TNS -5.01 ns, against -0.017 ns on its own single set of rules. The test-mode misses come from inputs that may change at the clock pad's edge while the clocks reach their registers 2.5 ns (slow) later, which the flow's constraints, with ``test_mode`` free and the functional budgets, do not ask for.

ECO rounds
----------

Each round reads the sign-off parasitics of the layout before it, repairs slew, capacitance, setup (margin 0.05 ns) and hold (margin 0.1 ns), adds delay chains for the test-mode holds, legalizes only new and resized cells, routes every touched net again from a fresh global route, and repeats the antenna rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco`` (from ``base``)
     - ``eco2`` (from ``eco``)
   * - setup and hold slack at the start, slow corner
     - -0.737 ns, -0.049 ns
     - see the table below
   * - repair
     - 1 buffer, 5 cells resized, 161 hold buffers
     - 2 cells resized, 4 hold buffers
   * - delay chains
     - 39 cells behind ten input pads and before the BIST start synchronizer
     - 214 cells before the 70 TDM crossings into ``clk``
   * - nets routed again, router violations
     - 537, 0
     - 317, 0
   * - antenna nets after the ECO, after the antenna stage
     - 16, 0
     - 2, 0

Sign-off results by round (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``eco``
     - ``eco2``
   * - setup, ``func`` and ``bist``
     - -0.737 ns, 30 endpoints
     - -0.120 ns, 2 endpoints
     - met
   * - hold, ``func`` and ``bist``
     - -0.049 ns, 6 endpoints
     - met
     - met
   * - removal and hold, ``shift`` and ``capture``
     - -2.43 and -2.70 ns, 508 and 86 endpoints
     - hold -1.61 ns, 70 endpoints (TDM crossings)
     - met
   * - slew
     - 62 pins over
     - 8 pins over
     - 8 pins over (4 nets, at most 0.31 ns over)
   * - capacitance
     - 37 pins over
     - 12 pins over
     - 7 pins over (the two tri-state pads, 5 nets at most 18 fF over)

The remaining slew and capacitance misses lie on nets that the ECO's reroute lengthened after its repair, which read the wires before it (``eco2``: ``u_core/u_corr_ctrl/_0706_/Y`` 2.815 ns against 2.507, ``u_core/u_mbist/bist_addr[8]`` 318 fF against 300). A repair with margins for the reroute is the next round. The two tri-state pads' and the pad ring's items are listed as the command's in ``signoff/pending``.

Whole run on ``eco2``
---------------------

The sign-off run on ``eco2`` (``signoff run signoff/queich_usbl.toml --record``, 4,700 s at ``-j 10``) ends in SIGNOFF FAIL with 25 checks passed. ``slack`` passes all 84 items (setup +0.040 ns, hold +0.004 ns worst), and ``lvs``, ``ir`` (0.44% on VDD, 0.35% on VSS), ``power`` (47.7 mW), ``gatesim`` (14 of 14), ``rtl``, ``equiv``, ``crossings``, ``antenna``, ``grid``, ``macros`` and ``goals`` pass. These failed:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 4694 s
         fail rule/M2Fil.h: 11 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
         fail rule/M3Fil.h: 10 of ...
         fail rule/M4Fil.h: 4 of ...
   FAIL  mutants      1 of 2 items passed, 3144 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  routing      5 of 6 items passed (top_layer: the 33 signal pads' TopMetal2 bond openings)
   FAIL  electrical   21 of 37 items passed (slew on 4 nets, capacitance on 5 nets and the two tri-state pads)

The density windows lie over the north band and the spine's mouth, where the kit's metal fill, drawn after the own tiles, leaves too little between the routed wires. Mutant 22 (the equalizer MAC's cancel held low) survived because its equivalence proof did not end within the command's minute while the DRC decks ran beside it. On an idle machine the same draw proves it equivalent and catches 26 of 30 (``make function`` in a clean checkout, and ``build/mutants_helper``).

The own checks pass on ``eco2``: the scan shift through all six chains, the four-state reset check, hold buffers at 1.71% of cell area (1,066 cells), the accumulator loops at +1.108 ns worst, and no routed shape above Metal5 in 953,050 wire segments. Each macro's clock, timed nominally at the slow corner with the parasitics of ``eco``, leads its read registers by 0.015 to 0.172 ns.

Not run
-------

The base and ``eco`` sign-off runs were stopped before ``drc``, ``gatesim``, ``rtl``, ``mutants`` and the project checks, once the next round was built. The floorplan check stops on the routed database (a changed database call in its keep-out part) and was run on the placed one only (mended in final_2).
