#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build the Lorca-LLR testbench and run every case
# ----------------------------------------------------------------------------
#
# Usage: tests/cases/bench/run.sh [case ...]
#        tests/cases/bench/run.sh --build-only
# With no case named, all of them run. RTL names another RTL folder, BUILD
# another build folder and RUN_ARGS adds simulator arguments to every run
# (tests/cases/bench/mutants.py uses all three). tests/cases/bench/seeds.sh
# builds with --build-only and reads the case list below.

# make bench starts it with sh, and the case list needs bash arrays
if [ -z "${BASH_VERSION:-}" ]; then
  exec bash "$0" "$@"
fi

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD:-$root/build/tb}"
rtl_dir="${RTL:-$root/rtl}"
run_args="${RUN_ARGS:-}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$build"

cases=(
  "+test=workload +seed=1"
  "+test=resets_mid_traffic +seed=2"
  "+test=resets_minimum +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=crc_and_framing +seed=4"
  "+test=loss_and_timeout +seed=5"
  "+test=window_full +seed=6"
  "+test=stale_acks +seed=7"
  "+test=nack_latency +seed=8"
  "+test=spi_registers +seed=9"
  "+test=xoff_limits +seed=10"
  "+test=collisions +seed=11"
  "+test=random_mix +seed=12"
)

# Build
# Variables without an initial value start from +verilator+rand+reset:
# zeros by default, random values where a case asks for them
rtl=$(ls "$rtl_dir"/*_pkg.sv; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
verilator --binary --timing -j 3 -O3 \
  --top-module lorca_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  --x-initial unique --x-assign unique \
  +define+FUNCTIONAL \
  -Mdir "$build/obj" -o lorca_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $rtl \
  "$root/model/lorca_ref_pkg.sv" \
  "$root/tb/lorca_tb.sv" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
if [ "${1:-}" = "--build-only" ]; then
  exit 0
fi

# Runs
selected=("$@")
passed=0
failed=0
start_all=$(date +%s.%N)
for entry in "${cases[@]}"; do
  name=$(echo "$entry" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  echo "plusargs $entry +period_ns=7.142 $run_args" > "$log"
  (cd "$root" && "$build/obj/lorca_tb" $entry +period_ns=7.142 $run_args >> "$log" 2>&1)
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    result="pass"
  else
    failed=$((failed + 1))
    result="FAIL  $(grep -m 1 'BENCH FAIL\|%Error' "$log")"
  fi
  figure=$(grep -m 1 '^FIGURE' "$log")
  printf "%-20s %6.2f s  %s %s\n" "$name" "$seconds" "$result" "$figure"
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf "wall time %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
