name = "queich_usbl_1p3"
include = "signoff/queich_usbl.limits.toml"
design = "build/eco12/src/design.json"
patience = 4

# release 1.3: release 1.2 with an antenna diode beside every signal input of each SRAM macro and beside every
# cell input that an SRAM output drives (eco/sram_diodes.tcl); its RTL, bench and synthesized netlist are
# release 1.2's
[vars]
variant = "eco_1p3"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/queich_usbl/eco_1p2/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/queich_usbl/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/queich_usbl/$variant/$final.gds"

# I/O cells' timing views, one per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# board loads of 10 pF lie beyond the output pads' own Liberty limits, inside their tables
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "a 10 pF board load on the pad's outside pin, within the range of its delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "latch"
names = ["*u_tap.u_tdo_latch", "*u_tap.u_tdo_en_latch"]
reason = "jtag_tdo and its enable pass through latches open while jtag_tck is low, so that the pin changes on the falling edge as IEEE 1149.1 requires"

# asynchronous pins and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through reset_sync in each clock"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
modes = ["func", "bist"]
reason = "TAP reset pin, asserted asynchronously and released through reset_sync in jtag_tck"

[[crossing]]
scheme = "reset"
from = ["u_core.u_host.control_q[2]"]
modes = ["func", "bist", "capture"]
reason = "CONTROL.TDM_RESET, a clk register that resets the TDM receivers asynchronously and is released through reset_sync in tdm_bclk. Synthesis merged the test-mode mux of that reset_sync into one gate with rst_n, so case analysis leaves the bit's path open in capture, where it still reaches only the two stages."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "ping_sync"]
modes = ["func", "bist"]
reason = "SPI and ping pins, oversampled in clk"

# TDM lines into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_rx[*].u_rx.toggle"]
reason = "each receiver's sample flag, which toggles once a slot and is taken into clk by sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_rx[*].u_rx.sample"]
to = ["u_core.u_capture.g_line[*].sample_q"]
modes = ["func", "bist"]
reason = "held sample, loaded through its line's clock gate only on a change of the synchronised toggle, and stable for 32 bit clocks after it"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_rx[*].u_rx.slot"]
to = ["u_core.u_capture.group_slot_q"]
reason = "held slot number, read only in the cycle of a synchronised toggle change, and stable for 32 bit clocks after it"

# BIST start and result between jtag_tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start", "u_core.u_mbist.done"]
reason = "BIST start level from the TAP into clk and done level back into jtag_tck, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_bank[*].u_port.bist_fail", "u_core.u_replica.bist_fail"]
to = ["u_core.u_tap.dr_shift_q"]
reason = "fail flags, which settle before done is set and hold while it stays set. Capture-DR of MBIST_STATUS loads them ANDed with the synchronised done."

# scan capture
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode reset_sync passes rst_n straight through to the flops of all three clocks. The tester drives it and every clock pad, and the pattern sets the order of their edges."

[[crossing]]
scheme = "other"
from = ["u_core.g_rx[*].u_rx.sample"]
to = ["u_core.u_capture.g_line[*].sample_q"]
modes = ["capture"]
reason = "test_mode holds the line clock gates open, so the held samples load on every clk pulse. The tester drives both clock pads, and the pattern sets the order of their edges."

# power over the decode of the workload's burst, with every lane busy and TDM streaming
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# release 1.2's database is the start; no cell but the diodes may be new, and no cell may move
[frozen]
start = "build/flow/results/ihp-sg13g2/queich_usbl/eco_1p2/6_final.odb"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]

# the command counts no antenna diode among the added cells
[[goal]]
figure = "cells_added"
max = 0

# the nets that the diodes join, which the stage lists for the held route: the SRAM inputs' and outputs' nets,
# some shared by several macro pins, and the nets of the cell inputs near the limit (2,143 in run r13)
[[goal]]
figure = "nets_rerouted"
max = 2143
