#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Retransmission controller, rotator and detector testbenches
# ----------------------------------------------------------------------------

# Exits non-zero unless every run prints PASS and exits cleanly
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/retx_ctrl}
CASE=tests/cases/retx_ctrl
mkdir -p "$BUILD"

# C++ optimization off, because the build takes far longer than the runs
FLAGS="--binary --timing --assert -Wno-fatal -j 2 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"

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

# ----------------------------------------------------------------------------
# Rotator and leading-zero detector
# ----------------------------------------------------------------------------

verilator $FLAGS --top-module lorca_rotate_lzd_tb --Mdir "$BUILD/rotate_lzd" -o tb \
  rtl/lorca_rotate.sv \
  rtl/lorca_lzd.sv \
  $CASE/lorca_rotate_lzd_tb.sv > "$BUILD/rotate_lzd_build.log" 2>&1 || { cat "$BUILD/rotate_lzd_build.log"; exit 1; }
check_run "$BUILD/rotate_lzd.log" "$BUILD/rotate_lzd/tb"

# ----------------------------------------------------------------------------
# Controller, both window sizes
# ----------------------------------------------------------------------------

for WINDOW in 64 32; do
  verilator $FLAGS -GWINDOW_BLOCKS=$WINDOW --top-module lorca_retx_ctrl_tb --Mdir "$BUILD/window_$WINDOW" -o tb \
    rtl/lorca_rotate.sv \
    rtl/lorca_lzd.sv \
    rtl/lorca_clock_gate.sv \
    rtl/lorca_retx_ctrl.sv \
    tests/cases/lint/sg13g2_slgcp_1.v \
    tests/cases/common/gate_write_check.sv \
    $CASE/lorca_retx_ctrl_tb.sv > "$BUILD/window_${WINDOW}_build.log" 2>&1 || { cat "$BUILD/window_${WINDOW}_build.log"; exit 1; }
  for SEED in 1 2 3; do
    check_run "$BUILD/window_${WINDOW}_seed_$SEED.log" "$BUILD/window_$WINDOW/tb" +seed=$SEED
  done
done

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The gate of slot group 0 never opens after the reset, which the gate check
# must report in its own words
LOG="$BUILD/window_64_cut_gate.log"
"$BUILD/window_64/tb" +seed=1 +cut_gate=u_cg_slots_0 > "$LOG" 2>&1 || true
grep -m 3 'FAIL gate' "$LOG" || true
if grep -q '^PASS' "$LOG" || ! grep -q '^FAIL gate g_slot_group.u_cg_slots\[0\]: needed write with the gate closed' "$LOG"; then
  echo "FAIL gate check passed with the enable of u_cg_slots[0] cut"
  exit 1
fi
echo "PASS gate check fails as expected with the enable of u_cg_slots[0] cut"
