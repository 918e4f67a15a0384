# ----------------------------------------------------------------------------
# lorca_llr_flow.sdc    Functional constraints for the physical flow
# ----------------------------------------------------------------------------

# The flow copies this file into its results folder, so the mode files are
# found through the environment rather than next to it
source $::env(LORCA_CONSTRAINTS)/lorca_llr_common.sdc
source $::env(LORCA_CONSTRAINTS)/lorca_llr_func.sdc

# ============================================================================
# Data-path slew
# ============================================================================

# 1.0 ns on every pin, so that the flow's repairs buffer or size a long net
# well before the Liberty's 2.5 ns (plan, section 6.3). It is set on the
# design, because repair_design does not read a clock's -data_path limit.
# It stays out of the mode files, since sign-off would then hold the output
# pads' outside pins to it, and they reach 3.75 ns into the board's 10 pF.
# The flow's repairs leave those nets alone.
set_max_transition 1.0 [current_design]
