#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Bad fill lists that the fill timing check must reject
# ----------------------------------------------------------------------------

# Usage: sh tests/cases/fill_timing/run.sh [final database]
#        CHECKS_BUILD=dir puts the outputs under dir/cases

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
db=${1:-$root/build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb}
case $db in /*) ;; *) db=$(pwd)/$db ;; esac
build=${CHECKS_BUILD:-build/checks}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/cases/fill_timing
mkdir -p "$out"
cd "$root"

status=0

expect_fail() {
  name=$1
  miss=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -Eq "$miss" "$out/$name.log"; then
    echo "$name: rejected as it should be"
    grep -E "$miss" "$out/$name.log" | head -n 3 | sed 's/^/    /'
  else
    echo "$name: NOT rejected (exit $result), see $out/$name.log"
    status=1
  fi
}

# Sign-off's extraction settings and the slow corner alone, which keeps a
# case to one mode and a few minutes
setting() {
  make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" "print-$1" | sed 's/^[A-Z_]*: //'
}
LORCA_CUT_RESISTANCE=$(setting LORCA_CUT_RESISTANCE)
LORCA_CAP_SCALE="slow $(setting LORCA_CAP_SCALE | sed 's/.*slow \([0-9.]*\).*/\1/')"
RCX_RULES=$(setting RCX_RULES)
SLOW_LIBS=$(setting SLOW_LIB_FILES)
export LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES SLOW_LIBS

check() {
  FILL_DB=$db FILL_SHAPES=$1 FILL_OUT=$out/$2 FILL_MODES=$3 FILL_THREADS=${CHECKS_THREADS:-4} \
    timeout 1800 openroad -exit -no_init -no_splash scripts/fill_timing.tcl
}

# ----------------------------------------------------------------------------
# Fill plates over and under every clock wire
# ----------------------------------------------------------------------------

CLOCK_DB=$db CLOCK_SHAPES=$out/clock_shapes.txt \
  openroad -exit -no_init -no_splash flow/clock_shapes.tcl > "$out/clock_shapes.log" 2>&1 \
  || { echo "could not list the clock wires"; exit 1; }
awk 'BEGIN { split("Metal1 Metal2 Metal3 Metal4 Metal5", metal, " "); for (i in metal) level[metal[i]] = i }
     $1 in level {
       for (step = -1; step <= 1; step += 2) {
         other = level[$1] + step
         if (other >= 1 && other <= 5) print metal[other], $2 - 1000, $3 - 1000, $4 + 1000, $5 + 1000
       }
     }' "$out/clock_shapes.txt" > "$out/clock_plates.txt"
expect_fail clock_plates "negative slack once the fill is counted" check "$out/clock_plates.txt" clock_plates capture

# ----------------------------------------------------------------------------
# Fill on a layer that the technology lacks
# ----------------------------------------------------------------------------

echo "Metal9 1000000 1000000 1004000 1004000" > "$out/no_layer.txt"
expect_fail no_layer "^The filled extraction failed" check "$out/no_layer.txt" no_layer capture

exit $status
