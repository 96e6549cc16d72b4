final_6: release 1.1, the ECO with held wires
=============================================

Release 1.1 adds the dropped-record interrupt of the interface specification (Releases) to release 1.0's layout as a functional ECO. This record covers three runs on one machine of 15 cores and 48 GiB.

- Run r10b rebuilt release 1.0 in a fresh clone with an empty build folder and the locked limits beside it. ``make signoff`` of ``d6a337f`` built ``base`` to GDS and its parasitics. It was then stopped at the start of round ``eco`` and continued at ``9837ef2`` with ``make eco3-layout`` and ``make release-1.0``. Between the two commits only the Makefile's order of steps changed, so no stage's inputs changed and ``base`` was not built again. The run ended with the sign-off run on ``eco3``, the own checks and the hand-off views.
- Run eco11_control was the ECO stage as release 1.1's first layout had it: the changed nets were routed by ``detailed_route`` on the whole database, with diodes in the same session (tree at ``f18761e``).
- Run eco11_held used the stage of ``7e59eda``, which routes the changed nets in a scratch session that holds every other net's wires, followed by the whole ECO sign-off, the own checks and the hand-off views of ``eco_1p1``.

The two ECO runs started from run r10b's ``eco3``.

Release 1.0 again
-----------------

Run r10b's sign-off run on ``eco3`` ended in SIGNOFF OPEN with 28 checks passed, ``lock`` and ``record`` (20 of 20) among them. Only ``electrical`` and ``routing`` were open, on their ``tool:`` rows. Every figure below equals run v1.0's to the digits that the report gives: setup +0.1418 ns, hold +0.1006 ns, power 52.542 mW, IR 0.344%, 58,074 placed cells and 27 of 30 mutants. The layouts of run v1.0 are gone with that machine, so they were not compared shape by shape.

Rerouted nets
-------------

``nets_rerouted`` counts every net whose wiring differs from release 1.0's ``eco3``, removed nets included. The bound of 300 was set before the first ECO run, and was not raised. ``eco/rerouted_nets.tcl`` splits the same count by kind:

.. list-table:: Nets whose wiring differs from ``eco3``
   :header-rows: 1

   * - Run
     - ``nets_rerouted`` (sign-off)
     - The ECO's own (pins changed, new or removed)
     - Other signal nets
     - Clock nets
   * - eco11_control
     - 375
     - 240
     - 128
     - 7
   * - eco11_held
     - 238
     - 238
     - 0
     - 0

In run eco11_control the ECO stage took the wires off 201 nets whose pins had changed, and the detailed router then ripped up and rerouted 128 neighbours and 7 clock nets while clearing its markers. The clock nets included ``clknet_5_9_0_core_clk_regs`` and ``clknet_7_121_0_core_clk_regs``. Marking wires FIXED or dont_touch does not stop that router.

The stage now ends after ``unroute_changed`` and writes the placed database, its DEF and the list of nets to route. ``eco/held_route.tcl`` reads the DEF into a scratch session and makes every unlisted net special. It routes globally while the held nets still carry their regular wires as used capacity, and then turns each held wire into special wires of the same shapes, the router's patches included. The listed nets are then routed in detail, and diodes are added in up to three rounds. ``eco/splice_routes.tcl`` copies only the listed nets' wires and the new diodes back into the placed database, by the wire decoder and encoder. It fails on any other cell moved, any pin or junction that differs, and any antenna net left.

The scratch router never moves a held wire, so a new cell pin under one would stay a short. New cells and diodes with a held Metal1 or Metal2 shape within 0.3 um of a signal pin are moved to the nearest free site first. That moved 77 of the 95 new cells by a few microns.

.. code-block:: none

   FLOW-ECO 201 nets listed for the held route
   FLOW-MOVE 77 of 95 new cells moved off held wires
   FLOW-ROUTE 0 violations on the listed nets
   FLOW-ANTENNA 4 nets
   FLOW-ANTENNA round 1 0 nets, 0 router violations
   FLOW-TIME held_route 316.20 s 3768688 kB
   FLOW-SPLICE 4 antenna diodes added, 76 new cells moved
   FLOW-SPLICE 201 nets copied
   FLOW-ANTENNA after the splice 0 nets

