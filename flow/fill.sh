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

# TopMetal1 and TopMetal2 by the kit's filler. Its Activ and GatPoly step
# runs flat over the whole chip and does not end on this die, and its metal
# fill comes to 0.42 um of the wires, so Activ, GatPoly and Metal1 to
# Metal5 are filled by our own script. That also lists the fill near the
# wires beside the GDS, for the timing check with fill.
top=${output%.gds}_top_metal.gds
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/filler.py" \
  -rd output_file="$top" -rd no_activ -rd no_metal "$input"
test -s "$top"

# Clock wires of the final database, kept clear of the metal fill
clock=${output%.gds}_clock.txt
CLOCK_DB=$(dirname "$input")/6_final.odb CLOCK_SHAPES=$clock \
  openroad -exit -no_init -no_splash "$here/clock_shapes.tcl"
test -s "$clock"

python3 "$here/fill_tiles.py" "$top" "$output" "${output%.gds}_fill.txt" "$clock"
rm -f "$top"
