# ----------------------------------------------------------------------
# mayfly_tsi.toml  MAYFLY-TSI sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/mayfly_tsi.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------
# Corners, with the pad ring's Liberty beside the kit's cells
# ----------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------
# Output pads into the board load
# ----------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_tx_*/pad"]
reason = "The telecom bus drives 10 pF on the board, above the 16 mA pad's Liberty limit of 2.1 pF at the slow corner; its tables reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_irq_n/pad", "u_pad_bist_*/pad", "u_pad_alarm_*/pad"]
reason = "The host and status pins drive 5 pF on the board, above the 4 mA pad's Liberty limit of 0.66 pF at the slow corner; its tables reach 10 pF."

# ----------------------------------------------------------------------
# Board drivers and loads that the specification leaves open
# ----------------------------------------------------------------------

# A host CPU input and a short trace on each host and status pin
[[timing.port]]
name    = ["spi_miso", "irq_n", "bist_done", "bist_fail", "alarm_*"]
load_ff = 5000

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------
# Tester budgets in scan shift
# ----------------------------------------------------------------------

# The tester drives the scan inputs and strobes the scan outputs 10 ns
# from the shift clock edge at the pins, a quarter of the 40 ns period.
[[timing.port]]
name     = ["rx_data*", "rx_parity", "rx_spe", "rx_c1j1v1", "spi_mosi", "spi_cs_n", "scan_en"]
modes    = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name      = ["tx_data*", "tx_parity", "tx_spe", "tx_c1j1v1"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = ["spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------
# Scan inserted at layout
# ----------------------------------------------------------------------

# The egress bus outputs are left out of ports on purpose: with test_mode
# held low their multiplexers pass the functional data, so they are still
# compared.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_en", "rx_data*"]
stage  = "layout"
reason = "Scan flops are swapped in before the power grid and stitched after detailed placement. scan_en now drives every scan enable, and rx_data feeds the chain heads."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another. Each is open while the launching tree's clock is low, so the next tree's flop keeps half a period of hold in shift."

# ----------------------------------------------------------------------
# Crossings in test modes
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In test mode every reset synchronizer is bypassed, so rst_n reaches each flop's reset straight from the pin. The tester holds it high while shifting."

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/mayfly_tsi/synth.v"
odb   = "build/mayfly_tsi/final.odb"
gds   = "build/mayfly_tsi/final.gds"
