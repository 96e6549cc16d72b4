route_1: clock tree, repair and global route on place_2
======================================================

This run built the clock trees on place_2's database (53,540 cells), repaired setup and hold at the slow and fast corners together, and stopped at global route, whose overflow was far above the limit at which detailed routing starts. It was made with ``make route`` (``flow/backend.mk``) before the reserves of the global route were lowered, so its global route used 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

Clock tree
----------

The trees for ``clk``, ``tdm_bclk`` and ``jtag_tck`` have at most 8 sinks a leaf and a buffer every 100 um on the trunks. The nine macros' clock pins were taken off ``core_clk`` before the tree and joined the least loaded leaf net of their read registers afterwards.

.. code-block:: text

   FLOW-CTS u_core/g_bank\[0\].u_port.u_sram/u_macro on clknet_leaf_412_core_clk_regs, fanout 6
   FLOW-SLACK tree     slow  setup  -4.918 tns   -531.39 hold  -1.211 hold_tns   -84.58
   FLOW-SLACK tree     fast  setup   2.830 tns      0.00 hold  -0.680 hold_tns   -66.96

The tree builder treats the 73 clock gates as macro sinks and builds the branch behind each gate on its own. The equalizer's gate feeds 372 registers and two further gates, and its branch ends 1.85 ns after the main tree (4.64 ns against 2.79 ns at the slow corner). The latency balancer inserted no delay buffer (``CTS-0036 inserted 0 delay buffers``), and ``-balance_levels`` gave the same tree. The worst hold paths run from the host's FIFO into the equalizer's frame register across that skew.

Each macro's clock arrived 0.25 to 0.5 ns after its read registers', since one leaf net also had to reach ``A_CLK`` and ``A_BIST_CLK``, which lie far apart on the macro's pin edge. Every read path still met setup at the tree:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``A_CLK`` arrival (ns)
     - Read registers (ns)
     - Worst read slack (ns)
   * - bank 0
     - 3.516
     - 2.818 to 3.107
     - 0.107
   * - bank 1
     - 3.458
     - 2.920 to 3.112
     - 0.340
   * - bank 3
     - 3.157
     - 2.677 to 2.901
     - 0.546
   * - replica
     - 3.386
     - 2.815 to 3.026
     - 0.795

The tree stage now gives each macro a buffer of its own at its clock pin, a sibling of the leaf buffer of its read registers nearest to that pin. On the same placement that moved bank 0 to 3.371 ns and its read slack to 0.219 ns, and the other macros by less than 0.05 ns, so the macros are still clocked later than their read registers.

Repair
------

Setup was repaired first, then hold with a margin of 0.04 ns, then setup once more without removing buffers, since the hold buffers on paths across the equalizer's late branch had cost setup.

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup WNS (ns)
     - Slow TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS (ns)
   * - after the tree
     - -4.918
     - -531.39
     - -1.211
     - 2.830
     - -0.680
   * - setup repair
     - -0.471
     - -14.68
     - -1.211
     - 3.930
     - -0.680
   * - hold repair
     - -1.050
     - -36.21
     - 0.064
     - 3.930
     - 0.040
   * - setup again, legalized
     - -0.471
     - -1.52
     - 0.064
     - 3.931
     - 0.030

The remaining setup misses are the outputs ``irq`` (-0.471 ns) and ``spi_miso`` (-0.444 ns), where the 30 mA pad into 10 pF takes 4.79 ns at the slow corner. Hold repair added 662 ``sg13g2_dlygate4sd3_1`` (10,810 um2), 1.08% of the 1,001,210 um2 of standard cells. The tree took 26 s and the repair 86 s on 8 threads.

Global route
------------

.. code-block:: text

   Metal2          362918        133175           36.70%             1 /  2 / 1687
   Metal3          638593        241195           37.77%             3 /  1 / 3445
   Metal4          885889        121068           13.67%             2 /  5 / 3803
   Metal5         1092994        146288           13.38%             6 /  2 / 396
   Total          2980394        641726           21.53%            12 / 10 / 9331
   FLOW-FAIL global route leaves 9093 congested edges, more than 200

The stage stops before antenna repair and detailed routing when more than 200 gcell edges overflow. Two further global routes of the same database, with other reserves, showed where the overflow lies:

.. list-table::
   :header-rows: 1

   * - Reserve on Metal2, Metal3, above
     - Total overflow
     - Edges in the core
     - Edges in the pad ring
     - Runtime
   * - 0.65, 0.5, 0.15
     - 9,331
     - 6,051
     - 3,042
     - 18 min
   * - 0.45, 0.3, 0.1
     - 3,523
     - 343
     - 3,127
     - 15 min
   * - 0.3, 0.3, 0.15
     - 2,001
     - 336
     - 1,611
     - 15 min

With the lower reserves the core itself is nearly clear, and most of what is left are 129 nets that the router sends around the macro field through the pad ring (1,261 edges on the east side and 350 on the west), where it has no capacity at all. Among them are write data to bank 0 and read data of the banks. Inside the core the overflow sits in the corridor (x 1,100 to 1,300 um, y 600 to 1,100 um) and in the gap between rows A1 and B0 that it crosses, the corridor being the only way north between the two macro columns. The flow now uses 0.3, 0.3 and 0.15. A trial with the reserves lifted over the corridor and the west strip by region gave a resource table that did not add up and was dropped.

Not run
-------

Antenna repair, detailed routing, fill, the GDS, extraction and routed timing were not run on this placement. The fill, grid check, netlist and DEF writing and the GDS streaming with the seal ring and the kit's metal fill were run once on the congested global route's database to check the scripts (fill and check 59 s, GDS 8 s), and that GDS is not a result.
