place_1: first pass through global route
========================================

The first pass took the chip from synthesis through global route with the pad ring, the nine macros in their rows, scan replacement, the grid, placement, stitching and repair. The beamformer was not yet written and was stood in by a small placeholder of its ports, so cell counts and timing of this run are not the design's.

Three faults were found and fixed before the run completed.

The pad ring's supply buses came out on nets of their own. ``connect_by_abutment`` gave every abutting ``vdd``, ``vss``, ``iovdd`` and ``iovss`` pin a net such as ``IO_CORNER_NORTH_WEST_INST.vdd_RING`` with 221 pins, while the core ring, joined to the same pad pins by ``add_pdn_ring -connect_to_pads``, was on ``VDD``. The grid check saw no fault, since each net was whole on its own, but the two nets overlapped in the pads. The pad script now connects the pad supply pins to ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` before abutment, and the ring nets no longer appear.

Synchronizers could not be found by name. Synthesis names the last stage of ``sync_2ff`` after its output wire (``u_sync.q``), not ``stage2_q``. The stitcher now takes each register named ``stage1_q`` and follows its output to the one register whose ``D`` it drives, and fails if there is not exactly one.

The detailed placement stage stopped on 11 unconstrained clock-gate ``SCE`` pins in the capture unit, whose ``test_mode`` input was not yet connected in ``usbl_core``. The check did what it must, and the next RTL connected the port.

.. code-block:: text

   Warning: There are 11 unconstrained endpoints.
     u_core/u_capture/g_even[0].u_gate.u_cell/SCE
   FLOW-FAIL check_setup finds unconstrained endpoints
