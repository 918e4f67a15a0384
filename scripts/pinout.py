# ----------------------------------------------------------------------------
# pinout.py    Pinout table from the final database
# ----------------------------------------------------------------------------

# Usage: PINOUT_DB=6_final.odb [PINOUT_CHAINS=scan_chains.txt]
#        [PINOUT_OUT=doc/pinout.rst]
#        openroad -python -exit -no_init -no_splash scripts/pinout.py

import glob
import os
import re
import sys

import odb

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SIDES = ["west", "north", "east", "south"]
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
COLUMNS = ["Side", "No.", "Port or supply", "Pad cell", "Centre x (um)", "Centre y (um)",
           "Dir", "Function", "Scan", "Drive", "Load"]
IO_LIBERTY = "sg13g2_io_typ_1p2V_3p3V_25C"
CELL_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C"
BORDER = re.compile(r"=+( +=+)+ *")


class PinoutError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise PinoutError(f"cannot read {path}")
    with open(path) as stream:
        return stream.read()


# ============================================================================
# reStructuredText simple tables
# ============================================================================

def column_spans(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def split_row(line, spans):
    cells = []
    for index, (start, end) in enumerate(spans):
        if index == len(spans) - 1:
            end = len(line)
        elif line[end:end + 1].strip():
            return None
        cells.append(line[start:end].strip())
    return cells


# Returns each table as its header and its rows, each row with its line
# number, its cells (None when they do not fit the columns) and its text. A
# row whose first cell is empty continues the row above it.
def simple_tables(text):
    lines = text.splitlines()
    tables = []
    index = 0
    while index + 2 < len(lines):
        if not BORDER.fullmatch(lines[index]) or lines[index + 2].rstrip() != lines[index].rstrip():
            index += 1
            continue
        spans = column_spans(lines[index])
        header = split_row(lines[index + 1], spans)
        rows = []
        index += 3
        while index < len(lines) and not BORDER.fullmatch(lines[index]):
            line = lines[index]
            if line.strip():
                cells = split_row(line, spans)
                if cells is not None and not cells[0] and rows and rows[-1][1] is not None:
                    rows[-1][1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], cells)]
                else:
                    rows.append([index + 1, cells, line])
            index += 1
        tables.append((header or [], rows))
        index += 1
    return tables


def find_table(text, header, where):
    for table_header, rows in simple_tables(text):
        if table_header[:len(header)] == header:
            return rows
    raise PinoutError(f"no table headed {' / '.join(header)} in {where}")


def section_number(text, line_number):
    number = None
    lines = text.splitlines()
    for index in range(min(line_number, len(lines)) - 1):
        match = re.fullmatch(r"(\d+)\.\s+\S.*", lines[index])
        if match and re.fullmatch(r"=+", lines[index + 1]):
            number = match.group(1)
    if number is None:
        raise PinoutError(f"no numbered section above line {line_number}")
    return number


def write_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


# ============================================================================
# Interface specification
# ============================================================================

def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


# Pin table rows may stand for every port N, and the range of N is given
# once in a function text
def specified_ports(path):
    text = read_text(path)
    rows = find_table(text, ["Pin", "Dir", "Clock", "Function"], "the interface specification")
    if not rows:
        raise PinoutError("the interface specification's pin table is empty")
    port_numbers = None
    for _, cells, _ in rows:
        match = re.search(r"N = (\d+) to (\d+)", cells[3] if cells and len(cells) == 4 else "")
        if match:
            port_numbers = range(int(match.group(1)), int(match.group(2)) + 1)
    ports = {}
    for line_number, cells, line in rows:
        if cells is None or len(cells) != 4 or cells[1] not in ("in", "out"):
            raise PinoutError(f"line {line_number} of the interface specification not understood: {line.strip()}")
        pattern, direction, _, function = cells
        function = re.sub(r",?\s*N = \d+ to \d+", "", function)
        numbers = [None]
        if re.match(r"pN_", pattern):
            if port_numbers is None:
                raise PinoutError("the interface specification gives no range for port N")
            numbers = port_numbers
        for number in numbers:
            name = pattern if number is None else pattern.replace("pN_", f"p{number}_", 1)
            meaning = function if number is None else function.replace("Port N", f"Port {number}")
            for bit_name in expand_bus(name):
                ports[bit_name] = (direction, meaning)
    return ports, section_number(text, rows[0][0])


