# Queich-USBL

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2 at 120 MHz. It takes four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel to 48 kS/s complex baseband, keeps a 10.7 ms ring of each channel in eight SRAM banks, and correlates every channel against an up and a down chirp replica at every baseband sample. On a preamble it solves azimuth and elevation from the peak phases, steers the buffered payload into one stream and decodes a QPSK depth and status frame with a fractionally spaced equalizer. The host reads the results over SPI. The chip has 51 pads, nine SRAM macros and 58,006 standard cells on a 2.822 mm die. Memory BIST runs through an IEEE 1149.1 TAP, and the logic has six scan chains.

![routed chip](runs/images/routed.png)

The design is described in `doc/specification.rst` (with `doc/units/`), its floorplan, pads, power grid and clock trees in `doc/floorplan.rst`, its ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

**The chip is not signed off.** The whole layout, routed with no router violation and streamed to GDS with seal ring and fill, passes every timing check in all four modes at the slow, typical and fast corners, with LVS, IR drop, antennas and the gate-level bench clean. The sign-off run ends in SIGNOFF FAIL (25 checks passed; `drc`, `electrical`, `routing` and `mutants` failed), with the misses listed below and in `signoff/pending`.

## Targets and results

Figures come from the sign-off run on the layout `eco2` at commit `7be1f8d` (`make signoff`'s last round, recorded in `runs/signoff.csv`), unless another run is named. Runs are described in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup and hold, `func`, `bist`, `shift`, `capture`, slow, typical and fast | met | met in all 84 items | sign-off, `slack` |
| static IR drop at the workload's power, each rail | 1.6% | 0.44% on VDD (5.3 mV), 0.35% on VSS (4.2 mV) | sign-off, `ir` |
| power at the workload | | 47.7 mW (35.4 internal, 12.3 switching), clk at 8.333 ns | sign-off, `power` |
| hold buffers | under 8% of cell area | 1.71% (1,066 cells, ECO delay chains included) | `make hold-share` on `eco2` |
| DRC (kit deck, density included) | no marker | **Metal2, Metal3 and Metal4 under their 25% minimum density in 11, 10 and 4 windows** of 800 um; every other rule clean | sign-off, `drc` |
| LVS | clean | clean | sign-off, `lvs` |
| antennas | none | none (0 after the last antenna stage) | sign-off, `antenna` |
| router violations, overflow | 0 | 0, 0 | route_5, final_1 |
| slew, capacitance, fanout | within Liberty and SDC | **4 nets over in slew (at most 0.31 ns), 5 nets over in capacitance (at most 18 fF)**, and the two tri-state pads | sign-off, `electrical` |
| signal routing on Metal1 to Metal5 | nothing above Metal5 | router wires: none (`make wire-layers`); the command also counts the pads' TopMetal2 bond openings | sign-off, `routing` |
| `bench_corr_cycles` | 2,500 | 2,330 | sign-off, `bench` |
| `bench_steer_cycles` | 2,500 | 673 | same |
| `bench_bist_cycles` | 20,000 | 5,208 | same |
| bench time, twelve runs at most | 40 s | 143 s over 7 runs: **missed** | same |
| gate-level bench, synthesized and final netlist | pass | pass, 14 of 14 (every run, four starts, both netlists) | sign-off, `gatesim` |
| RTL line and branch coverage | 90% | pass (at least 90% of lines and branches) | sign-off, `coverage` |
| mutants caught, all modules / control | 85% / 70% | **25 of 30** / 17 of 20 in this run; 26 of 30 where mutant 22 is proved equivalent (`build/mutants_helper`) | sign-off, `mutants` |
| equivalence, crossings, structure | pass | pass | sign-off |
| scan shift through all six chains, final netlist | pass | pass, chains of 1,373 x 3 and 1,372 x 3 | `make scan-shift` on `eco2` |
| no unknown control output after reset (Icarus), final netlist | none | none | `make reset-xcheck` on `eco2` |
| each lane's accumulator loop in one cycle | slack >= 0, no multicycle | +1.108 ns worst (lane 0) | `make accumulator-loop` on `eco2` |
| SRAM clock no later than its read registers | lead >= 0 | +0.015 to +0.172 ns (nominal, slow corner) | final_1 |
| cells | about 31,000 planned, at most 62,000 | 58,006 placed, **about 85% over the plan** | sign-off, `placement` |
| utilization by the plan's definition | 52% at RTL freeze | 52.3% on `eco2` (1,015,480 um2 of cells) | `make check-floorplan` |
| die area | at most 7,963,684 um2 | 7,963,684 um2 (2,822 um square) | sign-off, `goals` |

## Status

RTL freeze is declared: the RTL has not changed since commit `6d40648`, and the first full pass changed only the floorplan, the flow and the bench. The outline was fixed then from the placed and repaired cell area of run route_2 (1,001,705 um2 of cells and 1,246,128 um2 of macros at 52% of the core less the keep-out: a 2,108 x 2,109 um core and a 2,822 um die), and `die_area_um2` joined the limits as a goal.

Closed:
- Specification, interface, review table and the bit-exact reference model (`model/`), which generates the bench's cases in `tests/cases/`.
- The whole RTL at the plan's size with `LANES` = 3, the chip top with all 51 pads and the nine macros, and the top-level bench with seven runs.
- The floorplan of the spine (design review N4 to N10): macro columns at the core's west and east edges, lanes in the spine, read registers at their pins, channel buffers at the spine ends. Global routing has no overflow, and detailed routing ends with no violation.
- Scan (six chains by location, lockups at every clock change), clock trees with the macros clocked ahead of their read registers, repair at the tree and at global route, detailed routing, antenna repair, two ECO rounds on the sign-off parasitics, fill and the GDS with seal ring.
- Timing in every mode and corner (setup +0.040 ns, hold +0.004 ns worst), IR drop, power, grid, LVS, antennas, gate-level bench, RTL match, equivalence and crossings pass in the sign-off run. The own checks pass on the final netlist and layout, and each is seen to fail on a bad input (`scripts/README.rst`).

Open, each with its figure in `signoff/pending`:
- Mutants over all modules: 25 or 26 of 30. Mutant 22 (the equalizer MAC's cancel held low) changes no output, and the command replaces it when its proof finishes within about a minute. It did on an idle machine (26 of 30, 85%) and did not in this run, with the DRC decks running beside it (83%). The four other survivors change nothing that a port shows (a lane clock gate forced on, the replica read in its write slot, an equalizer sample bank rewritten before use, and a beamformer restart with a read in flight that the schedule never allows).
- Metal density: the kit's metal fill, drawn after the own Activ, GatPoly and Metal1 tiles, leaves Metal2 to Metal4 under 25% in some 800 um windows over the north band and the spine's mouth. An own metal fill in tiles, as for Metal1, is the next step.
- Slew on four nets and capacitance on five, lengthened by the last ECO round's reroute after its repair. The next round repairs them with margins for the reroute.
- The two tri-state pads (`spi_miso`, `jtag_tdo`): the command adds their own 0.35 pF pad-pin capacitance to the 10 pF board load and holds the sum to the pad's 10 pF table range. This is listed as the command's, since no layout change can meet it.
- The routing check's top layer: the 33 signal pads' bond openings and pad pins are drawn by the kit on TopMetal2, and the command counts them as signal nets above Metal5. The router's own wires stay on Metal2 to Metal5 (`make wire-layers`).
- The cell count is about 85% over the plan's 31,000, mostly in the correlator lanes, the bearing unit and the host interface's FIFO. The function was neither padded nor cut, and the size check passes.
- The bench takes 143 s against 40 s, which makes gate simulation and mutants slow. The simulation runs about 210,000 core cycles a second, and each burst needs about 1,100 baseband samples of 2,500 cycles.
- Metal, Activ and GatPoly fill cover the keep-out corner, which holds no cell, wire or strap. Whether the density rules pass with that corner left empty was not tried: on a placed test layout the 800 um window there was the lowest in Activ (23.3% before the own fill, against 25%).

## Building and testing

The test command, which CI (`.ci/run`) calls step by step, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`, and `make check-floorplan-fails`, which must see it fail on a database with a macro turned). Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model (needs Python with numpy) |
| `make synth`, `make floorplan`, `make place`, `make groute` | flow stages; each saves a database under `build/flow` |
| `make cts`, `make route`, `make eco`, `make final` | the back end of the base layout to GDS |
| `make signoff` | the whole level: the base layout to GDS, its sign-off run, the two ECO rounds on the sign-off parasitics (`eco`, `eco2`), the sign-off run on `eco2` and the own checks |
| `make own-checks`, `make own-checks-fails` | scan shift simulation, four-state reset check, hold-buffer share, accumulator loop and wire layers on `eco2`, and each on a broken copy |
| `make handoff FLOW_VARIANT=eco2` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC per mode |

Stages rerun when the content of their scripts, settings, constraints or RTL changes, not on dates (`flow/content.mk`). The project needs the `signoff` command (the project's sign-off, version 1.6), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`. `build/` holds every generated file and is not committed. A whole `make signoff` takes about four hours on eight cores.