On base's final database, with 163 picked nets unrouted and routed again this way, exactly those nets differed and no other. The diagnostic also reported both nets of a copy in which one held signal net had lost its wires and one held clock net had moved by 10 nm.

The ECO stage
-------------

Both ECO runs planned and edited the same way as run eco11_first of release 1.0's record. ``eco/cone_patch.py`` found three changed register inputs (``irq`` and bits 5 and 11 of the SPI transmit register) and two new registers, and planned 85 gates to copy with 34 released nets reused. The stage added 95 cells (2 scan flops, 85 gates and 8 buffers for full nets) and removed 37 dead gates and one diode. ``frozen`` now lists those 37 gates by name and passes.

.. code-block:: none

   FLOW-ECO-CHAIN u_core/u_host/drop_irq_enable_q$_DFFE_PN0P_ into chain 5 ahead of u_core/u_corr_ctrl/rep_wr_slot$_DFF_PN0_, 269.2 um away
   FLOW-ECO-CHAIN u_core/u_host/record_dropped_q$_DFFE_PN0P_ into chain 4 ahead of u_core/u_beamformer/product_select_q$_DFF_PN0_, 776.2 um away
   FLOW-ECO-CELLS 95 added (2 flops, 85 gates, 0 ties, 8 buffers), 38 removed
   FLOW-SLACK functional slow  setup   0.142 tns      0.00 hold   0.119 hold_tns     0.00
   FLOW-SLACK functional fast  setup   5.038 tns      0.00 hold   0.101 hold_tns     0.00

After the held route the two hops are 268.8 and 804.1 um long (Manhattan distance between cell centres). ``make eco11-scan-hops`` reports their shift-mode slack on the ECO sign-off run's parasitics with the flow's Liberty views:

.. list-table:: New scan hops in ``shift``
   :header-rows: 1

   * - Hop
     - Setup, slow
     - Hold, fast
   * - ``u_corr_ctrl/slot[1]`` to ``drop_irq_enable_q``
     - +48.538 ns
     - +0.263 ns
   * - ``drop_irq_enable_q`` to ``u_corr_ctrl/rep_wr_slot``
     - +48.276 ns
     - +0.310 ns
   * - ``u_beamformer/acc_q_q[2]`` to ``record_dropped_q``
     - +48.346 ns
     - +0.217 ns
   * - ``record_dropped_q`` to ``u_beamformer/product_select_q``
     - +47.703 ns
     - +0.408 ns

Release 1.0 and release 1.1
---------------------------

.. list-table:: Sign-off figures of ``eco3`` (run r10b) and ``eco_1p1`` (run eco11_held)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst setup, every mode and corner
     - +0.142 ns
     - +0.142 ns
   * - setup, func slow
     - +0.142 ns
     - +0.142 ns
   * - setup, shift slow
     - +16.979 ns
     - +16.996 ns
   * - setup, capture slow
     - +2.967 ns
     - +2.967 ns
   * - worst hold, every mode and corner
     - +0.101 ns
     - +0.101 ns
   * - hold, func fast
     - +0.101 ns
     - +0.101 ns
   * - hold, shift fast
     - +0.101 ns
     - +0.101 ns
   * - clock slew
     - 124.2 ps
     - 124.2 ps
   * - IR drop, VDD
     - 0.344%
     - 0.344%
   * - power at the workload
     - 52.54 mW
     - 52.56 mW
   * - DRC markers
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - placed cells
     - 58,074
     - 58,135
   * - registers
     - 8,235
     - 8,237
   * - vias
     - 431,920
     - 432,533
   * - mutants, all / control
     - 90% / 85%
     - 90% / 85%
   * - line and branch coverage
     - 98.2% / 95.6%
     - 98.5% / 96.0%

