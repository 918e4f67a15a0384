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
  tests/cases/common/gate_write_check.sv \
  tests/cases/spi_regs/lorca_spi_regs_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/tb" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" || true
if ! grep -q '^TEST PASS$' "$BUILD/tb.log" || grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"; then
  exit 1
fi

# Bad input: the front-end settings copy never loads, which the gate check
# must report in its own words
"$BUILD/obj/tb" +cut_gate=u_config_fe > "$BUILD/spi_regs_cut_gate.log" 2>&1 || true
grep -m 3 'FAIL gate' "$BUILD/spi_regs_cut_gate.log" || true
if grep -q '^TEST PASS$' "$BUILD/spi_regs_cut_gate.log" \
   || ! grep -q '^FAIL gate u_config_fe\.u_cg_config: needed write with the gate closed' "$BUILD/spi_regs_cut_gate.log"; then
  echo "FAIL gate check passed with the enable of u_config_fe.u_cg_config cut"
  exit 1
fi
echo "INFO gate check fails as expected with the enable of u_config_fe.u_cg_config cut"
