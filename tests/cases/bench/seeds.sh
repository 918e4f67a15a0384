#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# seeds.sh    Every bench run at twenty seeds, outside sign-off
# ----------------------------------------------------------------------------
#
# Usage: tests/cases/bench/seeds.sh [case ...]
# Each run takes its signed-off seed from run.sh and the nineteen below.
# RTL and BUILD work as in run.sh, JOBS sets the parallel runs (at most 8).

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD:-$root/build/tb_seeds}"
jobs="${JOBS:-8}"
if [ "$jobs" -gt 8 ]; then
  jobs=8
fi
seeds=(101 102 103 104 105 106 107 108 109 110 111 112 113 114 115 116 117 118 119)
limit_s=600
out="$build/seeds"
start_all=$(date +%s.%N)

# One build
BUILD="$build" bash "$root/tests/cases/bench/run.sh" --build-only || exit 1
rm -rf "$out"
mkdir -p "$out"

# The runs and their signed-off seeds, as run.sh lists them
eval "$(sed -n '/^cases=(/,/^)/p' "$root/tests/cases/bench/run.sh")"

selected=("$@")
names=()
for entry in "${cases[@]}"; do
  name=$(echo "$entry" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  names+=("$name")
  own=$(echo "$entry" | sed 's/.*+seed=\([0-9]*\).*/\1/')
  echo "$own ${seeds[*]}" > "$out/$name.seeds"
  for seed in $own "${seeds[@]}"; do
    args=$(echo "$entry" | sed "s/+seed=[0-9]*/+seed=$seed/; s/+verilator+seed+[0-9]*/+verilator+seed+$seed/")
    printf '%s\t%s\t%s\n' "$name" "$seed" "$args"
  done
done > "$out/jobs.txt"

# A run passes as in run.sh; otherwise its result is the first failing line
run_one() {
  local name=$1 seed=$2 args=$3
  local log="$out/$name.$seed.log"
  local status last line
  echo "plusargs $args +period_ns=7.142" > "$log"
  (cd "$root" && timeout "$limit_s" "$build/obj/lorca_tb" $args +period_ns=7.142 >> "$log" 2>&1)
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "pass" > "$out/$name.$seed.result"
    return
  fi
  line=$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$log")
  if [ -z "$line" ] && [ $status -eq 124 ]; then
    line="stopped after $limit_s s"
  elif [ -z "$line" ]; then
    line="exit status $status, last line: $last"
  fi
  echo "$line" > "$out/$name.$seed.result"
}

# Runs
running=0
while IFS=$'\t' read -r name seed args; do
  run_one "$name" "$seed" "$args" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done < "$out/jobs.txt"
wait

# Summary
total_failed=0
for name in "${names[@]}"; do
  passed=()
  failed=()
  for seed in $(cat "$out/$name.seeds"); do
    if [ "$(cat "$out/$name.$seed.result" 2>/dev/null)" = "pass" ]; then
      passed+=("$seed")
    else
      failed+=("$seed")
    fi
  done
  if [ ${#failed[@]} -eq 0 ]; then
    printf "%-20s %2d passed, %2d failed\n" "$name" ${#passed[@]} 0
  else
    printf "%-20s %2d passed, %2d failed (seeds %s)\n" "$name" ${#passed[@]} ${#failed[@]} "${failed[*]}"
  fi
  for seed in "${failed[@]}"; do
    printf "    seed %-4s %s\n" "$seed" "$(cat "$out/$name.$seed.result" 2>/dev/null || echo 'no result')"
  done
  total_failed=$((total_failed + ${#failed[@]}))
done
printf "wall time %.1f s, logs in %s\n" "$(echo "$(date +%s.%N) - $start_all" | bc)" "$out"
[ $total_failed -eq 0 ]
