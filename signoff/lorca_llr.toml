# ------------------------------------------------------------------
# lorca_llr.toml    Sign-off configuration of the chip
# ------------------------------------------------------------------

include  = ["signoff/lorca_llr.limits.toml", "signoff/lorca_llr_chip.toml"]
design   = "design.json"
patience = 4

# The flow's build folder, the variant and the layout stage read. The chip
# is the ECO variant's final database; -D variant=base -D stage=3_place
# judges the placed database of the run before it.
[vars]
flow    = "build/flow"
variant = "eco"
stage   = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/lorca_llr/base/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/lorca_llr/$variant/$stage.odb"
gds   = "$flow/results/ihp-sg13g2/lorca_llr/$variant/6_final.gds"

# ------------------------------------------------------------------
# DRC decks
# ------------------------------------------------------------------

# Over 10,000 cells the kit's extra rules are left out unless asked for.
# They hold the TopMetal2 wide-line spacing (TM2.bR) that the core ring's
# segments must meet, so every run takes them.
[decks]
extra_rules = true

# ------------------------------------------------------------------
# Power at full load
# ------------------------------------------------------------------

# The workload run's steady part, every port at line rate under XOFF and
# blocks resent, as the run prints it ("full load from ... ns")
[power]
from_ns = 66700
to_ns   = 86700

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lorca_llr_common.sdc", "constraints/lorca_llr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lorca_llr_common.sdc", "constraints/lorca_llr_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/lorca_llr_common.sdc", "constraints/lorca_llr_capture.sdc"]

# ------------------------------------------------------------------
# Chip reset in test mode
# ------------------------------------------------------------------

# In capture rst_n is timed against the tester's window (recovery and
# removal at every reset pin), so only shift needs an entry
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In test mode every reset pin takes rst_n through the bypass multiplexers, and the tester holds it high through the whole shift"

# ------------------------------------------------------------------
# rst_n as a timed input in capture
# ------------------------------------------------------------------

# With rst_n timed in capture, every register whose reset pin it reaches
# through the test bypass counts as a port register of rst_n. Recovery and
# removal are timed at each register's own clock arrival against the
# tester's window (4 to 6 ns after the edge, 14 ns before the next), so
# these registers' distance from the mean arrival narrows no budget.
[[timing.offset]]
name   = ["u_core.u_clock_reset.shift_phase_count*"]
reason = "shift phase counter on the test clock root ahead of the group clock gates that it enables, about 1 ns before the gated registers; a port register in capture only through rst_n at its reset pin"

[[timing.offset]]
name   = ["u_core.u_clock_reset.u_reset_sync_link.*"]
reason = "link domain reset synchronizer on the divided link clock tree, about 0.7 ns after the mean in capture; a port register in capture only through rst_n at its reset pin"

[[timing.offset]]
name   = ["u_core.u_clock_reset.u_reset_sync_fe.*", "u_core.u_clock_reset.u_reset_sync_bridge_fe.*",
          "u_core.u_clock_reset.u_reset_sync_chip_fe.*", "u_core.u_clock_reset.u_sync_fe_request.*",
          "u_core.u_clock_reset.u_sync_core_release_fe.*"]
reason = "front-end reset and handshake synchronizers on their own gated clk_fe branch, about 0.65 ns before the mean in capture since the gated core registers moved it (run dev25); port registers in capture only through rst_n at their reset pins"

# ------------------------------------------------------------------
# Core power
# ------------------------------------------------------------------

# Power less the pads' own share, over the full-load window above
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 31.9
