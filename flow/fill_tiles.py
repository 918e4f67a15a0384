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

# Metal1 squares of 2 um on a 3 um pitch, at least 0.6 um clear of any
# metal on the same layer (MFil.c asks for 0.42), then of 1.2 um on a
# 1.7 um pitch, 0.5 um clear (MnFil.a1 asks for 1 um, MnFil.b for 0.42)
METAL_PASSES = ((2.0, 3.0, 0.6), (1.2, 1.7, 0.5))
METAL_CLEARANCE = 0.6
TRANS_CLEARANCE = 1.0

# Metal2 to Metal4: the free space in tiles
SHAPE_TILE = 4.8
SHAPE_PITCH = 6.0
SHAPE_CLEARANCE = 0.5
SHAPE_WIDTH = 1.0
SHAPE_SPACE = 0.42

# Clearance from instance outlines: AFil.i (1.5 um to PWell:block) is the
# largest of the Activ and GatPoly fill rules
OUTLINE_MARGIN = 1.5

# Macros and pads are kept clear whole, and their insides are not read
SKIPPED_CELLS = ("RM_IHPSG13*", "sg13g2_IOPad*", "bondpad*", "sg13g2_Filler*", "sg13g2_Corner*")

# Core filler cells, which hold only their supply rails, and the logic
# cells, whose insides are not read
FILLER_CELLS = ("sg13g2_fill_",)
LOGIC_CELLS = ("sg13g2_",)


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

    # Metal, around the wires and the kit's fill. Squares on a fixed grid
    # left Metal2 at 15% in the routed core, under the 25% that MnFil.h asks
    # of every 800 um window (run full1), since the free space there is cut
    # up by short wires and via pads. Metal2 to Metal4 are therefore filled
    # with the free space itself: what lies 0.5 um clear of the metal, cut
    # into tiles of at most 4.8 um (MFil.a2 allows 5) on a 6 um pitch, which
    # keeps an empty window under 64% (MFil.k allows 75), opened by 0.5 um so
    # that no part is narrower than 1 um (MFil.a1), and without the pieces
    # that come closer than 0.42 um to each other (MFil.b).
    #
    # Metal1 keeps clear of every cell but the filler cells, whose rails
    # are read, and of the other cells' transistors by 1 um (MnFil.d); it is
    # filled with squares, placed as instances of one fill cell a size.
    filler_outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(FILLER_CELLS):
            filler_outlines.insert(instance.bbox())
    filler_outlines.merge()
    logic_outlines = (outlines - filler_outlines).merged()

    tiles = db.Region()
    step = um(SHAPE_PITCH)
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            tiles.insert(db.Box(x, y, x + um(SHAPE_TILE), y + um(SHAPE_TILE)))
            y += step
        x += step

    for metal in METALS:
        first = metal == METALS[0]
        skip = SKIPPED_CELLS + (tuple(f"{name}*" for name in LOGIC_CELLS) if first else ())
        wires = region_of(layout, top, (metal, 0), skip)
        if first:
            wires += region_of(layout, top, (metal, 0), SKIPPED_CELLS) & filler_outlines
        if not first:
            fill = region_of(layout, top, (metal, 22), skip)
            blocked = (wires + fill).sized(um(SHAPE_CLEARANCE)) + macros.sized(um(METAL_CLEARANCE))
            free = (inside - blocked).merged()
            shapes = (free & tiles).sized(-um(SHAPE_WIDTH / 2)).sized(um(SHAPE_WIDTH / 2)).merged()
            close = shapes.space_check(um(SHAPE_SPACE)).polygons()
            narrow = shapes.width_check(um(SHAPE_WIDTH)).polygons()
            shapes -= shapes.interacting(close + narrow)
            top.shapes(layout.layer(metal, 22)).insert(shapes)
            print(f"Metal {metal} fill: {shapes.count()} shapes, {mm2(shapes):.3f} mm2")
            continue
        for size, pitch, clearance in METAL_PASSES:
            # The kit's fill and the squares of the passes before
            fill = region_of(layout, top, (metal, 22), skip)
            blocked = (wires + fill).sized(um(clearance)) + macros.sized(um(METAL_CLEARANCE))
            blocked += logic_outlines.sized(um(TRANS_CLEARANCE))
            metal_free = (inside - blocked).merged()
            cell = layout.create_cell(f"lorca_metal{metal}_fill_{int(size * 10)}")
            cell.shapes(layout.layer(metal, 22)).insert(db.Box(0, 0, um(size), um(size)))
            before = top.child_instances()
            top.fill_region(metal_free, cell.cell_index(), db.Box(0, 0, um(pitch), um(pitch)),
                            db.Point(box.left, box.bottom))
            placed = top.child_instances() - before
            print(f"Metal {metal} fill of {size} um: {placed} instances or arrays")
            if placed == 0:
                layout.delete_cell(cell.cell_index())

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_path, options)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: fill_tiles.py INPUT.gds OUTPUT.gds")
    main(sys.argv[1], sys.argv[2])
