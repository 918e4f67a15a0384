# ----------------------------------------------------------------------------
# fill_tiles.py    Activ, GatPoly and metal fill on a fixed grid
# ----------------------------------------------------------------------------

# The kit's Activ and GatPoly filler flattens the whole chip and does not
# finish on this die, so the same kind of fill is laid here on a fixed
# grid. Every instance outline is kept clear, which leaves the cells' own
# devices untouched and fills the halos, channels and pad ring gaps.
#
# Metal1 to Metal5 are filled here too, and the kit's filler lays only the
# top metals. Fill near a wire loads it, and the sign-off extraction reads
# the database, where the fill is not. The metal fill therefore keeps away
# from the wires on its own layer and on the layers below and above, and
# comes closer only in the density windows that need it. The clock wires,
# read from the final database, are kept clear in every pass.

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_FILL = (5, 22)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)
PR_BOUNDARY = (189, 0)
NO_METAL_FILL = (160, 0)
DEVICE_LAYERS = ((1, 0), (5, 0), (6, 0), (31, 0))
METALS = (8, 10, 30, 50, 67)
METAL_NAMES = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

# Activ squares of 4 um on a 5 um pitch, alternating by column with pairs
# of GatPoly bars of 1.6 x 4.2 um. Fill of one kind keeps 1 um from its
# own kind and 0.8 um from the other.
PITCH = 5.0
ACTIV_SIZE = 4.0
POLY_WIDTH = 1.6
POLY_LENGTH = 4.2
POLY_GAP = 1.0

# Metal clearance from macros and pads, and Metal1 clearance from the
# logic cells
METAL_CLEARANCE = 0.6
CELL_CLEARANCE = 1.0

# Metal fill: the free space in tiles of at most 4.8 um (MFil.a2 allows 5)
# on a 6 um pitch, at least 1 um wide (MFil.a1) and 0.42 um apart
# (MFil.b). The first pass keeps 1.5 um (Metal2) or 2 um (Metal3 to
# Metal5) from the wires on the layer, the gaps that the kit's filler
# leaves between its squares, and stays off the wires of the routing
# layers below and above, where fill adds the most load. The second pass
# may cross those wires, and the third comes to 0.5 um of the wires
# (MFil.c asks for 0.42); each is laid only in the windows that are short
# after the pass before. Metal1 carries no signal wire and keeps 0.5 um.
SHAPE_TILE = 4.8
SHAPE_PITCH = 6.0
SHAPE_WIDTH = 1.0
SHAPE_SPACE = 0.42
WIDE_CLEARANCE = {8: 0.5, 10: 1.5, 30: 2.0, 50: 2.0, 67: 2.0}
CLOSE_CLEARANCE = {8: 0.5, 10: 0.5, 30: 0.5, 50: 0.5, 67: 0.5}
# Windows still under the target after the three passes are laid again on
# a grid of the tile and MFil.b alone, which fills about 85% of open space
# against 64%
DENSE_PITCH = SHAPE_TILE + SHAPE_SPACE
PASSES = ((WIDE_CLEARANCE, False), (WIDE_CLEARANCE, True), (CLOSE_CLEARANCE, True))
NEIGHBOURS = {8: (10,), 10: (30,), 30: (10, 50), 50: (30, 67), 67: (50,)}
CROSSING_CLEARANCE = 0.5

# Clock nets: no fill within 3.5 um of a clock wire on its layer (the
# timing check lists fill within 3 um), nor within 0.5 um of one on any
# other metal. OpenRCX adds the fill's load to a wire two layers away when
# the layer between is empty, so the keep-out spans the whole stack.
CLOCK_CLEARANCE = 3.5
CLOCK_CROSSING_CLEARANCE = 0.5
CLOCK_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# Density windows of the kit's deck (800 um, stepped by 400 um, the last
# row and column flush with the die edge), and the targets with two points
# over MFil.h (25%) and Mn.j (35%)
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_TARGET = 0.27
GLOBAL_TARGET = 0.37

# Fill shapes listed for the timing check: Metal1 to TopMetal1 within this
# distance of a wire on the same layer or the one below or above
LISTED_REACH = 3.0

# Clearance from instance outlines: AFil.i (1.5 um to PWell:block) is the
# largest of the Activ and GatPoly fill rules
OUTLINE_MARGIN = 1.5

# Macros and pads are kept clear whole, and their insides are not read.
# The SRAMs hold no Metal5, so there the pads alone are kept clear.
SKIPPED_CELLS = ("RM_IHPSG13*", "sg13g2_IOPad*", "bondpad*", "sg13g2_Filler*", "sg13g2_Corner*")

PAD_CELLS = ("sg13g2_IOPad*", "bondpad*", "sg13g2_Filler*", "sg13g2_Corner*")

