# ----------------------------------------------------------------------------
# check_gds.py    Read-back of the chip's GDS by KLayout
# ----------------------------------------------------------------------------

import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

TITLE = "GDS READ-BACK"
failures = 0


def verdict(name, passed, figure):
    global failures
    print(f"{name:<36} {'pass' if passed else 'FAIL'} {figure}")
    if not passed:
        failures += 1


def give_up(message):
    print(f"{TITLE} FAIL: {message}")
    sys.exit(1)


for name in ("VIEWS_GDS", "VIEWS_TOP", "VIEWS_PADS", "VIEWS_LAYER_PROPERTIES"):
    if not os.environ.get(name, "").strip():
        give_up(f"{name} is not set")
gds = os.environ["VIEWS_GDS"]
top_name = os.environ["VIEWS_TOP"]
pads = int(os.environ["VIEWS_PADS"])

# Layer numbers by name from the kit's layer properties
numbers = {}
for entry in tree.parse(os.environ["VIEWS_LAYER_PROPERTIES"]).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        numbers[name] = (int(layer), int(datatype))
seal_name = "EdgeSeal.drawing"
fill_names = ["Activ.filler", "GatPoly.filler"] + \
    [f"Metal{index}.filler" for index in range(1, 6)] + ["TopMetal1.filler", "TopMetal2.filler"]
unknown = [name for name in [seal_name] + fill_names if name not in numbers]
if unknown:
    give_up(f"no layer {', '.join(unknown)} in {os.environ['VIEWS_LAYER_PROPERTIES']}")

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    give_up(f"cannot read {gds}: {error}")


def layer_index(name):
    layer, datatype = numbers[name]
    return layout.find_layer(layer, datatype)


# ----------------------------------------------------------------------------
# Top cell and seal ring
# ----------------------------------------------------------------------------

tops = layout.top_cells()
names = [cell.name for cell in tops]
verdict("Top cell", names == [top_name], ", ".join(names) or "none")
if top_name not in names:
    give_up(f"no top cell {top_name}")
top = layout.cell(top_name)
outline = top.dbbox()
print(f"Top cell {top_name}: {outline.width():.3f} x {outline.height():.3f} um, {layout.cells()} cells")

# The seal ring is an instance in the top cell whose subtree holds the
# EdgeSeal layer and whose outline is the chip's
seal = layer_index(seal_name)
rings = []
if seal is not None:
    for instance in top.each_inst():
        if not instance.cell.bbox(seal).empty():
            rings.append(instance)
outer = [instance for instance in rings if instance.dbbox() == outline]
verdict("Seal ring in the top cell", len(outer) == 1,
        ", ".join(f"{instance.cell.name} {instance.dbbox()}" for instance in rings) or "none")

# ----------------------------------------------------------------------------
# Fill and bond pads
# ----------------------------------------------------------------------------

empty = []
for name in fill_names:
    index = layer_index(name)
    if index is None or top.bbox(index).empty():
        empty.append(name.split(".")[0])
verdict("Fill on every filled layer", not empty,
        f"missing on {', '.join(empty)}" if empty else f"{len(fill_names)} layers")

bond_pads = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("bondpad"))
verdict("Bond pads", bond_pads == pads, f"{bond_pads} of {pads}")

if failures:
    print(f"{TITLE} FAIL: {failures} items missed")
    sys.exit(1)
print(f"{TITLE} PASS")