The ECO sign-off run (``signoff run signoff/queich_usbl_eco.toml -j 8``, 03:54 to 06:02) passed 28 checks, among them ``lock``, ``frozen`` (5 of 5), ``equiv``, ``goals`` (``cells_added`` 95 of at most 120, ``nets_rerouted`` 238 of at most 300), ``slack`` (84 items), ``drc`` with density, ``lvs``, ``antenna``, ``ir``, ``power``, ``gatesim`` (18 of 18, every run of the 1.1 bench from four starts on both netlists), ``coverage`` and ``mutants``. It ended in SIGNOFF FAIL on three checks:

- ``electrical`` and ``routing`` failed on exactly the two items of release 1.0's ``tool:`` rows. The ECO's own rows for them were committed to ``signoff/pending`` a minute after the run had read the file. ``--only electrical,routing`` on the same layout afterwards read them and ended in OPEN on both.
- ``record`` found no row for ``queich_usbl_eco`` in ``runs/signoff.csv``, because this first whole run of the configuration ran without ``--record``.


Bench of release 1.1
--------------------

The bench patch adds the cases that the first 1.1 bench left out. ``drop_irq`` now sets DP_RESET in mid-traffic with RECORD_DROPPED set and expects irq to fall one cycle after the write. A new run, ``drop_resets``, fills the FIFO again and drops a record before a BIST run and before a chip reset of minimum length. It expects the BIST hold to clear the flag and the first SPI access after the chip reset to read STATUS as 0. The ``bist`` run takes COUNTERS 31:24 to 255 with 27 BIST runs of refused replica writes, and holds it there across a datapath reset. Each case fails on a copy of the RTL patch with one line broken, and the first four of those copies pass the earlier bench.

.. list-table:: Broken copies of the RTL patch
   :header-rows: 1

   * - Line broken
     - Failed in
   * - the flag's reset branch also needs ``rst_n`` high, so a chip reset keeps it
     - ``drop_resets``, chip reset case
   * - the flag's reset made synchronous, so DP_RESET clears it a cycle late
     - ``drop_irq``, DP_RESET case
   * - the flag cleared by ``rst_n`` or the DP_RESET bit only, so BIST's hold keeps it
     - ``drop_resets``, BIST case
   * - the refused count's saturation removed, so it wraps
     - ``bist``
   * - ``drop_irq_enable_q`` left out of the chip reset
     - ``drop_resets`` and ``drop_irq``

Three things are out of the pins' reach and are listed in the run list. The datapath reset ends with a CONTROL write, so the next transfer comes more than 100 clk cycles later. Neither STATUS nor the TAP shows the end of the BIST hold to the cycle. The other three counters would need seconds of stream to reach 255. The bench's 14 runs take 334 to 341 s against the advised 40 s, 125 s of it in ``drop_resets``.

Build time
----------

Each stage times itself (``FLOW-TIME`` in its log). Run r10b's stages on this machine, at eight threads a stage, are below beside the times reported for a ``make signoff`` of ``49c51f6`` on another machine of this kind (run slowbuild, 7 h 15 min to its sign-off verdict).

