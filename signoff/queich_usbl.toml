include = "signoff/queich_usbl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/queich_usbl/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/queich_usbl/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/queich_usbl/base/6_final.gds"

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

# asynchronous pins and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through reset_sync in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "ping_sync"]
modes = ["func", "bist"]
reason = "SPI and ping pins, oversampled in clk"
