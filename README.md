# Queich-USBL

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2 at 120 MHz. It takes four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel to 48 kS/s complex baseband, keeps a 10.7 ms ring of each channel in eight SRAM banks, and correlates every channel against an up and a down chirp replica at every baseband sample. On a preamble it solves azimuth and elevation from the peak phases, steers the buffered payload into one stream and decodes a QPSK depth and status frame with a fractionally spaced equalizer. The host reads the results over SPI. The chip has 51 pads, nine SRAM macros and, as placed today, about 53,500 standard cells. Memory BIST runs through an IEEE 1149.1 TAP, and the logic has six scan chains.

![placed chip](runs/images/placed.png)

The design is described in `doc/specification.rst` (with `doc/units/`), its ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

**The chip is not signed off.** The layout has reached the clock tree, repair and global route; detailed routing, the GDS and the whole sign-off run have not been reached, because global routing still overflows. See Status below.

## Targets and results

Figures come from commit `c3a1d90` and the runs named; the placed figures were repeated by a clean-checkout run of `.ci/run` at `ac859e6`. Runs are described in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| `bench_corr_cycles` (frame start to last accumulate) | 2,500 | 2,330 | `signoff run --only bench,coverage,mutants` (lead_mutants) |
| `bench_steer_cycles` (peak frame to first steered sample) | 2,500 | 673 | same |
| `bench_bist_cycles` (TAP start to done) | 20,000 | 5,208 | same |
| bench time, twelve runs at most | 40 s | 145 s over 7 runs: **missed** | same |
| RTL line and branch coverage | 90% | 98.1% and 95.5% | same |
| mutants caught, all modules / control | 85% / 70% | 83% / 85%: **all-modules bar missed by one** | `signoff run --only mutants` at f76f8eb |
| constraints in four modes (`sdc`, `constrained`, `exceptions`) | pass | pass | `signoff run --early` on `3_place.odb` (lead_early) |
| placed cells | about 31,000 (`LANES` 3) | 53,540: **70% over** | place_2 |
| placed timing, slow corner, func and bist | WNS no worse than -0.42 ns | -0.067 ns (shift and capture +24 ns) | `.ci/run` at `ac859e6` |
| utilization by the plan's definition | 52% at RTL freeze | 55.9% | place_2 |
| scan chains | six, balanced within one flop | 1,373 x 3 and 1,372 x 3, lockups at every clock change | place_2, `make scan-shift` |
| each lane's accumulator loop in one cycle | slack >= 0, no multicycle | +1.90 ns worst (placed, ideal clocks) | `make accumulator-loop` on `3_place.odb` |
| no unknown control output after reset (Icarus) | none | none | `make reset-xcheck` on the synthesized netlist |
| global-route overflow | 0 | 1,783 after the tree, mostly nets sent round the macro field through the pad ring: **open** | route_2 |
| timing after the tree and repair (flow constraints, propagated clocks) | met | register paths -0.13 ns slow; hold +0.107 ns slow, +0.028 ns fast | route_2 |
| setup and hold in every mode at slow and fast, routed | met | not yet measured | |
| static IR drop at the workload's power | 1.6% | not yet measured | |
| hold buffers | under 8% of cell area | 1.10% (670 cells) after the tree | route_2 |

## Status

Closed:
- Specification, interface, review table and the bit-exact reference model (`model/`), which generates the bench's cases in `tests/cases/`.
- The whole RTL at the plan's size with `LANES` = 3 (four lanes would add about 7,000 cells), the chip top with all 51 pads and the nine macros.
- The top-level bench (`tb/`), seven runs that pass on the RTL and print the three figures. The specification's reset rules, the SPI timing at random phase (R9) and BIST with every lane busy (R7) are among them.
- Constraints by mode (`constraints/`), clean in `sdc`, `constrained` and `exceptions` over all four modes.
- The flow through placement: synthesis, floorplan with the pad ring and macro rows, power grid, scan replacement, placement, scan stitching by location, repair and legalization. The own checks in `scripts/` pass and each is seen to fail on a bad input.

Open, each with its figure in `signoff/pending` or above:
- The cell count is about 70% over the plan, mostly in the correlator lanes (about 6,900 cells each against 2,900), the bearing unit and the host interface's FIFO. The function was neither padded nor cut.
- Global-route overflow (1,783 after the tree) stops detailed routing. Run place_4 traced it: global placement puts the lanes in the north band, so 512 bits of bank read data go north through the corridor and the west strip, and the rest spills over the macro rows and into the pad ring. Fencing each lane beside its banks cleared the west strip but quadrupled the overflow, because the lanes' results, the beamformer bus and logic shared by both channels must then cross. The floorplan needs more vertical capacity (a wider corridor) or fewer crossings (a register stage at the corridor, per-channel read buses kept as their own modules), a change to the plan. Without fences, about 150 nets go round the macro field through the pad ring. The back-end stages (tree, repair, detailed route, antennas, fill, GDS with seal ring) are written, and only the tree and repair have run on the design.
- The SRAM clock pins arrive 0.25 to 0.5 ns after their read registers, against the plan's rule, though the read paths meet setup at the tree; the equalizer's gated branch arrives 1.85 ns late.
- Detailed routing, the GDS, the whole sign-off run and its figures (routed timing per corner, IR drop, DRC, LVS, antennas, power, gate simulation, equivalence, crossings).
- The bench takes 145 s against 40 s. The simulation runs about 210,000 core cycles a second, and each burst needs about 1,100 baseband samples of 2,500 cycles.
- Mutants over all modules: 25 of 30 caught against 26. The five survivors change nothing that a port shows (listed in `signoff/pending`).
- RTL freeze has not been declared, so the outline is still the first 2.0 mm core and `die_area_um2` has no goal yet.

## Building and testing

The test command, which CI (`.ci/run`) calls step by step, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`, and `make check-floorplan-fails`, which must see it fail on a database with a macro turned). Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model (needs Python with numpy) |
| `make synth`, `make floorplan`, `make place`, `make groute` | flow stages; each saves a database under `build/flow` |
| `make own-checks` | scan shift simulation, four-state reset check, hold-buffer share, accumulator loop |
| `make signoff` | the whole level to GDS, then the sign-off command and the own checks |

The project needs the `signoff` command (the project's sign-off, version 1.6), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`. `build/` holds every generated file and is not committed.
