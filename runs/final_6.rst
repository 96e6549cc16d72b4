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

@@TABLE@@

Bench of release 1.1
--------------------

The bench patch adds the cases that the first 1.1 bench left out. ``drop_irq`` now sets DP_RESET in mid-traffic with RECORD_DROPPED set and expects irq to fall one cycle after the write. A new run, ``drop_resets``, fills the FIFO again and drops a record before a BIST run and before a chip reset of minimum length. It expects the BIST hold to clear the flag and the first SPI access after the chip reset to read STATUS as 0. The ``bist`` run takes COUNTERS 31:24 to 255 with 27 BIST runs of refused replica writes, and holds it there across a datapath reset. Each case fails on a copy of the RTL patch with one line broken that the earlier bench passed.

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

@@TIMES@@

Two changes of the Makefile came out of these times, and neither changes a stage's inputs. A round's GDS (10 s to stream, 20 s of tiles, about 300 s of the kit's fill, about 200 s of metal bars) is not read by the next round. It now runs beside that round's parasitics-only sign-off run, which reads only the database (about 330 s). Once ``eco3``'s database exists, release 1.1's synthesis, plan, parasitics of ``eco3``, ECO stage and sign-off run beside release 1.0's GDS, sign-off and own checks. The longest stages, detailed routing and antenna repair, were left as they are, since any change there would change release 1.0's layout.

What failed or went unchecked
-----------------------------

@@OPEN@@
