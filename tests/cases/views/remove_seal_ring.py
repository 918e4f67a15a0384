# ----------------------------------------------------------------------------
# remove_seal_ring.py    Copy of a GDS without its seal ring
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
rings = [instance for instance in top.each_inst() if "sealring" in instance.cell.name]
if not rings:
    sys.exit(f"no seal ring instance in {top.name}")
for instance in rings:
    instance.delete()
layout.write(target)
print(f"removed {len(rings)} seal ring instances from {top.name}")
