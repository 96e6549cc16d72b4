route_3 to route_5: the back end on the spine floorplan
======================================================

These three runs took the spine placements of place_5 through the clock tree, repair and global route, and the last two through detailed routing. Each ran ``make route`` (the back end's stages to antenna repair) in its own variant folder, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Variant
     - What changed
   * - route_3
     - ``spine2``
     - the first back end on the spine; the route stage now repairs on global-route parasitics and stops on any overflow
   * - route_4
     - ``spine3``
     - each macro's clock buffer hangs from its read registers' leaf's grandparent, not beside the leaf
   * - route_5
     - ``spine4``
     - channels blocked but for the port strips and mouths, read registers at their pins, every violating endpoint repaired at global route

Results
-------

Worst slack and TNS in ns at the slow corner (setup) and both corners (hold), with the flow's constraints and propagated clocks. The global-route figures use the router's parasitics, after its repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_3
     - route_4
     - route_5
   * - after the tree and repair: setup, hold slow, hold fast
     - -0.028, +0.078, +0.040
     - -0.022, +0.078, +0.040
     - -0.048, +0.041, +0.041
   * - global route before repair: setup (TNS)
     - not kept
     - -1.253 (-101.6)
     - -0.951 (-126.6)
   * - global route after repair: setup (TNS), hold slow, hold fast
     - -0.664 (-14.9), +0.048, -0.157
     - -0.661 (-15.7), -0.446, -0.314
     - -0.138 (-0.27), -0.031, -0.013
   * - overflow
     - 0
     - 0
     - 0
   * - antenna diodes at global route
     - 287
     - 294
     - 233
   * - detailed route violations
     - stopped in iteration 1
     - 0 after 5 iterations
     - 0 after 5 iterations
   * - antenna nets after 3 rounds
     -
     - 2
     - 1
   * - route stage times: global, detailed, antenna
     - 297 s, stopped
     - 384 s, 1,265 s, 793 s
     - 1,885 s, 1,383 s, 884 s

route_3 was stopped in detailed routing once the post-tree report showed each macro clocked 0.4 to 0.6 ns after its read registers (bank 4's read path at -0.028 ns). Its read registers lay on other branches of the tree than the leaf whose sibling clocked the macro. route_4 hangs the macro's buffer two levels higher. Its failing paths at global route were then traced by an independent review of the floorplan (design review N5 to N7): read registers far from their pins, units and gated clock nets across macro rows, and channel buffers inside one-cycle paths, for example

.. code-block:: text

   u_core/u_corr_ctrl/_0598_/Y (sg13g2_nand3_1)       cap 0.165  slew 2.228  1.759 ns
   u_core/u_corr_ctrl/channel_in_474474/X (buf_4)                            0.649 ns
   u_core/u_corr_ctrl/port_addr[5]/D                  slack -0.691 ns

route_5, with the units out of the channels, meets global route within 0.14 ns of setup and 0.03 ns of hold. Its global-route stage took 31 minutes, most of it in setup repair of all 371 violating endpoints.

ECO on route_4
--------------

The ECO stage was written and tried on route_4's routed database. Extracted in a session of its own, the routed timing read -0.295 ns setup (TNS -1.85) and -0.120 / -0.148 ns hold at the slow and fast corners, much better than the global-route estimate. Sizing and pin swaps with hold buffers then gave +0.002 ns setup and +0.110 / +0.040 ns hold before 117 touched nets were routed again, with 0 router violations. Three attempts failed on the way, each fixed in ``flow/scripts/eco.tcl``:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/g_lane\[1\].u_lane/_4949_/Y' ...
   [ERROR GRT-0116] Global routing finished with congestion.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2330.475, 546.53) end=(2330.88, 547.2), layer Metal2 on net net7511

The first came from buffering on a routed design (setup is now repaired by sizing and swaps only), the second from the incremental reroute (congestion allowed, the detailed router settles it), and the third from extracting parasitics in the ECO session itself (they now come from ``extract.tcl`` in its own session). A second detailed route in the same session refused the guides (DRT-0352), so the antenna rounds after the ECO are a stage of their own.

Not run
-------

route_3 and route_4 did not reach the GDS. route_5 went on to the ECO, fill and GDS, recorded in final_1.
