#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Bad inputs that the current density check must reject
# ----------------------------------------------------------------------------

# Usage: sh tests/cases/current_density/run.sh [sign-off ir folder]
#        CHECKS_BUILD=dir puts the outputs under dir/cases
#
# Each case edits a copy of the sign-off currents. It passes when the check
# exits non-zero and its output shows the expected miss, so that a check
# that merely could not run does not count.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
ir=$(cd "${1:-$root/build/signoff/lorca_llr/ir}" && pwd) || exit 1
db=$ir/../layout/final.odb
build=${CHECKS_BUILD:-build/checks}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/cases/current_density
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

check() {
  timeout 1800 openroad -python -no_splash -exit "$root/scripts/check_current_density.py" "$1" "$db"
}

# ----------------------------------------------------------------------------
# One Metal1 rail segment at 20 times its current
# ----------------------------------------------------------------------------

mkdir -p "$out/scaled"
cp "$ir/VSS.current.csv" "$out/scaled/"
awk -F, 'BEGIN { OFS = "," }
         NR == FNR { if ($1 == "Metal1" && $4 == "Metal1" && ($7 < 0 ? -$7 : $7) > worst) { worst = ($7 < 0 ? -$7 : $7); line = FNR }; next }
         FNR == line { $7 = sprintf("%.4e", $7 * 20) }
         { print }' "$ir/VDD.current.csv" "$ir/VDD.current.csv" > "$out/scaled/VDD.current.csv"
expect_fail scaled "^Over +VDD Metal1" check "$out/scaled"

# ----------------------------------------------------------------------------
# Current column renamed
# ----------------------------------------------------------------------------

mkdir -p "$out/renamed"
cp "$ir/VSS.current.csv" "$out/renamed/"
sed '1s/,Current$/,Current (A)/' "$ir/VDD.current.csv" > "$out/renamed/VDD.current.csv"
expect_fail renamed "FAIL: .*columns" check "$out/renamed"

# ----------------------------------------------------------------------------
# A layer without a limit
# ----------------------------------------------------------------------------

mkdir -p "$out/layer"
cp "$ir/VSS.current.csv" "$out/layer/"
sed '2s/^Metal1,\(.*\),Metal1,/Metal9,\1,Metal9,/' "$ir/VDD.current.csv" > "$out/layer/VDD.current.csv"
expect_fail layer "FAIL: .*no limit for layer Metal9" check "$out/layer"

exit $status