def specified_chains(path):
    text = read_text(path)
    rows = find_table(text, ["Chain", "Scan in", "Scan out"], "the interface specification")
    if not rows:
        raise PinoutError("the interface specification's scan chain table is empty")
    chains = {}
    for line_number, cells, line in rows:
        match = re.fullmatch(r"(\d+)(?: to (\d+))?", cells[0] if cells else "")
        if not match or len(cells) != 3:
            raise PinoutError(f"line {line_number} of the interface specification not understood: {line.strip()}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for chain in range(first, last + 1):
            chains[chain] = tuple(re.sub(r"(?<=p)K|(?<=\[)K(?=\])", str(chain), cells[index]) for index in (1, 2))
    return chains, section_number(text, rows[0][0])


# ============================================================================
# Constraints and Liberty
# ============================================================================

def liberty_path(name, library):
    kit = os.environ.get("PDK_ROOT", "")
    if not kit:
        raise PinoutError("PDK_ROOT is not set")
    return os.path.join(kit, "ihp-sg13g2", "libs.ref", library, "lib", f"{name}.lib")


def liberty_group(text, kind, name):
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*{{", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    return None


def capacitance_unit():
    text = read_text(liberty_path(CELL_LIBERTY, "sg13g2_stdcell"))
    match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not match:
        raise PinoutError(f"no capacitive_load_unit in {CELL_LIBERTY}")
    return {"pf": "pF", "ff": "fF"}.get(match.group(1).lower(), match.group(1))


# The cell name carries the drive in mA, and the Liberty's drive_current
# must agree with it
def pad_drive(text, cell):
    group = liberty_group(text, "cell", cell)
    pin = liberty_group(group or "", "pin", "pad")
    match = re.search(r"drive_current\s*:\s*([\d.]+)", pin or "")
    if not match:
        raise PinoutError(f"no drive_current on {cell}/pad in {IO_LIBERTY}")
    named = re.search(r"(\d+)mA$", cell)
    if not named or float(named.group(1)) != float(match.group(1)):
        raise PinoutError(f"{cell}: drive_current {match.group(1)} does not match the cell name")
    return f"{float(match.group(1)):g} mA"


def supply_voltages(text):
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text))
    for name in ("vdd", "iovdd"):
        if name not in voltages:
            raise PinoutError(f"no voltage_map for {name} in {IO_LIBERTY}")
    return voltages


# Every set_load of every mode file must give a port the same load
def board_loads(folder, outputs):
    files = sorted(glob.glob(os.path.join(folder, "*.sdc")))
    if not files:
        raise PinoutError(f"no constraints in {folder}")
    loads = {}
    for path in files:
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not re.match(r"set_load\b", line):
                continue
            match = re.fullmatch(r"set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[(all_outputs|get_ports\s+\{?([^\]}]*)\}?)\]", line)
            if not match:
                raise PinoutError(f"{os.path.basename(path)} line {line_number} not understood: {line}")
            value = float(match.group(1))
            names = outputs
            if match.group(2) != "all_outputs":
                patterns = [re.escape(pattern).replace(r"\*", ".*") for pattern in match.group(3).split()]
                names = [name for name in outputs if any(re.fullmatch(pattern, name) for pattern in patterns)]
            for name in names:
                if loads.get(name, value) != value:
                    raise PinoutError(f"{name} has loads {loads[name]:g} and {value:g} in different constraint files")
                loads[name] = value
    return loads


# ============================================================================
# Database
# ============================================================================

def read_block(path):
    if not os.path.isfile(path):
        raise PinoutError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise PinoutError(f"{path} holds no block")
    return database, chip.getBlock()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def side_of(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def bond_pad_outside(bond, pad, side):
    x, y = centre(bond)
    if side in ("west", "east"):
        beside = bond.xMax() <= pad.xMin() if side == "west" else bond.xMin() >= pad.xMax()
        return beside and pad.yMin() <= y <= pad.yMax()
    beside = bond.yMax() <= pad.yMin() if side == "south" else bond.yMin() >= pad.yMax()
    return beside and pad.xMin() <= x <= pad.xMax()


def pad_iterm(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


def chain_ends(path):
    ends = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"#\s*chain\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)\s*", line)
        if match:
            ends[int(match.group(1))] = (match.group(2), match.group(3))
    if not ends:
        raise PinoutError(f"no chain ends in {path}")
    return ends


# The scan output reaches its pad through buffers, hold delay cells and the
# test mode multiplexer only, so the walk passes nothing else
def scan_out_pads(net, pads_by_inst):
    found = set()
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, depth = frontier.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if inst.getName() in pads_by_inst and pin == "c2p":
                found.add(inst.getName())
                continue
            passing = re.match(r"sg13g2_(buf|dlygate)", master) or (master.startswith("sg13g2_mux2") and pin in ("A0", "A1"))
            if not passing or depth >= 8 or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append((output.getNet(), depth + 1))
    return found


# Returns the rows in side and order, and the findings that the database
# disagrees with itself, with the interface specification or with the plan
def collect(database_path, chains_path=None, plan_path=None, interface_path=None, root=ROOT):
    chains_path = chains_path or os.path.join(os.path.dirname(database_path), "scan_chains.txt")
    plan = planned_sides(plan_path or os.path.join(root, "doc", "plan.rst"))
    interface = interface_path or os.path.join(root, "doc", "interface.rst")
    ports_specified, pin_section = specified_ports(interface)
    chains_specified, test_section = specified_chains(interface)
    io_text = read_text(liberty_path(IO_LIBERTY, "sg13g2_io"))
    voltages = supply_voltages(io_text)
    unit = capacitance_unit()
    ends = chain_ends(chains_path)

    database, block = read_block(database_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    findings = {"pins": [], "bond pads": [], "specification": [], "scan": [], "plan": []}

    # Pads and their bond pads
    pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    if not pads:
        raise PinoutError("the database holds no sg13g2_IOPad instances")
    rows = []
    pads_by_inst = {}
    for inst in pads:
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            raise PinoutError(f"{inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
        side = side_of(inst.getBBox(), die)
        if not bond_pad_outside(bond.getBBox(), inst.getBBox(), side):
            findings["bond pads"].append(f"{bond.getName()} is not outside {inst.getName()} on the {side} side")
        bond_net = pad_iterm(bond, "pad").getNet() if pad_iterm(bond, "pad") else None
        if bond_net is None:
            raise PinoutError(f"{bond.getName()} is on no net")
        bterms = list(bond_net.getBTerms())
        if len(bterms) != 1:
            raise PinoutError(f"{bond.getName()} is on net {bond_net.getName()} with {len(bterms)} ports")
        bterm = bterms[0]
        signal = bond_net.getSigType() not in ("POWER", "GROUND")
        if signal:
            pad_net = pad_iterm(inst, "pad").getNet() if pad_iterm(inst, "pad") else None
            if pad_net is None or pad_net.getName() != bond_net.getName():
                findings["bond pads"].append(f"{bond.getName()} and {inst.getName()} are on different nets")

        # The port's pin must be this bond pad
        x, y = centre(bond.getBBox())
        pin_centres = [centre(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if (x, y) not in pin_centres:
            findings["pins"].append(f"{bterm.getName()} has no pin on the bond pad at ({x / dbu:.2f}, {y / dbu:.2f})")
        if signal and len(pin_centres) != 1:
            findings["pins"].append(f"{bterm.getName()} has {len(pin_centres)} pin shapes")

        row = {
            "side": side,
            "name": bterm.getName(),
            "cell": inst.getMaster().getName(),
            "x": x / dbu,
            "y": y / dbu,
            "scan": "",
            "drive": "",
            "load": "",
            "box": inst.getBBox(),
        }
        if signal:
            row["direction"] = {"INPUT": "in", "OUTPUT": "out"}.get(bterm.getIoType(), bterm.getIoType().lower())
            if bterm.getName() not in ports_specified:
                raise PinoutError(f"port {bterm.getName()} is not in the interface specification's pin table")
            specified_direction, row["function"] = ports_specified[bterm.getName()]
            if specified_direction != row["direction"]:
                findings["specification"].append(
                    f"{bterm.getName()} is {row['direction']} in the database, {specified_direction} in the specification")
            pad_type = inst.getMaster().getType()
            if pad_type != {"in": "PAD_INPUT", "out": "PAD_OUTPUT"}.get(row["direction"]):
                findings["specification"].append(f"{bterm.getName()} is {row['direction']} on a {pad_type} pad cell")
        else:
            if bterm.getName() not in SUPPLIES:
                raise PinoutError(f"supply port {bterm.getName()} is not one of {', '.join(SUPPLIES)}")
            if inst.getMaster().getName().lower() != f"sg13g2_iopad{bterm.getName().lower()}":
                findings["bond pads"].append(f"{bterm.getName()} bond pad on {inst.getName()}, a {inst.getMaster().getName()}")
            row["direction"] = "power" if bond_net.getSigType() == "POWER" else "ground"
            domain = "Core" if bterm.getName() in ("VDD", "VSS") else "I/O"
            if row["direction"] == "power":
                volts = voltages["vdd" if domain == "Core" else "iovdd"]
                row["function"] = f"{domain} supply, {float(volts):g} V"
            else:
                row["function"] = f"{domain} ground"
        pads_by_inst[inst.getName()] = row
        rows.append(row)

    # Ports without a pad
    padded = {row["name"] for row in rows}
    for bterm in block.getBTerms():
        if bterm.getName() not in padded:
            findings["pins"].append(f"port {bterm.getName()} has no pad")
    for name in ports_specified:
        if name not in padded:
            findings["specification"].append(f"{name} is specified but has no pad")

    # Order along each side, south to north and west to east
    for side in SIDES:
        members = [row for row in rows if row["side"] == side]
        key = (lambda row: centre(row["box"])[1]) if side in ("west", "east") else (lambda row: centre(row["box"])[0])
        for order, row in enumerate(sorted(members, key=key), 1):
            row["order"] = order
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"]))

    # Drive and board load
    outputs = [row["name"] for row in rows if row["direction"] == "out"]
    loads = board_loads(os.path.join(root, "constraints"), outputs)
    for row in rows:
        if row["direction"] == "out":
            row["drive"] = pad_drive(io_text, row["cell"])
            if row["name"] not in loads:
                raise PinoutError(f"no set_load reaches {row['name']}")
            row["load"] = f"{loads[row['name']]:g} {unit}"

    # Scan chain ends
    for chain, (in_name, out_name) in sorted(ends.items()):
        in_net = block.findNet(in_name)
        driver = None
        for iterm in in_net.getITerms() if in_net else []:
            if iterm.isOutputSignal() and iterm.getInst().getName() in pads_by_inst:
                driver = pads_by_inst[iterm.getInst().getName()]
        if driver is None:
            raise PinoutError(f"chain {chain} scan input net {in_name} is not driven by a pad")
        out_net = block.findNet(out_name)
        reached = scan_out_pads(out_net, pads_by_inst) if out_net else set()
        if len(reached) != 1:
            raise PinoutError(f"chain {chain} scan output net {out_name} reaches {len(reached)} output pads")
        receiver = pads_by_inst[reached.pop()]
        for row, role in ((driver, "in"), (receiver, "out")):
            if row["scan"]:
                raise PinoutError(f"{row['name']} carries both {row['scan']} and chain {chain} {role}")
            row["scan"] = f"chain {chain} {role}"
        if chains_specified.get(chain) != (driver["name"], receiver["name"]):
            findings["scan"].append(f"chain {chain} runs from {driver['name']} to {receiver['name']} in the database, "
                                    f"{' to '.join(chains_specified.get(chain, ('nothing',)))} in the specification")
    for chain in chains_specified:
        if chain not in ends:
            findings["scan"].append(f"chain {chain} is specified but not in {os.path.basename(chains_path)}")

    findings["plan"] = plan_misses(rows, plan)
    for row in rows:
        del row["box"]
    facts = {
        "die": ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu),
        "bond": bond_size(block, dbu),
        "pin section": pin_section,
        "test section": test_section,
        "plan section": plan["section"],
    }
    return rows, findings, facts


def bond_size(block, dbu):
    for inst in block.getInsts():
        if inst.getName().startswith("IO_BOND_"):
            box = inst.getBBox()
            return ((box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu, inst.getMaster().getName())
    return (0, 0, "")


# ============================================================================
# Planned sides
# ============================================================================

NUMBER_WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


# The plan's pinout section gives the sides in three sentences. Wording that
# no pattern below matches fails the check rather than passing unread.
def planned_sides(path):
    text = read_text(path)
    match = re.search(r"^(\d+)\.\s+Pinout and die\n=+\n(.*?)(?=^\d+\.\s+\S.*\n=+\n|\Z)", text, re.M | re.S)
    if not match:
        raise PinoutError("no section Pinout and die in the architecture plan")
    section = " ".join(match.group(2).split())
    side = r"(west|north|east|south)"
    patterns = {
        "ports": rf"Ports (\d+) to (\d+) sit on the {side} side, ports (\d+) to (\d+) on the {side} side, "
                 rf"the link on the {side} side and the rest on the {side} side\.",
        "supplies": rf"Each side carries one pad of each supply, and the {side} side a second VDD and VSS\.",
        "totals": rf"(West|North|East|South), {side} and {side} then hold (\d+) pads and {side} (\d+)\.",
    }
    found = {}
    for name, pattern in patterns.items():
        found[name] = re.search(pattern, section)
        if not found[name]:
            raise PinoutError(f"the architecture plan's pin sides not understood ({name})")
    ports = found["ports"].groups()
    totals = found["totals"].groups()
    plan = {
        "section": match.group(1),
        "ports": [(range(int(ports[0]), int(ports[1]) + 1), ports[2]),
                  (range(int(ports[3]), int(ports[4]) + 1), ports[5])],
        "link": ports[6],
        "rest": ports[7],
        "second": found["supplies"].group(1),
        "totals": {totals[0].lower(): int(totals[3]), totals[1]: int(totals[3]), totals[2]: int(totals[3]),
                   totals[4]: int(totals[5])},
    }
    if sorted(plan["totals"]) != sorted(SIDES):
        raise PinoutError("the architecture plan's pad counts do not name every side once")
    return plan


def planned_side(plan, name):
    match = re.match(r"p(\d+)_", name)
    if match:
        for numbers, side in plan["ports"]:
            if int(match.group(1)) in numbers:
                return side
    return plan["link"] if name.startswith("link_") else plan["rest"]


def plan_misses(rows, plan):
    misses = []
    for row in rows:
        if row["name"] not in SUPPLIES and planned_side(plan, row["name"]) != row["side"]:
            misses.append(f"{row['name']} is on the {row['side']} side, planned {planned_side(plan, row['name'])}")
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        for supply in SUPPLIES:
            count = sum(row["name"] == supply for row in on_side)
            planned = 2 if side == plan["second"] and supply in ("VDD", "VSS") else 1
            if count != planned:
                misses.append(f"{side} side holds {count} {supply} pads, planned {planned}")
        if len(on_side) != plan["totals"][side]:
            misses.append(f"{side} side holds {len(on_side)} pads, planned {plan['totals'][side]}")
    return misses


# ============================================================================
# Document
# ============================================================================

def table_row(row):
    return [row["side"], row["order"], row["name"], row["cell"], f"{row['x']:.2f}", f"{row['y']:.2f}",
            row["direction"], row["function"], row["scan"], row["drive"], row["load"]]


def count_words(count):
    return NUMBER_WORDS[count] if count < len(NUMBER_WORDS) else str(count)


def document(rows, facts):
    lines = [
        "..",
        "   " + "-" * 76,
        "   pinout.rst    Pads, bond pad centres and pin roles",
        "   " + "-" * 76,
        "   Generated by scripts/pinout.py from the final database; do not edit.",
        "",
        "=" * 26,
        "Lorca-LLR pinout",
        "=" * 26,
        "",
    ]
    signals = [row for row in rows if row["name"] not in SUPPLIES]
    supply_counts = {supply: sum(row["name"] == supply for row in rows) for supply in SUPPLIES}
    width, height = facts["die"]
    bond_x, bond_y, bond_master = facts["bond"]
    outputs = [row for row in rows if row["direction"] == "out"]
    drives = sorted({row["drive"] for row in outputs})
    loads = sorted({row["load"] for row in outputs})
    supplies_text = ", ".join(f"{count_words(count)} {supply}" for supply, count in list(supply_counts.items())[:-1])
    supplies_text += f" and {count_words(supply_counts['IOVSS'])} IOVSS"
    lines += wrap(
        f"Lorca-LLR is bonded through a ring of {len(rows)} pads on a die of {width:g} x {height:g} um: "
        f"{len(signals)} signal pads, {supplies_text}. Every pad cell has a {bond_x:g} x {bond_y:g} um bond "
        f"pad ({bond_master}) on its outer side, which is also the pin of its port. "
        "Coordinates are given from the lower left corner of the die.")
    lines.append("")

    lines += ["1. Pad ring", "=" * 11, ""]
    lines += wrap("The pads on each side are counted in the table below.")
    lines.append("")
    counts = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        counts.append([side.capitalize(), sum(row["name"] not in SUPPLIES for row in on_side)]
                      + [sum(row["name"] == supply for row in on_side) for supply in SUPPLIES] + [len(on_side)])
    counts.append(["Total", len(signals)] + [supply_counts[supply] for supply in SUPPLIES] + [len(rows)])
    lines += write_table(["Side", "Signal"] + SUPPLIES + ["Total"], counts)
    lines.append("")
    lines += wrap(
        "Pads are numbered from 1 along each side, from south to north on the west and east sides and "
        "from west to east on the north and south sides.")
    lines.append("")

    lines += ["2. Pads", "=" * 7, ""]
    lines += wrap(
        "Every pad is listed in the table below with the centre of its bond pad, its direction, its "
        "function and its role in the scan chains in test mode.")
    lines.append("")
    lines += write_table(COLUMNS, [table_row(row) for row in rows])
    lines.append("")
    lines += wrap(
        f"The functions and directions are those of the interface specification, section "
        f"{facts['pin section']}. Every output pad is a {' or '.join(drives)} driver, and the constraints "
        f"place a board load of {' or '.join(loads)} on every output in every mode. The scan inputs and "
        f"outputs are functional data pins that carry the chains of section {facts['test section']} of the "
        "specification while test_mode is high.")
    lines.append("")
    lines += wrap(
        "``make check-pinout`` compares this page with the database and with the pin sides of the "
        f"architecture plan, section {facts['plan section']}.")
    return "\n".join(lines) + "\n"


def wrap(text, width=75):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def report(findings):
    for kind, misses in findings.items():
        for miss in misses:
            print(f"  {kind}: {miss}")


def main():
    database = os.environ.get("PINOUT_DB", "")
    if not database:
        print("PINOUT_DB is not set")
        sys.exit(1)
    output = os.environ.get("PINOUT_OUT") or os.path.join(ROOT, "doc", "pinout.rst")
    try:
        rows, findings, facts = collect(database, os.environ.get("PINOUT_CHAINS") or None)
    except PinoutError as error:
        print(f"pinout not written: {error}")
        sys.exit(1)

    # Disagreements are written as found and left to the check
    report(findings)
    with open(output, "w") as stream:
        stream.write(document(rows, facts))
    print(f"{len(rows)} pads written to {output}")


if __name__ == "__main__":
    main()
