#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Bad inputs that each project check must reject
# ----------------------------------------------------------------------------

# Usage: sh tests/cases/checks/run.sh [database with a clock tree]
#        CHECKS_CASES="name ..." runs only the cases named
#        CHECKS_BUILD=dir puts the outputs under dir/cases
#
# Each case feeds one check a broken input or a tightened limit. It passes
# when the check exits non-zero and its log shows the expected miss, so that
# a check that merely could not run does not count.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scripts=$root/scripts
results=$root/build/flow/results/ihp-sg13g2/lorca_llr/${FLOW_VARIANT:-eco}
db=${1:-$results/6_final.odb}
chains=$(dirname "$db")/scan_chains.txt
[ -r "$chains" ] || chains=$results/scan_chains.txt
build=${CHECKS_BUILD:-build/checks}
case $build in /*) ;; *) build=$root/$build ;; esac
out=$build/cases
mkdir -p "$out"
cd "$root"

# Sign-off's extraction settings, as checks.mk passes them
LORCA_CUT_RESISTANCE=$(sed -n 's/^export LORCA_CUT_RESISTANCE *= *//p' flow/config.mk)
LORCA_CAP_SCALE=$(sed -n 's/^export LORCA_CAP_SCALE *= *//p' flow/config.mk)
RCX_RULES=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
CHECK_PARASITICS=$build/parasitics
export LORCA_CUT_RESISTANCE LORCA_CAP_SCALE RCX_RULES CHECK_PARASITICS

status=0

wanted() {
  [ -z "${CHECKS_CASES:-}" ] && return 0
  for selected in $CHECKS_CASES; do
    [ "$selected" = "$1" ] && return 0
  done
  return 1
}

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

openroad="timeout 1800 openroad -exit -no_init -no_splash -threads ${CHECKS_THREADS:-4}"

# ----------------------------------------------------------------------------
# Scan shift: two flops of chain 3 swapped
# ----------------------------------------------------------------------------

if wanted scan_swapped; then
  CASE_IN=$db CASE_CHAINS=$chains CASE_OUT=$out/chain_swapped.odb \
    openroad -exit -no_init -no_splash "$here/swap_chain_flops.tcl" > "$out/chain_swapped.make.log" 2>&1 \
    || { echo "could not make chain_swapped.odb"; exit 1; }
  expect_fail scan_swapped "^chain 3 position" env CHECK_DB="$out/chain_swapped.odb" CHECK_CHAINS="$chains" \
    CHECK_OUT="$out/scan_swapped" sh "$scripts/check_scan_shift.sh"
fi

# ----------------------------------------------------------------------------
# Four-state reset: the link divider left without a reset
# ----------------------------------------------------------------------------

if wanted reset_unreset; then
  rm -rf "$out/rtl_unreset"
  cp -r "$root/rtl" "$out/rtl_unreset"
  sed -i "s/link_divider <= 1'b0;/link_divider <= link_divider;/" "$out/rtl_unreset/lorca_clock_reset.sv"
  grep -q 'link_divider <= link_divider;' "$out/rtl_unreset/lorca_clock_reset.sv" \
    || { echo "could not remove the divider reset"; exit 1; }
  expect_fail reset_unreset "UNKNOWN" env CHECK_RTL="$out/rtl_unreset" CHECK_OUT="$out/reset_unreset" \
    sh "$scripts/check_reset_x.sh"
fi

# ----------------------------------------------------------------------------
# clk_fe insertion: limits lowered to 1 ns, and no capacitance scale for
# the corner
# ----------------------------------------------------------------------------

if wanted fe_insertion_limit; then
  expect_fail fe_insertion_limit '^clk_fe insertion, every flop +FAIL' env CHECK_DB="$db" CHECK_CORNER=slow \
    CHECK_FE_LIMIT=1.0 CHECK_XOFF_LIMIT=1.0 $openroad "$scripts/check_fe_insertion.tcl"
fi
if wanted fe_insertion_no_scale; then
  expect_fail fe_insertion_no_scale 'FE INSERTION FAIL: LORCA_CAP_SCALE has no scale for slow' env CHECK_DB="$db" \
    CHECK_CORNER=slow LORCA_CAP_SCALE="typ 1" $openroad "$scripts/check_fe_insertion.tcl"
