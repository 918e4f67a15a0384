#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Block framer unit testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/framer}
RTL=${RTL:-rtl}
SEED=${SEED:-1}
mkdir -p "$BUILD"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lorca_framer_tb --Mdir "$BUILD/obj" -o lorca_framer_tb \
  "$RTL/lorca_crc_pkg.sv" \
  "$RTL/lorca_rotate.sv" \
  "$RTL/lorca_lzd.sv" \
  "$RTL/lorca_clock_gate.sv" \
  "$RTL/lorca_framer.sv" \
  tests/cases/lint/sg13g2_slgcp_1.v \
  tests/cases/common/gate_write_check.sv \
  tests/cases/framer/lorca_framer_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/lorca_framer_tb" +verilator+seed+"$SEED" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" | grep -v '^INFO gate g_staging' | head -40 || true
if ! grep -q '^TEST PASS$' "$BUILD/tb.log" || grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"; then
  exit 1
fi

# Bad input: the staging gate of halfword 5 never opens, which the gate
# check must report in its own words
"$BUILD/obj/lorca_framer_tb" +verilator+seed+"$SEED" +cut_gate=u_cg_staging_5 > "$BUILD/framer_cut_gate.log" 2>&1 || true
grep -m 3 'FAIL gate' "$BUILD/framer_cut_gate.log" || true
if grep -q '^TEST PASS$' "$BUILD/framer_cut_gate.log" \
   || ! grep -q '^FAIL gate g_staging.u_cg_staging\[5\]: needed write with the gate closed' "$BUILD/framer_cut_gate.log"; then
  echo "FAIL gate check passed with the enable of u_cg_staging[5] cut"
  exit 1
fi
echo "INFO gate check fails as expected with the enable of u_cg_staging[5] cut"
