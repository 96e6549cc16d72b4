place_5: the spine floorplan
============================

After route_2 and place_4 the macro field was rebuilt around a spine (design review N4): the two columns of banks stand at the core's west and east edges, the 539 um between them carry the lanes and every north-south wire, and the core grew to the 52% outline (2,108 x 2,109 um). This record covers the three placements that led to the committed floorplan. Each ran ``make place groute`` in a variant folder of its own, from the same synthesized netlist.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Floorplan and placement
   * - ``spine``
     - columns at the core edges, replica in the middle of the spine between the channels, signal pads facing the north band and the spine
   * - ``spine2``
     - as ``spine``, with the replica in the north band beside the spine's mouth and channel buffers at the spine ends (``flow/scripts/channel_buffers.tcl``)
   * - ``spine4``
     - as ``spine2``, with each channel half blocked but for the port strips and the mouth, and the read registers moved to their pins after global placement (review N5 and N6)

Results
-------

Global route of the placement stage, with reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and placed timing in ``func`` at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spine``
     - ``spine2``
     - ``spine4``
   * - overflow
     - 2,088
     - 0
     - 0
   * - markers in the pad ring, over the columns, in the spine
     - 1,829, 131, 183
     - 0, 0, 0
     - 0, 0, 0
   * - wire length
     - 5.11 m
     - 4.73 m
     - 4.65 m
   * - setup WNS, TNS
     - -0.084 ns, -0.38 ns
     - -0.115 ns, -0.86 ns
     - -0.123 ns, -2.14 ns
   * - hold WNS (before the tree)
     - -0.471 ns
     - -0.434 ns
     - -0.364 ns
   * - channel buffers
     - none
     - 459 on 184 nets
     - 399 on 126 nets
   * - placed cells
     - 53,639
     - 53,820
     - 53,385

In ``spine`` the overflow came from about 130 nets that joined two channel halves of one column, or a channel half and the north band above a column. The resizer's repeaters followed the straight line over the macros, so the router went round the column through the pad ring (1,302 markers west, 508 east). Nearly all of them were bank address, BIST and write-data nets, for example:

.. code-block:: text

   u_core/net5410   pins 3  x 384..392 y 95..810   drv u_core/wire5410 (sg13g2_buf_8)
     g_bank[6] A_ADDR[0], g_bank[0] A_ADDR[0], repeater in channel B

The 183 markers in the spine sat at the replica's level (y 500 to 700 um), where the macro closed half of the spine. Both causes went with ``spine2``. ``spine4`` then keeps units out of the channels: the share of each unit's cell area deep in a channel is 0 to 1% for the lanes and 0% for capture (``spine`` had 29% of lane 1 and 29% of capture in channel B, and ``spine2`` still 2,891 cells of lane 1 in channel B east), and all 528 read registers lie within 60 um of their pins (the floorplan check).

Open
----

Lane 1 (99%) and the bank control (81%) now sit in the north band beside the spine's mouth, since the spine holds lanes 0 and 2 and part of the bearing unit at the placement density of 0.60. The back end of ``spine2``, ``spine3`` and ``spine4`` is described in route_3 to route_5.
