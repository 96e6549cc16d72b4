Floorplan
=========

The die is 2,822 um square. The core is 2,108.16 x 2,109.24 um and starts 356.16 um from the die's west edge and 355.32 um from its south edge, on the 0.48 um site and track pitch across and on whole 3.78 um rows up. Between the core and the die edge lie the pad ring of 180 um pads, the 70 um bond pads and the seal ring.

The outline was fixed at RTL freeze from the placed cell area of the first full pass, with scan flops, clock tree and repair buffers in it: 1,001,705 um2 of standard cells (run route_2) and 1,246,128 um2 of macros give 52.0% of the core less the keep-out. Utilization here means standard cells without fill and decap, plus macros, over the core area less the keep-out. The sign-off command's own figure counts the whole core and reads lower.

Regions
-------

Coordinates are in um from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west column
     - x 0 to 784.48, y 0 to 1,189.26
     - banks 0, 6, 7 and 4, flush with the west core edge
   * - east column
     - x 1,323.36 to 2,107.84, y 0 to 1,189.26
     - banks 1, 2, 3 and 5, flush with the east core edge
   * - spine
     - x 784.48 to 1,323.36, y 0 to 1,189.26
     - correlator lanes 0 and 2, the MBIST controller, part of the bearing unit, and the wiring between the channels and the north band
   * - row A0
     - y 0 to 191.34, MX (pins north)
     - bank 0 west, bank 1 east
   * - channel A
     - y 191.34 to 393.12
     - bank ports of banks 0, 6, 1 and 2
   * - row A1
     - y 393.12 to 584.46, R0 (pins south)
     - bank 6 west, bank 2 east
   * - row B0
     - y 604.80 to 796.14, MX (pins north)
     - bank 7 west, bank 3 east
   * - channel B
     - y 796.14 to 997.92
     - bank ports of banks 7, 4, 3 and 5
   * - row B1
     - y 997.92 to 1,189.26, R0 (pins south)
     - bank 4 west, bank 5 east
   * - replica
     - x 547.68 to 784.48, y 1,209.60 to 1,400.94, MX (pins north)
     - the replica macro, beside the spine's mouth
   * - north band
     - y 1,189.26 to 2,109.24
     - correlator lane 1 and what else does not fit in the spine, beside its mouth; TDM receivers and capture at the west pads; bank control, detector, bearing unit, beamformer, equalizer, host interface and FIFO
   * - keep-out
     - x 1,758.16 to 2,108.16, y 1,759.24 to 2,109.24
     - nothing: no cell, signal wire or strap

The macros block Metal1 to Metal4 and Metal5 runs east to west, so a wire can cross a macro row only on Metal5 and only east to west. North-south wiring between the channels and the north band therefore runs in the spine, which is the only gap between the columns. The 20 um between rows A1 and B0, where no pins face, is a hard placement blockage in each column. Every macro has a 10 um halo.

Each channel half is blocked for placement but for a 40 um strip in front of each row's pins and a 150 um mouth at the spine. The strips hold the bank ports, whose 64 read registers a bank sit at the data pins: after global placement the flow moves every register whose D pin is on a macro's ``A_DOUT`` net to that pin, and detailed placement legalizes it there. So no unit but the bank ports lies deep in a channel, and no unit straddles a macro row.

The global router takes the shortest way round a column, through the gap between the core and the pad ring, where no track can be built. The flow therefore splits every net whose straight wire would cross a column (``flow/scripts/channel_buffers.tcl``): a buffer at the spine end of each channel half drives the pins inside the half, and a buffer there takes a driver inside the half out to the rest of the net. Cells within 150 um of the spine count as being in it.

Pads
----

