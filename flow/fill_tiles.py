# ----------------------------------------------------------------------------
# fill_tiles.py    Activ, GatPoly and metal fill on a fixed grid
# ----------------------------------------------------------------------------

# The kit's Activ and GatPoly filler flattens the whole chip and does not
# finish on this die, so the same kind of fill is laid here on a fixed
# grid. Every instance outline is kept clear, which leaves the cells' own
# devices untouched and fills the halos, channels and pad ring gaps. The
# kit's metal fill keeps 1.5 to 2 um from every wire and leaves the
# sparsely routed core under the local density limit, so Metal1 to Metal4
# get a second, closer fill here.

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_FILL = (5, 22)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)
DEVICE_LAYERS = ((1, 0), (5, 0), (6, 0), (31, 0))
METALS = (8, 10, 30, 50)

# Activ squares of 4 um on a 5 um pitch, alternating by column with pairs
# of GatPoly bars of 1.6 x 4.2 um. Fill of one kind keeps 1 um from its
# own kind and 0.8 um from the other.
PITCH = 5.0
ACTIV_SIZE = 4.0
POLY_WIDTH = 1.6
POLY_LENGTH = 4.2
POLY_GAP = 1.0

# Metal squares of 2 um on a 3 um pitch, at least 0.6 um clear of any
# metal on the same layer (MFil.c asks for 0.42)
METAL_SIZE = 2.0
METAL_PITCH = 3.0
METAL_CLEARANCE = 0.6

# Clearance from instance outlines: AFil.i (1.5 um to PWell:block) is the
# largest of the Activ and GatPoly fill rules
OUTLINE_MARGIN = 1.5

# Macros and pads are kept clear whole, and their insides are not read
SKIPPED_CELLS = ("RM_IHPSG13*", "sg13g2_IOPad*", "bondpad*", "sg13g2_Filler*", "sg13g2_Corner*")


def region_of(layout, cell, layer, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, cell, index)
    for pattern in skip:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def main(input_path, output_path):
    layout = db.Layout()
    layout.read(input_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"Expected one top cell, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    def mm2(region):
        return region.area() * dbu * dbu / 1e6

    seal = region_of(layout, top, EDGE_SEAL).merged()
    if seal.is_empty():
        sys.exit("No seal ring (EdgeSeal) in the layout")
    inside = seal.holes()
    box = inside.bbox()

    # Instance outlines, less vias and the kit's metal fill arrays, which
    # are instances too and carry no device layer
    outlines = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("sealring", "VIA_")) or "_FILL_CELL" in name:
            continue
        outlines.insert(instance.bbox())
        if name.startswith(tuple(pattern.rstrip("*") for pattern in SKIPPED_CELLS)):
            macros.insert(instance.bbox())
    outlines.merge()
    macros.merge()

    # Activ and GatPoly
    seal_devices = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            for layer in DEVICE_LAYERS:
                seal_devices += region_of(layout, instance.cell, layer).transformed(instance.trans)
    keepout = outlines.sized(um(OUTLINE_MARGIN)) + seal_devices.sized(um(OUTLINE_MARGIN))
    keepout += region_of(layout, top, ACTIV_NOFILL) + region_of(layout, top, GATPOLY_NOFILL)
    free = (inside - keepout).merged()

    def device_tiles(x, y, column):
        if column % 2:
            left = x + um((PITCH - 2 * POLY_WIDTH - POLY_GAP) / 2)
            bottom = y + um((PITCH - POLY_LENGTH) / 2)
            return [("poly", db.Box(left, bottom, left + um(POLY_WIDTH), bottom + um(POLY_LENGTH))),
                    ("poly", db.Box(left + um(POLY_WIDTH + POLY_GAP), bottom,
                                    left + um(2 * POLY_WIDTH + POLY_GAP), bottom + um(POLY_LENGTH)))]
        offset = um((PITCH - ACTIV_SIZE) / 2)
        return [("activ", db.Box(x + offset, y + offset, x + offset + um(ACTIV_SIZE), y + offset + um(ACTIV_SIZE)))]

    activ_tiles = db.Region()
    poly_tiles = db.Region()
    pitch = um(PITCH)
    x = (box.left // pitch + 1) * pitch
    column = 0
    while x + pitch <= box.right:
        y = (box.bottom // pitch + 1) * pitch
        while y + pitch <= box.top:
            for kind, tile in device_tiles(x, y, column):
                (activ_tiles if kind == "activ" else poly_tiles).insert(tile)
            y += pitch
        x += pitch
        column += 1

    activ_fill = activ_tiles.inside(free)
    poly_fill = poly_tiles.inside(free)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ_fill)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(poly_fill)
    print(f"Device fill area {mm2(free):.3f} mm2 of {mm2(inside):.3f} mm2 inside the seal ring")
    print(f"Activ fill {activ_fill.count()} squares, {mm2(activ_fill):.3f} mm2")
    print(f"GatPoly fill {poly_fill.count()} bars, {mm2(poly_fill):.3f} mm2")

    # Metal, around the wires and the kit's fill. Metal1 also keeps clear
    # of the cells, whose insides are not read. The squares are placed as
    # instances of one fill cell a layer, which the layout's own region
    # fill lays far faster than a test of every grid point.
    for metal in METALS:
        skip = SKIPPED_CELLS + (("sg13g2_*",) if metal == METALS[0] else ())
        wires = region_of(layout, top, (metal, 0), skip) + region_of(layout, top, (metal, 22), skip)
        blocked = wires.sized(um(METAL_CLEARANCE)) + macros.sized(um(METAL_CLEARANCE))
        if metal == METALS[0]:
            blocked += outlines.sized(um(METAL_CLEARANCE))
        metal_free = (inside - blocked).merged()
        cell = layout.create_cell(f"lorca_metal{metal}_fill")
        cell.shapes(layout.layer(metal, 22)).insert(db.Box(0, 0, um(METAL_SIZE), um(METAL_SIZE)))
        before = top.child_instances()
        top.fill_region(metal_free, cell.cell_index(), db.Box(0, 0, um(METAL_PITCH), um(METAL_PITCH)),
                        db.Point(box.left, box.bottom))
        print(f"Metal {metal} fill {top.child_instances() - before} placements")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_path, options)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fill_tiles.py INPUT.gds OUTPUT.gds")
    main(sys.argv[1], sys.argv[2])
