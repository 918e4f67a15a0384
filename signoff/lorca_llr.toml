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

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "In test mode every reset pin takes rst_n through the bypass multiplexers, and the tester holds it high in shift"
