final_7: release 1.2, jtag_tdo on the falling edge
==================================================

Release 1.2 moves ``jtag_tdo`` and its driver to the falling edge of ``jtag_tck``, as IEEE 1149.1 requires, by a functional ECO on release 1.1's layout, and counts the test-mode delay cells in the hold-buffer share. This record covers run r12 on one machine of 15 cores and 48 GiB: ``make eco3-layout`` and ``make eco11-final`` in a work tree of its own with an empty build folder and the locked limits beside it, started at ``8f0e2d2`` and moved on to ``51ba0e5`` and ``da9350e`` while base ran (no input of base, the rounds or release 1.1 changed between them), then ``make eco12-final`` on that build, the sign-off run of ``eco_1p2`` at ``fd9bf78`` and its own checks.

TDO on the falling edge
-----------------------

The TAP registered ``tdo`` and its enable on the rising edge of ``jtag_tck`` from the next state's shift bit, and drove the pad from those registers, so the pin changed right after each rising edge. The only hold margin at a tester's sampling edge was the chip's own clock-to-output delay (+1.396 ns at the fast corner in run v1.0).

The registers stay as they were, and two ``sg13g2_dllrq_1`` latches that are open while ``jtag_tck`` is low now pass them to the pad (``eco/1p2/tap.patch``). The pin changes when the latches open at the falling edge, and holds through the rising edge while they are closed. A falling-edge flop would have done the same, but on a chain it adds no shift cycle behind a rising-edge flop of the same clock, so the chains, the shift check and the chain documents would all have changed. With the latches every flop stays a rising-edge scan flop on release 1.1's chains, and the ECO is two cells. The latches reset with the TAP, so ``jtag_trst_n`` releases the pin at once.

``eco/tdo_latch.tcl`` is the ECO's first stage. It renames the two registers to the names that the patched RTL's synthesis gives them (``tdo_q`` and ``tdo_en_q``, now that the ports come from the latches), takes the layout snapshot, and then moves each register and its scan load to a net of its own, which feeds the new latch. The latch drives the old net to the pad, joins the nearest ``jtag_tck`` leaf net with a free load and a copy of the TAP's reset net, and is placed beside the register with every other cell locked. The held route and the splice of release 1.1 then route the six changed nets.

The bench of release 1.2 adds the run ``tdo_edges``. It scans BYPASS and MBIST_STATUS through the instruction and data registers (four scans, 27 bits), watches every change of ``jtag_tdo`` at the pin with the bench's pull-up switched off, so that a released pin reads high impedance, and fails on any change while ``jtag_tck`` is high, on a pin that differs at a rising edge from its value 20 ns after the falling edge, on a driver on or off in the wrong cycle, and on a wrong bit. On release 1.1's RTL it failed as it must:

.. code-block:: none

   ERROR at 13488.3 ns: jtag_tdo went from z to 1 while jtag_tck was high, 0.0 ns after its rising edge
   tdo_edges: 4 scans, 27 bits, 10 level and 8 enable changes of jtag_tdo, 0 with jtag_tck low and 18 with it high
   BENCH FAIL: 18 checks failed in test tdo_edges

On release 1.2's RTL:

.. code-block:: none

   tdo_edges: 4 scans, 27 bits, 10 level and 8 enable changes of jtag_tdo, 18 with jtag_tck low (the latest 0.0 ns after its falling edge) and 0 with it high

In the sign-off run it also passed at gate level, on the synthesized and the final netlist from all four starts. A copy of the 1.2 TAP with the enable held off, and one with the enable falling a clock late, each failed the run. The bench's TAP helper read ``jtag_tdo`` 5 ns after the falling edge, which is where release 1.2 launches the next bit; it now reads 5 ns before the rising edge, as a tester strobes.

Output budget from the falling edge
-----------------------------------

The constraint stays at 45 ns with no exception, so the sign-off run now times ``jtag_tdo`` from the falling edge against the next rising edge, and misses. At the slow corner the board driver, the ``jtag_tck`` input pad and the ``jtag_tdo`` pad into 10 pF take 5.67 ns of the 4.75 ns that the budget and the 0.25 ns of uncertainty leave, before any clock tree or latch, so no placement can meet it:

