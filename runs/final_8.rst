final_8: release 1.3, antenna diodes at the SRAM pins
=====================================================

Release 1.3 is release 1.2 with antenna diodes at the SRAM macros' pins. Release 1.2's GDS broke the kit's antenna rule on nets into the SRAMs (15 of them, and one buffer's input, by the check below) when the macros' own metal and gates are counted and a diffusion protects a gate only from the layer that joins it, which neither the sign-off command's ``antenna`` check (OpenROAD's ``check_antennas``, which sees of a macro only its LEF) nor the kit's own antenna deck shows. This record covers run r13 on one machine of 15 cores and 48 GiB: ``make eco3-layout`` and ``make eco12-final`` in a work tree of its own with an empty build folder and the locked limits beside it, from commit ``f8b7da0`` (moved on to ``b7dea59`` while release 1.1's stage ran; no input of base, the rounds, 1.1 or 1.2 changed), then release 1.3's stages at ``b7dea59``, its sign-off run and its own checks.

The strict antenna check
------------------------

``scripts/antenna_strict.py`` writes a run-time copy of the kit's antenna deck (IHP SG13G2 antenna rules, 7.1) into the check's folder with three changes, each of which must match exactly one line of the kit's deck or the check fails:

- the net-wide diode flag is never set, so the limits without a diode (Ant.b 200, Ant.d 20) apply to every gate;
- each layer's evaluation also collects the diffusion joined to the gate through that layer and those below it;
- that layer's metal or via area counts only while no such diffusion of more than 0.16 um2 is joined.

It runs KLayout on the GDS, reads the report, and fails on any marker, on a deck that cannot be changed, on a run that stops or times out and on a report that cannot be read. Each gate's markers are printed once, with the cumulative ratio at the lowest layer that breaks the rule and the top-level instance over the gate. ``make antenna-strict`` runs it on a variant's final GDS (about 38 minutes on the full chip at four threads, 3.1 GB), and ``make antenna-strict-fails`` runs it on a copy of that GDS with every ``sg13g2_antennanp`` instance taken out, where it must fail.

A limit of the check, found while writing it: the deck's net evaluation takes in every diffusion that touches the net's shapes, the gate's own source and drain among them. On a lone ``sg13g2_inv_1`` with a 200 x 2 um Metal1 plate on its input, the deck counted 1.50 um2 of diffusion against the input net, so neither the kit's deck nor the strict copy flagged a ratio of about 1,660. A gate whose own transistors have more than 0.16 um2 of source and drain counts as protected on every layer. That is every standard cell's gate with any but the smallest transistors; the SRAMs' input gates are small, so those are what the check finds. OpenROAD's ``check_antennas`` takes a net's diffusion from its cells' output pins and diodes in the LEF, not from the gates' own transistors, so it judges the standard cells' inputs, and the flow's antenna repair and the sign-off command's ``antenna`` check stay as they were.

On release 1.2's GDS (run r13, ``make antenna-strict`` with ``CHECK_VARIANT=eco_1p2``, 2,665 s) it failed on 172 markers over 32 gates, in pairs of one net each:

.. code-block:: none

   15 nets into the SRAMs (30 gates inside the macros):
     244.60 231.60 221.50 220.51 213.96 212.85 210.84 207.71 205.29 202.40 at Metal2
     219.79 210.74 202.50 202.46 202.25 at Metal4
   1 net into two sg13g2_buf_1 inputs (u_core/u_eq/net6888): 200.48 at Metal2
   antenna_strict: FAIL 172 markers on 32 gates (22 Ant.b_Metal2, 22 Ant.b_Metal3, 32 Ant.b_Metal4,
                   32 Ant.b_Metal5, 32 Ant.b_TopMetal1, 32 Ant.b_TopMetal2)

The figures are each gate's cumulative ratio at the lowest layer that breaks the limit; a net that breaks it at Metal2 reads higher at Metal4. No gate is over the via limit. Each figure is the metal that the gate's net carries on that layer and below before any driver or diode joins it.

The diodes
----------

``eco/sram_diodes.tcl`` is release 1.3's ECO stage, on release 1.2's final database:

- a diode for every signal input of the nine SRAMs (2,364 pins), in the one row of sites that lies wholly inside each macro's 10 um halo along its pin edge. The halo's placement blockage gives up that row's band. The diodes of one edge go into the row in pin order, each run of diodes that would overlap shifted as one to the mean of their pins, as a one-row legalizer does, and snapped to the sites;
- a diode beside every cell input that an SRAM output drives (528, the read registers' D pins), placed by detailed placement with every other cell locked;
- a diode beside every cell input whose antenna ratio on some layer is within 10% of its limit in OpenROAD's own figures (58 on ``eco_1p2``). OpenROAD leaves Metal1 out of its cumulative ratio, and on a trial below the GDS gave 200.48 on a buffer's input that OpenROAD passed at 199.76;
- the held route and splice of releases 1.1 and 1.2 then route the 2,143 nets whose pins changed around every other net's wires.

Tie cells: 1,065 of the SRAM inputs are held by a ``sg13g2_tiehi`` of their own, 17 um from the pin at the median and 42 um at most. They get a diode like every other input, so that no later route can leave them without one.

Trials on base's layout
~~~~~~~~~~~~~~~~~~~~~~~

The stage was tried first on base's final database of run r13 (``make ... FLOW_VARIANT=eco_1p3`` in a second work tree, with base's database in place of ``eco_1p2``'s), to judge the placement before release 1.2 was built:

- Diodes just past the halo, placed by detailed placement: 22.0 um from their pins at the median, 41.5 um at most. The strict check then found two gates over 200: 204.19 at Metal2 inside bank 2's SRAM (Metal2 of the pin's net that the diode, placed past the halo, did not join through Metal1 and Metal2), and 200.48 at Metal2 on ``u_core/u_eq/fanout6887/A``, a buffer's input that no SRAM touches and that OpenROAD passes at 199.76.
- Diodes in the halo's row, first packed to the right of their pins: 7.3 um at the median, 22.7 um at most, beside the dense address pins. Centred on their pins as above: 15.3 um at most.

With the diodes in the halo's row (and no diodes for cells near the limit yet) the strict check found one gate pair left: the buffer input at 200.48, the same net as in release 1.2. Every SRAM net was clear. The diodes for cell inputs within 10% of the limit were added for that net and its like.

Run r13
-------

Times on this machine (15 cores; files' times): synthesis 18:49 to 18:50, placement to 18:56, base's final database 19:55 (detailed route 1,167 s at 14 threads, 428,191 vias as in runs v1.0, r10b and r12), the rounds ``eco``, ``eco2``, ``eco3`` at 20:27, 20:43 and 21:02, releases 1.1 and 1.2 at 21:14 and 21:17 and 1.2's GDS at 21:27, release 1.3's stages 21:17 to 21:25 (held route 257 s) and its GDS at 21:36. The trials on base's layout and the strict checks ran beside these.

The stage on ``eco_1p2``:

.. code-block:: none

   FLOW-DIODE 2892 diodes: 2364 beside macro inputs of 9 macros (2364 of them in the halo's row),
              528 beside cells that a macro output drives
   FLOW-DIODE 58 beside cell inputs within 10% of the antenna limit in OpenROAD's figures
   FLOW-DIODE distance to the pin: median 7.3 um, mean 6.9 um, largest 18.5 um
   FLOW-ECO 2143 nets listed for the held route
   FLOW-HELD 55484 nets held, 2143 to route
   FLOW-MOVE 212 of 2950 new cells moved off held wires
   FLOW-ROUTE 0 violations on the listed nets
   FLOW-ANTENNA 4 nets
   FLOW-ANTENNA round 1 0 nets, 0 router violations
   FLOW-SPLICE 7 antenna diodes added, 212 new cells moved
   FLOW-SPLICE 2143 nets copied
   rerouted_nets: own 2143, signal 0, clock 0, supply 0   (make eco13-rerouted)

The strict check on ``eco_1p3``'s GDS:

.. code-block:: none

   antenna_strict: PASS no marker in build/flow/results/ihp-sg13g2/queich_usbl/eco_1p3/6_final.gds
   (2,500 s, 3.2 GB)

and on a copy with all 3,334 ``sg13g2_antennanp`` instances taken out (``make antenna-strict-fails``):

.. code-block:: none

   antenna_strict: FAIL 1759 markers on 384 gates (78 Ant.b_Metal2, 151 Ant.b_Metal3, 378 Ant.b_Metal4,
                   384 Ant.b_Metal5, 384 Ant.b_TopMetal1, 384 Ant.b_TopMetal2)
   antenna-strict-fails: the check failed as it must

Own checks on ``eco_1p3`` (``make eco13-own-checks`` but the strict check, which ran on its own above): scan shift through six chains of 1,372 to 1,373 flops in 2,815 cycles; the four-state reset check; hold buffers 1.53% of the cell area; accumulator loops +1.100, +1.715 and +1.660 ns; 968,242 wire segments of 57,626 signal and clock nets, none above Metal5; the final floorplan check (utilization 52.7%, 1,034,206 um2 of cells; 528 read registers at their pins and on leaf nets; six chains over 8,237 scan flops) and the keep-out corner of the GDS; every SRAM clocked no later than its read registers, smallest lead +0.025 ns (+0.020 ns in release 1.2). The hand-off views in ``build/handoff_eco_1p3`` (``make handoff-readback`` with the release's settings) read back equal to the sign-off run in all 12 modes and corners (difference 0.0000 ns), with a GDS of one top cell 2,822.000 um square. Every failing twin failed as it must on a broken copy of ``eco_1p3`` (hold share 10.48% under the test-mode names, and one unnamed delay cell; reset check 25 unknown values; accumulator 360 problems under a two-cycle path; wire layers one segment on TopMetal1; floorplan a 400 um keep-out, and one fill bar in the corner; SRAM clock lead 9 of 9 macros late; hand-off views with the fast corner's SPEF as the slow one's, setup 0.045 ns from the sign-off run, and with the kit's SRAM GDS in place of the chip's).

The hand-off twin first linked the views of ``build/handoff``, release 1.0's, whatever the settings named. On ``eco_1p3`` that folder did not exist, so its timing half failed on a missing netlist view, not on the SPEF it swaps in:

.. code-block:: none

   handoff_readback: FAIL func slow_1p08V_125C: no view .../handoff_readback_bad/views/queich_usbl.v

It now links the views of the settings' ``HANDOFF_DIR`` and failed on the swapped SPEF:

.. code-block:: none

   handoff_readback: FAIL func slow_1p08V_125C: setup -1.9149 ns (sign-off -1.9598, difference 0.0449),
                     hold +0.0918 ns (sign-off +0.1188, difference 0.0270), more than 0.010 ns from the sign-off run

Run r12's twin on ``eco_1p2`` ran with the old recipe.

Sign-off
--------

``signoff run signoff/queich_usbl_1p3.toml -j 12 --record`` at ``25ff168``, 21:59 to 23:54. A first start at 21:36 read ``signoff/pending`` before release 1.3's rows were committed, so its ``electrical``, ``routing`` and ``slack`` would have printed FAIL; it was stopped at 21:58 and is not recorded.

.. code-block:: none

   SIGNOFF OPEN queich_usbl_1p3 (not signed off): 27 passed; open: routing, slack, electrical;
   not applicable: rebuilt, levels, faults, record

- ``slack`` 76 of 84: every miss on ``jtag_tdo`` (-1.9598 ns in ``func`` and ``bist`` at the slow corner; -3.9598, -1.4451 and -0.1616 ns in ``shift`` and ``capture``), as in release 1.2 within 1.1 ps. Setup +0.1250 ns (``u_core/g_lane[2].u_lane/sample_i[0]`` to ``prod_up_i[20]``, slow; release 1.2 +0.1418 ns), hold +0.1015 ns, removal +0.1724 ns, recovery +1.0759 ns.
- ``frozen``: 0 changes of logic, pins, outline, placement and clock tree; ``cells_added`` 0 (the command counts no antenna diode), ``nets_rerouted`` 2,143 against the bound of 2,143. ``equiv`` proved 8,239 registers and all 2,364 macro inputs equal to the synthesized netlist.
- ``drc`` 0 markers (863 rules and density), ``lvs`` clean, ``antenna`` none, ``grid`` 11 of 11.
- Power 52.564 mW, IR 0.344% (VDD, 4.12 mV) and 0.276% (VSS, 3.31 mV), clock slew 124.2 ps.
- Bench 15 of 15 (368 s of simulation), coverage 98.5% and 96.0%, mutants 27 of 30 and 17 of 20, gatesim 20 of 20 (6,840 s, the longest check), DRC 4,982 s.
- 61,094 placed cells (3,334 of them antenna diodes), 1,034,206 um2 of cells, 437,515 vias (432,547 in release 1.2).
