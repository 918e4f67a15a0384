# ----------------------------------------------------------------------------
# check_current_density.py    Supply grid currents against the EM limits
# ----------------------------------------------------------------------------

# Usage: [CHECK_EM_DERATE=1.0] openroad -python -exit check_current_density.py IR_DIR [DB]
# IR_DIR is a sign-off run's ir folder (VDD.current.csv, VSS.current.csv),
# DB the layout that it solved, by default IR_DIR/../layout/final.odb.

import csv
import math
import os
import sys
from collections import defaultdict

import odb

TITLE = "CURRENT DENSITY"
NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# SG13G2 Process Specification, section 2.15 (Maximum Current Densities).
# Lines: (narrow width in um, IMAX in mA up to it, JMAX in mA/um above it).
# Cuts: mA per cut. The section gives these for 11 years at 105 C. The kit
# states no figures at 125 C, so CHECK_EM_DERATE divides them for a hotter
# case.
LINES = {
    "Metal1":    (0.36, 0.36, 1.0),
    "Metal2":    (0.30, 0.60, 2.0),
    "Metal3":    (0.30, 0.60, 2.0),
    "Metal4":    (0.30, 0.60, 2.0),
    "Metal5":    (0.30, 0.60, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
CUTS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
DERATE = float(os.environ.get("CHECK_EM_DERATE", "1.0"))


def give_up(message):
    print(f"{TITLE} FAIL: {message}")
    sys.exit(1)


def line_limit_ma(layer, width_um):
    narrow, imax, jmax = LINES[layer]
    limit = imax if width_um <= narrow else jmax * width_um
    return limit / DERATE


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Every rectangle of the net is filed by layer in bins, wires and pin shapes
# alike. A via is filed under its cut layer with its number of cuts.
BIN = 20000


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, x0, y0, x1, y1, value):
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[layer, bx, by].append((x0, y0, x1, y1, value))

    def holding(self, layer, x, y):
        return [shape for shape in self.bins.get((layer, x // BIN, y // BIN), ())
                if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]

    def nearest(self, layer, p0, p1, reach):
        """The shape nearest the middle of p0 and p1 that meets their box grown by reach"""
        x0, x1 = sorted((p0[0], p1[0]))
        y0, y1 = sorted((p0[1], p1[1]))
        x0, y0, x1, y1 = x0 - reach, y0 - reach, x1 + reach, y1 + reach
        middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
        found = None
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for shape in self.bins.get((layer, bx, by), ()):
                    if shape[2] < x0 or shape[0] > x1 or shape[3] < y0 or shape[1] > y1:
                        continue
                    distance = math.hypot((shape[0] + shape[2]) / 2 - middle[0], (shape[1] + shape[3]) / 2 - middle[1])
                    if found is None or distance < found[0]:
                        found = (distance, shape)
        return found[1] if found else None


def net_shapes(net):
    shapes = Shapes()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                cuts = defaultdict(int)
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] += 1
                    else:
                        shapes.add(layer.getName(), x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(),
                                   y + via_box.yMax(), min(via_box.getDX(), via_box.getDY()))
                for cut_layer, count in cuts.items():
                    shapes.add(cut_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), count)
            else:
                width = min(box.getDX(), box.getDY())
                shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), width)

    # Pins of cells, pads and memories, and the bond pads that feed the net
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            width = min(rect.dx(), rect.dy())
            shapes.add(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), width)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                width = min(box.getDX(), box.getDY())
                shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), width)
    return shapes


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 2:
        give_up("no ir folder given")
    ir_dir = sys.argv[1]
    db_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ir_dir, "..", "layout", "final.odb")
    if not os.path.isfile(db_path):
        give_up(f"cannot read {db_path}")
    for net_name in NETS:
        if not os.path.isfile(os.path.join(ir_dir, f"{net_name}.current.csv")):
            give_up(f"cannot read {os.path.join(ir_dir, net_name + '.current.csv')}")

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cut_between = {}
    for layer in tech.getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
            cut_between[layer.getLowerLayer().getName(), layer.getUpperLayer().getName()] = layer.getName()

    print(f"Layout     {db_path}")
    print(f"Limits     SG13G2 process specification 2.15, divided by {DERATE:g}")

    worst = {}
    over = []
    unmatched = defaultdict(int)
    segments = 0
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            give_up(f"no net {net_name} in {db_path}")
        shapes = net_shapes(net)
        path = os.path.join(ir_dir, f"{net_name}.current.csv")
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [name.strip() for name in header] != COLUMNS:
                give_up(f"{path}: columns are {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1 = (row[0], float(row[1]), float(row[2]),
                                                      row[3], float(row[4]), float(row[5]))
                    current_ma = abs(float(row[6])) * 1000.0
                except (ValueError, IndexError):
                    give_up(f"{path} line {number}: cannot read {row}")
                segments += 1
                p0 = (round(x0 * dbu), round(y0 * dbu))
                p1 = (round(x1 * dbu), round(y1 * dbu))

                if layer0 == layer1:
                    if layer0 not in LINES:
                        give_up(f"{path} line {number}: no limit for layer {layer0}")
                    # The widest shape holding both ends carries the segment.
                    # Where none holds both, the narrowest at either end is taken.
                    both = [s for s in shapes.holding(layer0, *p0) if s[0] <= p1[0] <= s[2] and s[1] <= p1[1] <= s[3]]
                    if both:
                        width = max(s[4] for s in both)
                    else:
                        ends = shapes.holding(layer0, *p0) + shapes.holding(layer0, *p1)
                        if not ends:
                            unmatched[layer0] += 1
                            continue
                        width = min(s[4] for s in ends)
                    width_um = width / dbu
                    limit = line_limit_ma(layer0, width_um)
                    kind = layer0
                    size = f"{width_um:.2f} um"
                else:
                    kind = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if kind is None or kind not in CUTS:
                        give_up(f"{path} line {number}: no via layer between {layer0} and {layer1}")
                    # The solver joins a via to the nearest node on each of
                    # its layers, so the via lies between the two ends
                    via = shapes.nearest(kind, p0, p1, 2 * dbu)
                    if via is None:
                        unmatched[kind] += 1
                        continue
                    cuts = via[4]
                    limit = CUTS[kind] * cuts / DERATE
                    size = f"{cuts} cuts"

                ratio = current_ma / limit if limit > 0 else math.inf
                inside = core.xMin() <= p0[0] <= core.xMax() and core.yMin() <= p0[1] <= core.yMax()
                entry = (ratio, net_name, kind, current_ma, limit, size, x0, y0, x1, y1,
                         "" if inside else " (pad feed)")
                if kind not in worst or ratio > worst[kind][0]:
                    worst[kind] = entry
                if ratio > 1.0:
                    over.append(entry)

    # ----------------------------------------------------------------------------
    # Verdict
    # ----------------------------------------------------------------------------

    order = list(LINES) + list(CUTS)
    print(f"Segments   {segments} of {', '.join(NETS)}")
    print(f"{'layer':<10} {'net':<4} {'mA':>9} {'limit mA':>9} {'ratio':>7}  {'size':<10} where")
    for kind in sorted(worst, key=order.index):
        ratio, net_name, _, current_ma, limit, size, x0, y0, x1, y1, feed = worst[kind]
        print(f"{kind:<10} {net_name:<4} {current_ma:9.4f} {limit:9.3f} {ratio:7.3f}  {size:<10} "
              f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}){feed}")
    for ratio, net_name, kind, current_ma, limit, size, x0, y0, x1, y1, feed in sorted(over, reverse=True):
        print(f"Over       {net_name} {kind} {current_ma:.4f} mA, limit {limit:.3f} mA ({size}), ratio {ratio:.3f}, "
              f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}){feed}")
    failed = False
    for kind, count in sorted(unmatched.items()):
        print(f"Unmatched  {count} segments on {kind} lie on no shape of the layout")
        failed = True
    if over:
        print(f"{len(over)} segments over their limit")
        failed = True
    if failed:
        print(f"{TITLE} FAIL")
        sys.exit(1)
    print(f"{TITLE} PASS")
    sys.exit(0)


main()
