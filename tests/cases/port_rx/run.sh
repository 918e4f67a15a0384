#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Port receiver unit testbench
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/port_rx}
RTL=${RTL:-rtl}
SEED=${SEED:-1}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module lorca_port_rx_tb --Mdir "$BUILD/obj" -o lorca_port_rx_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$RTL/lorca_crc_pkg.sv" \
  "$RTL/lorca_sync.sv" \
  "$RTL/lorca_clock_gate.sv" \
  tests/cases/lint/sg13g2_slgcp_1.v \
  "$RTL/lorca_sram_2p_256x16.sv" \
  "$RTL/lorca_port_rx.sv" \
  tests/cases/common/gate_write_check.sv \
  tests/cases/port_rx/lorca_port_rx_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

"$BUILD/obj/lorca_port_rx_tb" +verilator+seed+"$SEED" > "$BUILD/tb.log" 2>&1 || true
grep 'INFO\|FAIL\|TEST\|Assertion' "$BUILD/tb.log" || true
if ! grep -q '^TEST PASS$' "$BUILD/tb.log" || grep -q 'FAIL\|Assertion failed' "$BUILD/tb.log"; then
  exit 1
fi

# Bad input: the gate of the second header place never opens, which the
# gate check must report in its own words
"$BUILD/obj/lorca_port_rx_tb" +verilator+seed+"$SEED" +cut_gate=u_cg_header_next > "$BUILD/port_rx_cut_gate.log" 2>&1 || true
grep -m 3 'FAIL gate' "$BUILD/port_rx_cut_gate.log" || true
if grep -q '^TEST PASS$' "$BUILD/port_rx_cut_gate.log" \
   || ! grep -q '^FAIL gate u_cg_header_next: needed write with the gate closed' "$BUILD/port_rx_cut_gate.log"; then
  echo "FAIL gate check passed with the enable of u_cg_header_next cut"
  exit 1
fi
echo "INFO gate check fails as expected with the enable of u_cg_header_next cut"