fi

# ----------------------------------------------------------------------------
# Shift groups: separation limit raised to the full 20 ns, and a functional
# gate's test pin cut off scan_en, so that the gate may close in shift
# ----------------------------------------------------------------------------

if wanted group_separation_limit; then
  expect_fail group_separation_limit '^Separation, group .* FAIL' env CHECK_DB="$db" CHECK_CORNER=typ \
    CHECK_SEPARATION_LIMIT=20.0 $openroad "$scripts/check_shift_groups.tcl"
fi

if wanted group_gate_shut; then
  CASE_IN=$db CASE_OUT=$out/gate_test_cut.odb CASE_PIN=SCE \
    openroad -exit -no_init -no_splash "$here/cut_gate_pin.tcl" > "$out/gate_test_cut.make.log" 2>&1 \
    || { echo "could not make gate_test_cut.odb"; exit 1; }
  expect_fail group_gate_shut '^Functional gates open in shift +FAIL' env CHECK_DB="$out/gate_test_cut.odb" \
    CHECK_CORNER=typ $openroad "$scripts/check_shift_groups.tcl"
fi

# ----------------------------------------------------------------------------
# Chain crossings: a chain file that puts one flop in another group
# ----------------------------------------------------------------------------

if wanted chain_group; then
  awk '!/^#/ && $4 == "flop" && !done { $3 = ($3 + 1) % 4; done = 1 } { print }' "$chains" > "$out/chain_group.txt"
  cmp -s "$chains" "$out/chain_group.txt" && { echo "could not change a group in the chain file"; exit 1; }
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  expect_fail chain_group 'CHAIN CROSSINGS FAIL: 1 flops in another group' env SUMMARY_DB="$db" \
    SUMMARY_CHAINS="$out/chain_group.txt" SUMMARY_CORNER=slow SUMMARY_OUT="$out/chain_group.tsv" \
    SUMMARY_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    $openroad "$scripts/chain_crossings.tcl"
fi

# ----------------------------------------------------------------------------
# Clock slew: an SDC that limits clock paths to 50 ps, and a functional
# gate's clock pin cut off the tree
# ----------------------------------------------------------------------------

if wanted clock_slew_limit; then
  rm -rf "$out/constraints_slew"
  cp -r "$root/constraints" "$out/constraints_slew"
  sed -i 's/-clock_path 0.6/-clock_path 0.05/' "$out/constraints_slew/lorca_llr_shift.sdc"
  expect_fail clock_slew_limit '^Clock-path slew +FAIL' env CHECK_DB="$db" CHECK_MODE=shift CHECK_CORNER=slow \
    CHECK_CONSTRAINTS="$out/constraints_slew" $openroad "$scripts/check_clock_slew.tcl"
fi

if wanted clock_slew_gate; then
  CASE_IN=$db CASE_OUT=$out/gate_clock_cut.odb CASE_PIN=CLK \
    openroad -exit -no_init -no_splash "$here/cut_gate_pin.tcl" > "$out/gate_clock_cut.make.log" 2>&1 \
    || { echo "could not make gate_clock_cut.odb"; exit 1; }
  expect_fail clock_slew_gate '^Clock gates read +FAIL' env CHECK_DB="$out/gate_clock_cut.odb" CHECK_MODE=func \
    CHECK_CORNER=typ $openroad "$scripts/check_clock_slew.tcl"
fi

# ----------------------------------------------------------------------------
# Shift IR: limit lowered to 1 mV, a missing activity file and one cell's
# VDD pin off its net
# ----------------------------------------------------------------------------

# The shift activity of the good database, from the checks' own run if there
# is one
shift_activity() {
  activity=$build/scan_shift/$(basename "$db" .odb)/shift.vcd
  if [ ! -s "$activity" ]; then
    activity=$out/scan_good/shift.vcd
    if [ ! -s "$activity" ]; then
      CHECK_DB=$db CHECK_CHAINS=$chains CHECK_OUT=$out/scan_good CHECK_VCD=$activity \
        sh "$scripts/check_scan_shift.sh" > "$out/scan_good.log" 2>&1
    fi
  fi
}

