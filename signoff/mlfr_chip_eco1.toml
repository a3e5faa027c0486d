include = "signoff/mlfr_chip_eco1.limits.toml"
design = "design.json"
patience = 4

# the block's Liberty views, which -D core_views=FOLDER can point at interim ones; its abstract is the chip flow's
# copy with the pins' antenna areas
[vars]
core_views = "build/mlfr_core_eco1/views"

[files]
synth = "build/mlfr_chip_eco1/synth.v"
odb = "build/mlfr_chip_eco1/final.odb"
gds = "build/mlfr_chip_eco1/final.gds"

# the pads' views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the chip on the ECO'd block keeps release 1.0's pad ring, block placement, pins and top routing
[frozen]
start = "build/mlfr_chip/final.odb"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
reason = "release 1.0's chip with the block of its clock ECO"

[[mode]]
name = "func"
sdc = ["constraints/mlfr_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlfr_chip.shift.sdc"]

[[macro]]
name = "mlfr_core"
lef = "build/mlfr_chip_eco1/mlfr_core.lef"
gds = "build/mlfr_core_eco1/final.gds"
report = "build/signoff/mlfr_core_eco1/report.json"
lib = { slow = "$core_views/mlfr_core_slow.lib", typical = "$core_views/mlfr_core_typical.lib", fast = "$core_views/mlfr_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# test ports, which the specification gives no budget: the tester drives the inputs a quarter period after the
# clk edge at the pins and needs the outputs a quarter period before the next one
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [2.143, 2.143]

[[timing.port]]
name = ["in_data*", "in_valid", "in_sof", "in_eof", "in_err", "spi_mosi", "spi_cs_n", "scan_in*"]
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = ["eg_clk", "eg_data*", "eg_valid", "eg_sof", "eg_eof", "eg_err", "spi_miso", "irq_n", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_eg_*/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads' Liberty limits (2.1 to 9.7 pF over the corners, 1.2 ns) lie below the 10 pF board load, which their delay tables reach"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the chip reset reaches only the block, whose reset synchronizers and test bypass are proved by its own crossings check"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held by case analysis in each mode"

[[crossing]]
scheme = "static"
from = ["scan_in[0]", "scan_in[1]"]
to = ["u_core.scan_in"]
reason = "scan data, which the block's first scan flops take only with scan_en high in shift; in func no register's data input sees it"

# each core supply pad where its feed leaves its inner supply pin, for the die of 3292.96 um
[power]
sources.VDD = [["TopMetal2", 289.48, 2101.48], ["TopMetal2", 1581.48, 3003.48], ["TopMetal2", 1711.48, 289.48]]
sources.VSS = [["TopMetal2", 309.48, 1451.48], ["TopMetal2", 2983.48, 2101.48], ["TopMetal1", 1971.48, 2983.48]]

# the release leaves the extra rules out above 10,000 cells, and they take over an hour at this size
[decks]
extra_rules = false
