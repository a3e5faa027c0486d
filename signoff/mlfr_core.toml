include = "signoff/mlfr_core.limits.toml"
design = "designs/mlfr_core.json"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/mlfr_core/synth.v"
odb = "build/mlfr_core/final.odb"
gds = "build/mlfr_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlfr_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlfr_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# port budgets at the block's pins, derived from the board budgets and the pad delays in the flow document
[[timing.port]]
name = ["in_data*", "in_valid", "in_sof", "in_eof", "in_err"]
modes = ["func"]
input_ns = [-0.02, 9.69]

[[timing.port]]
name = ["eg_data*", "eg_valid", "eg_sof", "eg_eof", "eg_err"]
modes = ["func"]
output_ns = [-1.65, 7.92]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [-2.02, 18.69]

[[timing.port]]
name = ["spi_miso", "spi_miso_en"]
modes = ["func"]
output_ns = [0.0, 26.28]

[[timing.port]]
name = ["irq_n", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.53]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.13, 2.83]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [7.98, 10.69]
output_ns = [0.0, 18.14]

[[timing.port]]
name = ["spi_miso", "spi_miso_en"]
driver = "sg13g2_IOPadIn"
load_ff = 29.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadIn"
load_ff = 39.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"
