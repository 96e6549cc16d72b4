place_4: units fenced beside their banks
========================================

This run traced the global-route overflow of place_2 and place_3 to the placement of the correlator lanes, and tried the remedy the floorplan plan implies: each lane fenced in the channel or strip of the banks it reads. The trial made the overflow four times worse, so its scripts were not kept and the flow stays as it was for place_3. The record gives the cause, the trial and its figures, and what remains open.

Cause
-----

The congestion report of place_2's global route holds 6,251 overflow markers. Most of them are not in the regions the flow counts but where the router has no track at all (capacity 0).

.. list-table::
   :header-rows: 1

   * - Where
     - Markers
   * - outside the core, through the pad cells (3,516 of them on horizontal edges)
     - 3,723
   * - over the macro rows (1,317 of them on vertical edges)
     - 1,830
   * - west strip
     - 586
   * - corridor
     - 61
   * - channel B
     - 34
   * - channel A
     - 20
   * - north band
     - 0

The largest named group of nets in those markers is the banks' registered read data (``bank_rdata``), with 754 markers outside the core, 738 over the rows, 330 in the west strip and 262 in the corridor. Global placement had put the lanes that read them in the north band.

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um2)
     - place_3
     - place_4
   * - lane 0
     - 118,000
     - 93% north band
     - 98% channel A
   * - lane 1
     - 118,000
     - 99% north band
     - 96% channel B
   * - lane 2
     - 103,000
     - 53% north band, 45% west strip
     - 100% west strip
   * - capture
     - 114,000
     - 58% west strip, 37% channel A
     - 98% north band

So the 512 bits of read data ran from the channels to the north band. The macros block Metal2 to Metal4 and Metal5 runs east to west only, which leaves the corridor and the 113 um beside the replica as the only ways north. Once those were full, the router sent nets across the rows and through the pad ring on edges without capacity.

Trial
-----

The trial changed the floorplan and global placement stages as follows.

.. list-table::
   :header-rows: 1

   * - Change
     - Detail
   * - fences for global placement (``dbRegion``, ``dbGroup``)
     - lane 0 with the ports of banks 0, 1, 2 and 6 in channel A, lane 1 with those of banks 3, 4, 5 and 7 in channel B, lane 2, the receivers, the replica port and ``corr_ctrl`` in the west strip above the replica, the TAP and ``mbist`` in the south-west corner; logic that synthesis flattened into ``u_core`` joined the fence of its neighbours over nets of up to 16 pins
   * - replica
     - on the west core edge at y 192.8 um, MX with its pins north, so that the strip above it is whole
   * - hard blockages
     - over the corridor beside each row, and over the gap beside the replica
   * - density
     - 0.72 without cell padding, since each channel fence is 64% full

The capture, outside every fence, went to the north band. Two limits of the placer shaped the trial. With fences present it counts every blockage of the core against each fence's area, reaches a negative target density and diverges (GPL-0304), so the blockages were lifted for global placement and restored for legalization. It also spreads a fence over its bounding box, so a west fence in two boxes around the replica put 1,576 cells of lane 2 over the macro, and legalization moved them up to 260 um (``func`` at -12.1 ns). Moving the replica to the foot of the strip gave that fence one box.

``check_floorplan`` passed on the trial's database (55.9%, nine macros in their rows, six chains).

Results
-------

The trial's own global route was stopped after 27 of its 50 extra iterations and 35 minutes. Both placements were therefore routed with the global route stage's layer reserves (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and 10 extra iterations. With 50, place_2 had given 6,391.

.. list-table::
   :header-rows: 1

   * - Global route, 10 extra iterations
     - place_3
     - place_4
   * - overflow
     - 5,174
     - 20,756
   * - Metal2, Metal3, Metal4, Metal5
     - 657, 1,451, 2,769, 297
     - 3,537, 3,514, 11,348, 2,357
   * - markers in channel A
     - 43
     - 994
   * - markers in channel B
     - 36
     - 1,071
   * - markers in the corridor
     - 222
     - 592
   * - markers in the west strip
     - 390
     - 151
   * - markers in the north band
     - 0
     - 0
   * - markers over the macro rows
     - 2,499
     - 9,204
   * - markers outside the core
     - 1,647
     - 751
   * - wire length
     - 5.24 m
     - 5.90 m

The west strip and the pad ring were relieved, but the channels, the corridor and the rows took far more. With the lanes beside their banks, what must cross is the lanes' results to the detector, the lane select and the bearing unit, the beamformer's bank bus, and the logic that synthesis shares between the channels. The beamformer's OR over all eight banks and ``lane_select`` were fenced nowhere, were legalized into both channels, and 442 nets now join channel A directly to channel B (290 in place_3). No vertical track joins the two channels except the corridor and the west strip, so the router again crossed the rows.

Placed timing in ``func`` at the slow corner, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - ``func``, slow corner
     - place_3
     - place_4
   * - worst register path (ns)
     - -0.177
     - -2.730 (``g_bank[5]`` to ``u_beamformer/word_q[19]``)
   * - TNS (ns)
     - -113.57
     - -112.30
   * - failing endpoints
     - 16
     - 164
   * - hold WNS (ns)
     - -0.177
     - -0.414
   * - placed cells
     - 53,576
     - 53,473

place_4 ran with the current constraints, which bound the test pins, so no ``scan_in`` path appears in it. Setup repair left 13 failing endpoints before legalization, but with the blockages lifted during global placement, legalization moved cells 12.2 um on average and up to 382 um (2.8 and 207 um in place_3), which undid part of it.

Open
----

Detailed routing cannot start on either database. Between the channels and the north band the only vertical capacity is the 60 um corridor and the west strip, and with any assignment of units to regions some 500 signals must cross: the read data if the lanes sit north, the lane results and shared logic if they sit in the channels. Placement alone does not close this. What would is a change of plan: more vertical capacity (a wider corridor, or signal routing on TopMetal1, which runs north to south over the rows), or fewer crossings (a register stage at the corridor for the beamformer bus and the lane results, with per-channel OR trees and lane selection kept as modules of their own so that they can be placed). The pictures in ``images/`` still show the flow's placement, not this trial.
