# ----------------------------------------------------------------------------
# exceptions.mk    Timing exception table and its check
# ----------------------------------------------------------------------------

EXCEPTIONS_DB          ?= build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb
EXCEPTIONS_BUILD       ?= build/exceptions
EXCEPTIONS_CONSTRAINTS ?= constraints
EXCEPTIONS_MODES       ?= func shift capture
EXCEPTIONS_UNCLOCKED   ?= rst_n
EXCEPTIONS_UNCLOCKED_MODES ?= func shift
EXCEPTIONS_OPENROAD    := timeout 1800 openroad -exit -no_init -no_splash -threads 1

# The slow corner's libraries as the flow reads them. MAKEFLAGS is cleared
# so that a dry run (-n) still reads the list instead of echoing it.
EXCEPTIONS_LIBS ?= $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/config.mk \
  --eval 'exceptions-slow-libs: ; @echo $$(SLOW_LIB_FILES)' exceptions-slow-libs \
  DESIGN_CONFIG=$(abspath flow/config.mk) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2)

.PHONY: exception-table exception-table-cases

# One session for each mode. The table is written whatever the verdicts,
# and the target passes only when every log ends in its own pass line, so
# that a crash or a time-out fails.
exception-table:
	@mkdir -p $(EXCEPTIONS_BUILD); status=0; \
	for mode in $(EXCEPTIONS_MODES); do \
	  log=$(EXCEPTIONS_BUILD)/$$mode.log; \
	  rm -f $(EXCEPTIONS_BUILD)/$$mode.tsv; \
	  case " $(EXCEPTIONS_UNCLOCKED_MODES) " in *" $$mode "*) unclocked="$(EXCEPTIONS_UNCLOCKED)" ;; *) unclocked="" ;; esac; \
	  EXCEPTIONS_DB=$(EXCEPTIONS_DB) EXCEPTIONS_MODE=$$mode EXCEPTIONS_LIBS="$(EXCEPTIONS_LIBS)" \
	  EXCEPTIONS_OUT=$(EXCEPTIONS_BUILD) EXCEPTIONS_UNCLOCKED_PORTS="$$unclocked" \
	  CHECK_CONSTRAINTS=$(EXCEPTIONS_CONSTRAINTS) \
	    $(EXCEPTIONS_OPENROAD) scripts/exception_table.tcl > $$log 2>&1; \
	  grep -v '^\[\|^$$' $$log; \
	  tail -n 1 $$log | grep -q '^EXCEPTIONS PASS$$' || status=1; \
	done; \
	python3 scripts/exception_table.py $(EXCEPTIONS_BUILD) $(EXCEPTIONS_BUILD)/exceptions.rst \
	  $(EXCEPTIONS_MODES) || status=1; \
	exit $$status

exception-table-cases:
	sh tests/cases/exceptions/run.sh $(EXCEPTIONS_DB)
