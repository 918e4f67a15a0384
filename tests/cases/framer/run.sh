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
  --top-module lorca_framer_tb --Mdir "$BUILD/obj" -o tb \
  "$RTL/lorca_crc_pkg.sv" \
  "$RTL/lorca_rotate.sv" \
  "$RTL/lorca_lzd.sv" \
  "$RTL/lorca_framer.sv" \
  tests/cases/framer/lorca_framer_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/tb" +verilator+seed+"$SEED" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" | head -40 || true
grep -q '^TEST PASS$' "$BUILD/tb.log" && ! grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"
