# ------------------------------------------------------------------
# lorca_llr_rel11.toml    Sign-off configuration of release 1.1
# ------------------------------------------------------------------

include  = ["signoff/lorca_llr.limits.toml", "signoff/lorca_llr_chip.toml"]
design   = "build/rel11/src/design.json"
patience = 4

# Release 1.1 is a late change on release 1.0's final database. Its RTL,
# bench and constraints are release 1.0's with eco/release_1_1.patch
# applied (make rel11-source), and its netlist is the patched RTL's
# synthesis with release 1.0's settings.
[vars]
flow    = "build/flow"
variant = "rel11"
stage   = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/lorca_llr/rel11/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/lorca_llr/$variant/$stage.odb"
gds   = "$flow/results/ihp-sg13g2/lorca_llr/$variant/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/rel11/src/constraints/lorca_llr_common.sdc", "build/rel11/src/constraints/lorca_llr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/rel11/src/constraints/lorca_llr_common.sdc", "build/rel11/src/constraints/lorca_llr_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/rel11/src/constraints/lorca_llr_common.sdc", "build/rel11/src/constraints/lorca_llr_capture.sdc"]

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
# Frozen layout of release 1.0
# ------------------------------------------------------------------

[frozen]
start  = "$flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# ------------------------------------------------------------------
# Targets of the patch
# ------------------------------------------------------------------

# The patch adds 18 cells (12 inverters at the port frame registers, the
# aligned flop, two gates and three reset buffers) and its hold repair one
# delay cell; no start cell is moved, resized or removed
[[goal]]
figure = "cells_added"
max    = 19

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
