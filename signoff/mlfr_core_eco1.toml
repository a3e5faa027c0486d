include = "signoff/mlfr_core_eco1.limits.toml"
design = "designs/mlfr_core.json"
patience = 4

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
odb = "build/mlfr_core_eco1/final.odb"
gds = "build/mlfr_core_eco1/final.gds"

# the clock ECO on release 1.0's routed block keeps its logic, ports, pins and outline; the cells that its rounds
# move are listed with their reason once a trial round has shown them
[frozen]
start = "build/mlfr_core/final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
reason = "clock ECO of release 1.0's routed block"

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
output_ns = [0.0, 26.14]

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
name = ["spi_miso_en"]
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

# clock-domain crossings, as the control document describes them (sections Ingress FIFO, SPI and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.overflow_toggle", "u_ingress_fifo.pop_binary[8]", "u_ingress_fifo.pop_gray", "u_ingress_fifo.u_write_pointer_sync.d", "u_spi.acknowledge_toggle", "u_spi.request_toggle"]
reason = "FIFO pointers in Gray code with the wrap bit, and the SPI and overflow toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["spi_miso", "spi_miso_en", "u_spi.*"]
reason = "the SPI shift logic is reset by rst_n or spi_cs_n high without a synchronizer; spi_sclk is idle while either is asserted, so the release is timed to spi_sclk (interface manual, SPI)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ingress_reset", "u_ingress_reset.release_n"]
reason = "rst_n and the ingress reset are asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test every register is reset by rst_n alone, which is held inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_spi.read_hold", "u_spi.hold_data", "u_spi.hold_write", "u_spi.hold_address"]
to = ["u_spi.read_buffer", "register_write_data", "register_write", "register_address"]
reason = "SPI words held stable until the synchronized request or acknowledge toggle enables their capture"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.row[*].entry"]
to = ["fifo_data", "fifo_eof", "fifo_err", "fifo_sof"]
reason = "FIFO rows written in clk_ingress and read in clk_core only behind the synchronized write pointer"

# the release leaves the extra rules out above 10,000 cells, and they take over an hour at this size
[decks]
extra_rules = false
