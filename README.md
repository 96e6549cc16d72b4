# Queich-USBL

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2 at 120 MHz. It takes four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel to 48 kS/s complex baseband, keeps a 10.7 ms ring of each channel in eight SRAM banks, and correlates every channel against an up and a down chirp replica at every baseband sample. On a preamble it solves azimuth and elevation from the peak phases, steers the buffered payload into one stream and decodes a QPSK depth and status frame with a fractionally spaced equalizer. The host reads the results over SPI. The chip has 51 pads, nine SRAM macros and 58,074 standard cells on a 2.822 mm die. Memory BIST runs through an IEEE 1149.1 TAP, and the logic has six scan chains.

![routed chip](runs/images/routed.png)

The design is described in `doc/specification.rst` (with `doc/units/`), its floorplan, pads, power grid and clock trees in `doc/floorplan.rst`, its ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`. The pinout, the test modes with the BIST procedure, and the notes for integration are in `doc/pinout.rst`, `doc/test.rst` and `doc/integration.rst`.

**The chip is not signed off: release 1.0's sign-off run ends in SIGNOFF OPEN, and release 1.1's in SIGNOFF FAIL on the same two `tool:` items and its missing `record` row (below).** The layout `eco3` of release 1.0, routed with no router violation and streamed to GDS with seal ring and fill, passes 28 checks of the sign-off command: timing in all four modes at the slow, typical and fast corners, clocks, DRC with density, LVS, IR drop, power, grid, antennas, the gate-level bench, coverage and mutants. The two checks left open, `electrical` and `routing`, fail only on items listed in `signoff/pending` as the command's own (`tool:`): the two tri-state pads' capacitance and the pads' TopMetal2 bond openings. Own checks stand in for them, as below.

## Release 1.0

Release 1.0 is the layout `eco3` that `make signoff` builds from a clean checkout of commit `2a9a3eb`, with the hand-off views that `make handoff` builds from it (`doc/integration.rst`, Hand-off views). Its records landed in commit `49c51f6`, and the commits between `2a9a3eb` and that one change only documents, records and the routed picture. The repository keeps no tags, so each release is named by its commit. Its figures come from run v1.0, one `make signoff` in a fresh clone of `2a9a3eb` with an empty build folder and the locked limits beside it (3 h 14 min), and its run record is `runs/final_5.rst`.

- Sign-off: SIGNOFF OPEN, 28 checks passed, `lock` and `record` among them; open only `electrical` and `routing`, each on one item of the sign-off command's own (`tool:` rows, below).
- `signoff run --release` on the same build (run v1.0 release): SIGNOFF FAIL, 28 checks passed, `lock`, `drc`, `lvs`, `slack` and `record` among them; failed only `routing` and `electrical`, on the same two `tool:` items, which `--release` does not accept as open (14:44 to 15:51, 1 h 8 min at eight threads).
- Closed: every target below but the bench time, the pad straps' cuts and the test-mode delay cells' supply pins at the stages that make them (every layout now clean, no repair stage in the signed-off round), the supply pads on the grid, the empty keep-out corner, power at the workload, repair that matches sign-off, the hand-off views read back equal to the sign-off slack in every mode and corner, and every own check seen to fail on a broken copy of this build.
- Open, with their stand-ins: the tri-state pads' load (the constraints' exact 10 pF board load) and the pads' TopMetal2 openings (`make wire-layers`), both the command's own items; the bench time (109 s against 40 s).
- The layout is not the same as run padcut's (final_4): detailed routing of `base` differs by 8 vias, and the ECO rounds follow. The sign-off figures came out a little better (`runs/final_5.rst`).

## Release 1.1

Release 1.1 adds a dropped-record interrupt (STATUS.RECORD_DROPPED, CONTROL.DROP_IRQ_ENABLE, `doc/interface.rst`, Releases) to release 1.0's layout as a functional ECO, the layout `eco_1p1`. The frozen RTL, bench and 1.0 scripts stay as release 1.0 built them. `eco/` holds the RTL and bench patches, which `make eco-src` applies to a copy, and the ECO's plan, stage and routing. Its figures come from run eco11_held, the ECO of commit `7e59eda` on run r10b's `eco3` (release 1.0 rebuilt in a fresh clone, with the same figures as run v1.0), and its run record is `runs/final_6.rst`. Release 1.1 is the layout that commit `7e59eda` builds on release 1.0's. The commits after it change documents, records, the pending list, the Makefile's order of steps, the scan-hop report and the thread count of base's detailed routing, which gave the same wires at 14 threads as at 8 (run r10b).

- Sign-off (`signoff run signoff/queich_usbl_eco.toml`, run eco11_held): SIGNOFF FAIL, 28 checks passed, `lock`, `frozen`, `equiv`, `goals`, `slack`, `drc`, `lvs`, `gatesim` and `mutants` among them (03:54 to 06:02, 2 h 8 min at `-j 8`). `electrical` and `routing` failed only on release 1.0's two `tool:` items. The ECO's rows for them were committed a minute after the run read `signoff/pending`, and `--only electrical,routing` afterwards read them as OPEN. `record` failed because this first whole run of the configuration ran without `--record`, and it stays open in `signoff/pending` until a whole run writes its row.
- Every chip target holds on `eco_1p1`: setup +0.142 ns and hold +0.101 ns, the worst over all four modes at the slow, typical and fast corners (84 items, against +0.142 and +0.101 ns in release 1.0), IR 0.344% on VDD and 0.277% on VSS, power 52.56 mW, no DRC marker with density, LVS clean, no antenna and no router violation, the gate-level bench 18 of 18 on both netlists, and 98.5% of lines and 96.0% of branches covered.
- `frozen` passes: pins, outline and clock tree are release 1.0's, and no 1.0 cell moved. The 37 dead gates of the three changed register inputs' old cones are named under its exceptions. `equiv` passes against the patched RTL's synthesis.
- The ECO added 95 cells (2 scan flops, 85 gates and 8 buffers) and 4 diodes, and removed 37 gates and 1 diode. It routed 201 nets in a scratch session that holds every other net's wires, and spliced only their wires back. `nets_rerouted` is 238 against the bound of 300, all of them the ECO's own nets. The first stage, which routed on the whole database, rerouted 128 neighbours and 7 clock nets as well (375).
- The two new flops joined chains 5 and 4, so five chains hold 1,373 flops and one 1,372. Their hops (268.8 and 804.1 um) have at least +47.703 ns of shift setup and +0.217 ns of hold slack (`make eco11-scan-hops`).
- Own checks on `eco_1p1` (`make eco11-own-checks`): every one passes (run eco11_held): scan shift through all six chains in 2,815 cycles, the four-state reset check with CONTROL and STATUS read back known, hold buffers 0.68% of the cell area, every accumulator loop in one cycle (+1.100 ns worst), the smallest SRAM clock lead +0.020 ns, 957,279 router segments none above Metal5, the final floorplan check with an empty keep-out corner in the GDS, and the hand-off views read back equal to the ECO sign-off in all 12 modes and corners. The failing twins were not run on `eco_1p1`.
- The 1.1 bench passes 14 of 14 runs, among them `drop_irq` and `drop_resets`, and both new runs fail on the 1.0 RTL. Five copies of the RTL patch with one line broken each fail a new case. It takes 334 to 341 s against the advised 40 s, a listed miss.
- Mutants of the patched RTL: 27 of 30 (90%) over all modules and 17 of 20 (85%) in control logic.
- Not done: `make signoff` of both releases in one command from a clean checkout, and `signoff run --release` on the ECO.

## Targets and results

Figures come from run v1.0, `make signoff` in one command in a fresh clone of commit `2a9a3eb`, unless another run is named. `runs/signoff.csv` holds the figures of run padcut (final_4), against which run v1.0's `record` check passed within 2%. The run record is `runs/final_5.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup and hold, `func`, `bist`, `shift`, `capture`, slow, typical and fast | met | met in all 84 items: setup +0.142 ns (`func`, `bist`, slow), hold +0.101 ns (fast, every mode), removal +0.173 ns, recovery +1.078 ns | sign-off, `slack` |
| clock slew, latency, skew | within the limits | met in 38 items (clock slew 124.2 ps worst against 150 ps) | sign-off, `clocks` |
| static IR drop at the workload's power, each rail | 1.6% | 0.34% on VDD (4.13 mV), 0.28% on VSS (3.32 mV) | sign-off, `ir` |
| power at the workload | | 52.54 mW (38.47 internal, 14.06 switching, 0.02 leakage; 18.55 in the clock trees, 8.41 in the macros), `clk` at 8.333 ns, over the window 18,840,738 to 25,582,210 ns of the `workload` run | sign-off, `power` |
| hold buffers | under 8% of cell area | 0.68% (425 delay cells) | `make hold-share` on `eco3` |
| DRC (kit deck, density included) | no marker | none (863 rules and the density deck); 859 in run clean, before the power grid stage kept the pad straps' cuts clear | sign-off, `drc` |
| LVS | clean | clean (no open, no short, GDS and database the same) | sign-off, `lvs` |
| antennas | none | none | sign-off, `antenna` |
| router violations, overflow | 0 | 0, 0 | sign-off, `routing`; the rounds' global route |
| slew, capacitance, fanout | within Liberty and SDC | met on every net; the command's item on the two tri-state pads' load stays open (`tool:`, below) | sign-off, `electrical` |
| signal routing on Metal1 to Metal5 | nothing above Metal5 | router wires: none (955,941 segments, `make wire-layers`); the command also counts the pads' TopMetal2 bond openings | sign-off, `routing`; `make wire-layers` |
| `bench_corr_cycles` | 2,500 | 2,330 | sign-off, `bench` |
| `bench_steer_cycles` | 2,500 | 673 | same |
| `bench_bist_cycles` | 20,000 | 5,208 | same |
| bench time, twelve runs at most | 40 s | 109 s over 7 runs in the sign-off run, beside its other checks; 90 s alone (run function_tb at `1b4c6d9`): **missed** | sign-off, `bench` |
| gate-level bench, synthesized and final netlist | pass | pass, 14 of 14 (every run, four starts, both netlists) | sign-off, `gatesim` |
| RTL line and branch coverage | 90% | 98.2% of lines, 95.6% of branches | sign-off, `coverage` |
| mutants caught, all modules / control | 85% / 70% | 27 of 30 (90%; 3 others proved equivalent) / 17 of 20 (85%) | sign-off, `mutants` |
| equivalence to the synthesized netlist and to the RTL, crossings, structure | pass | pass (8,235 registers proved equal; 8,330 crossings, every one listed) | sign-off |
| scan shift through all six chains, final netlist | pass | pass, chains of 1,372 to 1,373 flops, 2,815 cycles | `make scan-shift` on `eco3` |
| no unknown control output after reset (Icarus), final netlist | none | none | `make reset-xcheck` on `eco3` |
| each lane's accumulator loop in one cycle | slack >= 0, no multicycle | +1.100 ns worst (lane 0) | `make accumulator-loop` on `eco3` |
| SRAM clock no later than its read registers | lead >= 0 | every read register of all nine macros; smallest lead +0.020 ns (slow corner, sign-off parasitics, common-path credit included; run padcut's was +0.030 ns on bank 3, -0.040 ns without the credit) | `make macro-clock-lead` on `eco3` |
| every core supply pad strapped to its ring, keep-out corner empty on every layer of the GDS | pass | pass: all ten pads strapped, read registers on leaf nets, nothing in the corner but the 9 no-fill markers | `make floorplan-final` on `eco3` |
| hand-off views read back, worst slack against sign-off | within 10 ps | pass, every mode and corner equal to sign-off to 0.1 ps; GDS top cell and size | `make handoff-readback` |
| each own check fails on a broken copy | fails | every one failed as it must on this build's `eco3` | `make own-checks-fails` |
| cells | about 31,000 estimated by the plan, at most 62,000 | 58,074 placed with `LANES` = 3, the bottom of its range (45,357 logic cells after synthesis, buffers and ties aside) | sign-off, `placement` and `size` |
| utilization by the plan's definition | 52% at RTL freeze | 52.3% on `eco3` (1,017,481 um2 of cells) | `make floorplan-final` |
| die area | at most 7,963,684 um2 | 7,963,684 um2 (2,822 um square) | sign-off, `goals` |

## Status

RTL freeze is declared: the RTL has not changed since commit `6d40648`, and the passes since changed only the floorplan, the flow and the bench. The outline was fixed then from the placed and repaired cell area of run route_2 (1,001,705 um2 of cells and 1,246,128 um2 of macros at 52% of the core less the keep-out: a 2,108 x 2,109 um core and a 2,822 um die), and `die_area_um2` stands in the locked limits as a goal.

Closed:
- Specification, interface, review table and the bit-exact reference model (`model/`), which generates the bench's cases in `tests/cases/`.
- The whole RTL at the plan's size with `LANES` = 3, the chip top with all 51 pads and the nine macros, and the top-level bench with seven runs.
- The floorplan of the spine (design review N4 to N10): macro columns at the core's west and east edges, lanes in the spine, read registers at their pins, channel buffers at the spine ends. Global routing has no overflow, and detailed routing ends with no violation.
- Every core supply pad, five VDD and five VSS with one of each on every edge, is strapped to the ring of its net (design review N9), with no strap cut within the TopVia2 space of the grid's own arrays. The current per pad is in the power grid section of `doc/floorplan.rst`, 5.9 to 13.9 mA on VDD in run v1.0.
- The test-mode delay cells join their supply nets in the stage that adds them, and the flow fails a stage that leaves a supply pin on no net.
- The keep-out corner is empty on every layer of the final GDS but the kit's no-fill markers, and the density deck passes with it empty.
- Power is judged over the window of the `workload` run in which every lane correlates, TDM streams and the equalizer decodes.
- The flow times slow at maximum and fast at minimum RC, fitted to the sign-off extraction, and repairs hold in the `shift` and `capture` modes as well as the functional ones. Its routed timing of the base layout equals the sign-off figures in every mode and corner, and the ECO rounds only trim. Every macro's read registers hang on leaf clock nets.
- Scan (six chains by location, lockups at every clock change), clock trees with the macros clocked ahead of their read registers, detailed routing, antenna repair, three ECO rounds on the sign-off parasitics, fill (own Activ, GatPoly and Metal1 tiles, the kit's metal fill, own Metal2 to Metal5 bars in the sparse tiles) and the GDS with seal ring.
- Hand-off: `make handoff` builds the views of the signed-off layout, `make handoff-readback` reads them back, and `doc/pinout.rst`, `doc/test.rst` and `doc/integration.rst` describe the chip for integration and test.
- The sign-off run on `eco3` ends in SIGNOFF OPEN with 28 checks passed, and the own checks pass on the final netlist and layout. Each own check was seen to fail on a broken copy of this build's layout (`make own-checks-fails`, run v1.0).

Open, each with its figure in `signoff/pending`, or in this list:
- The two tri-state pads (`spi_miso`, `jtag_tdo`), listed as the command's: it adds their own pad-pin capacitance (0.345 pF slow, 0.33 pF typical, 0.32 pF fast in the pad's Liberty) to the 10 pF board load and holds the sum to the pad's 10 pF delay-table range. The board load in the constraints is exactly the specification's 10 pF, which stands in, and no layout change can meet the item. Tried again with signoff 1.6d on `eco3`: unchanged.
- The routing check's top layer, listed as the command's: the 33 signal pads' bond openings and pad pins are drawn by the kit on TopMetal2, and the command counts them, as ports, as signal nets above Metal5. The router's own wires stay on Metal2 to Metal5 (`make wire-layers`), which stands in. Tried again with signoff 1.6d on `eco3`: unchanged.
- The cell count, 58,074 placed, is about 87% over the plan's estimate of 31,000, mostly in the correlator lanes, the bearing unit and the host interface's FIFO. `LANES` = 3 is the bottom of its range. The function was neither padded nor cut, and the size check passes.
- The bench takes 90 to 111 s against 40 s (109 s in run v1.0), which makes gate simulation and mutants slow. The simulation runs about 210,000 core cycles a second, and each burst needs about 1,100 baseband samples of 2,500 cycles.
- Mutants: 27 of 30. Mutant 22 (the equalizer MAC's cancel held low) changes no output and is replaced only when its proof ends within the command's time. An unproved mutant 22 leaves 26 of 30, at the bar, and that happened in run slowbuild, a `make signoff` of `49c51f6` on another machine of this kind, where its proof did not end in time (26 of 30, 86.7%). The restart test's TDM pauses were placed by tracing the RTL at seed 1, so a change of the RTL's cycle timing can move the restart off those cycles while the runs still pass. The three survivors change nothing that a port shows (a lane clock gate forced on, the replica read in its write slot, an equalizer sample bank rewritten before use).
- `signoff run --release` cannot pass while the two `tool:` items stay open (above).
- Release 1.1's bench takes 334 to 341 s against 40 s. Its two new runs need five records each to make a drop, and at gate level each start of `drop_irq` took over 20 min and each of `drop_resets` over 35 min in run eco11_held's sign-off, which makes that sign-off run the longest step of a build of both releases.
- Both releases have not yet been built by one `make signoff` from a clean checkout. Run r10b built release 1.0 that way in two parts, and release 1.1 was built and signed off by its own targets in another work tree, so the build time of both in one command is not measured.
- `signoff run --release` has not run on the ECO layout.

## Building and testing

The test command, which CI (`.ci/run`) calls step by step, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`, and `make check-floorplan-fails`, which must see it fail on a database with a macro turned and on one with a supply pad's strap removed). Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model (needs Python with numpy) |
| `make synth`, `make floorplan`, `make place`, `make groute` | flow stages; each saves a database under `build/flow` |
| `make cts`, `make route`, `make eco`, `make final` | the back end of the base layout to GDS |
| `make signoff` | the whole level: the base layout to GDS, the sign-off command's parasitics of it, the three ECO rounds on those parasitics (`eco`, `eco2`, `eco3`, each extracted again by the command), the whole sign-off run on `eco3`, the own checks and the hand-off views (`release-1.0`), and beside them release 1.1 (`release-1.1`); `ROUND_CHECKS=all` judges every round whole |
| `make eco11-final`, `make eco11-signoff`, `make eco11-own-checks`, `make eco11-scan-hops`, `make eco11-handoff`, `make eco11-rerouted` | release 1.1: the patched copy, its synthesis, the plan, the ECO stage with the held route to GDS, its sign-off, its own checks and hand-off views in `build/handoff_eco_1p1`, the shift slack of the new scan hops, and the nets whose wires differ from release 1.0's |
| `make own-checks`, `make own-checks-fails` | scan shift simulation, four-state reset check, hold-buffer share, accumulator loop, wire layers, the final floorplan check with the keep-out corner of the GDS, the SRAM clock lead and the hand-off views' read-back, on `eco3`, and each on a broken copy |
| `make handoff`, `make handoff-readback` | the hand-off views of the signed-off variant in `build/handoff` (GDS, abstract LEF, Liberty per corner, netlists with and without supply pins, SPEF per corner, SDC per mode), and their read-back by OpenROAD and KLayout |
| `make pinout`, `make scan-chains` | the pinout document from the final database, and the scan chains' segments |

Stages rerun when the content of their scripts, settings, constraints or RTL changes, not on dates (`flow/content.mk`). The project needs the `signoff` command (the project's sign-off, version 1.6), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`. `build/` holds every generated file and is not committed. A whole `make signoff` of release 1.0 alone from a clean checkout took 3 h 14 min with the own checks and the hand-off views (run v1.0, commit `2a9a3eb`, eight threads a stage, on a machine of 15 cores). Run r10b rebuilt release 1.0 in 3 h 56 min on such a machine with the release 1.1 runs beside it, and the stage times of both runs are in `runs/final_6.rst`. No `make signoff` of both releases has run in one command yet.
