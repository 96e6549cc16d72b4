Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault found is listed with the case that shows it, the fix now in the specification and the test or run that covers it. R1 to R14 come from the first review, N1 to N3 from a second reading of the plan, and N4 onwards from the review of the floorplan change that the first full pass called for.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A least-squares fit on phases that CORDIC has wrapped into (-pi, pi] gives ux = -0.10 for a true ux = 0.5, and the steered sum is 14.8 dB short.
     - serious
     - The bearing unit sums the 12 row-neighbour and 12 column-neighbour products and takes one angle of each sum, which is pi ux and pi uy scaled by the pitch, with no unwrapping.
     - bench run ``test=bearing`` (directions over the lower half-space, random carrier phase) against the model
   * - R2
     - A down peak is known only when the magnitude has fallen, a frame later, so steering from the declaration takes about 3,200 cycles against 2,500.
     - serious
     - Every new down maximum inside the window starts the bearing unit at once and a larger one restarts it. ``steer_cycles`` counts from the last accumulate of the peak's frame.
     - FIGURE steer_cycles of ``test=workload``, whose burst has a weaker path ahead of the main one, so a second, larger down maximum restarts steering
   * - R3
     - A TDM-only reset clears the receiver's toggle while the capture's copy still holds 1, so the capture takes a zero word as a sample, and a datapath-only reset can take a torn word.
     - serious
     - The TDM reset also holds the capture's side. Detectors follow their synchronizers without events during reset and three cycles after. A receiver sends nothing before its first frame sync.
     - ``test=resets``: each reset alone in mid-traffic, at its minimum length, released in each cycle of a transfer, and an access in the first cycle after; ``test=tdm_reset`` with TDM resets inside a burst's up chirp
   * - R4
     - In gate-level simulation the memories start random, random samples against random replica words look like a preamble at about -28 dBFS, and X reaches ``irq``.
     - serious
     - The detector needs CONTROL.SEARCH_ENABLE and 384 ``sample_done`` pulses since the datapath reset, and the host loads the replica before it sets SEARCH_ENABLE.
     - ``test=search_off`` (search off, half-loaded replica); gate simulation from random starts; the four-state reset check
   * - R5
     - ``bist`` left ``tdm_bclk`` and ``spi_vclk`` undefined, and in ``capture`` the 36 ns TDM budget at 50 ns is 11 ns short.
     - serious
     - Every mode defines all four clocks, and functional pins take the scan pins' 22 ns in ``shift`` and ``capture``.
     - ``signoff run --early`` in all four modes; the whole run's ``sdc`` and ``constrained`` checks
   * - R6
     - Location order can run a chain from a synchronizer's first stage into a lockup latch, so that stage drives two loads and the crossing check fails after layout.
     - serious
     - Each ``sync_2ff`` and ``reset_sync`` is stitched whole, entered at its first stage and left from its last.
     - the crossing check on the stitched layout; the chain check, seen to fail on a chain entered mid-synchronizer
   * - R7
     - The lanes read the macros every cycle, and the macros forbid any operation in the cycle before or after ``A_BIST_EN`` changes. March C- also clears the replica.
     - serious
     - ``mbist`` holds the datapath in reset, and so every functional ``A_MEN`` low, from two cycles before to two cycles after each change, and drives ``A_BIST_EN`` from a register. The host loads the replica again.
     - assertions on every macro's pins in the wrappers; ``test=bist`` started with every lane busy
   * - R8
     - A magnitude, index and full complex value per channel and replica is 3,168 bits, over 6,000 cells with their hold multiplexers.
     - serious
     - Each channel keeps its running peak magnitude and index per replica, and one frame of down values, about 1,300 bits.
     - cell count per unit at the first synthesis
   * - R9
     - A slave that advances ``spi_miso`` on the falling edge puts the bit on the pin 73 to 91 ns after the rising edge, against 55 ns, and static timing sees only the last hop.
     - serious
     - ``spi_miso`` advances on the synchronized rising edge and is valid by about 41 ns. The host leads the first clock edge by 80 ns.
     - ``test=spi``: a master that samples 45 ns before each rising edge, at random phase to ``clk``
   * - R10
     - Reading all eight banks in one cycle sends 512 bits north past the macros, and the strip beside the replica would be 76 to 100% full.
     - serious
     - The beamformer reads one bank a stall cycle over one 64-bit bus through the corridor. Frames end by about 2,335 cycles.
     - FIGURE corr_cycles; the global-route congestion map of the corridor and west strip
   * - R11
     - Sign-off's utilization counts the whole core, and a core sized from synthesis places at 55 to 58% once scan, repair buffers and the clock tree are in.
     - serious
     - Utilization is measured by the plan's definition (keep-out excluded) with an own script, and the outline is fixed at RTL freeze from the placed area of the first full pass.
     - the floorplan check at freeze; the die-area goal
   * - R12
     - 371 + 784.48 + 61 + 784.48 = 2,000.96 um, past the core edge.
     - minor
     - The corridor is 60 um.
     - the flow's illegal-macro check
   * - R13
     - Into 10 pF at the slow corner the 16 mA output pad takes 4.3 ns and the 30 mA pad 4.1 ns.
     - minor
     - Outputs use ``sg13g2_IOPadOut30mA`` and ``sg13g2_IOPadTriOut30mA``.
     - port budgets at the slow corner
   * - R14
     - After 5% OCV, the scan multiplexer and setup, the SRAM read leaves 0.9 to 1.1 ns, not 1.3.
     - minor
     - Read data go straight into a register within 60 um of the pins.
     - placed timing at the slow corner on every bank read register
   * - N1
     - The host loads the replica while the datapath is held in reset, where every functional ``A_MEN`` is low, so the words are lost; loaded while the lanes run, a write would collide with the lanes' read of the single-port macro.
     - serious
     - The replica port is reset by the chip reset alone and writes at once while the datapath is in reset. While the lanes run, each host write takes a replica write slot in which every lane stalls one cycle. During BIST a write is refused and flagged.
     - ``test=workload``, which loads the replica in datapath reset and rewrites it while streaming
   * - N2
     - At 1,450 m/s a source at azimuth 0 and 10 degrees below the horizontal gives a neighbour phase step of 1.019 pi with a 31.25 mm pitch. The angle wraps to -0.981 pi and the azimuth is reported 180 degrees wrong, while the weights, wrong by a whole turn per column, still decode the frame.
     - serious
     - The array pitch is 28 mm, so the step stays below 0.93 pi down to 1,450 m/s. Steering uses the measured phase steps directly, and BEARING_SCALE, proportional to the sound speed, turns them into direction cosines.
     - ``test=bearing`` with a burst near the horizontal at 1,450 m/s
   * - N3
     - A second ping between the up and down peaks restarts a range timer, so the mean of the two stamps is about half the true range and the CRC still passes.
     - serious
     - The sample counter runs freely, PING_TIME latches it at each ping, and the arrival time counts from the ping that was current at the up peak.
     - ``test=workload``, which has a second ping between the up and down peaks
   * - N4
     - With the macro field flush with the south and east core edges, every wire between the channels and the north band must pass the 60 um corridor or the west strip. After the tree, global routing left 1,783 overflowed edges (run route_2), about 150 nets sent round the field through the pad ring, and fencing the lanes beside their banks raised the overflow to 20,756 (run place_4).
     - serious
     - The columns stand at the core's west and east edges, and the 539 um between them is the spine, which holds the lanes and the bank control and carries all north-south wiring. The channels grow to 202 um, the replica moves to the north band beside the spine's mouth, signal pads face the north band or the spine, and a net that would cross a column leaves each channel half through a buffer at its spine end. The outline grows to the 52% core at the same time.
     - global-route overflow in ``make groute`` and the route stage; the floorplan check
   * - N5
     - With the spine floorplan the placer pulls the read registers towards the lanes: 58 of 64 registers of banks 0, 1, 4 and 6 and all 16 of the replica lie more than 60 um from their pins (bank 4's median 573 um, one bit 1,325 um behind three repeaters), and bank 4's read path misses by 0.101 ns at global route.
     - serious
     - After global placement the flow moves every register whose D pin is on a macro's ``A_DOUT`` net to that pin, just past the halo, and detailed placement legalizes it there. The long wire moves to the hop from the read register to the lane, which has 3.4 to 4.5 ns of slack.
     - the floorplan check (all 528 read registers within 60 um of their pins); the read-path report after the tree
   * - N6
     - The spine has about 375,000 um2 at the placement density of 0.60, and lanes plus bank control need 360,500 um2 before the tree. As placed, lanes, capture and bank control spill into the channels and straddle the macro rows, and 24 of 92 failing endpoints at global route pass a channel buffer (bank control ``port_addr[5]`` misses by 0.691 ns through a 1 mm wire round the replica).
     - serious
     - Each channel half is blocked for placement but for a 40 um strip in front of each row's pins, which holds the bank ports, and a 150 um mouth at the spine. What does not fit in the spine goes to the north band beside its mouth.
     - the unit placement table and the global-route timing of run route_5
   * - N7
     - The channel buffers run before the tree and skip clock nets, so 30 clock nets join a channel half to the north band across a column. The capture's gated clock runs 219 um straight but is routed through the spine, its arrival moves from 3.53 to 4.67 ns, and the capture path ``line_q[0]`` to ``diff_far_q[14]`` misses by 0.661 ns.
     - serious
     - With the channels blocked (N6) no gated domain has registers deep in a channel, so no clock net needs to cross a column.
     - the global-route timing of run route_5
   * - N8
     - Only 7 pad slots at the 90 um pitch face the 539 um spine, against 13 signal pads on the south edge, so six scan pads sit under a column and their nets run up to 425 um in the gap between the core and the pad ring.
     - minor
     - None needed: the gap has about 83 tracks a layer and shift timing has 24 ns of slack. The floorplan document says which pads face the spine.
     - scan shift simulation; shift timing
   * - N9
     - The core ring is joined to supply pads only on the west and east edges, and there through the buses of the I/O fillers. The north and south supply pads feed it only through the I/O ring's supply bus, 400 to 770 um from the nearest strap, so the grid is fed from three pads of each net where the specification asks for five with one on every edge. On the first full pass the south pads carried 8% of their net's current and the west and east pads up to 33%.
     - serious
     - Every core supply pad, found by its master, gets a strap from its core-side bus pin to the ring of its net, sized for twice its share of the grid's current budget (``flow/scripts/pdn.tcl``). The floorplan check fails on a supply pad with no strap to its ring. The power grid stage lays no strap cut within the TopVia2 space of the grid's own arrays or of another cut, and widens a strap that stops closer than the TopMetal1 space to a stripe of its net until the two meet.
     - the floorplan check and its failing twin; the sign-off IR check with the current of each pad; the sign-off DRC check
   * - N10
     - The congestion summary counted only the channels, the spine and the north band, so 1,829 of 2,149 markers of the first spine placement (in the pad ring) and 131 over the columns went unreported.
     - minor
     - The summary also counts markers over the columns and in the pad ring.
     - the global-route log

