#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Ack receiver testbench
# ----------------------------------------------------------------------------

# Exits non-zero unless every run prints PASS and exits cleanly
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/ack_rx}
mkdir -p "$BUILD"

check_run() {
  log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    cat "$log"
    echo "FAIL: $*"
    exit 1
  fi
}

# The clock phases are random delays that may be zero. A port left
# unconnected is an error, because Verilator ties it to 0 and a reset input
# then holds the receiver in reset.
verilator --binary --timing --assert -Wno-fatal -Wno-ZERODLY -Werror-PINMISSING --timescale 1ps/1ps -j 2 \
  --top-module lorca_ack_rx_tb --Mdir "$BUILD/obj" -o lorca_ack_rx_tb \
  rtl/lorca_crc_pkg.sv \
  rtl/lorca_sync.sv \
  rtl/lorca_reset_sync.sv \
  rtl/lorca_clock_gate.sv \
  tests/cases/lint/sg13g2_slgcp_1.v \
  tests/cases/common/gate_write_check.sv \
  rtl/lorca_ack_rx.sv \
  tests/cases/ack_rx/lorca_ack_rx_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

# Each seed draws its own clock phases
for SEED in 1 2 3 4 5 6 7 8; do
  check_run "$BUILD/seed_$SEED.log" "$BUILD/obj/lorca_ack_rx_tb" +seed=$SEED
done

# Bad input: the gate of entry 3 never opens, which the gate check must
# report in its own words
LOG="$BUILD/ack_rx_cut_gate.log"
"$BUILD/obj/lorca_ack_rx_tb" +seed=1 +cut_gate=u_cg_entry_3 > "$LOG" 2>&1 || true
grep -m 3 'FAIL gate' "$LOG" || true
if grep -q '^PASS' "$LOG" || ! grep -q '^FAIL gate g_entry.u_cg_entry\[3\]: needed write with the gate closed' "$LOG"; then
  echo "FAIL gate check passed with the enable of u_cg_entry[3] cut"
  exit 1
fi
echo "PASS gate check fails as expected with the enable of u_cg_entry[3] cut"
