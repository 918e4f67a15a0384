#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Bad constraints that the exception check must reject
# ----------------------------------------------------------------------------

# Usage: sh tests/cases/exceptions/run.sh [final database]
#        EXCEPTIONS_CASES_BUILD=dir puts the outputs under dir
#
# Each case edits one copy of the constraints. It passes when the check
# exits non-zero and its output shows the expected miss, so that a check
# that merely could not run does not count.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
db=${1:-$root/build/flow/results/ihp-sg13g2/lorca_llr/eco/6_final.odb}
out=${EXCEPTIONS_CASES_BUILD:-$root/build/exceptions_dev}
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

# Constraints copy for one case; the edit must have taken
constraints() {
  rm -rf "$out/constraints_$1"
  cp -r "$root/constraints" "$out/constraints_$1"
  echo "$out/constraints_$1"
}

table() {
  name=$1
  mode=$2
  shift 2
  make --no-print-directory -f scripts/exceptions.mk exception-table EXCEPTIONS_DB="$db" \
    EXCEPTIONS_MODES="$mode" EXCEPTIONS_BUILD="$out/$name" "$@"
}

# ----------------------------------------------------------------------------
# A crossing bound that names clk_fe on both sides
# ----------------------------------------------------------------------------

dir=$(constraints inside)
cat >> "$dir/lorca_llr_func.sdc" <<'SDC'
# Same bound, front end to core and front end
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks {clk_core clk_fe}]
SDC
line=$(wc -l < "$dir/lorca_llr_func.sdc")
expect_fail inside_one_clock "set_max_delay at .*lorca_llr_func.sdc:$line covers [0-9]+ paths inside one clock" \
  table inside_one_clock func EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# Func without the scan data cut
# ----------------------------------------------------------------------------

dir=$(constraints scan_func)
sed -i '/^set_disable_timing -from CLK -to SCD/d' "$dir/lorca_llr_func.sdc"
grep -q 'to SCD' "$dir/lorca_llr_func.sdc" && { echo "could not remove the scan data cut"; exit 1; }
expect_fail scan_data_func 'SCD checks timed in func: setup [1-9][0-9]*' \
  table scan_data_func func EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# Shift with the scan data cut of the 1x flops
# ----------------------------------------------------------------------------

dir=$(constraints scan_shift)
echo 'set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbpq_1}]' \
  >> "$dir/lorca_llr_shift.sdc"
expect_fail scan_data_shift 'SCD checks timed in shift: setup [0-9]+, hold [0-9]+ of [0-9]+ scan flops' \
  table scan_data_shift shift EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# Shift with the scan data check of one chain flop cut
# ----------------------------------------------------------------------------

# The spare flops are left out of the count by name; one flop of a chain
# without its check must still fail
dir=$(constraints scan_one)
echo 'set_disable_timing -from CLK -to SCD [lindex [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" u_core.u_spi_regs.*] 0]' \
  >> "$dir/lorca_llr_shift.sdc"
expect_fail scan_data_one_flop 'SCD checks timed in shift: setup [0-9]+, hold [0-9]+ of [0-9]+ scan flops' \
  table scan_data_one_flop shift EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# Capture with the gating checks of the functional gates cut
# ----------------------------------------------------------------------------

dir=$(constraints gate_checks)
echo 'set_disable_timing -from CLK -to GATE [get_lib_cells */sg13g2_slgcp_1]' >> "$dir/lorca_llr_capture.sdc"
expect_fail gate_checks 'functional gate enables timed in capture: setup [0-9]+, hold [0-9]+ of [1-9][0-9]* gates' \
  table gate_checks capture EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# rst_n counted as unclocked with its removal checks left in
# ----------------------------------------------------------------------------

dir=$(constraints rst_n_hold)
sed -i '/^set_false_path -hold -from \[get_ports rst_n\]/d' "$dir/lorca_llr_func.sdc"
grep -q 'hold -from \[get_ports rst_n\]' "$dir/lorca_llr_func.sdc" && { echo "could not remove the removal cut"; exit 1; }
expect_fail rst_n_hold 'rst_n is counted as unclocked, but' \
  table rst_n_hold func EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# An option that the count does not follow
# ----------------------------------------------------------------------------

dir=$(constraints rise)
echo 'set_false_path -rise -from [get_clocks clk_fe] -to [get_clocks clk_spi]' >> "$dir/lorca_llr_func.sdc"
line=$(wc -l < "$dir/lorca_llr_func.sdc")
expect_fail unparsed_option "set_false_path at .*lorca_llr_func.sdc:$line: cannot count option -rise" \
  table unparsed_option func EXCEPTIONS_CONSTRAINTS="$dir"

# ----------------------------------------------------------------------------
# No database
# ----------------------------------------------------------------------------

expect_fail no_database 'EXCEPTIONS FAIL: cannot read' \
  make --no-print-directory -f scripts/exceptions.mk exception-table EXCEPTIONS_DB="$out/missing.odb" \
    EXCEPTIONS_MODES=func EXCEPTIONS_BUILD="$out/no_database"

exit $status
