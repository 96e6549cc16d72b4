# Queich-USBL

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2 at 120 MHz. It takes four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel to 48 kS/s complex baseband, keeps a 10.7 ms ring of each channel in eight SRAM banks, and correlates every channel against an up and a down chirp replica at every baseband sample. On a preamble it solves azimuth and elevation from the peak phases, steers the buffered payload into one stream and decodes a QPSK depth and status frame with a fractionally spaced equalizer. The host reads the results over SPI. The chip has 51 pads, nine SRAM macros and 58,158 standard cells on a 2.822 mm die. Memory BIST runs through an IEEE 1149.1 TAP, and the logic has six scan chains.

![routed chip](runs/images/routed.png)

The design is described in `doc/specification.rst` (with `doc/units/`), its floorplan, pads, power grid and clock trees in `doc/floorplan.rst`, its ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

**The chip is not signed off: the sign-off run ends in SIGNOFF OPEN.** The whole layout `eco4`, routed with no router violation and streamed to GDS with seal ring and fill, passes 27 checks of the sign-off command: timing in all four modes at the slow, typical and fast corners, clocks, DRC with density, LVS, IR drop, power, antennas, the gate-level bench, coverage and mutants. The two checks left open, `electrical` and `routing`, fail only on items listed in `signoff/pending` as the command's own (`tool:`): the two tri-state pads' capacitance and the pads' TopMetal2 bond openings. Own checks stand in for them, as below.

## Targets and results

