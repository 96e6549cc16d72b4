final_3: the bench's restart test, the SRAM clock lead, the tool rows again and make signoff in one piece
=========================================================================================================

No new layout: ``eco4`` (final_2) stays the signed-off layout. This run answered four open items of final_2 on an otherwise idle machine, at commits ``1b4c6d9`` to ``25e34ba``: the mutants' margin, the SRAM clock lead on ``eco4``, the tool rows, and ``make signoff`` in one command from a clean checkout.

Why
---

The CI run of commit ``1e8a481`` failed in ``mutants``: 25 of 30 over all modules against 26. Mutant 22 (the equalizer MAC's cancel held low), which changes no output, stays a survivor whenever its equivalence proof does not end within the command's time, and the four other survivors of the draw were not caught by the bench. So the check passed by one, and only when that proof ended.

Survivors
---------

The five survivors were read against the RTL and traced in simulation (a probe copy of the bench outside the repository, with the RTL's internal signals printed):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
   * - 8
     - ``beamformer``: a read in flight at a restart is kept, not dropped
     - Reachable. In every case the bearing restarts come 338 to 366 cycles after a ``sample_done``, while the beamformer's eight reads of a sample lie 3 to 130 cycles after it, so no restart met a read in flight. With the bit clock paused between two frames the next sample comes later, and the restart can be placed on a read. Only a kept read of bank 7 shows: its last pass gives an early first output, and the steering latency of the burst falls under its minimum (656 cycles); a kept read of banks 0 to 6 is cleared by the new run's first pass and only delays the output. Only the last restart of a burst shows in STEER_CYCLES.
   * - 13
     - a lane's pipeline clock gate forced on (its test enable held high)
     - The stages it clocks are taken only where their valid bit is set, so the extra edges change no output. Not reachable at a port.
   * - 19
     - the replica macro's read enable held high
     - Reads in write slots and idle cycles; their data reach no valid pipeline stage. Not reachable at a port.
   * - 22
     - the equalizer MAC's cancel held low
     - Proved equivalent by the command when its proof ends in time (runs of final_2 and function_tb); not proved in the eco2 sign-off run and in the CI run of ``1e8a481``.
   * - 28
     - the equalizer's sample bank loses its reset
     - The first insertion of every burst writes all eight entries before any is read. Not reachable at a port.

Bench change
------------

``tb/queich_tdm.svh`` can pause the bit clock before a chosen case frame for a whole number of core clock periods (so the clocks keep their phase). ``run_case`` pauses it once in each burst of ``bearing`` (before frames 1,577 and 3,805, for 247 and 249 cycles) and of ``tdm_reset`` (before frame 1,597, 248 cycles), before the frame that completes the sample after the last restart's peak. The traced RTL at seed 1 then restarts 116 cycles after that ``sample_done``, in the middle of the three cycles (115 to 117) in which the read of bank 7 is granted and its data not yet back. ``drain_fifo`` now reads STEER_CYCLES after every record taken on ``irq`` and checks the last steering latency against its minimum and the largest.

With the mutation written into a copy of the RTL, ``bearing`` failed on both records and ``tdm_reset`` on its one (STEER_CYCLES 0x022b029f and 0x022c029f: last 555 and 556 cycles, under 656). The unchanged RTL passed all seven runs at seed 1, ``bearing``, ``tdm_reset`` and ``workload`` at seeds 2 and 3 and with flops starting at ones.

.. list-table:: ``signoff run --only lock,design,bench,coverage,mutants -j 8``, run function_tb at ``1b4c6d9``
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 7 runs pass; 90 s in all (limit 40 s, missed)
   * - coverage
     - pass
   * - mutants
     - 27 of 30 over all modules (90%, mutants 2, 9 and 22 proved equivalent and replaced), 17 of 20 in control logic (85%), 816 s

Survivors left: 13, 19, 28 over all modules; 90, 95 and 97 in control logic (unchanged). By a reading of the RTL (not simulated), mutant 95 leaves the last steering latency one cycle short, which the bench cannot tell from a correct value.

SRAM clock lead on eco4
-----------------------

``scripts/macro_clock_lead.tcl`` (``make macro-clock-lead``, new) times every path from each SRAM's ``A_CLK`` to a register at the slow corner, functional mode, with the parasitics of the eco4 sign-off run (``build/signoff/queich_usbl/parasitics``), propagated clocks and no derate, and takes the launch and capture clock arrivals from the report with expanded clock paths. The common part of both clock paths is timed late for the launch and early for the capture (0.07 to 0.09 ns apart, most of it at the clock pad), and the report's common-path credit is added back.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read registers
     - Smallest lead (ns)
     - Without the credit (ns)
   * - bank 0
     - 64
     - +0.193
     - +0.108
   * - bank 1
     - 64
     - +0.219
     - +0.134
   * - bank 2
     - 64
     - +0.196
     - +0.108
   * - bank 3
     - 64
     - +0.203
     - +0.132
   * - bank 4
     - 64
     - +0.061
     - -0.010
   * - bank 5
     - 64
     - +0.207
     - +0.119
   * - bank 6
     - 64
     - +0.065
     - -0.020
   * - bank 7
     - 64
     - +0.203
     - +0.118
   * - replica
     - 16
     - +0.214
     - +0.129

The two small leads are read registers clocked straight from a trunk buffer of the tree (bank 6, ``rdata[48]`` on ``clkbuf_7_71_0``) rather than from a leaf. ``make macro-clock-lead-fails`` makes the macros' own clock buffers four times slower on the launch side, and the check fails on all nine macros, as it must. final_1's figure (+0.015 to +0.172 ns, on ``eco``) came from the same kind of report without the credit, read by a script outside the repository.

Tool rows
---------

``signoff run --only electrical,routing -j 4`` on ``eco4`` (run toolrows, signoff 1.6d): unchanged. ``electrical`` fails only the capacitance items of the two tri-state pads (10.35, 10.33 and 10.32 pF against 10, 10 and 10.08 pF), ``routing`` only ``top_layer`` (33 pad nets on TopMetal2). Both stay in ``signoff/pending`` with reasons that start with 'tool:'.

make signoff from a clean checkout (run repro)
----------------------------------------------

The rounds between the layouts now run only the sign-off command's ``parasitics`` check, which is all the next ECO round reads (commit ``25e34ba``; ``ROUND_CHECKS=all`` restores the whole runs). On ``eco2`` that check took 2 min 14 s, and its three SPEF files were identical to those of the whole eco2 run but for their date line.

``make signoff`` then ran in one command in a fresh clone of ``25e34ba`` with an empty build folder, beside no other run but the CI rehearsal in its first half hour: 3 h 33 min (13:19 to 16:52: the base layout to GDS 75 min, the ECO rounds ``eco`` to ``eco4`` with their parasitics runs 79 min, the whole sign-off run on ``eco4`` and the own checks 59 min), exit code 0.

.. list-table::
   :header-rows: 1

   * - Compared with the layouts of final_1 and final_2
     - Result
   * - synthesized netlist
     - identical but for the checkout's path in source attributes
   * - ``6_final.def`` and ``6_final.v`` of ``base``, ``eco``, ``eco2``, ``eco3``, ``eco4``
     - identical (date and comment lines left out)
   * - ``eco4/6_final.gds``
     - identical in all 15,632,273 records but the library's and structures' date records
   * - sign-off run on ``eco4``
     - SIGNOFF OPEN, 27 checks passed, ``electrical`` and ``routing`` open on their ``tool:`` rows; setup +0.075 ns, hold +0.004 ns (shift and capture, fast), IR 0.446%, power 47.81 mW, mutants 27 of 30 and 17 of 20, DRC and LVS clean
   * - own checks
     - all pass: scan shift, four-state reset, hold share 1.71%, accumulator loops +1.108 ns, wire layers (956,406 segments), floorplan (52.4%), SRAM clock lead +0.061 ns