if wanted ir_limit; then
  shift_activity
  expect_fail ir_limit 'drop at 1.25 x load +FAIL' env CHECK_DB="$db" CHECK_CORNER=fast CHECK_ACTIVITY="$activity" \
    CHECK_OUT="$out/ir_limit" CHECK_IR_LIMIT_MV=1.0 $openroad "$scripts/check_shift_ir.tcl"
fi
if wanted ir_no_activity; then
  expect_fail ir_no_activity 'SHIFT IR FAIL: cannot read' env CHECK_DB="$db" CHECK_ACTIVITY="$out/missing.vcd" \
    CHECK_OUT="$out/ir_no_activity" $openroad "$scripts/check_shift_ir.tcl"
fi
if wanted ir_supply_pin; then
  shift_activity
  CASE_IN=$db CASE_OUT=$out/supply_cut.odb \
    openroad -exit -no_init -no_splash "$here/cut_supply_pin.tcl" > "$out/supply_cut.make.log" 2>&1 \
    || { echo "could not make supply_cut.odb"; exit 1; }
  expect_fail ir_supply_pin '^Supply pins on a net +FAIL +1 of' env CHECK_DB="$out/supply_cut.odb" CHECK_CORNER=fast \
    CHECK_ACTIVITY="$activity" CHECK_OUT="$out/ir_supply_pin" $openroad "$scripts/check_shift_ir.tcl"
fi

# ----------------------------------------------------------------------------
# scan_en: the change moved to 19.5 ns after the edge, a functional gate's
# test pin and 100 scan flops cut off the scan_en tree
# ----------------------------------------------------------------------------

if wanted scan_en_window; then
  expect_fail scan_en_window '^scan_en setup, change at 19.5 ns +FAIL' env CHECK_DB="$db" CHECK_CORNER=fast \
    CHECK_OUT="$out/scan_en_window" CHECK_SCAN_EN_LATEST=19.5 $openroad "$scripts/check_scan_en.tcl"
fi
if wanted scan_en_gate; then
  if [ ! -s "$out/gate_test_cut.odb" ]; then
    CASE_IN=$db CASE_OUT=$out/gate_test_cut.odb CASE_PIN=SCE \
      openroad -exit -no_init -no_splash "$here/cut_gate_pin.tcl" > "$out/gate_test_cut.make.log" 2>&1 \
      || { echo "could not make gate_test_cut.odb"; exit 1; }
  fi
  expect_fail scan_en_gate '^Functional gates with a timed SCE +FAIL' env CHECK_DB="$out/gate_test_cut.odb" \
    CHECK_CORNER=typ CHECK_OUT="$out/scan_en_gate" $openroad "$scripts/check_scan_en.tcl"
fi
if wanted scan_en_cut; then
  CASE_IN=$db CASE_OUT=$out/scan_en_cut.odb \
    openroad -exit -no_init -no_splash "$here/cut_scan_enable.tcl" > "$out/scan_en_cut.make.log" 2>&1 \
    || { echo "could not make scan_en_cut.odb"; exit 1; }
  expect_fail scan_en_cut '^scan_en pins timed +FAIL' env CHECK_DB="$out/scan_en_cut.odb" CHECK_CORNER=typ \
    CHECK_OUT="$out/scan_en_cut" $openroad "$scripts/check_scan_en.tcl"
fi

# ----------------------------------------------------------------------------
# Top layer: a wire of the forwarded clock on TopMetal1
# ----------------------------------------------------------------------------

if wanted top_layer_wire; then
  CASE_IN=$db CASE_OUT=$out/top_wire.odb \
    openroad -exit -no_init -no_splash "$here/add_top_wire.tcl" > "$out/top_wire.make.log" 2>&1 \
    || { echo "could not make top_wire.odb"; exit 1; }
  expect_fail top_layer_wire '^Signal wiring above Metal5 +FAIL' env CHECK_DB="$out/top_wire.odb" \
    $openroad "$scripts/check_top_layer.tcl"
fi

exit $status
