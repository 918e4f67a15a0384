#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Chip lint with Verilator and synthesis check with Yosys
# ----------------------------------------------------------------------------

set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/tests/lint}
RTL=${RTL:-rtl}
LINT=tests/cases/lint
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"

for tool in verilator yosys; do
  command -v $tool > /dev/null || { echo "LINT FAIL: $tool not found"; exit 1; }
done
[ -d "$KIT" ] || { echo "LINT FAIL: PDK not found under $KIT"; exit 1; }

# The package goes first, every other unit in name order
SOURCES="$RTL/lorca_crc_pkg.sv"
for file in $RTL/*.sv; do
  [ "$file" = "$RTL/lorca_crc_pkg.sv" ] || SOURCES="$SOURCES $file"
done

# ----------------------------------------------------------------------------
# Verilator lint
# ----------------------------------------------------------------------------

SRAM_MODELS=$KIT/sg13g2_sram/verilog
if ! verilator --lint-only -Wall +define+FUNCTIONAL --top-module lorca_llr \
    $LINT/lint.vlt \
    $SOURCES \
    $LINT/sg13g2_*.v \
    "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM_MODELS/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    > "$BUILD/verilator.log" 2>&1; then
  cat "$BUILD/verilator.log"
  echo "LINT FAIL: verilator"
  exit 1
fi
echo "LINT PASS: verilator -Wall, $(ls $RTL/*.sv | wc -l) files"

# ----------------------------------------------------------------------------
# Yosys synthesis
# ----------------------------------------------------------------------------

STDCELL=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cat > "$BUILD/synth.ys" <<YOSYS
read_liberty -lib $STDCELL
read_liberty -lib $KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang --ignore-assertions $SOURCES
hierarchy -check -top lorca_llr
synth -top lorca_llr
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
check -assert
tee -o $BUILD/generic_stat.txt stat
dfflibmap -liberty $STDCELL
abc -liberty $STDCELL -D 7000
opt_clean
tee -o $BUILD/mapped_stat.txt stat -liberty $STDCELL
write_verilog -noattr $BUILD/mapped.v
YOSYS

if ! yosys -l "$BUILD/yosys.log" -s "$BUILD/synth.ys" > /dev/null 2>&1; then
  grep -i "error\|assert" "$BUILD/yosys.log" | head -20
  echo "LINT FAIL: yosys"
  exit 1
fi

# Every warning left must be one of the reasoned kinds below: ABC notes a
# network without flops for the purely combinational units
UNEXPECTED=$(grep -i "warning" "$BUILD/yosys.log" | grep -v "The network is combinational\|0 errors, 0 warnings" || true)
if [ -n "$UNEXPECTED" ]; then
  echo "$UNEXPECTED"
  echo "LINT FAIL: yosys warnings"
  exit 1
fi
echo "LINT PASS: yosys synth -top lorca_llr, no latch, check clean"

# ----------------------------------------------------------------------------
# Link select copies
# ----------------------------------------------------------------------------

# Each group of four link_data bits has its own send_high and send_valid
# flop. Their inputs are equal, so only the keep attribute stops synthesis
# from merging them into one flop each.
EXPECTED_COPIES=8
if ! grep -q 'u_core\.u_link_tx\.' "$BUILD/mapped.v"; then
  echo "LINT FAIL: no lorca_link_tx name in $BUILD/mapped.v"
  exit 1
fi
COPIES=$(grep -o '\.Q(\\u_core\.u_link_tx\.send_[a-z]*_group \[[0-9]*\])' "$BUILD/mapped.v" | sort -u | wc -l)
if [ "$COPIES" -ne "$EXPECTED_COPIES" ]; then
  grep -o '\.Q(\\u_core\.u_link_tx\.send_[^)]*)' "$BUILD/mapped.v" | sort -u
  echo "LINT FAIL: $COPIES link select flops, expected $EXPECTED_COPIES"
  exit 1
fi
echo "LINT PASS: $COPIES link select flops kept"
