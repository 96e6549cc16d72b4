final_5: release 1.0, built from a clean checkout
==================================================

Release 1.0 is the layout ``eco3`` as ``make signoff`` builds it from a clean checkout of commit ``2a9a3eb``. That commit moved the two supply repairs of final_4 to the stages that cause the faults, so that every layout is clean and the signed-off round needs no repair stage of its own. ``make signoff`` then ran once, in one command, in a fresh clone of ``2a9a3eb`` with an empty build folder and the locked limits beside it (run v1.0, 10:46 to 14:00, 3 h 14 min at eight threads a stage, own checks and hand-off views included). ``signoff run --release`` ran once on the same build (run v1.0 release).

Causes and fixes
----------------

Pad-strap cuts. The power grid stage laid each pad strap's TopVia2 array without looking at the grid's own arrays where a core strap meets the ring, and left the south VSS strap 0.42 um short of a VSS core strap. In final_4 a stage of the signed-off round removed 302 of the 923 cuts and widened that strap, and ``base``, ``eco`` and ``eco2`` kept the crowded cuts. The power grid stage now leaves out every cut that would come within the TopVia2 space of the grid's arrays or of a cut already laid, and widens a strap that would stop closer than the TopMetal1 space to a stripe of its net, so that the two meet.

Before the long run, the new floorplan database was compared with run padcut's signed-off ``eco3`` and with the old floorplan database by ``scripts/floorplan_dump.tcl``, which writes every supply wire, via, cell and pin of a database as sorted lines. Against ``eco3`` of run padcut, every supply shape is the same. Against the old floorplan database, only 302 TopVia2 cuts (25 on VDD, 277 on VSS) and the south VSS strap's edge (578.58 to 578.16 um) differ, and every cell and pin is the same.

.. list-table:: Pad-strap cuts per pad
   :header-rows: 1

   * - Pad
     - Strap
     - Cuts laid before (final_4's floorplan)
     - Cuts now
   * - ``u_pad_vdd_w``
     - TopMetal2
     - 65
     - 40
   * - ``u_pad_vdd_e0``, ``u_pad_vdd_e1``
     - TopMetal2
     - 65 each
     - 65 each
   * - ``u_pad_vdd_n``, ``u_pad_vdd_s``
     - TopMetal2, on the ring's own layer
     - 0
     - 0
   * - ``u_pad_vss_w``, ``u_pad_vss_e0``, ``u_pad_vss_e1``
     - TopMetal2
     - 196 each
     - 112 each
   * - ``u_pad_vss_n``
     - TopMetal1
     - 70
     - 50
   * - ``u_pad_vss_s``
     - TopMetal1, widened to its net's stripe
     - 70
     - 65

Delay cells' supply pins. ``global_connect`` passes over kept cells, and the test-mode delay cells are kept from the stage that adds them, so their supply pins stayed open until a stage of the signed-off round joined them (1,452 pins on final_4's ``eco3``). The test-mode hold stage now joins them before it keeps the cells, and that stage, the power grid stage and the finish stage fail on any supply pin left on no net. The signed-off round's own supply stage is gone.

Build
-----

The placement and global route of ``base`` are those of run clean, but detailed routing differs by 8 vias (428,191 against 428,199), so the base layout's parasitics and the ECO rounds after it differ slightly from run clean's. The detailed router's inputs differ from run clean's only in the delay cells' supply pins, now on the supply nets, and in the pad straps' cuts, which lie above the routing layers, so one of the two moves it. Round ``eco`` then added 273 shift-mode delay cells where run clean added 274, and the signed-off ``eco3`` has 58,074 placed cells against 58,087. The outcome is a little better than run padcut's, not the same layout. No layout before ``eco3``'s supply stage was expected to change, but every layout now has the same supply shapes as run padcut's signed-off ``eco3`` (``scripts/floorplan_dump.tcl`` on the four final databases).

