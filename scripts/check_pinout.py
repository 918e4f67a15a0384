# ----------------------------------------------------------------------------
# check_pinout.py    Pinout table against the database and plan
# ----------------------------------------------------------------------------

# Usage: CHECK_DB=6_final.odb [CHECK_CHAINS=scan_chains.txt]
#        [CHECK_PINOUT=doc/pinout.rst] [CHECK_PLAN=doc/plan.rst]
#        [CHECK_INTERFACE=doc/interface.rst]
#        openroad -python -exit -no_init -no_splash scripts/check_pinout.py

import difflib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pinout

TITLE = "PINOUT"
TOLERANCE = 0.01
failures = 0
items = 0


def verdict(name, passed, figure):
    global failures, items
    print(f"{name:<40} {'pass' if passed else 'FAIL'} {figure}")
    items += 1
    if not passed:
        failures += 1


def give_up(message):
    print(f"{TITLE} FAIL: {message}")
    sys.exit(1)


def show(misses):
    for miss in misses[:10]:
        print(f"  {miss}")
    if len(misses) > 10:
        print(f"  and {len(misses) - 10} more")


def key(row):
    if row["name"] in pinout.SUPPLIES:
        return (row["name"], row["side"], row["order"])
    return row["name"]


def label(row):
    return f"{row['side']} {row['order']} {row['name']}"


# Cells that do not fit the columns or the value types count as misses
def read_table(path):
    text = pinout.read_text(path)
    rows = []
    misses = []
    for line_number, cells, line in pinout.find_table(text, pinout.COLUMNS, path):
        try:
            if cells is None or len(cells) != len(pinout.COLUMNS) or cells[0] not in pinout.SIDES:
                raise ValueError
            side, order, name, cell, x, y, direction, function, scan, drive, load = cells
            rows.append({"side": side, "order": int(order), "name": name, "cell": cell, "x": float(x),
                         "y": float(y), "direction": direction, "function": function, "scan": scan,
                         "drive": drive, "load": load})
        except ValueError:
            misses.append(f"line {line_number} not understood: {line.strip()}")
    return text, rows, misses


def main():
    database = os.environ.get("CHECK_DB", "")
    if not database:
        give_up("CHECK_DB is not set")
    table_path = os.environ.get("CHECK_PINOUT") or os.path.join(pinout.ROOT, "doc", "pinout.rst")

    try:
        expected, findings, facts = pinout.collect(database, os.environ.get("CHECK_CHAINS") or None,
                                                   os.environ.get("CHECK_PLAN") or None,
                                                   os.environ.get("CHECK_INTERFACE") or None)
        text, listed, unparsed = read_table(table_path)
    except pinout.PinoutError as error:
        give_up(str(error))
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")

    # Rows matched by port, supplies by place
    expected_by_key = {key(row): row for row in expected}
    listed_by_key = {}
    doubles = []
    for row in listed:
        if key(row) in listed_by_key:
            doubles.append(f"{label(row)} is listed twice")
        listed_by_key[key(row)] = row
    missing = [f"missing {label(row)}" for row in expected if key(row) not in listed_by_key]
    extra = [f"not in the database: {label(row)}" for row in listed if key(row) not in expected_by_key]

    # Field by field
    misses = {"place": [], "cell": [], "centre": [], "direction": [], "function": [], "scan": [], "drive": []}
    deviation = 0.0
    for item, want in expected_by_key.items():
        have = listed_by_key.get(item)
        if have is None:
            continue
        if (have["side"], have["order"]) != (want["side"], want["order"]):
            misses["place"].append(f"{want['name']} is {have['side']} {have['order']} in the table, "
                                   f"{want['side']} {want['order']} in the database")
        if have["cell"] != want["cell"]:
            misses["cell"].append(f"{label(want)}: {have['cell']} in the table, {want['cell']} in the database")
        offset = max(abs(have["x"] - want["x"]), abs(have["y"] - want["y"]))
        deviation = max(deviation, offset)
        if offset > TOLERANCE + 1e-9:
            misses["centre"].append(f"{label(want)}: ({have['x']:.2f}, {have['y']:.2f}) in the table, "
                                    f"({want['x']:.3f}, {want['y']:.3f}) in the database")
        for field, group in (("direction", "direction"), ("function", "function"), ("scan", "scan"),
                             ("drive", "drive"), ("load", "drive")):
            if have[field] != want[field]:
                misses[group].append(f"{label(want)} {field}: '{have[field]}' in the table, '{want[field]}' expected")

    # Text around the table
    generated = pinout.document(expected, facts)
    pad_row = re.compile(rf"({'|'.join(pinout.SIDES)}) +\d+ ")
    outside = [line for line in text.splitlines() if not pad_row.match(line)]
    outside_generated = [line for line in generated.splitlines() if not pad_row.match(line)]
    text_misses = [f"{'in the page' if line[0] == '+' else 'generated'}: {line[1:].strip()}"
                   for line in difflib.unified_diff(outside_generated, outside, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]

    # Verdicts
    sides = {side: sum(row["side"] == side for row in expected) for side in pinout.SIDES}
    verdict("Pads in the database", len(expected) > 0,
            f"{len(expected)} ({', '.join(f'{side} {count}' for side, count in sides.items())})")
    show(unparsed + doubles)
    verdict("Table rows read", not unparsed and not doubles,
            f"{len(listed)} rows, {len(unparsed)} not understood, {len(doubles)} listed twice")
    show(missing + extra)
    verdict("Pads listed", not missing and not extra, f"{len(missing)} missing, {len(extra)} not in the database")
    show(misses["place"])
    verdict("Side and order", not misses["place"], f"{len(misses['place'])} pads elsewhere")
    show(misses["cell"])
    verdict("Pad cell", not misses["cell"], f"{len(misses['cell'])} differ")
    show(misses["centre"])
    verdict("Bond pad centre", not misses["centre"],
            f"{len(misses['centre'])} off by more than {TOLERANCE} um, largest {deviation:.3f} um")
    show(misses["direction"])
    verdict("Direction", not misses["direction"], f"{len(misses['direction'])} differ")
    show(misses["function"])
    verdict("Function", not misses["function"], f"{len(misses['function'])} differ")
    show(misses["scan"])
    verdict("Scan role", not misses["scan"], f"{len(misses['scan'])} differ")
    show(misses["drive"])
    verdict("Drive and board load", not misses["drive"], f"{len(misses['drive'])} differ")
    show(text_misses)
    verdict("Text outside the table", not text_misses, f"{len(text_misses)} lines differ")
    show(findings["pins"] + findings["bond pads"])
    verdict("Port pins on their bond pads", not findings["pins"] and not findings["bond pads"],
            f"{len(findings['pins']) + len(findings['bond pads'])} misses")
    show(findings["specification"])
    verdict("Ports as specified", not findings["specification"], f"{len(findings['specification'])} differ")
    show(findings["scan"])
    verdict("Scan chain pins as specified", not findings["scan"], f"{len(findings['scan'])} differ")
    show(findings["plan"])
    verdict("Sides as planned", not findings["plan"], f"{len(findings['plan'])} differ")

    if failures:
        print(f"{TITLE} FAIL: {failures} of {items} items missed")
        sys.exit(1)
    print(f"{TITLE} PASS")


if __name__ == "__main__":
    main()
