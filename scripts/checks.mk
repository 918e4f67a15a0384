# ----------------------------------------------------------------------------
# checks.mk    Project checks that the sign-off command leaves out
# ----------------------------------------------------------------------------

CHECKS_BUILD    ?= build/checks
CHECKS_DB       ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb
CHECKS_CHAINS   ?= $(dir $(CHECKS_DB))scan_chains.txt
CHECKS_NAME     := $(basename $(notdir $(CHECKS_DB)))
CHECKS_VCD      := $(abspath $(CHECKS_BUILD))/scan_shift/$(CHECKS_NAME)/shift.vcd
CHECKS_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS_THREADS  ?= 4

# Routed databases are extracted as sign-off extracts them, with the via
# resistances and capacitance scales of the flow's settings
CHECKS_CUT_RESISTANCE := $(shell sed -n 's/^export LORCA_CUT_RESISTANCE *= *//p' flow/config.mk)
CHECKS_CAP_SCALE      := $(shell sed -n 's/^export LORCA_CAP_SCALE *= *//p' flow/config.mk)
CHECKS_OPENROAD := LORCA_CUT_RESISTANCE='$(CHECKS_CUT_RESISTANCE)' LORCA_CAP_SCALE='$(CHECKS_CAP_SCALE)' \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules CHECK_PARASITICS=$(CHECKS_BUILD)/parasitics \
  timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

# Tool messages stay in the logs, verdict lines are shown. A run counts as
# passed only when its log ends in its own pass line, whatever the exit
# status, so that a crash or a time-out fails.
CHECKS_SHOW := grep -v '^\[\|^$$'
CHECKS_PASSED = tail -n 1 $$log | grep -q '^$(1) PASS$$'

.PHONY: checks checks-cases check-scan-shift check-reset-x check-fe-insertion \
        check-shift-groups check-clock-slew check-shift-ir check-scan-en \
        check-top-layer check-exceptions check-decap check-current-density

# Every check runs, and the failures are listed at the end
checks:
	@failed=""; \
	for check in scan-shift reset-x fe-insertion shift-groups clock-slew shift-ir scan-en top-layer \
	  pinout exceptions decap fill-timing; do \
	  start=$$(date +%s); \
	  echo "== check-$$check on $(CHECKS_DB)"; \
	  $(CHECKS_MAKE) check-$$check || failed="$$failed check-$$check"; \
	  echo "== check-$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "Checks failed:$$failed"; exit 1; fi; \
	echo "Checks passed"

checks-cases:
	CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_THREADS=$(CHECKS_THREADS) sh tests/cases/checks/run.sh $(CHECKS_DB)

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

check-scan-shift:
	CHECK_DB=$(CHECKS_DB) CHECK_CHAINS=$(CHECKS_CHAINS) CHECK_OUT=$(CHECKS_BUILD)/scan_shift/$(CHECKS_NAME) \
	  CHECK_VCD=$(CHECKS_VCD) sh scripts/check_scan_shift.sh

check-reset-x:
	CHECK_OUT=$(CHECKS_BUILD)/reset_x sh scripts/check_reset_x.sh

# ----------------------------------------------------------------------------
# Clock trees, one corner a session
# ----------------------------------------------------------------------------

check-fe-insertion:
	@mkdir -p $(CHECKS_BUILD)/fe_insertion; status=0; \
	for corner in slow typ fast; do \
	  log=$(CHECKS_BUILD)/fe_insertion/$(CHECKS_NAME)_$$corner.log; \
	  CHECK_DB=$(CHECKS_DB) CHECK_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/check_fe_insertion.tcl > $$log 2>&1; \
	  $(CHECKS_SHOW) $$log; \
	  $(call CHECKS_PASSED,FE INSERTION) || status=1; \
	done; exit $$status

check-shift-groups:
	@mkdir -p $(CHECKS_BUILD)/shift_groups; status=0; \
	for corner in slow typ fast; do \
	  log=$(CHECKS_BUILD)/shift_groups/$(CHECKS_NAME)_$$corner.log; \
	  CHECK_DB=$(CHECKS_DB) CHECK_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/check_shift_groups.tcl > $$log 2>&1; \
	  $(CHECKS_SHOW) $$log; \
	  $(call CHECKS_PASSED,SHIFT GROUPS) || status=1; \
	done; exit $$status

