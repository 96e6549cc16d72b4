route_2: clock tree, repair and global route on place_3
======================================================

This run took place_3's database (53,576 cells, setup repaired at placement) through ``make route`` with the committed constraints, which bound the scan pins by 2 ns against ``clk`` in the flow. Each macro's clock now comes from a buffer of its own at its clock pin, and the global route keeps reserves of 0.3 on Metal2 and Metal3 and 0.15 above. The run stopped at global route on its overflow.

Repair
------

A first attempt ended with the second setup pass, which resized delay cells on paths that miss both checks and left hold at -0.448 ns (slow) and -0.285 ns (fast). The stage now repairs hold once more at its end.

.. code-block:: text

   FLOW-SLACK before    slow  setup  -4.420 tns    -38.00 hold  -3.746 hold_tns   -88.64
   FLOW-SLACK before    fast  setup  -2.731 tns     -5.37 hold  -1.872 hold_tns   -67.76
   FLOW-SLACK recovery  slow  setup  -4.344 tns    -28.81 hold  -0.448 hold_tns    -0.82
   FLOW-SLACK hold_last slow  setup  -4.344 tns    -30.74 hold   0.107 hold_tns     0.00
   FLOW-SLACK legal     slow  setup  -4.344 tns    -30.78 hold   0.107 hold_tns     0.00
   FLOW-SLACK legal     fast  setup  -2.902 tns     -5.74 hold   0.028 hold_tns     0.00

.. list-table::
   :header-rows: 1

   * - Paths after repair, slow corner
     - Worst slack (ns)
   * - register to register
     - -0.133 (``u_capture/diff_far_q[14]``), -0.128 (``u_host/u_spi.transmit_q[2]``), -0.094 (``u_detector/run_up_q[11]``)
   * - ``scan_out[*]``, 2 ns output delay at 8.333 ns
     - -4.344 to -2.677
   * - ``scan_in[*]`` into ``jtag_tck`` registers
     - -3.049
   * - ``irq``, ``spi_miso``
     - -0.471, -0.444

The ``scan_out`` misses follow from the flow's 2 ns bound at the ``clk`` period with a 10 pF load, where the output pad alone takes 5.25 ns, and no repair can meet them. The ``scan_in`` paths into the TAP's registers meet a 100 ns clock without a common period with ``clk``. Hold repair added 668 ``sg13g2_dlygate4sd3_1`` and 2 buffers (10,999 um2), 1.10% of the 1,001,705 um2 of standard cells. The tree took 30 s and the repair 36 s.

Global route
------------

.. code-block:: text

   Metal2          729743        191996           26.31%             0 /  3 / 162
   Metal3          873908        269282           30.81%             3 /  1 / 1433
   Metal4          885889         52197            5.89%             1 /  3 / 84
   Metal5         1092994        100443            9.19%             3 /  0 / 104
   Total          3582534        613918           17.14%             7 /  7 / 1783
   FLOW-FAIL global route leaves 1724 congested edges, more than 200
   FLOW-TIME route_global 632.33 s 1026704 kB

Of the 1,724 congested edges, 336 lie in the core and 1,388 in the pad ring (1,338 east, 50 west), where 150 nets are sent around the macro field through cells that have no routing capacity. Inside the core the overflow sits in and beside the corridor (x 1,000 to 1,400 um, y 600 to 1,200 um), which is the only way north between the two macro columns, and along the east column's channel ends. The wires through the pad ring cannot be built by the detailed router, so detailed routing was not started. A trial that lowered the reserve to 0.05 over the corridor and the row gap alone by ``set_global_routing_region_adjustment`` was stopped, since the router then reported every layer with about ten times its resources. The remedy lies in the floorplan and placement: less traffic through the corridor or a wider corridor, and no net that must leave the channels eastward.

Not run
-------

Antenna repair, detailed routing, fill, the GDS, extraction and routed timing were not run.