.. list-table:: ``eco3`` of run v1.0 beside run padcut's
   :header-rows: 1

   * - Figure
     - run padcut (``f8b6e1f``)
     - run v1.0 (``2a9a3eb``)
   * - sign-off verdict
     - SIGNOFF OPEN, 26 passed, ``record`` and ``lock`` compared nothing
     - SIGNOFF OPEN, 28 passed, ``lock`` and ``record`` (20 of 20 within 2%) among them
   * - worst setup, ``func`` slow
     - +0.127 ns
     - +0.142 ns
   * - worst hold, fast, every mode
     - +0.092 ns
     - +0.101 ns
   * - removal, recovery
     - +0.175, +1.080 ns
     - +0.173, +1.078 ns
   * - ``shift`` / ``capture`` setup, slow
     - +16.979 / +2.967 ns
     - +16.979 / +2.967 ns
   * - clock slew, worst
     - 124.2 ps
     - 124.2 ps
   * - DRC markers (863 rules and density)
     - 0
     - 0
   * - LVS, antennas, router violations
     - clean, 0, 0
     - clean, 0, 0
   * - IR drop, VDD / VSS
     - 0.34% / 0.28%
     - 0.34% (4.13 mV) / 0.28%
   * - power at the workload
     - 52.55 mW
     - 52.54 mW (38.47 internal, 14.06 switching, 18.55 clock, 8.41 macros)
   * - placed cells, hold buffers (without the test-mode delay cells, which :doc:`final_7` counts)
     - 58,087, 425 (0.68%)
     - 58,074, 425 (0.68%)
   * - mutants, coverage
     - 27 of 30, 17 of 20; 98.2% / 95.6%
     - 27 of 30, 17 of 20; 98.2% / 95.6%
   * - bench time in the sign-off run
     - 111 s
     - 109 s
   * - scan shift, chains
     - PASS, 1,372 to 1,373, 2,815 cycles
     - PASS, 1,372 to 1,373, 2,815 cycles
   * - accumulator loop, macro clock lead
     - +1.100 ns, +0.030 ns
     - +1.100 ns, +0.020 ns
   * - wire layers, floorplan-final, keep-out GDS
     - PASS (956,168 segments)
     - PASS (955,941 segments, utilization 52.3%)
   * - hand-off read-back, 12 mode and corner cases
     - equal to sign-off
     - equal to sign-off

Per-pad currents into the grid (``scripts/pad_currents.py`` on run v1.0's ``ir`` files) are the same as run padcut's to 0.01 mA: VDD west 8.33, south 5.92, east 7.39 and 8.21, north 13.86 mA (43.71 mA); VSS west 9.89, south 7.17, east 6.63 and 8.95, north 11.07 mA.

Failing twins
-------------

``make own-checks-fails`` ran on run padcut's ``eco3`` and on run v1.0's. Every own check failed as it must on its broken copy in both: scan shift (1 problem, a flop without its scan enable), reset check (25 unknown values with CONTROL.IRQ_ENABLE unreset), hold share (9.71% with delay cells added), accumulator loop (360 problems with a multicycle path), wire layers (one clock net drawn on TopMetal1), the floorplan check (a 400 um keep-out) and the keep-out GDS check (one fill bar), the SRAM clock lead (all 9 macros late with slowed clock buffers), and the hand-off read-back (the fast SPEF as the slow one's, 0.60 ns off; the replica SRAM's GDS as the chip's).

Release run
-----------

``signoff run signoff/queich_usbl.toml --release -j 8`` on run v1.0's build, in the same clone with the locked limits beside it (14:44 to 15:51, 1 h 8 min, concurrent with other work): SIGNOFF FAIL, 28 checks passed, ``lock``, ``drc`` (the kit's extra rules left out, as for every release of over 10,000 cells), ``lvs``, ``slack``, ``mutants`` and ``record`` (20 of 20) among them. It failed ``routing`` (the 33 pads' TopMetal2 openings) and ``electrical`` (the tri-state pads' load at every mode and corner), the two items that the ordinary run lists as the command's own and that a release run does not accept as open. No other item failed.

::

    SIGNOFF FAIL queich_usbl (not signed off): 28 passed; failed: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Unchecked or open
-----------------

- ``electrical`` and ``routing`` stay open on the sign-off command's own items (``tool:`` rows in ``signoff/pending``), tried again with signoff 1.6d on run padcut's ``eco3``: the tri-state pads' load and the pads' TopMetal2 openings.
- The layout is not run padcut's exactly, for the routing difference above; the sign-off figures are a little better.
- The sign-off ``drc`` check ran only on ``eco3``. ``base``, ``eco`` and ``eco2`` are read only for their parasitics, and their supply shapes equal ``eco3``'s.
- The bench takes 109 s against 40 s.
