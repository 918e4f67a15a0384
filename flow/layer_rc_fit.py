#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_rc_fit.py    Wire estimate values fitted to an extraction
# ----------------------------------------------------------------------------

"""Fit the flow's wire estimate values to a routed database's extraction.

Usage: layer_rc_fit.py ROUTED.def EXTRACTED.spef LENGTHS_DIR STOCK_RC.tcl CAP_SCALE

LENGTHS_DIR holds the estimated lengths that layer_rc_fit.tcl writes for
the same database. EXTRACTED.spef is the corner's extraction, whose
capacitance is CAP_SCALE times nominal. The values are printed at nominal
capacitance, as flow/layer_rc.tcl holds them.
"""

import re
import sys

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FITTED = METALS[1:]

# Nets shorter than this are pin and via parasitics more than wire
SHORTEST = 100.0


# ============================================================================
# Readers
# ============================================================================

def read_def(path):
    """Use, routed length per metal (um) and via cuts of every net."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for entry in body.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.replace(";", " ").split()
            if not words or words[0] not in METALS:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                lengths[words[0]] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            if re.search(r"\)\s+Via\d_\w+", statement) and "RECT" not in statement:
                cuts += 1
        nets[name] = (use.group(1) if use else "SIGNAL", lengths, cuts)
    return nets


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names = {}
    units = {"C": 1.0, "R": 1.0}
    nets = {}
    current = None
    in_map = in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                value, unit = line.split()[1:3]
                units[line[1]] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                key, cap = line.split()[1:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(cap) * units["C"], 0.0]
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                current = None
            elif in_res and current is not None and line.strip():
                nets[current][1] += float(line.split()[3]) * units["R"]
    return nets


def read_stock(path):
    """The platform's set_layer_rc and set_wire_rc values, in ohm and fF per um."""
    layers, wires = {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            flags = [word for word in words[1:] if word in ("-signal", "-clock")]
            words = [word for word in words[1:] if word not in flags]
            options = dict(zip(words[0::2], words[1::2]))
            resistance = float(options.get("-resistance", 0)) * 1e3
            capacitance = float(options.get("-capacitance", 0)) * 1e3
            if "-layer" in options:
                layers[options["-layer"]] = (resistance, capacitance)
            elif "-via" in options:
                layers[options["-via"]] = (resistance, 0.0)
            for flag in flags:
                wires[flag[1:]] = (resistance, capacitance)
    return layers, wires


# ============================================================================
# Fits
# ============================================================================

def spread(predicted, actual):
    ratio = predicted / actual
    return (f"sum {predicted.sum() / actual.sum():.3f}, median {np.median(ratio):.3f},"
            f" 10% {np.quantile(ratio, 0.1):.3f}, 90% {np.quantile(ratio, 0.9):.3f}")


def through_origin(matrix, values):
    solution, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    return solution


def routed_fit(nets, extracted):
    """R and C per um of each metal on the router's own wires."""
    rows = [(lengths, cuts, extracted[name]) for name, (use, lengths, cuts) in nets.items()
            if use == "SIGNAL" and name in extracted and sum(lengths.values()) >= SHORTEST]
    matrix = np.array([[lengths[metal] for metal in FITTED] for lengths, _, _ in rows])
    cuts = np.array([cut for _, cut, _ in rows])
    caps = np.array([value[0] for _, _, value in rows])
    resistances = np.array([value[1] for _, _, value in rows])
    wire = through_origin(np.column_stack([matrix, cuts]), resistances)
    cap = through_origin(matrix, caps)
    print(f"Routed wires, {len(rows)} signal nets of {SHORTEST:.0f} um and more")
    print(f"  {'Metal':8s} {'Length':>9s} {'R ohm/um':>9s} {'C fF/um':>8s}")
    for index, metal in enumerate(FITTED):
        print(f"  {metal:8s} {matrix[:, index].sum() / 1e3:6.1f} mm {wire[index]:9.3f} {cap[index] * 1e3:8.4f}")
    print(f"  via cut {wire[-1]:.1f} ohm")


def grt_fit(nets, extracted, lengths, stock, scale):
    """R, C per um of each metal and R per cut for the global-route estimate."""
    names = [name for name, (use, _, _) in nets.items()
             if use == "SIGNAL" and name in extracted and all(name in lengths[metal] for metal in METALS)
             and name in lengths["vias"]]
    matrix = np.array([[lengths[metal][name][0] * 1e3 for metal in FITTED] for name in names])
    cuts = np.array([lengths["vias"][name][1] / 1e3 for name in names])
    chosen = matrix.sum(axis=1) >= SHORTEST
    matrix, cuts = matrix[chosen], cuts[chosen]
    caps = np.array([extracted[name][0] for name in names])[chosen]
    resistances = np.array([extracted[name][1] for name in names])[chosen]
    cap = through_origin(matrix, caps)
    wire = through_origin(np.column_stack([matrix, cuts]), resistances)
    print(f"Global-route estimate, {chosen.sum()} signal nets of {SHORTEST:.0f} um and more")
    print(f"  {'Metal':8s} {'Length':>9s} {'R ohm/um':>9s} {'C fF/um':>8s}  stock R, C")
    for index, metal in enumerate(FITTED):
        print(f"  {metal:8s} {matrix[:, index].sum() / 1e3:6.1f} mm {wire[index]:9.3f} {cap[index] * 1e3:8.4f}"
              f"  {stock[metal][0]:.3f}, {stock[metal][1]:.4f}")
    print(f"  via cut {wire[-1]:.1f} ohm (stock {stock['Via1'][0]:.1f})")
    stock_cap = matrix @ np.array([stock[metal][1] * 1e-3 for metal in FITTED])
    stock_res = np.column_stack([matrix, cuts]) @ np.array([stock[metal][0] for metal in FITTED] + [stock["Via1"][0]])
    print(f"  C estimate/extracted: stock {spread(stock_cap, caps)}")
    print(f"                        fitted {spread(matrix @ cap, caps)}")
    print(f"  R estimate/extracted: stock {spread(stock_res, resistances)}")
    print(f"                        fitted {spread(np.column_stack([matrix, cuts]) @ wire, resistances)}")
    return {metal: (wire[index], cap[index] * 1e3 / scale) for index, metal in enumerate(FITTED)}, wire[-1]


def placement_fit(nets, extracted, steiner, stock, scale):
    """R and C per um of Steiner length for signal and clock nets."""
    values = {}
    for use, kind in (("SIGNAL", "signal"), ("CLOCK", "clock")):
        names = [name for name, (net_use, _, _) in nets.items()
                 if net_use == use and name in extracted and name in steiner
                 and steiner[name][0] * 1e3 >= SHORTEST]
        length = np.array([steiner[name][0] * 1e3 for name in names])
        caps = np.array([extracted[name][0] for name in names])
        resistances = np.array([extracted[name][1] for name in names])
        # One value for every net, so the totals are matched
        cap = caps.sum() / length.sum()
        res = resistances.sum() / length.sum()
        stock_res, stock_cap = stock[kind]
        print(f"Placement estimate, {len(names)} {kind} nets of {SHORTEST:.0f} um and more:"
              f" R {res:.3f} ohm/um (stock {stock_res:.3f}), C {cap * 1e3:.4f} fF/um (stock {stock_cap:.4f})")
        print(f"  C estimate/extracted: stock {spread(length * stock_cap * 1e-3, caps)}")
        print(f"                        fitted {spread(length * cap, caps)}")
        print(f"  R estimate/extracted: stock {spread(length * stock_res, resistances)}")
        print(f"                        fitted {spread(length * res, resistances)}")
        values[kind] = (res, cap * 1e3 / scale)
    return values


def detours(nets, steiner):
    """Routed length against the placement estimate's, by estimated length."""
    pairs = [(steiner[name][0] * 1e3, sum(lengths.values())) for name, (use, lengths, _) in nets.items()
             if use == "SIGNAL" and name in steiner and steiner[name][0] > 0]
    print("Signal nets, routed length against the placement estimate's")
    print(f"  {'Estimate (um)':14s} {'Nets':>6s} {'Routed/estimate':>16s}")
    for low, high in ((0, 50), (50, 100), (100, 200), (200, 400), (400, 800), (800, 1e9)):
        chosen = [(estimate, routed) for estimate, routed in pairs if low <= estimate < high]
        if chosen:
            label = f"{low:.0f} and more" if high > 1e8 else f"{low:.0f} to {high:.0f}"
            ratio = sum(routed for _, routed in chosen) / sum(estimate for estimate, _ in chosen)
            print(f"  {label:14s} {len(chosen):6d} {ratio:16.2f}")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, spef_path, lengths_dir, stock_path, scale = sys.argv[1:]
    scale = float(scale)
    nets = read_def(def_path)
    extracted = read_spef(spef_path)
    missing = [name for name, (use, _, _) in nets.items() if use in ("SIGNAL", "CLOCK") and name not in extracted]
    print(f"{len(nets)} routed nets, {len(extracted)} extracted, {len(missing)} without parasitics")
    if len(missing) > 0.01 * len(nets):
        sys.exit(f"More than 1% of the routed nets have no parasitics, such as {missing[:3]}")
    stock_layers, stock_wires = read_stock(stock_path)
    lengths = {name: read_spef(f"{lengths_dir}/grt_{name}.spef") for name in METALS + ["vias"]}

    routed_fit(nets, extracted)
    layers, via = grt_fit(nets, extracted, lengths, stock_layers, scale)
    common = [name for name, (use, _, _) in nets.items()
              if use == "SIGNAL" and all(name in lengths[metal] for metal in METALS + ["vias"])]
    print(f"  global route against routed wires, {len(common)} signal nets: "
          + ", ".join(f"{metal} {sum(lengths[metal][name][0] for name in common) * 1e3 / sum(nets[name][1][metal] for name in common):.2f}"
                      for metal in FITTED)
          + f", via cuts {sum(lengths['vias'][name][1] for name in common) / 1e3 / sum(nets[name][2] for name in common):.2f}")
    steiner = read_spef(f"{lengths_dir}/placement.spef")
    wires = placement_fit(nets, extracted, steiner, stock_wires, scale)
    detours(nets, steiner)

    print(f"\nValues at nominal capacitance (extraction / {scale}), ohm and fF per um")
    for metal in FITTED:
        print(f"  {metal:8s} {layers[metal][0]:.3f}  {layers[metal][1]:.4f}")
    print(f"  vias     {via:.1f}")
    for kind in ("signal", "clock"):
        print(f"  {kind:8s} {wires[kind][0]:.3f}  {wires[kind][1]:.4f}")


if __name__ == "__main__":
    main()