# The first session reports whether any SDC limits clock paths at all
check-clock-slew:
	@mkdir -p $(CHECKS_BUILD)/clock_slew; status=0; \
	for mode in func shift capture; do \
	  for corner in slow typ fast; do \
	    log=$(CHECKS_BUILD)/clock_slew/$(CHECKS_NAME)_$${mode}_$$corner.log; \
	    CHECK_DB=$(CHECKS_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl > $$log 2>&1; \
	    $(CHECKS_SHOW) $$log; \
	    $(call CHECKS_PASSED,CLOCK SLEW) || status=1; \
	    if grep -q '^No SDC sets' $$log; then exit $$status; fi; \
	  done; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Static IR in shift
# ----------------------------------------------------------------------------

# The activity is the shift simulation's dump on the same database. A shift
# verdict of its own does not stop the IR check, a missing dump does.
check-shift-ir:
	@mkdir -p $(CHECKS_BUILD)/shift_ir; status=0; \
	if [ ! -s $(CHECKS_VCD) ] || [ $(CHECKS_VCD) -ot $(CHECKS_DB) ]; then \
	  $(CHECKS_MAKE) check-scan-shift > $(CHECKS_BUILD)/shift_ir/$(CHECKS_NAME)_shift.log 2>&1; \
	fi; \
	for corner in slow typ fast; do \
	  log=$(CHECKS_BUILD)/shift_ir/$(CHECKS_NAME)_$$corner.log; \
	  CHECK_DB=$(CHECKS_DB) CHECK_CORNER=$$corner CHECK_ACTIVITY=$(CHECKS_VCD) \
	    CHECK_OUT=$(CHECKS_BUILD)/shift_ir/$(CHECKS_NAME)_$$corner \
	    $(CHECKS_OPENROAD) scripts/check_shift_ir.tcl > $$log 2>&1; \
	  $(CHECKS_SHOW) $$log; \
	  $(call CHECKS_PASSED,SHIFT IR) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Decap and current density
# ----------------------------------------------------------------------------

check-decap:
	@mkdir -p $(CHECKS_BUILD)/decap; \
	log=$(CHECKS_BUILD)/decap/$(CHECKS_NAME).log; \
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/check_decap.tcl > $$log 2>&1; \
	$(CHECKS_SHOW) $$log; \
	$(call CHECKS_PASSED,DECAP)

# Reads the currents of a sign-off run and the layout that it solved, so it
# runs after sign-off and is left out of the list above. The kit's limits
# hold at 105 C. At 125 C they are halved, from Black's equation with a
# current exponent of 2 and an activation energy of 0.9 eV.
CHECKS_SIGNOFF_IR ?= build/signoff/lorca_llr/ir
CHECKS_EM_DERATE  ?= 2.0

check-current-density:
	@mkdir -p $(CHECKS_BUILD)/current_density; \
	log=$(CHECKS_BUILD)/current_density/current_density.log; \
	CHECK_EM_DERATE=$(CHECKS_EM_DERATE) timeout 1800 openroad -python -no_splash -exit scripts/check_current_density.py $(CHECKS_SIGNOFF_IR) > $$log 2>&1; \
	$(CHECKS_SHOW) $$log; \
	$(call CHECKS_PASSED,CURRENT DENSITY)

# ----------------------------------------------------------------------------
# Test signals
# ----------------------------------------------------------------------------

check-scan-en:
	@mkdir -p $(CHECKS_BUILD)/scan_en; status=0; \
	for corner in slow typ fast; do \
	  log=$(CHECKS_BUILD)/scan_en/$(CHECKS_NAME)_$$corner.log; \
	  CHECK_DB=$(CHECKS_DB) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_BUILD)/scan_en/$(CHECKS_NAME)_$$corner \
	    $(CHECKS_OPENROAD) scripts/check_scan_en.tcl > $$log 2>&1; \
	  $(CHECKS_SHOW) $$log; \
	  $(call CHECKS_PASSED,SCAN EN) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

# Stands in for the sign-off routing check's top layer, which counts the
# bond pads of the signal ports as routing on TopMetal2
check-top-layer:
	@mkdir -p $(CHECKS_BUILD)/top_layer; \
	log=$(CHECKS_BUILD)/top_layer/$(CHECKS_NAME).log; \
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/check_top_layer.tcl > $$log 2>&1; \
	$(CHECKS_SHOW) $$log; \
	$(call CHECKS_PASSED,TOP LAYER)

# ----------------------------------------------------------------------------
# Timing exceptions
# ----------------------------------------------------------------------------

# Endpoints that each exception covers, none inside one clock, and the scan
# data checks timed in shift only (scripts/exceptions.mk)
check-exceptions:
	@$(CHECKS_MAKE) exception-table EXCEPTIONS_DB=$(CHECKS_DB)