Figures come from the sign-off run on the layout `eco4` at commit `981b939` (`make signoff`'s last round, recorded in `runs/signoff.csv`; run record `runs/final_2.rst`), unless another run is named; the runs function_tb and toolrows and the SRAM clock lead are recorded in `runs/final_3.rst`. Runs are described in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup and hold, `func`, `bist`, `shift`, `capture`, slow, typical and fast | met | met in all 84 items (setup +0.075 ns, hold +0.004 ns worst) | sign-off, `slack` |
| clock slew, latency, skew | within the limits | met in 38 items (clock slew 139.8 ps worst against 150 ps) | sign-off, `clocks` |
| static IR drop at the workload's power, each rail | 1.6% | 0.45% on VDD (5.35 mV), 0.35% on VSS (4.2 mV) | sign-off, `ir` |
| power at the workload | | 47.8 mW (35.4 internal, 12.4 switching), clk at 8.333 ns | sign-off, `power` |
| hold buffers | under 8% of cell area | 1.71% (1,067 cells, ECO delay chains included) | `make hold-share` on `eco4` |
| DRC (kit deck, density included) | no marker | none (863 rules and the density deck) | sign-off, `drc` |
| LVS | clean | clean | sign-off, `lvs` |
| antennas | none | none (0 after the last antenna stage) | sign-off, `antenna` |
| router violations, overflow | 0 | 0, 0 | route_5, final_1, final_2 |
| slew, capacitance, fanout | within Liberty and SDC | met on every net; the command's item on the two tri-state pads' load stays open (`tool:`, below) | sign-off, `electrical` |
| signal routing on Metal1 to Metal5 | nothing above Metal5 | router wires: none (`make wire-layers`); the command also counts the pads' TopMetal2 bond openings | sign-off, `routing` |
| `bench_corr_cycles` | 2,500 | 2,330 | sign-off, `bench` |
| `bench_steer_cycles` | 2,500 | 673 | same |
| `bench_bist_cycles` | 20,000 | 5,208 | same |
| bench time, twelve runs at most | 40 s | 90 s over 7 runs: **missed** | `signoff --only lock,design,bench,coverage,mutants`, run function_tb at `1b4c6d9` |
| gate-level bench, synthesized and final netlist | pass | pass, 14 of 14 (every run, four starts, both netlists) | sign-off, `gatesim` |
| RTL line and branch coverage | 90% | 98.2% of lines, 95.6% of branches | sign-off, `coverage` |
| mutants caught, all modules / control | 85% / 70% | 27 of 30 (90%; mutants 2, 9 and 22 proved equivalent and replaced) / 17 of 20 (85%) | run function_tb at `1b4c6d9` (the eco4 sign-off run at `981b939`, before the bench's restart test: 26 of 30) |
| equivalence, crossings, structure | pass | pass | sign-off |
| scan shift through all six chains, final netlist | pass | pass, chains of 1,373 x 3 and 1,372 x 3 | `make scan-shift` on `eco4` |
| no unknown control output after reset (Icarus), final netlist | none | none | `make reset-xcheck` on `eco4` |
| each lane's accumulator loop in one cycle | slack >= 0, no multicycle | +1.108 ns worst (lane 0) | `make accumulator-loop` on `eco4` |
| SRAM clock no later than its read registers | lead >= 0 | every read register of all nine macros; smallest lead +0.061 ns (bank 4), +0.193 to +0.219 ns on the other banks but bank 6 (+0.065 ns) (nominal, slow corner, sign-off parasitics, common-path credit included; without it bank 4 and bank 6 read -0.010 and -0.020 ns) | `make macro-clock-lead` on `eco4` |
| cells | about 31,000 planned, at most 62,000 | 58,158 placed, **about 88% over the plan** | sign-off, `placement` |
| utilization by the plan's definition | 52% at RTL freeze | 52.4% on `eco4` (1,018,374 um2 of cells) | `make floorplan-final` |
| die area | at most 7,963,684 um2 | 7,963,684 um2 (2,822 um square) | sign-off, `goals` |

## Status

RTL freeze is declared: the RTL has not changed since commit `6d40648`, and the passes since changed only the floorplan, the flow and the bench. The outline was fixed then from the placed and repaired cell area of run route_2 (1,001,705 um2 of cells and 1,246,128 um2 of macros at 52% of the core less the keep-out: a 2,108 x 2,109 um core and a 2,822 um die), and `die_area_um2` joined the limits as a goal.

Closed:
- Specification, interface, review table and the bit-exact reference model (`model/`), which generates the bench's cases in `tests/cases/`.
- The whole RTL at the plan's size with `LANES` = 3, the chip top with all 51 pads and the nine macros, and the top-level bench with seven runs.
- The floorplan of the spine (design review N4 to N10): macro columns at the core's west and east edges, lanes in the spine, read registers at their pins, channel buffers at the spine ends. Global routing has no overflow, and detailed routing ends with no violation.
- Scan (six chains by location, lockups at every clock change), clock trees with the macros clocked ahead of their read registers, repair at the tree and at global route, detailed routing, antenna repair, three ECO rounds on the sign-off parasitics and one metal ECO on a clock pin, fill (own Activ, GatPoly and Metal1 tiles, the kit's metal fill, own Metal2 to Metal5 bars in the sparse tiles) and the GDS with seal ring.
- `make signoff` from a clean checkout of commit `25e34ba`, in one command (run repro in `runs/final_3.rst`): 3 h 33 min on this machine, every layout from `base` to `eco4` identical to the recorded one (DEF and netlist; the final GDS identical but for its date records), the sign-off run on it SIGNOFF OPEN with the same 27 checks passed and the same figures, mutants 27 of 30, and all own checks passing.
- The sign-off run on `eco4` ends in SIGNOFF OPEN with 27 checks passed: timing in every mode and corner, clocks, DRC with density, LVS, IR drop, power, grid, antennas, gate-level bench, coverage, mutants, RTL match, equivalence and crossings. The own checks pass on the final netlist and layout, and each is seen to fail on a bad input (`scripts/README.rst`).

Open, each with its figure in `signoff/pending`, or in this list:
- The two tri-state pads (`spi_miso`, `jtag_tdo`), listed as the command's (tried again with signoff 1.6d on `eco4`, run toolrows: unchanged): it adds their own pad-pin capacitance (0.345 pF slow, 0.33 pF typical, 0.32 pF fast in the pad's Liberty) to the 10 pF board load and holds the sum to the pad's 10 pF delay-table range. The board load in the constraints is exactly the specification's 10 pF, which stands in; no layout change can meet the item.
- The routing check's top layer, listed as the command's (tried again, run toolrows: unchanged): the 33 signal pads' bond openings and pad pins are drawn by the kit on TopMetal2, and the command counts them, as ports, as signal nets above Metal5. The router's own wires stay on Metal2 to Metal5 (`make wire-layers`, 956,406 segments on `eco4`).
- The cell count is about 88% over the plan's 31,000, mostly in the correlator lanes, the bearing unit and the host interface's FIFO. The function was neither padded nor cut, and the size check passes.
- The bench takes 90 s against 40 s, which makes gate simulation and mutants slow. The simulation runs about 210,000 core cycles a second, and each burst needs about 1,100 baseband samples of 2,500 cycles.
- Mutants: 27 of 30 (run function_tb). Mutant 22 (the equalizer MAC's cancel held low) changes no output and is replaced only when its proof ends within the command's time; in the eco2 run, with the DRC decks beside it, and in the CI run of commit `1e8a481` the proof did not end, which then left 25 of 30 and failed the check; with the bench's restart test an unproved mutant 22 leaves 26 of 30, still at the bar. The bench now also catches the beamformer mutant that keeps a read in flight at a restart (survivor 8 until then): in the cases `bearing` and `tdm_reset` the TDM bit clock pauses once in each burst so that the last bearing restart comes while the read of bank 7 is in flight, and STEER_CYCLES is read after every record. The pauses were placed by tracing the RTL at seed 1; a change of the RTL's cycle timing can move the restart off those three cycles, and the runs would still pass without showing it. The three survivors left change nothing that a port shows (a lane clock gate forced on, the replica read in its write slot, an equalizer sample bank rewritten before use).
- Hold margin in test mode: the worst hold is +0.004 ns (`shift` and `capture`, fast corner, `spi_sclk` into its synchronizer), through delay chains sized by hand from the sign-off figures.
- Metal, Activ and GatPoly fill cover the keep-out corner, which holds no cell, wire or strap. Whether the density rules pass with that corner left empty was not tried.
- The north and south supply pads are not strapped to the core ring (design review N9); IR drop passes without them.

## Building and testing

The test command, which CI (`.ci/run`) calls step by step, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`, and `make check-floorplan-fails`, which must see it fail on a database with a macro turned). Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model (needs Python with numpy) |
| `make synth`, `make floorplan`, `make place`, `make groute` | flow stages; each saves a database under `build/flow` |
| `make cts`, `make route`, `make eco`, `make final` | the back end of the base layout to GDS |
| `make signoff` | the whole level: the base layout to GDS, the sign-off command's parasitics of it, the three ECO rounds on those parasitics (`eco`, `eco2`, `eco3`, each extracted again by the command), the metal ECO `eco4`, the whole sign-off run on `eco4` and the own checks; `ROUND_CHECKS=all` judges every round whole |
| `make own-checks`, `make own-checks-fails` | scan shift simulation, four-state reset check, hold-buffer share, accumulator loop, wire layers, the floorplan check and the SRAM clock lead on `eco4`, and each on a broken copy |
| `make handoff FLOW_VARIANT=eco4` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC per mode |

Stages rerun when the content of their scripts, settings, constraints or RTL changes, not on dates (`flow/content.mk`). The project needs the `signoff` command (the project's sign-off, version 1.6), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`. `build/` holds every generated file and is not committed. A whole `make signoff` from a clean checkout took 3 h 33 min (run repro, commit `25e34ba`, pinned at eight threads for the base layout and four for `eco4`).
