#!/bin/sh
# ----------------------------------------------------------------------------
# tool_versions.sh    Versions of the tools and kit views in use
# ----------------------------------------------------------------------------

# Neither the flow scripts nor the kit carry a release number here, so
# they are named by the digest of the files that the flow reads

set -e

first_line() {
  "$@" 2>&1 | head -n 1 | tr -s ' ' | sed 's/ *$//'
}

tree_digest() {
  find "$@" -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c 1-16
}

for tool in openroad yosys klayout verilator iverilog signoff; do
  command -v $tool > /dev/null || { echo "$tool not found" >&2; exit 1; }
done

echo "openroad                 $(first_line openroad -version)"
echo "yosys                    $(first_line yosys -V)"
echo "klayout                  $(first_line klayout -v)"
echo "verilator                $(first_line verilator --version)"
echo "iverilog                 $(first_line iverilog -V)"
echo "signoff                  $(first_line signoff --version)"
echo "openroad-flow-scripts    $FLOW_HOME, scripts and platform digest $(tree_digest $FLOW_HOME/Makefile $FLOW_HOME/scripts $FLOW_HOME/platforms/ihp-sg13g2)"
echo "ihp-sg13g2               $PDK_ROOT/ihp-sg13g2, $(sed -n 's/^## \[\(.*\)\] - \(.*\)$/\1 \2/p' $PDK_ROOT/ihp-sg13g2/CHANGELOG.md | head -n 1), views digest $(tree_digest $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell $PDK_ROOT/ihp-sg13g2/libs.tech/klayout)"