.. code-block:: none

   50.0000   clock jtag_tck (fall edge)
   50.2463 v jtag_tck (in)
   51.1114 v u_pad_jtag_tck/p2c (sg13g2_IOPadIn)
   51.5868 v u_core/u_tap.u_tdo_latch/GATE_N (sg13g2_dllrq_1)
   52.1558 ^ u_core/u_tap.u_tdo_latch/Q (sg13g2_dllrq_1)
   56.7087 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadTriOut30mA)
   54.7500   data required time (100 ns, less 0.25 ns of uncertainty and the 45 ns budget)
   -1.9587   slack (VIOLATED)

In shift and capture the same path has 2.75 ns after the falling edge at 50 ns. Every miss is on ``jtag_tdo`` alone and stands in ``signoff/pending`` with its figure.

Hold-buffer share
-----------------

``scripts/hold_share.tcl`` matched ``hold<N>``, ``hold_eco_<N>``, ``test_hold_<N>`` and ``test_hold_<round>_<N>``, but the test-mode hold stage names its cells ``test_hold_<mode>_<N>`` and, in an ECO round, ``test_hold_<mode>_eco<round>_<N>``, so none of its 541 cells on ``eco3`` was counted. Its failing twin added cells named ``hold<N>``, which the pattern did match. The pattern now takes every ``test_hold_`` name, and the check fails on any delay cell (``sg13g2_dlygate*``) outside it, since only hold repair adds them. The twin adds cells under the test-mode stage's names, and a second twin adds one delay cell under another name. On base's placed database of run r12 the old script passed the new twin, and the new one failed it:

.. code-block:: none

   old:  hold_share: 0 hold buffers ((^|/)(hold|hold_eco_|test_hold_|test_hold_[0-9]+_)[0-9]+$), 0 um2
         hold_share: PASS hold buffers take 0.00% of the cell area in bad.odb (limit 8%)
   new:  hold_share: FAIL hold buffers take 9.09% of the cell area in bad.odb, the limit is 8%
         hold_share: FAIL 1 delay cells outside the pattern, such as delay_cell_900000

.. list-table:: Hold buffers, every one a ``sg13g2_dlygate4sd3_1``
   :header-rows: 1

   * - Layout
     - Old pattern
     - Every hold cell
   * - ``eco3`` (release 1.0)
     - 425, 0.68%
     - 966, 1.55% of 1,017,481 um2
   * - ``eco_1p1`` (release 1.1)
     - 425, 0.68%
     - 966, 1.55% of 1,018,053 um2
   * - ``eco_1p2`` (release 1.2)
     - 425, 0.68%
     - 966, 1.55% of 1,018,111 um2

The share stays far under the 8% limit. The figures of 0.68% in earlier records and in the README came from the old pattern.

Build
-----

Run r12 started from an empty build folder on a machine of 15 cores and 48 GiB. Base's detailed route gave the same 428,191 vias as runs v1.0 and r10b, and every stage of base and the three rounds ran from unchanged inputs.

.. list-table:: Stage times of run r12
   :header-rows: 1

   * - Step
     - Finished
     - Time
   * - base to its final database (synthesis 12:45, detailed route 825 s at 14 threads, antenna 913 s)
     - 13:35
     - 50 min
   * - rounds ``eco``, ``eco2`` and ``eco3`` with the command's parasitics of each
     - 14:37
     - 62 min
   * - release 1.1's ECO to its final database (held route 216 s)
     - 14:45
     - 8 min
   * - release 1.2's ECO to its final database, then its GDS (held route 49 s, fill 285 s, metal bars 199 s)
     - 14:48, 14:57
     - 3 min, 9 min
   * - sign-off run of ``eco_1p2`` at ``-j 12``
     - 16:51
     - 1 h 51 min
   * - own checks with the hand-off views
     - 17:00
     - 27 min, beside the end of the sign-off run

The sign-off run was first started at 14:58 and stopped a minute later, because the configuration's latch and frozen names used ``?``, which the command's name patterns do not take, so ``structure`` failed. The names were written with the command's separators, ``--only structure,frozen`` passed on the same layout, and the whole run was started again at 15:00.

