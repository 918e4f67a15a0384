# ----------------------------------------------------------------------------
# pinout.mk    Pinout table and its check
# ----------------------------------------------------------------------------

PINOUT_DB      ?= $(or $(CHECKS_DB),build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb)
PINOUT_CHAINS  ?= $(dir $(PINOUT_DB))scan_chains.txt
PINOUT_DOC     ?= doc/pinout.rst
PINOUT_BUILD   ?= build/checks/pinout
PINOUT_PYTHON  := timeout 600 openroad -python -exit -no_init -no_splash

.PHONY: pinout check-pinout check-pinout-cases

pinout:
	PINOUT_DB=$(PINOUT_DB) PINOUT_CHAINS=$(PINOUT_CHAINS) PINOUT_OUT=$(PINOUT_DOC) \
	  $(PINOUT_PYTHON) scripts/pinout.py

# Passes only on its own last line, so that a crash or a time-out fails
check-pinout:
	@mkdir -p $(PINOUT_BUILD); \
	log=$(PINOUT_BUILD)/$(basename $(notdir $(PINOUT_DB))).log; \
	CHECK_DB=$(PINOUT_DB) CHECK_CHAINS=$(PINOUT_CHAINS) CHECK_PINOUT=$(PINOUT_DOC) \
	  $(PINOUT_PYTHON) scripts/check_pinout.py > $$log 2>&1; \
	grep -v '^\[\|^$$' $$log; \
	tail -n 1 $$log | grep -q '^PINOUT PASS$$'

check-pinout-cases:
	sh tests/cases/pinout/run.sh $(PINOUT_DB)
