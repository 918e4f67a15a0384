#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Damaged hand-off views that each read-back must reject
# ----------------------------------------------------------------------------

# Usage: sh tests/cases/views/run.sh [views folder, default build/views]
#
# The views come from 'make views'. Each case first reads the good view,
# which must pass, then a damaged copy, which must fail with the expected
# miss in its log, so that a read-back that merely could not run does not
# count.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
views=${1:-build/views}
name=$views/lorca_llr
out=$views/cases
mkdir -p "$out"

status=0

read_back() {
  make --no-print-directory -f flow/views.mk views-read VIEWS_OUT="$views" \
    VIEWS_READ="$1" VIEWS_FILE="$2" VIEWS_ARG="$3" VIEWS_READ_LOG="$4" > "$4.make" 2>&1
}

expect_pass() {
  if read_back "$1" "$2" "$3" "$out/$4.good.log"; then
    echo "$4: good view passes"
  else
    echo "$4: good view FAILED, see $out/$4.good.log"
    status=1
  fi
}

expect_fail() {
  read_back "$1" "$2" "$3" "$out/$5.log"
  result=$?
  if [ $result -ne 0 ] && grep -Eq "$4" "$out/$5.log"; then
    echo "$5: rejected as it should be"
    grep -E "$4" "$out/$5.log" | head -n 3 | sed 's/^/    /'
  else
    echo "$5: NOT rejected (exit $result), see $out/$5.log"
    status=1
  fi
}

for view in "$name.gds" "$name.lef" "$name.v" "$name.pg.v" "${name}_slow.lib" "$name.slow.spef" "${name}_func.sdc"; do
  [ -s "$view" ] || { echo "no view $view, run 'make views' first"; exit 1; }
done

# ----------------------------------------------------------------------------
# GDS: seal ring removed
# ----------------------------------------------------------------------------

$PYTHON_EXE "$here/remove_seal_ring.py" "$name.gds" "$out/no_seal_ring.gds" > "$out/no_seal_ring.make.log" 2>&1 \
  || { echo "could not make no_seal_ring.gds"; exit 1; }
expect_pass gds "$name.gds" "" gds_no_seal_ring
expect_fail gds "$out/no_seal_ring.gds" "" '^Seal ring in the top cell +FAIL' gds_no_seal_ring

# ----------------------------------------------------------------------------
# LEF: the pin of one bond pad dropped
# ----------------------------------------------------------------------------

awk '/^  PIN ack_frame$/ { skip = 1 } !skip { print } /^  END ack_frame$/ { skip = 0 }' "$name.lef" > "$out/missing_pin.lef"
expect_pass lef "$name.lef" "" lef_missing_pin
expect_fail lef "$out/missing_pin.lef" "" '^Bond pad pins +FAIL +85 of 86' lef_missing_pin

# ----------------------------------------------------------------------------
# Netlists: a cell that no library has, and a supply pin left open
# ----------------------------------------------------------------------------

sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' "$name.v" > "$out/unknown_cell.v"
expect_pass netlist "$name.v" 0 netlist_unknown_cell
expect_fail netlist "$out/unknown_cell.v" 0 'ORD-2013.*sg13g2_nand2_9' netlist_unknown_cell

sed '0,/\.VDD(VDD),/s//.VDD(),/' "$name.pg.v" > "$out/open_supply.pg.v"
expect_pass netlist "$name.pg.v" 1 netlist_open_supply
expect_fail netlist "$out/open_supply.pg.v" 1 '^Supply pins connected +FAIL' netlist_open_supply

# ----------------------------------------------------------------------------
# Liberty: file cut short
# ----------------------------------------------------------------------------

head -n -40 "${name}_slow.lib" > "$out/cut_short.lib"
expect_pass liberty "${name}_slow.lib" "" liberty_cut_short
expect_fail liberty "$out/cut_short.lib" "" 'LIBERTY READ-BACK FAIL: read_liberty.*syntax error' liberty_cut_short

# ----------------------------------------------------------------------------
# SPEF: the section of one routed net dropped
# ----------------------------------------------------------------------------

awk '/^\*D_NET / { count++; if (count == 200) skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$name.slow.spef" > "$out/missing_net.slow.spef"
expect_pass spef "$name.slow.spef" slow spef_missing_net
expect_fail spef "$out/missing_net.slow.spef" slow '^Nets left unannotated +FAIL +1 nets' spef_missing_net

# ----------------------------------------------------------------------------
# SDC: a port that the netlist does not have
# ----------------------------------------------------------------------------

sed 's/get_ports {ack_frame}/get_ports {ack_frame_in}/' "${name}_func.sdc" > "$out/unknown_port.sdc"
expect_pass sdc "${name}_func.sdc" "" sdc_unknown_port
expect_fail sdc "$out/unknown_port.sdc" "" '^SDC read without warnings +FAIL' sdc_unknown_port

# ----------------------------------------------------------------------------
# SDC: clk_core not created, so its registers are unclocked
# ----------------------------------------------------------------------------

# The spare flops' unclocked pins are taken out of the clock setup check by
# name; registers of the logic without a clock must still fail it
grep -v 'create_clock -name clk_core ' "${name}_func.sdc" > "$out/no_core_clock.sdc"
grep -q 'create_clock -name clk_core ' "${name}_func.sdc" || { echo "no clk_core in ${name}_func.sdc"; exit 1; }
expect_fail sdc "$out/no_core_clock.sdc" "" '^Clock setup +FAIL' sdc_no_core_clock

exit $status
