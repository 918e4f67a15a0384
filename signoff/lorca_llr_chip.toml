# ------------------------------------------------------------------
# lorca_llr_chip.toml    Chip settings of both releases
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Corners: the pad ring's Liberty beside the kit's cells
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "Scan flops, chains and lockup latches are inserted by the flow after floorplan and global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_core.u_scan_lockup*"]
reason = "Lockup latches where a scan chain crosses from one clock tree into another"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.*"]
modes  = ["func"]
reason = "The configuration registers leave reset on rst_n itself, because spi_sck runs only during transfers; the specification keeps spi_sck low and spi_cs_n high from 100 ns before the release to 100 ns after"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "Chip reset, released in each domain through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_reset.u_reset_sync_bridge_core.rst_out_n", "u_core.u_clock_reset.u_reset_sync_bridge_fe.rst_out_n"]
reason = "Each side of the port and ack buffers learns that the other side is in reset through a reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ack_rx.read_gray", "u_core.u_ack_rx.write_gray", "u_core.u_port*.publish_gray", "u_core.u_port*.release_gray"]
reason = "Gray-coded buffer pointers that step by one, two flops each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.config_toggle", "u_core.u_spi_regs.snapshot_toggle", "u_core.u_config_core.snapshot_ack", "u_core.u_config_fe.snapshot_ack"]
reason = "Toggle handshakes between the registers and the settings copies, levels held for microseconds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.core_reset_req", "u_core.u_spi_regs.fe_reset_req", "u_core.u_clock_reset.core_release"]
reason = "CORE_RESET and FE_RESET bits and the core reset state, levels held at least 1 us"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.port_enable", "u_core.u_spi_regs.xoff_off", "u_core.u_spi_regs.xoff_on", "u_core.u_spi_regs.close_idle", "u_core.u_spi_regs.timeout_tick"]
to     = ["u_core.u_config_fe.config_out", "u_core.u_config_core.config_out"]
reason = "Settings copied whole when the synchronized write toggle moves, microseconds after the registers changed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ack_rx.g_entry*.stored"]
to     = ["u_core.u_ack_rx.ack_nack", "u_core.u_ack_rx.ack_seq"]
reason = "Ack buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from   = ["u_core.u_ack_rx.ack_errors_count", "u_core.u_port*.accepted_count", "u_core.u_port*.discarded_count", "u_core.u_retx.acks_count", "u_core.u_retx.acks_ignored_count", "u_core.u_retx.blocks_new_count", "u_core.u_retx.blocks_resent_count", "u_core.u_retx.nacks_count", "u_core.u_retx.timeouts_count", "u_core.u_retx.window_base", "u_core.u_retx.window_next"]
to     = ["u_core.u_spi_regs.shift_data"]
reason = "Counter snapshots, which hold still from the snapshot handshake until the next SNAPSHOT write; software reads them only once SNAPSHOT_DONE is 1"

# ------------------------------------------------------------------
# Ports: board drivers and loads, tester budgets in test modes
# ------------------------------------------------------------------

# In test mode the clock pins clk_fe and spi_sck are plain inputs behind
# the root multiplexers, held by the tester
[[timing.port]]
name     = "clk_fe"
modes    = ["shift", "capture"]
input_ns = [5.0, 5.0]

[[timing.port]]
name     = "spi_sck"
modes    = ["shift", "capture"]
input_ns = [5.0, 5.0]

# Tester: inputs settle 4 to 6 ns after the test clock edge, outputs are
# strobed at the next edge
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [4.0, 6.0]
output_ns = [0.0, 0.0]

# Board: inputs driven like a 4x buffer, 10 pF on every output
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# The plan's board load of 10 pF on each output (floorplan and budgets,
# front-end budget) is above the 16 mA output pads' Liberty limits (2.1 pF
# and 1.2 ns at the slow corner) and inside their tables, which reach
# 15 pF and 2.5 ns of input slew
[[timing.macro_pin]]
name   = ["u_pad_link_clk/pad", "u_pad_link_frame/pad", "u_pad_link_data*/pad", "u_pad_p*_xoff/pad",
          "u_pad_spi_miso/pad"]
reason = "board load of 10 pF on every output, inside the pad's delay tables"

# The forwarded clock's flop is the source of link_clk, not a data
# register of a port. The clock tree script takes it off its group gate's
# tree and drives it from a buffered tap of its own, 600 um to the east
# pad side, so that link_clk stays centred on the link data window in
# func and inside the tester strobe in shift and capture. In capture its
# clock pin lies 0.75 ns after the mean of the port registers at the slow
# corner (run eco3), over the 0.6 ns that the data registers are held to.
[[timing.offset]]
name   = ["u_core.u_clock_reset.link_clk$_DFF_NN0_"]
reason = "source flop of the forwarded clock link_clk, on its own buffered tap of the group gate for the link window and the tester strobe"
