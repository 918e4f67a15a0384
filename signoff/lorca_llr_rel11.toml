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
except = ["FILLER*"]
reason = "Filler cells are removed before the patch is placed and put back in the gaps after it"
