# ----------------------------------------------------------------------------
# power.mk    Core power breakdown and register bank activity
# ----------------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff/lorca_llr
POWER_NETLIST ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.v
POWER_SOURCES ?= .
POWER_BUILD   ?= build/power

.PHONY: power-breakdown

# Power by unit, kind and register bank. POWER_SOURCES holds the rtl/, tb/
# and model/ folders of the run's own commit.
power-breakdown:
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_NETLIST) $(POWER_BUILD)
	python3 scripts/bank_activity.py $(POWER_BUILD)/banks.tsv $(POWER_SIGNOFF) $(POWER_SOURCES) \
	  $(POWER_BUILD)/banks $(POWER_BUILD)/banks.rst