# Core filler cells, which hold only their supply rails, and the logic
# cells, whose insides are not read
FILLER_CELLS = ("sg13g2_fill_",)
LOGIC_CELLS = ("sg13g2_",)


def window_starts(low, high, size, step):
    starts = list(range(low, max(high - size, low) + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def list_fill(layout, top, path, wires=None):
    """Writes the metal fill near the wires, the kit's top metal fill included."""
    reach = int(round(LISTED_REACH / layout.dbu))
    order = [metal for metal in METAL_NAMES if layout.find_layer(metal, 22) is not None]
    wires = wires or {}
    near = {metal: (wires[metal] if metal in wires else region_of(layout, top, (metal, 0), SKIPPED_CELLS)).sized(reach)
            for metal in order}
    count = 0
    with open(path, "w") as stream:
        stream.write("# layer x0 y0 x1 y1 in database units\n")
        for position, metal in enumerate(order):
            reached = db.Region()
            for other in order[max(position - 1, 0):position + 2]:
                reached += near[other]
            for polygon in region_of(layout, top, (metal, 22)).interacting(reached).each():
                for piece in [polygon] if polygon.is_box() else polygon.decompose_trapezoids():
                    bbox = piece.bbox()
                    stream.write(f"{METAL_NAMES[metal]} {bbox.left} {bbox.bottom} {bbox.right} {bbox.top}\n")
                    count += 1
    print(f"{count} fill shapes near wires listed in {path}")


def read_clock_wires(path):
    wires = {metal: db.Region() for metal in METALS}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5 or line.startswith("#"):
                continue
            if fields[0] not in CLOCK_LAYERS:
                continue
            wires[CLOCK_LAYERS[fields[0]]].insert(db.Box(*map(int, fields[1:])))
    return {metal: region.merged() for metal, region in wires.items()}


def region_of(layout, cell, layer, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, cell, index)
    for pattern in skip:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def main(input_path, output_path, shapes_path, clock_path=None):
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

    # Metal1 keeps clear of every cell but the filler cells, whose rails
    # are read, and of the other cells by 1 um. No signal is routed on it.
    filler_outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(FILLER_CELLS):
            filler_outlines.insert(instance.bbox())
    filler_outlines.merge()
    logic_outlines = (outlines - filler_outlines).merged()

    # Every metal is filled with the free space itself, cut into tiles,
    # since squares on a fixed grid left Metal2 at 15% in the routed core
    # (run full1), where short wires and via pads cut the space up.
    # The tiles keep an empty window under 64% (MFil.k allows 75), are
    # opened so that no part is narrower than MFil.a1, and lose the pieces
    # that come closer to each other than MFil.b.
    def tile_grid(pitch):
        grid = db.Region()
        step = um(pitch)
        x = box.left
        while x < box.right:
            y = box.bottom
            while y < box.top:
                grid.insert(db.Box(x, y, x + um(SHAPE_TILE), y + um(SHAPE_TILE)))
                y += step
            x += step
        return grid

    tiles = tile_grid(SHAPE_PITCH)
    dense_tiles = None

    def fill_shapes(free, grid):
        shapes = (free.merged() & grid).sized(-um(SHAPE_WIDTH / 2)).sized(um(SHAPE_WIDTH / 2)).merged()
        close = shapes.space_check(um(SHAPE_SPACE)).polygons()
        narrow = shapes.width_check(um(SHAPE_WIDTH)).polygons()
        return shapes - shapes.interacting(close + narrow)

    # The deck measures density over the die's boundary, or its extent
    # where none is drawn
    boundary = region_of(layout, top, PR_BOUNDARY)
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    windows = []
    size = um(WINDOW)
    for left in window_starts(die.left, die.right, size, um(WINDOW_STEP)):
        for bottom in window_starts(die.bottom, die.top, size, um(WINDOW_STEP)):
            windows.append(db.Box(left, bottom, left + size, bottom + size))

    pads = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(tuple(pattern.rstrip("*") for pattern in PAD_CELLS)):
            pads.insert(instance.bbox())
    pads.merge()
    nofill = region_of(layout, top, NO_METAL_FILL)

    wires = {metal: region_of(layout, top, (metal, 0), SKIPPED_CELLS) for metal in METALS[1:]}
    # Metal1 rails of the filler cells and of the top level
    logic = tuple(f"{name}*" for name in LOGIC_CELLS)
    wires[METALS[0]] = region_of(layout, top, (METALS[0], 0), SKIPPED_CELLS + logic)
    wires[METALS[0]] += region_of(layout, top, (METALS[0], 0), SKIPPED_CELLS) & filler_outlines
    # Clock wires from the database
    clock_keepout = {metal: db.Region() for metal in METALS}
    if clock_path:
        clock = read_clock_wires(clock_path)
        for metal in METALS:
            clock_keepout[metal] += clock[metal].sized(um(CLOCK_CLEARANCE))
            for other in METALS:
                if other != metal:
                    clock_keepout[metal] += clock[other].sized(um(CLOCK_CROSSING_CLEARANCE))
        shapes_read = sum(region.count() for region in clock.values())
        print(f"Clock keep-out from {shapes_read} clock wire shapes of {clock_path}")

    for metal in METALS:
        keepout = (pads if metal == METALS[-1] else macros).sized(um(METAL_CLEARANCE))
        keepout += clock_keepout[metal]
        keepout += nofill + region_of(layout, top, (metal, 23))
        if metal == METALS[0]:
            keepout += logic_outlines.sized(um(CELL_CLEARANCE))
        crossing = db.Region()
        for other in NEIGHBOURS[metal]:
            crossing += wires[other]
        crossing = crossing.sized(um(CROSSING_CLEARANCE))
        clear = {}

        # Density as the deck reads it, with every cell's metal. Fill keeps
        # clear of that metal, so the two areas add.
        drawn = region_of(layout, top, (metal, 0))
        drawn_area = [drawn.area(window) for window in windows]
        drawn_total = drawn.area()
        def lay(scope, scope_windows, grid, shapes):
            """The passes within scope, the windows given, beside the shapes
            laid already; returns the new shapes and a line for each pass."""
            added_all = db.Region()
            report = []
            # The first pass everywhere in scope, each later one in the
            # windows that are short and, while the die is short, in the
            # sparsest windows until it is not
            short = scope_windows
            for number, (clearance, over_wires) in enumerate(PASSES):
                distance = clearance[metal]
                if distance not in clear:
                    clear[distance] = wires[metal].sized(um(distance))
                laid = shapes + added_all
                if number == 0:
                    area = scope
                else:
                    density = [(drawn_in + laid.area(window)) / window.area()
                               for drawn_in, window in zip(drawn_area, windows)]
                    short = [window for window, value in zip(windows, density) if value < WINDOW_TARGET]
                    sparse = (drawn_total + laid.area()) / die.area() < GLOBAL_TARGET
                    if not short and not sparse:
                        break
                    area = scope if sparse else scope & db.Region(short).merged()
                free = area - clear[distance] - laid.sized(um(SHAPE_SPACE)) - keepout
                if not over_wires:
                    free -= crossing
                added = fill_shapes(free, grid)
                if number > 0:
                    ranked = sorted(zip(density, range(len(windows))))
                    chosen = list(short)
                    kept = added.inside(db.Region(chosen).merged()) if chosen else db.Region()
                    for _, index in ranked:
                        if not sparse or (drawn_total + laid.area() + kept.area()) / die.area() >= GLOBAL_TARGET:
                            break
                        if windows[index] not in chosen:
                            chosen.append(windows[index])
                            kept = added.inside(db.Region(chosen).merged())
                    added = kept
                    short = chosen
                added_all += added
                report.append(f"{added.count()} in {len(short)} windows")
            return added_all, report

        shapes, report = lay(inside, windows, tiles, db.Region())

        # Windows still under the target are laid again on the dense grid
        # (run dev22: Metal2 at 24.7% in one window after every pass, where
        # M2Fil.h asks for 25%). The fill wholly inside them is replaced, and
        # the new fill keeps its space from the fill that crosses their
        # edges.
        density = [(drawn_in + shapes.area(window)) / window.area()
                   for drawn_in, window in zip(drawn_area, windows)]
        short = [window for window, value in zip(windows, density) if value < WINDOW_TARGET]
        if short:
            if dense_tiles is None:
                dense_tiles = tile_grid(DENSE_PITCH)
            scope = inside & db.Region(short).merged()
            kept = shapes - shapes.inside(scope)
            added, dense_report = lay(scope, short, dense_tiles, kept)
            shapes = kept + added
            report.append(f"again on the dense grid in {len(short)} windows: {', '.join(dense_report)}")

        top.shapes(layout.layer(metal, 22)).insert(shapes)
        density = [(drawn_in + shapes.area(window)) / window.area() for drawn_in, window in zip(drawn_area, windows)]
        print(f"{METAL_NAMES[metal]} fill: {', '.join(report)}; {mm2(shapes):.3f} mm2, density "
              f"{100 * (drawn_total + shapes.area()) / die.area():.1f}% of the die, lowest window "
              f"{100 * min(density):.1f}%")

    if shapes_path:
        list_fill(layout, top, shapes_path, wires)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_path, options)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--list":
        listed = db.Layout()
        listed.read(sys.argv[2])
        list_fill(listed, listed.top_cells()[0], sys.argv[3])
    elif len(sys.argv) in (3, 4, 5):
        main(*sys.argv[1:])
    else:
        sys.exit("usage: fill_tiles.py INPUT.gds OUTPUT.gds [FILL_SHAPES.txt [CLOCK_SHAPES.txt]]\n"
                 "       fill_tiles.py --list FILLED.gds FILL_SHAPES.txt")
