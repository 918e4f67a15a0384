#!/bin/sh
# ----------------------------------------------------------------------------
# fill.sh    Metal and Activ fill of the merged GDS
# ----------------------------------------------------------------------------

set -eu

input=$1
output=$2
here=$(dirname "$0")

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Metal1 to TopMetal2 by the kit's filler. Its Activ and GatPoly step runs
# flat over the whole chip and does not end on this die, so those layers
# are filled by our own script on a grid, which also adds closer metal
# fill on Metal1 to Metal4.
metal=${output%.gds}_metal.gds
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/filler.py" \
  -rd output_file="$metal" -rd no_activ "$input"
test -s "$metal"

python3 "$here/fill_tiles.py" "$metal" "$output"
rm -f "$metal"
