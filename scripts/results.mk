# ----------------------------------------------------------------------------
# results.mk    Figures for the results section of the documents
# ----------------------------------------------------------------------------

RESULTS_DB    ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb
RESULTS_BUILD ?= build/results
RESULTS_CONSTRAINTS ?= constraints
RESULTS_ORFS  := $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk)
RESULTS_SETTING = $(shell $(RESULTS_ORFS) print-$(1) | sed 's/^[A-Z_]*: //')

.PHONY: timing-summary chain-crossings results

# Setup and hold of every mode at every corner, one session each, three at
# a time
timing-summary:
	@mkdir -p $(RESULTS_BUILD)/timing
	@export LORCA_CUT_RESISTANCE="$(call RESULTS_SETTING,LORCA_CUT_RESISTANCE)" \
	  LORCA_CAP_SCALE="$(call RESULTS_SETTING,LORCA_CAP_SCALE)" \
	  RCX_RULES="$(call RESULTS_SETTING,RCX_RULES)" \
	  SLOW_LIBS="$(call RESULTS_SETTING,SLOW_LIB_FILES)" \
	  TYP_LIBS="$(call RESULTS_SETTING,TYP_LIB_FILES)" \
	  FAST_LIBS="$(call RESULTS_SETTING,FAST_LIB_FILES)"; \
	status=0; \
	for corner in slow typ fast; do \
	  for mode in func shift capture; do \
	    case $$corner in slow) libs=$$SLOW_LIBS ;; typ) libs=$$TYP_LIBS ;; fast) libs=$$FAST_LIBS ;; esac; \
	    log=$(RESULTS_BUILD)/timing/$${mode}_$$corner.log; \
	    SUMMARY_DB=$(RESULTS_DB) SUMMARY_MODE=$$mode SUMMARY_CORNER=$$corner SUMMARY_LIBS="$$libs" \
	      SUMMARY_CONSTRAINTS=$(RESULTS_CONSTRAINTS) \
	      SUMMARY_OUT=$(abspath $(RESULTS_BUILD))/timing/$${mode}_$$corner.tsv \
	      timeout 1800 openroad -exit -no_init -no_splash -threads 2 scripts/timing_summary.tcl > $$log 2>&1 & \
	  done; \
	  wait; \
	  for mode in func shift capture; do \
	    log=$(RESULTS_BUILD)/timing/$${mode}_$$corner.log; \
	    grep -v '^\[\|^$$' $$log | tail -n 3; \
	    tail -n 1 $$log | grep -q '^TIMING SUMMARY PASS$$' || status=1; \
	  done; \
	done; exit $$status

# Scan chain crossings between shift groups and clock trees, with their
# shift slack at every corner
RESULTS_CHAINS ?= $(dir $(RESULTS_DB))scan_chains.txt
chain-crossings:
	@mkdir -p $(RESULTS_BUILD)/chains
	@export LORCA_CUT_RESISTANCE="$(call RESULTS_SETTING,LORCA_CUT_RESISTANCE)" \
	  LORCA_CAP_SCALE="$(call RESULTS_SETTING,LORCA_CAP_SCALE)" \
	  RCX_RULES="$(call RESULTS_SETTING,RCX_RULES)"; \
	status=0; \
	for corner in slow typ fast; do \
	  setting=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  log=$(RESULTS_BUILD)/chains/$$corner.log; \
	  SUMMARY_DB=$(RESULTS_DB) SUMMARY_CHAINS=$(RESULTS_CHAINS) SUMMARY_CORNER=$$corner \
	    SUMMARY_LIBS="$$($(RESULTS_ORFS) print-$$setting | sed 's/^[A-Z_]*: //')" \
	    SUMMARY_OUT=$(abspath $(RESULTS_BUILD))/chains/$$corner.tsv \
	    timeout 1800 openroad -exit -no_init -no_splash -threads 2 scripts/chain_crossings.tcl > $$log 2>&1; \
	  grep -v '^\[\|^$$' $$log | tail -n 2; \
	  tail -n 1 $$log | grep -q '^CHAIN CROSSINGS PASS$$' || status=1; \
	done; exit $$status

# doc/results.rst from a run: RESULTS_RUN names it, RESULTS_SIGNOFF holds its
# sign-off report and CHECKS_BUILD its own checks' logs
RESULTS_RUN     ?= $(error RESULTS_RUN names the run)
RESULTS_SIGNOFF ?= build/signoff/lorca_llr
results: timing-summary chain-crossings
	python3 scripts/results.py $(RESULTS_RUN) $$(git rev-parse --short HEAD) $(RESULTS_SIGNOFF) \
	  $(or $(CHECKS_BUILD),build/checks) $(RESULTS_BUILD) doc/results.rst