The requirements fix each pad's edge. The signal pads of the west and east edges face the north band, since a wire from a pad beside a column would have to go round it, and supply pads sit beside the columns. On the south edge only seven pads at the 90 um pitch face the 539 um spine. These are the JTAG and test-control pads, and the scan pads beside them reach the core through the gap between the core and the pad ring.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order (centre in um along the core edge)
   * - west, south to north
     - ``iovss`` 200, ``vdd`` 450, ``vss`` 700, ``iovdd`` 950, ``rst_n`` 1,250, ``tdm_data[0..3]`` 1,350 to 1,650, ``tdm_fsync`` 1,750, ``tdm_bclk`` 1,850, ``clk`` 1,950
   * - north, west to east
     - ``iovss`` 60, ``spi_sclk`` 220, ``spi_cs_n`` 380, ``vdd`` 540, ``spi_mosi`` 700, ``spi_miso`` 860, ``vss`` 1,020, ``irq`` 1,180, ``ping_sync`` 1,340, ``iovdd`` 1,500
   * - south, west to east
     - ``vdd`` 100, ``vss`` 250, ``scan_in[0]`` 400, ``scan_out[0]`` 530, ``iovdd`` 650, ``test_mode`` 760, ``scan_en`` 850, ``jtag_trst_n`` 940, ``jtag_tck`` 1,030, ``jtag_tms`` 1,120, ``jtag_tdi`` 1,210, ``jtag_tdo`` 1,300, ``scan_in[1]`` 1,420, ``scan_out[1]`` 1,540, ``iovss`` 1,660, ``scan_in[2]`` 1,780, ``scan_out[2]`` 1,900
   * - east, south to north
     - ``iovss`` 100, ``vdd`` 330, ``vss`` 560, ``vdd`` 790, ``vss`` 1,020, ``scan_in[3]`` 1,230, ``scan_out[3]`` 1,330, ``scan_in[4]`` 1,430, ``scan_out[4]`` 1,530, ``scan_in[5]`` 1,630, ``scan_out[5]`` 1,720, ``iovdd`` 1,900

Every pad keeps an I/O filler on both sides, because the kit's supply pads break its spacing rules where they abut another pad.

Power grid
----------

A ring of TopMetal1 and TopMetal2, 10 um wide, runs round the core and is fed by the five VDD and five VSS pads. TopMetal1 straps run north to south and TopMetal2 straps east to west, 4 and 6 um wide at a 100 um pitch, and Metal1 rails follow the rows. Over every macro, Metal5 straps 2 um wide at a 20 um pitch cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1 above.

Every core supply pad is strapped to the ring of its net. The pad's core-side bus pins lie 140 to 178 um into the pad, VDD on TopMetal1 and TopMetal2 and VSS, nearer the core, on TopMetal1 alone. A VDD pad's strap therefore runs on TopMetal2 and a VSS pad's must cross the outer VDD ring on the layer that ring does not use: TopMetal1 on the north and south edges and TopMetal2, from a TopVia2 array on the bus, on the west and east edges. Where a strap and the ring differ in layer, a TopVia2 array at a 2 um pitch joins them. Where a core strap of the same net already meets the ring under the pad strap, the grid's own array is there, and the power grid stage leaves out every strap cut that would come closer than the TopVia2 space to it or to a cut already laid (302 of 923 places on this floorplan). The same stage widens a strap that would stop closer than the TopMetal1 space to a stripe of its net, so that the two merge (the south VSS strap, 578.58 to 578.16 um). Straps are 28 um wide, under the 30 um at which the kit asks for slits, and keep 5 um from other nets' top-metal lines. The width comes from the grid's budget of 125 mA shared by five pads, doubled for an uneven share: 50 mA per pad gives under 2 mA/um and about 2 mV along a 50 um strap, and the 40 to 112 cuts left on each strap carry 10 mA each.

The strap pitch comes from the drop budget of 1.6% of 1.2 V, 19 mV on each rail. A current I spread over the core and fed from the ring drops about 0.074 I Rs at the centre, where Rs is the strap sheet resistance times pitch over width. An assumed 0.15 W (125 mA, 86 mW of it in the nine macros) and TopMetal1 at 4 um every 100 um give 0.53 ohm per square and about 5 mV, which leaves the rest for the ring, the rails and the macro straps.

The straps share the current more evenly between the edges. The sign-off ``ir`` check's current files, summed over the grid segments that leave each pad's feed box (``scripts/pad_currents.py``), give the current below. On ``eco4`` (run final_2) the north and south pads reached the ring only through the pad ring's supply bus, and its figures are at the whole workload run's power, so only the shares compare.

