#!/bin/sh
# ----------------------------------------------------------------------------
# make_cases.sh    Bad inputs for the floorplan check
# ----------------------------------------------------------------------------

# Each case is made from a good stitched database and the flow settings, and
# the check must reject every one of them. The good inputs must pass.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
variant=${FLOW_VARIANT:-base}
flow_build=${FLOW_BUILD:-$root/build/flow}
results=$flow_build/results/ihp-sg13g2/lorca_llr/$variant
good_db=${1:-$results/3_3_place_gp.odb}
chains=$results/scan_chains.txt
config=$root/flow/config.mk
out=$flow_build/tests/floorplan
check=$root/scripts/check_floorplan.tcl
mkdir -p "$out"

run_check() {
  CHECK_DB=$1 CHECK_CONFIG=$2 CHECK_CHAINS=$3 \
    openroad -exit -no_init -no_splash "$check" > "$out/$4.log" 2>&1
}

# Bad databases
for kind in macro_r180 chain_broken copy_moved; do
  CASE_IN=$good_db CASE_OUT=$out/$kind.odb CASE_KIND=$kind \
    openroad -exit -no_init -no_splash "$here/make_bad_database.tcl" > "$out/$kind.make.log" 2>&1 \
    || { echo "could not make $kind.odb"; exit 1; }
done

# Bad settings
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' "$config" > "$out/top_layer.mk"
sed 's/^export MACRO_PLACE_HALO = .*/export MACRO_PLACE_HALO = 20 20/' "$config" > "$out/small_halo.mk"

status=0
expect() {
  expected=$1
  name=$2
  shift 2
  run_check "$@" "$name"
  result=$?
  if [ "$expected" = pass ] && [ $result -eq 0 ]; then
    echo "$name: passes as it should"
  elif [ "$expected" = fail ] && [ $result -ne 0 ]; then
    echo "$name: rejected as it should be"
    grep ' FAIL ' "$out/$name.log" | sed 's/^/    /'
  elif [ "$expected" = fail ]; then
    echo "$name: passed, but must be rejected"
    status=1
  else
    echo "$name: check returned $result on the good inputs"
    grep ' FAIL ' "$out/$name.log" | sed 's/^/    /'
  fi
}

expect pass good          "$good_db"              "$config"             "$chains"
expect fail macro_r180    "$out/macro_r180.odb"   "$config"             "$chains"
expect fail chain_broken  "$out/chain_broken.odb" "$config"             "$chains"
expect fail copy_moved    "$out/copy_moved.odb"   "$config"             "$chains"
expect fail top_layer     "$good_db"              "$out/top_layer.mk"   "$chains"
expect fail small_halo    "$good_db"              "$out/small_halo.mk"  "$chains"
expect fail no_database   "$out/missing.odb"      "$config"             "$chains"

# The flow's own checks after placement, on a constraint that matches
# nothing and on the turned SRAM
sed '$a set_false_path -to [get_pins u_core.u_no_such_unit.state_reg/D]' \
  "$root/constraints/lorca_llr_func.sdc" > "$out/unmatched.sdc"
rtl="$(ls "$root"/rtl/*_pkg.sv) $(ls "$root"/rtl/*.sv | grep -v _pkg.sv)"
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$flow_build" \
  FLOW_VARIANT="$variant" VERILOG_FILES="$rtl" SDC_FILE="$out/unmatched.sdc" \
  run RUN_SCRIPT="$root/flow/check_placed.tcl" RUN_LOG_NAME_STEM=bad_inputs_checks \
  CHECK_ODB="$out/macro_r180.odb" CHECK_STAGE=global > "$out/placed_checks.log" 2>&1
if grep -q "^Placement checks passed" "$out/placed_checks.log"; then
  echo "placed_checks: passed, but must be rejected"
  status=1
else
  echo "placed_checks: rejected as it should be"
  grep ' FAIL ' "$out/placed_checks.log" | sed 's/^/    /'
fi
exit $status