Sign-off
--------

The whole run ended in SIGNOFF OPEN with 27 checks passed. ``slack`` is open only on the eight ``jtag_tdo`` items above, and ``electrical`` and ``routing`` only on release 1.0's two ``tool:`` items, which were tried again here and came out as before. ``record`` wrote the run's 18 figures to ``runs/signoff.csv`` as the configuration's first row, and compared nothing.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (run eco11_held)
     - Release 1.2 (run r12)
   * - setup, every endpoint but ``jtag_tdo``
     - +0.1418 ns
     - +0.1418 ns
   * - hold
     - +0.1014 ns
     - +0.1014 ns
   * - ``jtag_tdo`` output setup, ``func`` slow / output hold, fast
     - met / +1.396 ns (run v1.0)
     - -1.959 ns / +51.619 ns
   * - power
     - 52.56 mW
     - 52.558 mW
   * - IR drop, VDD and VSS
     - 0.344%, 0.277%
     - 0.344%, 0.277%
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - gate-level bench
     - 18 of 18
     - 20 of 20
   * - coverage, lines and branches
     - 98.5%, 96.0%
     - 98.5%, 96.0%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - registers proved equal
     - 8,237
     - 8,239 (the latches included)
   * - ``cells_added``, ``nets_rerouted``
     - 95, 238 against release 1.0
     - 4, 6 against release 1.1
   * - placed cells, vias
     - 58,135
     - 58,137, 432,547

``cells_added`` is 4 because the command counts each renamed register as removed and added. ``frozen`` passes with 2 placement changes and 6 clock-tree changes under its exceptions.

Check times in the run at ``-j 12``: gate-level bench 6,617 s, mutants 6,131 s, drc 5,014 s, rtl 4,724 s, ir 4,683 s, power 4,487 s, lvs 2,433 s. The gate-level starts of ``drop_resets`` took about an hour each.

Own checks
----------

All passed on ``eco_1p2``: scan shift through all six chains in 2,815 cycles, the four-state reset check, hold buffers 1.55%, the accumulator loops (+1.100 ns worst), 957,314 router segments none above Metal5, the SRAM clock lead (+0.020 ns on bank 3), the final floorplan check with the keep-out corner of the GDS, and the hand-off views read back equal to the sign-off run in all 12 modes and corners (``func`` slow setup -1.9587 ns on ``jtag_tdo``, hold +0.1224 ns, difference 0.0000), with the GDS's one top cell 2,822.000 um square.

The floorplan check failed first. Its chain tracer followed the first latch input on a register's output as a lockup latch, so on ``eco_1p2`` it went from ``tdo_q`` into the TDO latch and on to the pad, and reported chain 2 broken after ``tdo_q`` with 6,866 of 8,237 flops traced. The scan shift simulation had passed all six chains on the same netlist. The tracer now takes a latch as a chain step only where the stitch named it ``scan_lockup_*``, and then traced all six chains over 8,237 flops. On a copy of ``eco_1p2`` with the lockup ``scan_lockup_2_0`` renamed, it fails as it must:

.. code-block:: none

   FAIL chain 2 breaks after u_core/u_tap.dr_shift_q\[6\]$_DFFE_PN0P_
   FAIL chains hold 6904 of 8237 scan flops
   check_floorplan: 3 failures

``make eco12-own-checks-fails`` then broke a copy of ``eco_1p2`` for each check, and every check failed as it must (17:01 to 17:06). The hold-share twins gave:

.. code-block:: none

   hold_share: FAIL hold buffers take 10.50% of the cell area in bad.odb, the limit is 8%
   hold_share: FAIL 1 delay cells outside the pattern, such as delay_cell_900000

Not done
--------

- ``signoff run --release`` was not run; it cannot pass with the ``jtag_tdo`` rows and the two ``tool:`` rows open.
- Releases 1.0 and 1.1 were rebuilt only to their final databases (and 1.1's GDS); their sign-off runs were not repeated.
- ``make signoff`` was not run as one command: run r12 ran its steps one by one, with the sign-off run at ``-j 12`` and ``--record``, where the target uses ``SIGNOFF_CORES`` (8 by default) and no flags.
