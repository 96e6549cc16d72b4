Flow runs
=========

Each run is made with ``make place groute`` from the state of ``rtl/`` and ``constraints/`` named below. Timing is the ``func`` mode at the slow corner (1.08 V, 125 C) after detailed placement, with ideal clocks, 5% OCV and 0.25 ns setup uncertainty. Overflow is the global router's total over Metal2 to Metal5. Utilization follows the plan's definition (cells without fill and decap, plus macros, over the core less the keep-out). No run reached detailed routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Placed cells
     - Utilization
     - Record
   * - place_1
     - units as written at the time, beamformer stood in by a placeholder
     - global route
     - -3.53
     - -327
     - -0.11
     - 6,413
     - 53,560
     - 55.9%
     - :doc:`place_1`
   * - place_2
     - every unit of ``rtl/``
     - global route
     - -4.68
     - -472
     - -0.18
     - 6,391
     - 53,540
     - 55.9%
     - :doc:`place_2`
