# ----------------------------------------------------------------------------
# clock_reset.mk    Clock and reset unit testbench
# ----------------------------------------------------------------------------

CLOCK_RESET_TEST  := tests/cases/clock_reset
CLOCK_RESET_BUILD ?= build/tests/clock_reset

CLOCK_RESET_SOURCES := \
  $(CLOCK_RESET_TEST)/sg13g2_mux2_1.v \
  tests/cases/lint/sg13g2_slgcp_1.v \
  rtl/lorca_clock_mux.sv \
  rtl/lorca_clock_gate.sv \
  rtl/lorca_sync.sv \
  rtl/lorca_reset_sync.sv \
  rtl/lorca_clock_reset.sv \
  $(CLOCK_RESET_TEST)/lorca_clock_reset_tb.sv

.PHONY: test-clock-reset
test-clock-reset: $(CLOCK_RESET_SOURCES)
	mkdir -p $(CLOCK_RESET_BUILD)
	iverilog -g2012 -s lorca_clock_reset_tb -o $(CLOCK_RESET_BUILD)/tb.vvp $(CLOCK_RESET_SOURCES)
	vvp -n $(CLOCK_RESET_BUILD)/tb.vvp > $(CLOCK_RESET_BUILD)/tb.log
	grep -q '^TEST PASS$$' $(CLOCK_RESET_BUILD)/tb.log && ! grep -q 'FAIL' $(CLOCK_RESET_BUILD)/tb.log || { cat $(CLOCK_RESET_BUILD)/tb.log; exit 1; }
	grep 'INFO\|TEST' $(CLOCK_RESET_BUILD)/tb.log
