# ----------------------------------------------------------------------
# mayfly_tsi.common.toml  Modes, corners, ports and crossings of MAYFLY-TSI
# ----------------------------------------------------------------------

# A flat 2.2 mm die with 14 macros: every tool gets three times its time-out
patience = 3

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
# Crossings in func and mbist
# ----------------------------------------------------------------------

# Ingress FIFO pointers and events
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ing_if.write_gray", "u_core.u_ing_if.write_bin[4]"]
to     = ["u_core.u_ing_if.g_write_gray_sync*"]
reason = "The ingress FIFO's 5-bit Gray write pointer enters the core, each bit through its own sync_2ff. The top Gray bit equals the top bit of the binary count, so synthesis keeps write_bin[4] as the flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ing_if.read_gray", "u_core.u_ing_if.read_bin[4]"]
to     = ["u_core.u_ing_if.g_read_gray_sync*"]
reason = "The ingress FIFO's 5-bit Gray read pointer enters the line domain, each bit through its own sync_2ff, for the full flag. The top Gray bit equals the top bit of the binary count, so synthesis may keep read_bin[4] as the flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ing_if.read_ready"]
to     = ["u_core.u_ing_if.u_read_ready_sync*"]
reason = "The reader's release level enters the line domain through a sync_2ff, so the writer starts only after the reader is out of reset."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ing_if.overflow_toggle"]
to     = ["u_core.u_ing_if.u_overflow_sync*"]
reason = "Each dropped byte toggles a line-domain flop, which enters the core through a sync_2ff and is turned into a one-cycle strobe by an edge detector."

# Egress FIFO pointers and events
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_egr_if.write_gray", "u_core.u_egr_if.write_pointer[5]"]
to     = ["u_core.u_egr_if.g_write_sync*"]
reason = "The egress FIFO's 6-bit Gray write pointer enters the line domain, each bit through its own sync_2ff. The top Gray bit equals the top bit of the binary pointer, so synthesis keeps write_pointer[5] as the flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_egr_if.read_gray"]
to     = ["u_core.u_egr_if.g_read_sync*"]
reason = "The egress FIFO's 6-bit Gray read pointer enters the core, each bit through its own sync_2ff, and is decoded after the second stage for the fill level."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_egr_if.reader_live"]
to     = ["u_core.u_egr_if.u_live_sync*"]
reason = "The reader's release level enters the core through a sync_2ff, so the mapper is told ready only after the line side is out of reset."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_egr_if.realign_toggle"]
to     = ["u_core.u_egr_if.u_realign_sync*"]
reason = "Each realign event toggles a line-domain flop, which enters the core through a sync_2ff and is turned into a one-cycle strobe by an edge detector."

# SPI bridge handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.req_spi"]
to     = ["u_core.u_spi_if.u_req_sync*"]
reason = "Request level of the four-phase host handshake, from the SPI domain into the core through a sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.ack_core"]
to     = ["u_core.u_spi_if.u_ack_sync*"]
reason = "Acknowledge level of the four-phase host handshake, from the core into the SPI domain through a sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.done_spi"]
to     = ["u_core.u_spi_if.u_done_sync*"]
reason = "Read-complete level of the second four-phase handshake, from the SPI domain into the core through a sync_2ff."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.done_ack_core"]
to     = ["u_core.u_spi_if.u_done_ack_sync*"]
reason = "Acknowledge of the read-complete handshake, from the core into the SPI domain through a sync_2ff."

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_crg.u_cs_sync*"]
modes  = ["func", "mbist"]
reason = "spi_cs_n is sampled in the core domain through a sync_2ff, so that the SPI-domain reset is released only while the chip select is high."

# Data held behind a synchronized qualifier
[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_ing_if.fifo_mem"]
to       = ["u_core.u_ing_if.ing_byte", "u_core.u_ing_if.ing_c1", "u_core.u_ing_if.ing_parity_error"]
gated_by = ["u_core.u_ing_if.g_write_gray_sync*"]
reason   = "Ingress FIFO words written in the line domain. The core loads the head entry only while the synchronized write pointer shows it written, and the writer does not reuse the entry until the read pointer has passed back through its own synchronizers."

[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_egr_if.g_entry[*].entry_q"]
to       = ["u_core.u_egr_if.tx_data", "u_core.u_egr_if.tx_parity", "u_core.u_egr_if.tx_spe", "u_core.u_egr_if.tx_c1j1v1", "u_core.u_egr_if.aligned", "u_core.u_egr_if.read_pointer", "u_core.u_egr_if.read_gray", "u_core.u_egr_if.realign_toggle"]
gated_by = ["u_core.u_egr_if.g_write_sync*"]
reason   = "Egress FIFO words written in the core, each entry behind a clock gate that opens only for its own write. The line side sends or discards the head entry only while the synchronized write pointer shows it written, and an empty FIFO drives idle whatever the head holds. The mapper writes only while fifo_ready is high, so an entry is not rewritten before it is read."

[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_spi_if.hold_we", "u_core.u_spi_if.host_addr_next", "u_core.u_spi_if.hold_wdata"]
to       = ["u_core.u_spi_if.host_we", "u_core.u_spi_if.host_addr", "u_core.u_spi_if.host_wdata", "u_core.u_regs.read_select", "u_core.u_regs.read_trib_row", "u_core.u_regs.read_trib_column", "u_core.u_regs.read_trib_in_use"]
gated_by = ["u_core.u_spi_if.u_req_sync*"]
reason   = "SPI hold registers (the held address is named after the bridge's output host_addr_next in the netlist), loaded with the request's rise and kept until the handshake is idle again. The core copies them only while the synchronized request is high and its own acknowledge is low, and the register unit loads the decoded read select and the tributary read's in-use term from the held address at the same edge and under the same condition."

[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_spi_if.rdata_hold"]
to       = ["u_core.u_spi_if.shift"]
gated_by = ["u_core.u_spi_if.u_ack_sync*"]
reason   = "Read data held in the core from the acknowledge's rise until the request falls. The SPI shifter takes it only while the synchronized acknowledge is high."

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_crg.u_rst_chip*"]
modes  = ["func", "mbist"]
reason = "The reset pad is asserted asynchronously and released through the chip reset synchronizer, from which every other domain reset is derived."

[[crossing]]
scheme = "reset"
from   = ["u_core.u_crg.u_rst_chip.sync_q", "u_core.u_crg.pulse_core", "u_core.u_crg.pulse_line"]
to     = ["u_core.u_crg.u_rst_egr_line*"]
modes  = ["func", "mbist"]
reason = "The bus FIFO reset request is the chip reset ORed with the core and line soft reset pulses, all core-domain flops. It is asserted asynchronously in the line domain and released there by a reset synchronizer. Synthesis merged the identical u_rst_ing_line into u_rst_egr_line."

[[crossing]]
scheme = "other"
from   = ["u_core.u_crg.spi_run"]
modes  = ["func", "mbist"]
reason = "rst_spi_n is released by the core clock because spi_sclk runs only during a transfer. It rises only after spi_cs_n has been seen high through u_cs_sync, while the SPI clock is stopped, and none of the flops it resets changes on the first rising edge of a transfer, so a release that meets that edge is harmless (Specification, section 2.2.3)."

# ----------------------------------------------------------------------
# Crossings in test modes
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In test mode every reset synchronizer is bypassed, so rst_n reaches each flop's reset straight from the pin. The tester holds it high while shifting."

# ----------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------

# The workload run, with its connection maps written at the specified
# 10 MHz SPI clock rather than the bench's faster bulk rate
[power]
workload = "test=workload +bulk_spi_ns=100"
