# ----------------------------------------------------------------------------
# Makefile    Lorca-LLR build, tests and sign-off
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/lorca_llr.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_JOBS   := 8

include flow/flow.mk
include flow/views.mk
include tests/cases/clock_reset/clock_reset.mk
-include model/murphi/model.mk
include scripts/checks.mk
include scripts/pinout.mk
include scripts/results.mk
include scripts/exceptions.mk
include scripts/fill.mk
include scripts/power.mk

.PHONY: help lint unit-tests bench bench-seeds signoff-quick signoff-early ci signoff signoff-record views

help:
	@echo "make lint         chip lint (Verilator) and synthesis check (Yosys)"
	@echo "make unit-tests   unit testbenches"
	@echo "make bench        top-level testbench, every run"
	@echo "make bench-seeds  every run at 20 seeds"
	@echo "make model        Murphi protocol models (outside CI)"
	@echo "make synth|floorplan|gpl|place   physical flow stages"
	@echo "make check-floorplan   floorplan and scan targets on the placed database"
	@echo "make ci           what CI runs"
	@echo "make signoff      the whole flow, checks, sign-off and views (hours)"
	@echo "make signoff-record   sign-off run that renews runs/signoff.csv"
	@echo "make views        hand-off views of the final database"

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

lint:
	sh tests/cases/lint/run.sh

unit-tests: test-clock-reset
	sh tests/cases/port_rx/run.sh
	sh tests/cases/port_rx_word_gate/run.sh
	sh tests/cases/framer/run.sh
	sh tests/cases/framer_ports/run.sh
	sh tests/cases/link_tx/run.sh
	sh tests/cases/spi_regs/run.sh
	sh tests/cases/retx_ctrl/run.sh
	sh tests/cases/ack_rx/run.sh

bench:
	sh tests/cases/bench/run.sh

# Every run at its own seed and 19 more, outside sign-off
bench-seeds:
	bash tests/cases/bench/seeds.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Function checks on the sources: the lock, design.json, the bench,
# coverage and mutants
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/quick

# Constraints and taps on the globally placed database
signoff-early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

ci: signoff-quick gpl check-floorplan signoff-early

# The whole level from a clean checkout to GDS, the project's own checks,
# every sign-off check and the hand-off views; all run, and any fails the
# target. The project's checks run beside the sign-off run on 4 threads,
# and the current density check reads the sign-off run's IR solution
# after it. The sign-off run compares its figures with runs/signoff.csv,
# so that a rebuild that drifts fails; signoff-record writes them there,
# after a change that is meant to move them.
signoff: gds
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	sh scripts/tool_versions.sh | tee $(SIGNOFF_OUT)/versions.txt || status=1; \
	$(MAKE) checks > $(SIGNOFF_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lorca_llr || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/checks.log; \
	$(MAKE) check-current-density CHECKS_SIGNOFF_IR=$(SIGNOFF_OUT)/lorca_llr/ir || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-record: gds
	mkdir -p $(SIGNOFF_OUT)
	sh scripts/tool_versions.sh | tee $(SIGNOFF_OUT)/versions.txt
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/lorca_llr

# The hand-off views of the chip's final database (flow/views.mk)
views: $(FLOW_ECO_STAMPS)/gds.done
