# Queich-USBL

Queich-USBL is a 16-channel USBL positioning and telemetry burst receiver in IHP SG13G2 at 120 MHz. It takes four TDM lines from the ADCs of a 4 x 4 hydrophone array, brings every channel to 48 kS/s complex baseband, keeps a 10.7 ms ring of each channel in eight SRAM banks, and correlates every channel against an up and a down chirp replica at every baseband sample. On a preamble it solves azimuth and elevation from the peak phases, steers the buffered payload into one stream and decodes a QPSK depth and status frame with a fractionally spaced equalizer. The host reads the results over SPI. The chip has 51 pads, nine SRAM macros and 58,137 standard cells on a 2.822 mm die. Memory BIST runs through an IEEE 1149.1 TAP, and the logic has six scan chains.

![routed chip](runs/images/routed.png)

The design is described in `doc/specification.rst` (with `doc/units/`), its floorplan, pads, power grid and clock trees in `doc/floorplan.rst`, its ports and registers in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`. The pinout, the test modes with the BIST procedure, and the notes for integration are in `doc/pinout.rst`, `doc/test.rst` and `doc/integration.rst`.

**The chip is not signed off.** Release 1.3, the current layout `eco_1p3`, is release 1.2 with antenna diodes at the SRAM macros' pins. Its sign-off run ends in SIGNOFF OPEN (run r13, below): 27 checks pass, among them timing in all four modes at the slow, typical and fast corners apart from `jtag_tdo`, clocks, DRC with density, LVS, IR drop, power, grid, antennas, the gate-level bench, coverage and mutants, and the strict antenna check on its GDS finds no gate over the limit. Left open are `slack`, only on the `jtag_tdo` output budget, which the pads alone cannot meet from the falling edge of `jtag_tck` that IEEE 1149.1 asks for, and `electrical` and `routing`, only on the two items of the sign-off command's own (`tool:` rows in `signoff/pending`): the tri-state pads' capacitance and the pads' TopMetal2 bond openings. Own checks stand in for those two, as below. Release 1.2's GDS breaks the kit's antenna rule on 16 nets, 15 of them into the SRAMs (run r13), and releases 1.0 and 1.1 were not measured; only release 1.3 carries the diodes.

Each release is named by the commit that builds it, since the repository keeps no tags. Release 1.0 is the routed layout; 1.1 and 1.2 are functional ECOs on it, each with its RTL and bench changes as patches in `eco/`, applied by make to a copy, while the frozen RTL, bench and 1.0 scripts stay as release 1.0 built them. Release 1.3 changes only the layout of release 1.2.

## Release 1.3

Release 1.3 adds antenna diodes to release 1.2's layout. In release 1.2's GDS, with the metal and gates inside the SRAM macros counted and a diode or driver protecting a gate only from the layer that joins it, 15 nets into the SRAMs and one buffer's input were over the antenna limit of 200 (`make antenna-strict` on `eco_1p2`, run r13: 32 gates, 202.25 to 244.60 at the lowest layer that breaks the rule, and 200.48). The sign-off command's `antenna` check, OpenROAD's `check_antennas`, sees of a macro only its LEF, and the kit's own antenna deck counts a diode on any layer as protecting every layer, so neither showed them. `eco/sram_diodes.tcl` adds, on release 1.2's final database:

- a diode in front of each of the 2,364 SRAM signal inputs, in the one row of sites inside the macro's 10 um halo along its pin edge (7.3 um from the pin at the median, 18.5 um at most, before the held route moved 212 diodes off held wires);
- a diode beside each of the 528 cell inputs that an SRAM output drives (the read registers);
- a diode beside each of the 58 cell inputs whose antenna ratio comes within 10% of the limit in OpenROAD's own figures, since OpenROAD leaves Metal1 out of its cumulative ratio and passed at 199.76 the buffer input that the GDS gives 200.48.

The held route and splice of releases 1.1 and 1.2 then route the 2,143 changed nets around every other net's wires; the held route's own antenna repair added 7 more diodes. No other net's wires changed (`make eco13-rerouted`: 2,143 own, 0 other signal, clock or supply nets), no cell moved, and the layout `eco_1p3` is what `make signoff` builds and signs off from a clean checkout. Run r13 ran those steps one by one, release 1.3's stages at `b7dea59` and its sign-off at `25ff168` (the stage scripts have not changed since), and `make signoff` was not run as one command; its run record is `runs/final_8.rst`.

![diodes in front of bank 2's address pins](runs/images/sram_diodes.png)

- Strict antenna check (`make antenna-strict`, `scripts/antenna_strict.py`, run r13): no marker on `eco_1p3` (2,500 s). With every antenna diode taken out of a copy of its GDS it fails, 384 gates over the limit (`make antenna-strict-fails`). The deck counts the diffusion that touches a gate too, so a gate of any but the smallest transistors counts as protected; OpenROAD's check remains the check of the other cells.
- Sign-off (`signoff run signoff/queich_usbl_1p3.toml -j 12 --record`, run r13, 21:59 to 23:54): SIGNOFF OPEN, 27 checks passed, `frozen` (no cell moved, added beside the diodes or resized, pins, outline and clock tree unchanged), `goals`, `equiv` (8,239 registers and latches, and all 2,364 macro inputs), `drc`, `lvs`, `antenna`, `gatesim` (20 of 20) and `mutants` among them. Open as in release 1.2: `slack` only on `jtag_tdo` (-1.960 ns in `func` and `bist` at the slow corner, -3.960, -1.445 and -0.162 ns in the test modes), and the two `tool:` items of `electrical` and `routing`. Setup +0.125 ns (release 1.2: +0.142 ns), hold +0.101 ns, power 52.56 mW, IR 0.34% and 0.28%, 437,515 vias, 61,094 placed cells. This first whole run of the configuration wrote its row to `runs/signoff.csv`.
- Own checks on `eco_1p3` (run r13): every one passes: scan shift through all six chains in 2,815 cycles, the four-state reset check, hold buffers 1.53% of the cell area, every accumulator loop in one cycle (+1.100 ns worst), the smallest SRAM clock lead +0.025 ns, 968,242 router segments none above Metal5, the final floorplan check (52.7% utilization) with an empty keep-out corner in the GDS, and the hand-off views in `build/handoff_eco_1p3` read back equal to the sign-off run in all 12 modes and corners, with a GDS of one top cell 2,822 um square. Each failing twin failed as it must on a broken copy of `eco_1p3` (`make eco13-own-checks-fails`' steps, run r13), the strict antenna check with the diodes taken out (384 gates over). The hand-off twin linked the views of `build/handoff`, release 1.0's, whatever the settings named, so on an ECO's layout it failed on missing views rather than on the fast corner's SPEF that it swaps in; it now breaks a copy of the named views, and on `eco_1p3` it failed on the swapped SPEF (setup 0.045 ns from the sign-off run). Run r12's hand-off twin on `eco_1p2` ran with the old recipe.

## Release 1.2

Release 1.2's GDS breaks the antenna rule on 16 nets when the SRAMs' own metal is counted (run r13, above); release 1.3 is its layout with the diodes that clear them. Release 1.2 moves `jtag_tdo` and its driver to the falling edge of `jtag_tck`, as IEEE 1149.1 requires (`doc/interface.rst`, Test access port and Releases). The TAP's two output registers keep their place, their chain and their rising edge, and two latches that are open while `jtag_tck` is low now stand between them and the pad (`eco/1p2/tap.patch`). `eco/tdo_latch.tcl` adds them to release 1.1's layout, and the held route and splice of release 1.1 route the six changed nets. The layout `eco_1p2` is what `make signoff` builds from a clean checkout of commit `fd9bf78`: release 1.0's layout, release 1.1's ECO on it, release 1.2's ECO on that, the sign-off run and the own checks. Run r12 ran those steps one by one, and its figures and run record (`runs/final_7.rst`) are release 1.2's. The commits after `fd9bf78` change the floorplan check's chain tracer, which had misread the new latch (below), documents, records and the wording of pending rows.

- Sign-off (`signoff run signoff/queich_usbl_1p2.toml --record`, run r12): SIGNOFF OPEN, 27 checks passed, `lock`, `frozen`, `equiv`, `goals`, `drc`, `lvs`, `gatesim` and `mutants` among them (15:00 to 16:51, 1 h 51 min at `-j 12`). This first whole run of the configuration wrote its row to `runs/signoff.csv`.
- `slack` is open on `jtag_tdo` alone: launched from the falling edge, it misses the 45 ns output budget by 1.959 ns in `func` and `bist` at the slow corner, and the test modes' 22 ns budget by 3.959, 1.444 and 0.161 ns at the slow, typical and fast corners. The board driver, the `jtag_tck` input pad and the `jtag_tdo` pad into 10 pF take 5.67 ns of the 4.75 ns that the budget leaves after the falling edge at the slow corner, before any clock tree or latch. The constraint stays at 45 ns with no exception, and each miss stands in `signoff/pending`. Every other item holds: setup +0.142 ns (`func` and `bist`, slow), hold +0.101 ns (fast, every mode), removal +0.173 ns and recovery +1.078 ns, as in releases 1.0 and 1.1.
- The ECO added 2 latches and renamed the two registers, which the command counts as 4 cells added and 2 removed (`cells_added` 4 against the bound of 10); it moved or resized no cell. `nets_rerouted` is 6 against the bound of 20, all of them its own (the two registers' outputs, the two pad nets, one `jtag_tck` leaf net and one reset net), and `frozen` passes with the latches and the two registers' new names under its exceptions.
- The bench of release 1.2 adds the run `tdo_edges`, which fails on release 1.1's RTL (18 changes of `jtag_tdo` while `jtag_tck` is high) and passes on release 1.2's. The bench passes 15 of 15 items with ten runs (`bench_bist_cycles` 5,208, unchanged), the gate-level bench 20 of 20 on both netlists, 98.5% of lines and 96.0% of branches are covered, and 27 of 30 mutants (90%) and 17 of 20 in control logic (85%) are caught.
- Own checks on `eco_1p2` (`make eco12-own-checks`): every one passes (run r12): scan shift through all six chains in 2,815 cycles, the four-state reset check, hold buffers 1.55% of the cell area (966 delay cells), every accumulator loop in one cycle (+1.100 ns worst), the smallest SRAM clock lead +0.020 ns, 957,314 router segments none above Metal5, the final floorplan check over all 8,237 scan flops with an empty keep-out corner in the GDS, and the hand-off views in `build/handoff_eco_1p2` read back equal to the sign-off run in all 12 modes and corners, with a GDS of one top cell 2,822 um square. Each own check failed as it must on a broken copy of `eco_1p2` (`make eco12-own-checks-fails`, run r12), the new hold-share twins included (10.50% under the test-mode stage's names, and one delay cell under another name); the hand-off twin's timing half linked release 1.0's views, which run r12 had not built, so it did not break `eco_1p2`'s views as it meant to (see release 1.3).

## Release 1.1

Release 1.1 adds a dropped-record interrupt (STATUS.RECORD_DROPPED, CONTROL.DROP_IRQ_ENABLE, `doc/interface.rst`, Releases) to release 1.0's layout as the functional ECO `eco_1p1`. It is the layout that commit `7e59eda` builds on release 1.0's, its figures come from run eco11_held, and its run record is `runs/final_6.rst`. `make release-1.1` signs it off again.

- Sign-off (run eco11_held): SIGNOFF FAIL, 28 checks passed. `electrical` and `routing` failed only on release 1.0's two `tool:` items, whose rows for this configuration were committed a minute after the run read `signoff/pending`, and `record` failed because the run was made without `--record` (`queich_usbl_eco:record` in `signoff/pending`).
- Setup +0.142 ns and hold +0.101 ns over all four modes and three corners, IR 0.344% and 0.277%, power 52.56 mW, no DRC marker, LVS clean, the gate-level bench 18 of 18, coverage 98.5% and 96.0%, mutants 27 of 30 and 17 of 20.
- The ECO added 95 cells and 4 diodes and removed 37 gates and 1 diode; `nets_rerouted` is 238 against 300, all its own. The two new flops joined chains 5 and 4.
- Hold buffers are 1.55% of the cell area (966 delay cells, run r12's `eco_1p1`); the 0.68% that run eco11_held gave left out the test-mode delay cells.

## Release 1.0

Release 1.0 is the layout `eco3` that `make signoff` builds from a clean checkout of commit `2a9a3eb`, with its hand-off views; at later commits `make eco3-layout` and `make release-1.0` build it. Its figures come from run v1.0 (3 h 14 min), and its run record is `runs/final_5.rst`. Run r10b and run r12 rebuilt it with the same wires (428,191 vias in base's detailed route).

- Sign-off: SIGNOFF OPEN, 28 checks passed, open only `electrical` and `routing` on their `tool:` rows. `signoff run --release` fails on the same two items.
- Setup +0.142 ns and hold +0.101 ns, IR 0.34% and 0.28%, power 52.54 mW, no DRC marker, LVS clean, coverage 98.2% and 95.6%, mutants 27 of 30 and 17 of 20.
- Hold buffers are 1.55% of the cell area (966 delay cells on run r12's `eco3`); the 0.68% (425 cells) given before left out the test-mode delay cells.

## Targets and results

Figures are release 1.3's, from run r13: the sign-off run of `eco_1p3` (`signoff run signoff/queich_usbl_1p3.toml -j 12 --record` at commit `25ff168`) and the own checks on it, unless another run is named. That first whole run of the configuration wrote its figures to `runs/signoff.csv`, against which later runs of it are compared.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup and hold, `func`, `bist`, `shift`, `capture`, slow, typical and fast | met | met in 76 of 84 items: setup +0.125 ns (`func`, `bist`, slow; +0.142 ns in release 1.2), hold +0.101 ns (fast, every mode), removal +0.172 ns, recovery +1.076 ns; the 8 others miss only on `jtag_tdo` (next row) | sign-off, `slack` |
| `jtag_tdo` output budget, launched on the falling edge of `jtag_tck` | 45 ns (22 ns in `shift` and `capture`) | **missed**: -1.960 ns in `func` and `bist` at the slow corner (met at typical, +0.555 ns, and fast), -3.960, -1.445 and -0.162 ns in `shift` and `capture`; the two pads and the board driver alone take more than the budget leaves | sign-off, `slack`; `signoff/pending` |
| clock slew, latency, skew | within the limits | met in 38 items (clock slew 124.2 ps worst against 150 ps) | sign-off, `clocks` |
| static IR drop at the workload's power, each rail | 1.6% | 0.34% on VDD (4.12 mV), 0.28% on VSS (3.31 mV) | sign-off, `ir` |
| power at the workload | | 52.56 mW (38.48 internal, 14.07 switching, 0.02 leakage; 18.55 in the clock trees, 8.43 in the macros), `clk` at 8.333 ns, over the window 18,840,738 to 25,582,210 ns of the `workload` run | sign-off, `power` |
| hold buffers | under 8% of cell area | 1.53% (966 delay cells, the test-mode ones included) | `make hold-share` on `eco_1p3` |
| DRC (kit deck, density included) | no marker | none (863 rules and the density deck) | sign-off, `drc` |
| LVS | clean | clean (no open, no short, GDS and database the same) | sign-off, `lvs` |
| antennas, OpenROAD's check of the routed wires | none | none | sign-off, `antenna` |
| antennas on the GDS, the SRAMs' own metal and gates counted, a diode counted from the layer that joins it | no gate over 200 (metal) or 20 (vias) | none (release 1.2: 32 gates on 16 nets, up to 244.60) | `make antenna-strict` on `eco_1p3` and `eco_1p2` |
| router violations, overflow | 0 | 0, 0 | sign-off, `routing`; the rounds' global route |
| slew, capacitance, fanout | within Liberty and SDC | met on every net; the command's item on the two tri-state pads' load stays open (`tool:`, below) | sign-off, `electrical` |
| signal routing on Metal1 to Metal5 | nothing above Metal5 | router wires: none (968,242 segments, `make wire-layers`); the command also counts the pads' TopMetal2 bond openings | sign-off, `routing`; `make wire-layers` |
| `bench_corr_cycles` | 2,500 | 2,330 | sign-off, `bench` |
| `bench_steer_cycles` | 2,500 | 673 | same |
| `bench_bist_cycles` | 20,000 | 5,208 | same |
| bench time, twelve runs at most | 40 s | 368 s over 10 runs in the sign-off run, beside its other checks: **missed** | sign-off, `bench` |
| gate-level bench, synthesized and final netlist | pass | pass, 20 of 20 (every run, four starts, both netlists) | sign-off, `gatesim` |
| RTL line and branch coverage | 90% | 98.5% of lines, 96.0% of branches | sign-off, `coverage` |
| mutants caught, all modules / control | 85% / 70% | 27 of 30 (90%; 3 others proved equivalent) / 17 of 20 (85%) | sign-off, `mutants` |
| equivalence to the synthesized netlist and to the RTL, crossings, structure | pass | pass (8,239 registers and latches proved equal; 8,334 crossings, every one listed) | sign-off |
| ECO bounds against release 1.2's layout | `cells_added` 0, `nets_rerouted` 2,143 | 0 (the command counts no antenna diode), 2,143 (all the stage's own; 0 other nets, `make eco13-rerouted`) | sign-off, `goals`, `frozen` |
| scan shift through all six chains, final netlist | pass | pass, chains of 1,372 to 1,373 flops, 2,815 cycles | `make scan-shift` on `eco_1p3` |
| no unknown control output after reset (Icarus), final netlist | none | none | `make reset-xcheck` on `eco_1p3` |
| each lane's accumulator loop in one cycle | slack >= 0, no multicycle | +1.100 ns worst (lane 0) | `make accumulator-loop` on `eco_1p3` |
| SRAM clock no later than its read registers | lead >= 0 | every read register of all nine macros; smallest lead +0.025 ns (slow corner, sign-off parasitics, common-path credit included; +0.020 ns in release 1.2) | `make macro-clock-lead` on `eco_1p3` |
| every core supply pad strapped to its ring, keep-out corner empty on every layer of the GDS | pass | pass: all ten pads strapped, read registers on leaf nets, nothing in the corner but the 9 no-fill markers | `make floorplan-final` on `eco_1p3` |
| hand-off views read back, worst slack against sign-off | within 10 ps | pass, every mode and corner equal to sign-off to 0.1 ps (`jtag_tdo`'s misses included); GDS top cell and size | `make handoff-readback` with `eco13-own-checks`' settings |
| each own check fails on a broken copy | fails | every one failed as it must on `eco_1p3`, the strict antenna check on a copy without its 3,334 diodes (384 gates over) | `make eco13-own-checks-fails` |
| cells | about 31,000 estimated by the plan, at most 62,000 | 61,094 placed with `LANES` = 3, the bottom of its range, 3,334 of them antenna diodes (45,049 logic cells after synthesis, buffers and ties aside) | sign-off, `placement` and `size` |
| utilization by the plan's definition | 52% at RTL freeze | 52.7% on `eco_1p3` (1,034,206 um2 of cells, the diodes included) | `make floorplan-final` |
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
- Release 1.2: `jtag_tdo` and its driver change on the falling edge of `jtag_tck`, through two latches after the TAP's output registers, by an ECO of 2 cells and 6 rerouted nets on release 1.1's layout. Its sign-off run ends in SIGNOFF OPEN with 27 checks passed, and its own checks pass (run r12).
- The hold-buffer share counts every cell that a hold repair adds, the test-mode delay cells included, and fails on a delay cell under any other name: 1.55% on `eco3`, `eco_1p1` and `eco_1p2` (run r12), 1.53% on `eco_1p3` (run r13).
- Release 1.3: antenna diodes in front of every SRAM signal input, beside every cell input that an SRAM output drives and beside every cell input within 10% of the antenna limit, on release 1.2's layout (2,957 diodes, 2,143 nets rerouted, no other net touched). The strict antenna check (`make antenna-strict`) finds no gate over the limit in its GDS, where release 1.2's had 32 (run r13), and fails as it must with the diodes taken out.

Open, each with its figure in `signoff/pending`, or in this list:
- The `jtag_tdo` output budget of releases 1.2 and 1.3, launched on the falling edge (figures of release 1.2, run r12; release 1.3's are within 1.1 ps of them, run r13): -1.959 ns in `func` and `bist` at the slow corner, and -3.959, -1.444 and -0.161 ns against the test modes' 22 ns. At the slow corner the board driver (0.25 ns), the `jtag_tck` input pad (0.87 ns) and the `jtag_tdo` pad into 10 pF (4.55 ns) take 5.67 ns of the 4.75 ns that the budget leaves after the falling edge and the uncertainty, before the clock tree (0.48 ns) and the latch (0.57 ns), so no layout can meet it with these pads. The constraint stays at 45 ns with no exception.
- The two tri-state pads (`spi_miso`, `jtag_tdo`), listed as the command's: it adds their own pad-pin capacitance (0.345 pF slow, 0.33 pF typical, 0.32 pF fast in the pad's Liberty) to the 10 pF board load and holds the sum to the pad's 10 pF delay-table range. The board load in the constraints is exactly the specification's 10 pF, which stands in, and no layout change can meet the item. Tried again with signoff 1.6d on `eco3`, and on `eco_1p2` in run r12: unchanged.
- The routing check's top layer, listed as the command's: the 33 signal pads' bond openings and pad pins are drawn by the kit on TopMetal2, and the command counts them, as ports, as signal nets above Metal5. The router's own wires stay on Metal2 to Metal5 (`make wire-layers`), which stands in. Tried again with signoff 1.6d on `eco3`, and on `eco_1p2` in run r12: unchanged.
- The cell count, 61,094 placed in release 1.3, 3,334 of them antenna diodes (58,137 in release 1.2, 58,074 in 1.0), is about 87% over the plan's estimate of 31,000, mostly in the correlator lanes, the bearing unit and the host interface's FIFO. `LANES` = 3 is the bottom of its range. The function was neither padded nor cut, and the size check passes.
- Release 1.0's bench takes 90 to 111 s against 40 s (109 s in run v1.0), which makes gate simulation and mutants slow. The simulation runs about 210,000 core cycles a second, and each burst needs about 1,100 baseband samples of 2,500 cycles.
- Mutants: 27 of 30. Mutant 22 (the equalizer MAC's cancel held low) changes no output and is replaced only when its proof ends within the command's time. An unproved mutant 22 leaves 26 of 30, at the bar, and that happened in run slowbuild, a `make signoff` of `49c51f6` on another machine of this kind, where its proof did not end in time (26 of 30, 86.7%). The restart test's TDM pauses were placed by tracing the RTL at seed 1, so a change of the RTL's cycle timing can move the restart off those cycles while the runs still pass. The three survivors change nothing that a port shows (a lane clock gate forced on, the replica read in its write slot, an equalizer sample bank rewritten before use).
- `signoff run --release` cannot pass while the two `tool:` items and the `jtag_tdo` budget stay open (above), and it was not run on releases 1.1 to 1.3.
- Release 1.2's GDS breaks the antenna rule when the SRAMs' own metal is counted, on 16 nets (32 gates, up to 244.60 at Metal2, and one buffer input at 200.48, run r13). Releases 1.0 and 1.1 were not measured. Their layouts stay as they were built, and only release 1.3 carries the diodes.
- The strict antenna check reads the kit's deck, whose net evaluation counts every diffusion that touches a net's shapes, a gate's own source and drain among them. A gate of any but the smallest transistors therefore counts as protected, so the check judges the SRAMs' input gates and small cells' inputs only; OpenROAD's `check_antennas`, in the flow and in sign-off, stays the check of the other cells. It takes about 40 minutes on the chip and is not part of `make test`.
- The bench of releases 1.1 to 1.3 takes 411 s over ten runs in run r12's sign-off run (368 s in run r13's) against 40 s. Its runs `drop_irq` and `drop_resets` need five records each to make a drop, and at gate level each start of `drop_resets` took about an hour, which makes gate simulation (6,617 s) and mutants (6,131 s) the longest parts of release 1.2's sign-off run.
- The failing twins of the own checks were not run on `eco_1p1`. The floorplan check's chain tracer now steps through a latch only where the stitch named it `scan_lockup_*`, after it read release 1.2's TDO latch as a lockup and stopped chain 2 on `eco_1p2` (run r12); on a copy with a lockup renamed it fails as it must, but that copy is not one of `make own-checks-fails`' twins.
- Releases 1.0, 1.1 and 1.2 were rebuilt in run r13 only up to their final databases (and 1.2's GDS), and their sign-off runs were not repeated (`make release-1.0`, `make release-1.1`, `make release-1.2`).

## Building and testing

The test command, which CI (`.ci/run`) calls step by step, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` on release 1.0's sources, the bench of release 1.2 on its patched copy (`make bench-1.2`), the flow through placement (`make place`), `signoff run --early` on the placed database and the floorplan check (`make check-floorplan`, and `make check-floorplan-fails`, which must see it fail on a database with a macro turned and on one with a supply pad's strap removed). Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model (needs Python with numpy) |
| `make synth`, `make floorplan`, `make place`, `make groute` | flow stages; each saves a database under `build/flow` |
| `make cts`, `make route`, `make eco`, `make final` | the back end of the base layout to GDS |
| `make signoff` | release 1.3 from a clean checkout: release 1.0's layout (`make eco3-layout`: the base layout, the sign-off command's parasitics of it and the three ECO rounds `eco`, `eco2`, `eco3`, each extracted again by the command), release 1.1's ECO on it, release 1.2's ECO on that to GDS, release 1.3's diodes on that to GDS, the sign-off run of `eco_1p3` and its own checks with the strict antenna check and the hand-off views (`release-1.3`) |
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make rounds-gds` | release 1.0's GDS, sign-off run, own checks and hand-off views; release 1.1's sign-off run, scan hops and own checks; release 1.2's sign-off run and own checks; the earlier rounds' GDS |
| `make eco11-final`, `make eco11-signoff`, `make eco11-own-checks`, `make eco11-scan-hops`, `make eco11-handoff`, `make eco11-rerouted` | release 1.1: the patched copy, its synthesis, the plan, the ECO stage with the held route to GDS, its sign-off, its own checks and hand-off views in `build/handoff_eco_1p1`, the shift slack of the new scan hops, and the nets whose wires differ from release 1.0's |
| `make eco12-final`, `make eco12-signoff`, `make eco12-own-checks`, `make eco12-own-checks-fails`, `make eco12-handoff`, `make eco12-rerouted` | release 1.2: the patched copy and its synthesis, the latch stage with the held route to GDS, its sign-off (`ECO12_SIGNOFF_FLAGS` passes flags such as `--record`), its own checks, their failing twins and hand-off views in `build/handoff_eco_1p2`, and the nets whose wires differ from release 1.1's |
| `make eco13-final`, `make eco13-signoff`, `make eco13-own-checks`, `make eco13-own-checks-fails`, `make eco13-handoff`, `make eco13-rerouted` | release 1.3: the diode stage (`eco/sram_diodes.tcl`) with the held route to GDS, its sign-off (`ECO13_SIGNOFF_FLAGS` passes flags such as `--record`), its own checks, their failing twins and hand-off views in `build/handoff_eco_1p3`, and the nets whose wires differ from release 1.2's |
| `make own-checks`, `make own-checks-fails` | scan shift simulation, four-state reset check, hold-buffer share, accumulator loop, wire layers, the final floorplan check with the keep-out corner of the GDS, the SRAM clock lead, the hand-off views' read-back and the strict antenna check of the GDS (`make antenna-strict`, about 40 minutes), on `eco3`, and each on a broken copy; on release 1.2's layout the strict antenna check fails (above), and on 1.0's and 1.1's it was not run |
| `make handoff`, `make handoff-readback` | the hand-off views of the signed-off variant in `build/handoff` (GDS, abstract LEF, Liberty per corner, netlists with and without supply pins, SPEF per corner, SDC per mode), and their read-back by OpenROAD and KLayout |
| `make pinout`, `make scan-chains` | the pinout document from the final database, and the scan chains' segments |

Stages rerun when the content of their scripts, settings, constraints or RTL changes, not on dates (`flow/content.mk`). The project needs the `signoff` command (the project's sign-off, version 1.6), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries under `$PDK_ROOT`. `build/` holds every generated file and is not committed. Run r12 built release 1.2 from an empty build folder on a machine of 15 cores in the steps of `make signoff`: release 1.0's layout in 1 h 52 min, release 1.1's ECO in 8 min, release 1.2's ECO and GDS in 12 min, the sign-off run in 1 h 51 min at twelve threads (`SIGNOFF_CORES=12`) and the own checks in 27 min, partly beside the sign-off run, 4 h 16 min in all from 12:45 to 17:00 (`runs/final_7.rst`). A whole `make signoff` of release 1.0 alone took 3 h 14 min (run v1.0, commit `2a9a3eb`).
