#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    SPI register unit testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/spi_regs}
RTL=${RTL:-rtl}
mkdir -p "$BUILD"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lorca_spi_regs_tb --Mdir "$BUILD/obj" -o tb \
  $RTL/lorca_sync.sv \
  $RTL/lorca_clock_gate.sv \
  tests/cases/lint/sg13g2_slgcp_1.v \
  $RTL/lorca_config_sync.sv \
  $RTL/lorca_spi_regs.sv \
  tests/cases/spi_regs/lorca_spi_regs_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/tb" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" || true
grep -q '^TEST PASS$' "$BUILD/tb.log" && ! grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"
