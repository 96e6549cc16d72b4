place_3: setup repair at placement
==================================

place_2 left 357 failing endpoints in ``func`` with a worst slack of -4.675 ns, and the worst paths went through chains of ``sg13g2_buf_1`` that the slew and fanout repair had built (a reset tree reached 1.6 ns of slew). A trial of ``repair_timing -setup`` on place_2's database took 21 s and closed every register path in ``func``, so the repair stage now ends with it.

.. list-table::
   :header-rows: 1

   * - ``func``, slow corner
     - place_2
     - place_3
   * - worst register-to-register slack (ns)
     - -4.675
     - -0.177
   * - failing endpoints
     - 357
     - 16
   * - TNS (ns)
     - -471.55
     - -113.57
   * - cells resized, buffers added
     -
     - 160, 53
   * - placed cells
     - 53,540
     - 53,576

What is left in ``func`` and ``bist``:

.. code-block:: text

   -24.613 slack (VIOLATED)  scan_in[0] (input port clocked by clk)  u_core/u_rst_tap.stage1_q
   -24.508 slack (VIOLATED)  scan_in[3] (input port clocked by clk)  u_core/g_lane[0].u_lane/acc_dn_i[17]
   -15.624 slack (VIOLATED)  u_core/u_host/irq  irq (output port clocked by spi_vclk)
    -0.177 slack (VIOLATED)  u_core/u_corr_ctrl/port_wr_data[35]  u_core/g_bank[0].u_port.u_sram/u_macro
    -0.072 slack (VIOLATED)  u_core/u_rst_tap.stage2_q  scan_lockup_0_0

The ``scan_in`` paths are the 22 ns input budget against the 8.333 ns ``clk`` at each chain's first flop, which in ``func`` and ``bist`` can never be met and is a matter of the constraints. The ``irq`` figure disagrees with a direct ``report_checks -to irq`` on the same database and constraints (0.988 ns) and is not explained yet. The write data from ``corr_ctrl`` to bank 0 is the one real register path left, at -0.177 ns, inside the 0.42 ns allowed at this stage. ``shift`` and ``capture`` pass setup with 24 ns to spare.

The run used the same local addition to the flow SDC as place_2 (scan pin delays against ``clk`` and a 50 ns bound from ``scan_en`` and ``test_mode``, which hold still in operation), since the flow SDC still leaves ``scan_en``, ``test_mode`` and ``scan_out`` without delays. Hold was not repaired and the clock is ideal. Global route was not repeated, since the repair touched about 230 of the 53,576 cells.