.. list-table:: Current into the core grid per pad, run v1.0, sign-off ``ir`` check
   :header-rows: 1

   * - Pad
     - Net
     - Current on ``eco3`` (mA)
     - Share
     - On ``eco4`` (mA, share)
   * - 11 (west)
     - VDD
     - 8.33
     - 19.1%
     - 10.64 (26.7%)
   * - 13 (south)
     - VDD
     - 5.92
     - 13.5%
     - 3.23 (8.1%)
   * - 31 (east)
     - VDD
     - 7.39
     - 16.9%
     - 8.57 (21.5%)
   * - 33 (east)
     - VDD
     - 8.21
     - 18.8%
     - 10.50 (26.4%)
   * - 48 (north)
     - VDD
     - 13.86
     - 31.7%
     - 6.86 (17.2%)
   * - all five
     - VDD
     - 43.72
     - 100%
     - 39.80
   * - 10 (west)
     - VSS
     - 9.89
     - 22.6%
     - 13.12 (33.0%)
   * - 14 (south)
     - VSS
     - 7.17
     - 16.4%
     - 3.22 (8.1%)
   * - 32 (east)
     - VSS
     - 6.63
     - 15.2%
     - 7.82 (19.6%)
   * - 34 (east)
     - VSS
     - 8.95
     - 20.5%
     - 10.99 (27.6%)
   * - 45 (north)
     - VSS
     - 11.07
     - 25.3%
     - 4.66 (11.7%)
   * - all five
     - VSS
     - 43.72
     - 100%
     - 39.81

Clock trees
-----------

Each of ``clk``, ``tdm_bclk`` and ``jtag_tck`` gets its own tree from its pad. Liberty's fanout limit of 8 holds on clock nets, so leaf clusters have at most 8 sinks within 60 um, and buffers repeat every 100 um. The macros' clock pins are taken off the net before the tree is built and each then gets a buffer of its own, hung from the parent of the leaf buffer that clocks its read registers, so that a macro is never clocked after the registers that take its read data. A read register that the tree builder leaves on a trunk net joins the leaf of its nearest sibling, so that every read register hangs on a leaf and its macro's clock leads it by the same margin. After the tree, the constraints are read again so that port budgets count from the clock arrivals, and setup and hold are repaired at the slow and fast corners together.

Repair times the slow corner at maximum and the fast corner at minimum RC, as sign-off does. Sign-off extracts once and scales every capacitance by 1.12 at the slow and by 0.88 at the fast corner, with the same resistance, so the flow's estimates use layer, via and wire values fitted to that extraction and scaled alike (``flow/scripts/rc.tcl``), and its own extraction writes a copy of the SPEF per corner with the same capacitance unit. Hold in the test modes is repaired after the functional repair, in a session of each mode's constraints (shift, then capture), with the functional margin. Inputs change at the clock pad's edge there while the tree delays the clocks by about 2.5 ns, so the pads need delay of their own. These cells are named ``test_hold_*`` and kept from later setup repair.

Fill
----

The kit's density rules (section 5.18 of its rule deck) ask for at least 25% of Activ, GatPoly and each metal in every 800 um window at a 400 um step, and at most 75% in a window and 60% of the die for each metal. The GDS gets its fill in four steps after the seal ring:

- Activ and GatPoly tiles (3.2 um squares and a GatPoly corner on a 5 um grid) outside every cell with front-end layers, 1.5 um from cell outlines and the seal ring (``flow/scripts/fill.py``). The kit's own Activ fill did not finish on a die of this size.
- Metal1 bars between the rails of filler cells, where the kit's square grid seldom lands (same script).
- The kit's metal and top-metal fill (its ``filler.py``, without Activ).
- Metal2 to Metal5 bars along each layer's routing direction, 1 um wide at a 1.5 um pitch and 4, 2 or 1 um long, in the room that the kit's fixed grid leaves between routed wires, 0.5 um from every wire and fill shape, in the 400 um tiles where the layer is under 32% (``flow/scripts/fill_metal.py``). Over the north band and the spine's mouth the routed wires and the kit's fill gave Metal2 to Metal4 only 18 to 25% in eleven windows; filling every tile instead would have brought Metal4 to 57% of the die. Macros, pads and bond pads are kept out whole, 0.5 um from their outlines, and a last check drops every bar that breaks the filler width, space or spacing rules.

The keep-out corner, 350 um on a side at the core's north-east corner, is left for the process monitor and its ESD clamp that the foundry's test program places. The GDS marks it on the kit's no-fill layers (datatype 23 of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2), the kit's filler honours them, and the own fill steps subtract them. The floorplan check reads the final GDS and fails on any shape in the corner but those markers and the die and seal-ring outlines that enclose it (``scripts/keepout_gds.py``).