.. list-table:: Stage times, run r10b on this machine against run slowbuild
   :header-rows: 1

   * - Step
     - Run r10b
     - Run slowbuild
   * - synthesis to detailed placement of ``base``
     - 6.4 min
     - not reported
   * - ``route`` (detailed routing of ``base``)
     - 1,116 s
     - 2,396 s
   * - ``antenna`` (three rounds of diodes and detailed routing)
     - 845 s
     - 1,693 s
   * - ``base`` from the start to its database, and to its GDS
     - 55 min, 64 min
     - about 2 h 10 min
   * - a round's GDS (stream, tiles, the kit's fill, metal bars)
     - 9 min (13, 18 to 20, 293 to 325 and 196 to 214 s)
     - not reported
   * - a round's parasitics-only sign-off run
     - about 2.5 min
     - not reported
   * - round ``eco``, ``eco2``, ``eco3``, stages only
     - 28, 13 and 15 min (``antenna_after_eco`` 862, 266 and 526 s)
     - about 55 min each, GDS and parasitics included
   * - release 1.0's sign-off run (``-j 8``)
     - 75 min (``drc`` 4,501 s, ``mutants`` 4,285 s, ``gatesim`` 3,868 s), beside the ECO runs
     - 2 h 3 min (``drc`` 7,352 s)
   * - release 1.0's own checks and hand-off views
     - 9 min
     - had not ended when that session stopped
   * - release 1.1's ECO, synthesis to GDS (run eco11_held)
     - 17.7 min (``held_route`` 316 s)
     - not run
   * - release 1.1's sign-off run (``-j 8``)
     - 2 h 8 min (``gatesim`` 7,673 s, ``mutants`` 7,265 s, ``drc`` 4,957 s), the first 24 min beside release 1.0's own checks
     - not run

Run r10b's release 1.0 took 3 h 56 min from the clone to its hand-off views, with the ECO work beside it from 02:45. The stages of the same content ran about 2.1 times as long on the machine of run slowbuild.

Three changes came out of these times, and none changes a stage's inputs.

- A round's GDS is not read by the next round, whose parasitics-only sign-off run reads only the database. In run r10b each GDS ran beside that run, and the next round still waited about 6.5 min for the GDS. ``make signoff`` now writes ``base``, ``eco`` and ``eco2``'s GDS in a branch of their own beside both releases' sign-off.
- Once ``eco3``'s database exists, release 1.0's GDS, sign-off, own checks and hand-off views run beside release 1.1's synthesis, plan, parasitics of ``eco3``, ECO stage, sign-off and own checks. The ECO stage reads ``eco3``'s parasitics from a parasitics-only run, so it need not wait for release 1.0's whole sign-off.
- Detailed routing of ``base`` now runs at 14 threads. The ``route`` stage at 14 threads on run r10b's global route gave exactly its wiring at 8 threads: 0 of 57,182 nets differ (``eco/rerouted_nets.tcl``) and both have 428,191 vias. That run shared the machine at low priority, so its time (1,561 s) says nothing of the gain. The other stages stay at 8 threads, since only this one was compared.

The content stamps are now written through a temporary file named by process, so that two branches can check one stamp at once. The longest stages, detailed routing and antenna repair, were otherwise left as they are, since any change of their settings would change release 1.0's layout.

What failed or went unchecked
-----------------------------

- The ECO sign-off run ended in SIGNOFF FAIL: ``electrical`` and ``routing`` on the two ``tool:`` items, whose ECO rows it had not read, and ``record``, for want of a row written by ``--record``. ``signoff/pending`` lists ``record`` for the ECO until a whole run with ``--record`` writes its row.
- ``make signoff`` of both releases in one command from a clean checkout has not run. Run r10b built release 1.0 in two parts, and release 1.1 ran by its own targets in other work trees. The final arrangement of the Makefile (round GDS in a branch of its own, detailed routing at 14 threads) has not run as a whole.
- ``signoff run --release`` has not run on the ECO layout.
- The two ``tool:`` items of release 1.0 stay open in both releases.
- On a machine that runs stages 2.1 times as long as this one, as run slowbuild's did, release 1.1's sign-off alone would take over four hours, so a build of both releases would still not fit in six hours there. The gate-level runs of the 1.1 bench are most of that time.
- The bench takes 334 to 341 s against 40 s. ``drop_irq``'s DP_RESET timing check assumes that the reset starts in the cycle in which the CONTROL write takes effect, which the specification implies but does not state.
- The held route moved 77 of the 95 new cells by a few microns, so the ECO stage's printed hop lengths are those before the move; the lengths above are measured on the final database.
- The layouts of run v1.0 were not compared shape by shape with run r10b's, since that machine is gone; the vias of ``base``'s detailed route and the wire segments of ``eco3`` are the same counts.
