#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Port receivers and framer unit testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/framer_ports}
RTL=${RTL:-rtl}
SEED=${SEED:-1}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module lorca_framer_ports_tb --Mdir "$BUILD/obj" -o lorca_framer_ports_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$RTL/lorca_crc_pkg.sv" \
  "$RTL/lorca_sync.sv" \
  "$RTL/lorca_clock_gate.sv" \
  tests/cases/lint/sg13g2_slgcp_1.v \
  "$RTL/lorca_sram_2p_256x16.sv" \
  "$RTL/lorca_port_rx.sv" \
  "$RTL/lorca_rotate.sv" \
  "$RTL/lorca_lzd.sv" \
  "$RTL/lorca_framer.sv" \
  tests/cases/framer_ports/lorca_framer_ports_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/lorca_framer_ports_tb" +verilator+seed+"$SEED" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" | head -40 || true
grep -q '^TEST PASS$' "$BUILD/tb.log" && ! grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"
