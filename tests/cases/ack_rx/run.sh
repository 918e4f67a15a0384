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
  --top-module lorca_ack_rx_tb --Mdir "$BUILD/obj" -o tb \
  rtl/lorca_crc_pkg.sv \
  rtl/lorca_sync.sv \
  rtl/lorca_reset_sync.sv \
  rtl/lorca_ack_rx.sv \
  tests/cases/ack_rx/lorca_ack_rx_tb.sv > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

# Each seed draws its own clock phases
for SEED in 1 2 3 4 5 6 7 8; do
  check_run "$BUILD/seed_$SEED.log" "$BUILD/obj/tb" +seed=$SEED
done
