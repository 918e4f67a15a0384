# ----------------------------------------------------------------------------
# power_breakdown.py    Core power by unit and kind
# ----------------------------------------------------------------------------

# Usage: python3 scripts/power_breakdown.py SIGNOFF_DIR NETLIST OUT_DIR
#        (SIGNOFF_DIR is sign-off's design folder, NETLIST the final netlist)

import collections
import os
import re
import sys

TOLERANCE_W = 0.05e-3
PIN_SLEW_NS = 0.15
SUPPLY_V = 1.2
PAD_CELL = re.compile(r"sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_")
PHYSICAL_CELL = re.compile(r"sg13g2_(decap|fill|antennanp|tiehi|tielo)")
UNIT_NAME = re.compile(r"^u_core\.u_(?:cg_)?(?:clock_reset\.u_cg_)?"
                       r"(port\d|framer|replay|retx|ack|link|spi|config|clock_reset|clkrst|scan_lockup)")
UNIT_TITLES = {
    **{f"port{number}": f"Port receiver {number}" for number in range(6)},
    "framer": "Block framer",
    "replay": "Replay buffer",
    "retx": "Retransmission controller",
    "ack": "Ack receiver",
    "link": "Link transmitter",
    "spi": "Configuration and copies",
    "config": "Configuration and copies",
    "clock_reset": "Clock, reset and test",
    "clkrst": "Clock, reset and test",
    "scan_lockup": "Clock, reset and test",
}
UNITS = [f"Port receiver {number}" for number in range(6)] + [
    "Block framer", "Replay buffer", "Retransmission controller", "Ack receiver",
    "Link transmitter", "Configuration and copies", "Clock, reset and test"]
SHARED = "Shared by several units"
PHYSICAL = "Physical cells"
KINDS = ["Clock network", "Registers, internal", "Registers, output nets",
         "Register data and enable logic", "Other logic", "Repair buffers and delay cells",
         "SRAM", "Physical cells"]
DOMAINS = {"u_pad_clk_core": "clk_core", "u_pad_clk_fe": "clk_fe", "u_pad_spi_sck": "clk_spi"}


class BreakdownError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"cannot read {path}")
    with open(path) as stream:
        return stream.read()


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    tokens = [match.group(1) or match.group(2) or match.group(3)
              for match in LIBERTY_TOKEN.finditer(text) if match.group(0).strip()]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
            while index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"name": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                index = end + 1
                while index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        raise BreakdownError(f"{path}: cannot read Liberty near '{' '.join(tokens[index:index + 8])}'")
    return root


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def table_energy(group, slew):
    values = group["attrs"].get("values")
    if isinstance(values, list):
        values = ",".join(values)
    points = numbers(values)
    if len(points) == 1:
        return points[0]
    index = numbers(group["attrs"]["index_1"] if isinstance(group["attrs"]["index_1"], str)
                    else ",".join(group["attrs"]["index_1"]))
    if len(points) != len(index):
        raise BreakdownError(f"internal power table of {len(points)} values on {len(index)} slews")
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            share = (slew - index[left]) / (index[left + 1] - index[left])
            return points[left] + share * (points[left + 1] - points[left])
    return points[0]


class Cell:
    def __init__(self, group, types):
        self.name = group["args"][0]
        self.pins = {}
        self.clock_pins = set()
        self.capacitance = {}
        self.functions = {}
        self.input_energy = {}
        self.sequential = any(item["name"] in ("ff", "latch", "statetable") for item in group["groups"])
        self.clock_gate = "clock_gating_integrated_cell" in group["attrs"]
        for item in group["groups"]:
            if item["name"] == "bus":
                low, high = types[item["attrs"]["bus_type"]]
                energy = [(power["attrs"].get("when"), power)
                          for pin in item["groups"] if pin["name"] == "pin"
                          for power in pin["groups"] if power["name"] == "internal_power"
                          and "related_pin" not in power["attrs"]]
                for bit in range(low, high + 1):
                    self.pins[f"{item['args'][0]}[{bit}]"] = item["attrs"].get("direction")
                    self.input_energy[f"{item['args'][0]}[{bit}]"] = energy
            if item["name"] != "pin":
                continue
            name = item["args"][0]
            self.pins[name] = item["attrs"].get("direction")
            self.capacitance[name] = float(item["attrs"].get("capacitance", 0.0))
            if "function" in item["attrs"]:
                self.functions[name] = item["attrs"]["function"].replace(" ", "")
            if item["attrs"].get("clock") == "true":
                self.clock_pins.add(name)
            self.input_energy[name] = [
                (power["attrs"].get("when"), power)
                for power in item["groups"] if power["name"] == "internal_power"
                and "related_pin" not in power["attrs"]]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def is_buffer(self):
        return [self.functions.get(pin) for pin in self.outputs()] == ["A"]

    def is_inverter(self):
        return [self.functions.get(pin) for pin in self.outputs()] in (["!(A)"], ["!A"])


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in liberty_groups(path)["groups"]:
            types = {group["args"][0]: sorted((int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"])))
                     for group in library["groups"] if group["name"] == "type"}
            for group in library["groups"]:
                if group["name"] == "cell":
                    cells[group["args"][0]] = Cell(group, types)
    return cells


# Duty of a when condition, pins independent
def when_duty(expression, duty):
    text = expression.replace(" ", "")
    position = 0

    def parse_or():
        nonlocal position
        value = parse_and()
        while position < len(text) and text[position] in "+|":
            position += 1
            other = parse_and()
            value = value + other - value * other
        return value

    def parse_and():
        nonlocal position
        value = parse_not()
        while position < len(text) and text[position] in "*&":
            position += 1
            value *= parse_not()
        return value

    def parse_not():
        nonlocal position
        if text[position] == "!":
            position += 1
            return 1.0 - parse_not()
        if text[position] == "(":
            position += 1
            value = parse_or()
            position += 1
            return value
        match = re.match(r"\w+", text[position:])
        position += len(match.group(0))
        return duty(match.group(0))

    return parse_or()


# ============================================================================
# Sign-off's figures
# ============================================================================

def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                             "leakage_w", "total_w"]:
        raise BreakdownError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            raise BreakdownError(f"{path}:{number}: cannot read '{line}'")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path} holds no activity")
    return activity


def read_libraries(path):
    match = re.search(r"set ::so::libs \[list ([^\]]+)\]", read_text(path))
    if not match:
        raise BreakdownError(f"{path} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, cells):
        text = read_text(path)
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise BreakdownError(f"{path}: cannot read '{statement[:80]}'")
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
                connection = connection.strip()
                if not connection:
                    continue
                if connection.startswith("{"):
                    items = [item.strip() for item in connection.strip("{}").split(",")]
                    for bit, item in zip(range(len(items) - 1, -1, -1), items):
                        pins[f"{pin}[{bit}]"] = item.lstrip("\\")
                else:
                    pins[pin] = connection.lstrip("\\")
            self.instances[name] = (cell, pins)
            library = cells.get(cell)
            for pin, net in pins.items():
                direction = library.pins.get(pin) if library else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)


# ============================================================================
# Classification
# ============================================================================

def unit_of(name):
    match = UNIT_NAME.match(name or "")
    return UNIT_TITLES[match.group(1)] if match else None


class Design:
    def __init__(self, netlist, cells, activity):
        self.netlist = netlist
        self.cells = cells
        self.activity = activity
        self.find_clock_network()

    def library(self, name):
        return self.cells.get(self.netlist.cell(name))

    def tied(self, net):
        driver = self.netlist.drivers.get(net)
        return driver is not None and PHYSICAL_CELL.match(self.netlist.cell(driver[0])) is not None

    # Clock nets run from every clock pin back through buffers, inverters,
    # delay cells, root multiplexers and group gates to a pad or a divider
    # flop. A buffer hung on a clock net with nothing behind it is a load
    # cell of the tree.
    def find_clock_network(self):
        self.clock_nets = set()
        self.clock_cells = set()
        self.clock_roots = set()
        self.odd_clock_cells = set()
        pending = []
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            if library is None or PAD_CELL.match(cell):
                continue
            for pin in library.clock_pins:
                if pins.get(pin) and not self.tied(pins[pin]):
                    pending.append(pins[pin])
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                continue
            name = driver[0]
            library = self.library(name)
            if PAD_CELL.match(library.name) or (library.sequential and not library.clock_gate):
                self.clock_roots.add(name)
                continue
            self.clock_cells.add(name)
            if library.clock_gate:
                inputs = list(library.clock_pins)
            elif library.is_buffer() or library.is_inverter():
                inputs = library.inputs()
            elif library.functions.get("X") == "(!S*A0)+(S*A1)":
                inputs = ["A0", "A1"]
            else:
                self.odd_clock_cells.add(name)
                inputs = library.inputs()
            pending.extend(self.netlist.net(name, pin) for pin in inputs if self.netlist.net(name, pin))
        self.clock_loads = set()
        for net in self.clock_nets:
            for name, pin in self.netlist.loads[net]:
                library = self.library(name)
                if name in self.clock_cells or pin in library.clock_pins:
                    continue
                if (library.is_buffer() or library.is_inverter()) and not any(
                        self.netlist.net(name, output) in self.clock_nets for output in library.outputs()):
                    self.clock_cells.add(name)
                    self.clock_loads.add(name)
                else:
                    self.odd_clock_cells.add(name)

    def is_register(self, name):
        library = self.library(name)
        return library.sequential and not library.clock_gate and not name.startswith("u_spare_")

    # Flops renamed by the flow keep their register's name on the Q net
    def register_name(self, name):
        if not name.startswith("_"):
            return name.split("$")[0]
        return self.netlist.net(name, "Q") or name

    def clock_root_walk(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return set()
        name = driver[0]
        if name not in self.clock_cells:
            return {name}
        library = self.library(name)
        roots = set()
        for pin in library.inputs():
            upstream = self.netlist.net(name, pin)
            if upstream in self.clock_nets:
                roots |= self.clock_root_walk(upstream, seen)
        return roots

    def domain(self, name):
        roots = set()
        for pin in self.library(name).clock_pins:
            roots |= self.clock_root_walk(self.netlist.net(name, pin))
        domains = {DOMAINS.get(root, "clk_link" if "link_divider" in root else root) for root in roots}
        if len(domains) > 1:
            domains.discard("clk_core")
        if len(domains) != 1:
            raise BreakdownError(f"{name} has clock roots {sorted(roots)}")
        return domains.pop()

    # A clock cell belongs to the unit of the group gate above it, and a
    # cell above every gate to the clock, reset and test unit
    def clock_unit(self, name):
        if name in self.clock_unit_memo:
            return self.clock_unit_memo[name]
        library = self.library(name)
        unit = unit_of(name) if library.clock_gate or name.startswith("u_core.") else None
        if unit is None:
            unit = UNIT_TITLES["clock_reset"]
            for pin in library.inputs():
                net = self.netlist.net(name, pin)
                driver = self.netlist.drivers.get(net)
                if net in self.clock_nets and driver and driver[0] in self.clock_cells:
                    unit = self.clock_unit(driver[0])
        self.clock_unit_memo[name] = unit
        return unit

    def gate_unit(self, name):
        net = self.netlist.net(name, sorted(self.library(name).clock_pins)[0])
        driver = self.netlist.drivers.get(net)
        return self.clock_unit(driver[0]) if driver and driver[0] in self.clock_cells else None

    def sink_unit(self, name, pin):
        cell = self.netlist.cell(name)
        if PAD_CELL.match(cell):
            return set()
        if name in self.clock_cells:
            return {self.clock_unit(name)}
        if self.is_register(name):
            return {self.register_units[name]}
        if cell.startswith("RM_"):
            return {unit_of(name)}
        return None

    # Units reached forward or backward through logic
    def reached_units(self, net, forward):
        memo = self.forward_memo if forward else self.backward_memo
        if net in memo:
            return memo[net]
        memo[net] = set()
        units = set()
        if forward:
            ends = self.netlist.loads[net]
        else:
            driver = self.netlist.drivers.get(net)
            ends = [driver] if driver else []
        for name, pin in ends:
            library = self.library(name)
            if library is None or PHYSICAL_CELL.match(library.name):
                continue
            if forward:
                direct = self.sink_unit(name, pin)
            else:
                direct = set() if PAD_CELL.match(library.name) else (
                    {self.register_units[name]} if self.is_register(name) else
                    {unit_of(name)} if library.name.startswith("RM_") else None)
            if direct is not None:
                units |= direct
                continue
            pins = library.outputs() if forward else library.inputs()
            for other in pins:
                other_net = self.netlist.net(name, other)
                if other_net:
                    units |= self.reached_units(other_net, forward)
        memo[net] = units
        return units

    def through_buffers(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] in self.clock_cells or not self.library(driver[0]).is_buffer():
                return driver
            net = self.netlist.net(driver[0], "A")
        return None

    def classify(self, power):
        self.clock_unit_memo = {}
        self.forward_memo = {}
        self.backward_memo = {}
        self.register_units = {}
        self.mismatched = []
        for name in self.netlist.instances:
            if self.is_register(name):
                by_name = unit_of(self.register_name(name))
                by_gate = self.gate_unit(name)
                self.register_units[name] = by_name or by_gate
                if self.register_units[name] is None:
                    raise BreakdownError(f"register {name} has no unit by name or clock gate")
                if by_name and by_gate and by_name != by_gate:
                    self.mismatched.append((name, by_name, by_gate))

        # Cells in front of D pins
        self.input_logic = set()
        self.hold_logic = set()
        for name in self.register_units:
            driver = self.through_buffers(self.netlist.net(name, "D"))
            if driver is None or self.is_register(driver[0]) or re.match(
                    r"RM_|sg13g2_tie|sg13g2_IOPad", self.netlist.cell(driver[0])):
                continue
            self.input_logic.add(driver[0])
            for pin in self.library(driver[0]).inputs():
                source = self.through_buffers(self.netlist.net(driver[0], pin))
                if source and source[0] == name:
                    self.hold_logic.add(driver[0])

        rows = []
        self.rules = {}
        for name, (cell, internal, switching, leakage, total) in power.items():
            if PAD_CELL.match(cell):
                continue
            library = self.cells.get(cell)
            if PHYSICAL_CELL.match(cell) or name.startswith("u_spare_"):
                rows.append((name, cell, PHYSICAL, "Physical cells", internal, switching, leakage))
            elif cell.startswith("RM_"):
                rows.append((name, cell, unit_of(name), "SRAM", internal, switching, leakage))
            elif name in self.clock_cells:
                rows.append((name, cell, self.clock_unit(name), "Clock network", internal, switching, leakage))
            elif name in self.register_units:
                unit = self.register_units[name]
                rows.append((name, cell, unit, "Registers, internal", internal, 0.0, leakage))
                rows.append((name, cell, unit, "Registers, output nets", 0.0, switching, 0.0))
            else:
                if library.is_buffer():
                    kind = "Repair buffers and delay cells"
                elif name in self.input_logic:
                    kind = "Register data and enable logic"
                else:
                    kind = "Other logic"
                unit, rule = self.logic_unit(name)
                self.rules[name] = rule
                rows.append((name, cell, unit, kind, internal, switching, leakage))
        return rows

    # Logic goes to the unit named by its output net, else to the one unit
    # that its output reaches, else to the one unit that feeds it
    def logic_unit(self, name):
        library = self.library(name)
        outputs = [self.netlist.net(name, pin) for pin in library.outputs() if self.netlist.net(name, pin)]
        for net in outputs:
            unit = unit_of(net)
            if unit:
                return unit, "net name"
        reached = set()
        for net in outputs:
            reached |= self.reached_units(net, True)
        reached.discard(None)
        if len(reached) == 1:
            return reached.pop(), "fanout"
        feeding = set()
        for pin in library.inputs():
            net = self.netlist.net(name, pin)
            if net:
                feeding |= self.reached_units(net, False)
        feeding.discard(None)
        if len(feeding) == 1:
            return feeding.pop(), "fanin"
        return SHARED, "shared"

    def duty(self, name):
        return lambda pin: self.activity.get(f"{name}.{pin}", (0.0, 0.0))[1]

    # Internal power of an input pin with the timer's rule: each when group
    # at its duty, rise and fall averaged, times the pin's transition rate.
    # With fallback set, a group without a condition counts only for the
    # states that no condition covers.
    def pin_power(self, name, pin, fallback=False):
        density = self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        energy = 0.0
        covered = 0.0
        unconditional = 0.0
        for when, group in self.library(name).input_energy.get(pin, []):
            tables = [table_energy(item, PIN_SLEW_NS) for item in group["groups"]
                      if item["name"] in ("rise_power", "fall_power")]
            if not tables:
                continue
            if when is None:
                unconditional += sum(tables) / len(tables)
            else:
                duty = when_duty(when, self.duty(name))
                covered += duty
                energy += duty * sum(tables) / len(tables)
        energy += unconditional * (max(0.0, 1.0 - covered) if fallback else 1.0)
        return energy * density * 1e-12

    # Clock net capacitance against its pins
    def clock_net_share(self, name, switching):
        library = self.library(name)
        output = library.outputs()[0]
        net = self.netlist.net(name, output)
        density = self.activity.get(f"{name}.{output}", (0.0, 0.0))[0]
        if not net or density == 0.0:
            return None
        total = 2.0 * switching / (SUPPLY_V ** 2 * density)
        pins = collections.Counter()
        for load, pin in self.netlist.loads[net]:
            cell = self.library(load)
            group = ("register" if self.is_register(load) else
                     "sram" if cell.name.startswith("RM_") else "clock")
            pins[group] += cell.capacitance.get(pin, 0.0) * 1e-12
        return total, pins

    # A bank is a named register or register array of at least eight flops.
    # A flop left with a core-level name joins its unit's bank of the same
    # signal.
    def banks(self, power):
        members = collections.defaultdict(list)
        for name, unit in self.register_units.items():
            register = self.register_name(name)
            members[re.sub(r"\[\d+\]", "", register)].append((name, register))
        for key in [key for key in members if unit_of(key) is None and key.startswith("u_core.")]:
            leaf = key.split(".")[-1]
            owners = {key_other for key_other in members if key_other.endswith("." + leaf)
                      and unit_of(key_other) == self.register_units[members[key][0][0]]}
            if len(owners) == 1:
                members[owners.pop()].extend(members.pop(key))
        banks = []
        for key, flops in sorted(members.items()):
            if len(flops) < 8:
                continue
            scope = re.match(r"u_core\.u_\w+", key).group(0)
            signals = sorted({re.sub(r"\[\d+\]$", "", register)[len(scope) + 1:]
                              for _, register in flops if register.startswith(scope + ".")},
                             key=natural)
            domains = {self.domain(name) for name, _ in flops}
            if len(domains) != 1:
                raise BreakdownError(f"bank {key} spans clocks {sorted(domains)}")
            banks.append((key, unit_of(key), len(flops), domains.pop(),
                          sum(sum(power[name][1:4]) for name, _ in flops), scope, signals))
        return banks


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# Tables
# ============================================================================

def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def main(arguments):
    if len(arguments) != 3:
        raise BreakdownError("usage: power_breakdown.py SIGNOFF_DIR NETLIST OUT_DIR")
    signoff, netlist_path, out = arguments
    os.makedirs(out, exist_ok=True)
    sys.setrecursionlimit(100000)

    cells = read_cells(read_libraries(os.path.join(signoff, "power", "power.tcl")))
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    netlist = Netlist(netlist_path, cells)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if unknown:
        raise BreakdownError(f"no Liberty view for {unknown}")
    design = Design(netlist, cells, activity)

    # Every instance of the netlist has a power row, and only physical and
    # pad cells have a row without an instance
    missing = [name for name in netlist.instances if name not in power]
    extra = [name for name, row in power.items() if name not in netlist.instances
             and not PAD_CELL.match(row[0]) and not PHYSICAL_CELL.match(row[0])]
    if missing or extra:
        raise BreakdownError(f"netlist and power rows differ: {len(missing)} instances without a row "
                             f"({missing[:3]}), {len(extra)} rows without an instance ({extra[:3]})")
    if design.odd_clock_cells:
        raise BreakdownError(f"clock nets reach logic: {sorted(design.odd_clock_cells)[:5]}")

    chip = sum(row[4] for row in power.values())
    pads = sum(row[4] for row in power.values() if PAD_CELL.match(row[0]))
    rows = design.classify(power)
    core = sum(sum(row[4:7]) for row in rows)
    residual = chip - pads - core
    if abs(residual) > TOLERANCE_W:
        raise BreakdownError(f"rows add to {milliwatts(core)} mW against {milliwatts(chip - pads)} mW")

    # By kind
    by_kind = collections.defaultdict(lambda: [set(), 0.0, 0.0, 0.0])
    sram_rows = []
    for name, cell, unit, kind, internal, switching, leakage in rows:
        if kind == "SRAM":
            library = cells[cell]
            write_port = sum(design.pin_power(name, pin) for pin in library.inputs() if pin.startswith("A_"))
            read_port = sum(design.pin_power(name, pin) for pin in library.inputs() if pin.startswith("B_"))
            rest = internal - write_port - read_port
            sram_rows.append((name, unit, write_port, read_port, rest + switching, leakage))
            for part, values in (("SRAM write ports", (write_port, 0.0, 0.0)),
                                 ("SRAM read ports", (read_port, 0.0, 0.0)),
                                 ("SRAM output nets and leakage", (rest, switching, leakage))):
                entry = by_kind[part]
                entry[0].add(name)
                for index, value in enumerate(values):
                    entry[index + 1] += value
            continue
        entry = by_kind[kind]
        entry[0].add(name)
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    kinds = [kind for kind in KINDS if kind != "SRAM"]
    kinds[-1:-1] = ["SRAM write ports", "SRAM read ports", "SRAM output nets and leakage"]
    table = []
    for kind in kinds:
        names, internal, switching, leakage = by_kind[kind]
        total = internal + switching + leakage
        table.append([kind, f"{len(names):,}", milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage), milliwatts(total), f"{100 * total / core:.1f}"])
    sums = [sum(by_kind[kind][index] for kind in kinds) for index in (1, 2, 3)]
    table.append(["Core", f"{len({row[0] for row in rows}):,}", *[milliwatts(value) for value in sums],
                  milliwatts(core), "100.0"])
    table_kinds = table
    write(os.path.join(out, "power_by_kind.rst"), simple_table(
        ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], table))

    # By unit
    matrix = collections.defaultdict(float)
    flops = collections.Counter(design.register_units.values())
    for name, cell, unit, kind, internal, switching, leakage in rows:
        column = "Registers" if kind.startswith("Registers,") else kind
        matrix[(unit, column)] += internal + switching + leakage
    columns = ["Clock network", "Registers", "Register data and enable logic", "Other logic",
               "Repair buffers and delay cells", "SRAM"]
    titles = ["Clock network", "Registers", "Data and enable", "Other logic", "Repair buffers", "SRAMs"]
    table = []
    for unit in UNITS + [SHARED, PHYSICAL]:
        total = sum(matrix[(unit, column)] for column in columns + ["Physical cells"])
        table.append([unit, f"{flops[unit]:,}" if flops[unit] else "",
                      *[milliwatts(matrix[(unit, column)]) for column in columns],
                      milliwatts(total), f"{100 * total / core:.1f}"])
    table.append(["Core", f"{sum(flops.values()):,}",
                  *[milliwatts(sum(matrix[(unit, column)] for unit in UNITS + [SHARED, PHYSICAL]))
                    for column in columns], milliwatts(core), "100.0"])
    table_units = table
    write(os.path.join(out, "power_by_unit.rst"), simple_table(
        ["Unit", "Flops"] + [f"{title} mW" for title in titles] + ["Total mW", "Share %"], table))

    # SRAM ports
    microwatts = lambda value: f"{round(value * 1e6, 1) + 0.0:.1f}"
    table = [[name.split(".u_macro")[0].replace("u_core.", ""), unit, microwatts(write_port),
              microwatts(read_port), microwatts(rest), microwatts(leakage),
              microwatts(write_port + read_port + rest + leakage)]
             for name, unit, write_port, read_port, rest, leakage in sorted(sram_rows, key=lambda row: natural(row[0]))]
    write(os.path.join(out, "sram_ports.rst"), simple_table(
        ["SRAM", "Unit", "Write port uW", "Read port uW", "Output nets uW", "Leakage uW", "Total uW"], table))

    # Clock and register power by destination
    clock_internal = sum(row[4] + row[6] for row in rows if row[3] == "Clock network")
    loads = collections.Counter()
    for row in rows:
        if row[3] == "Clock network" and row[5] > 0.0:
            share = design.clock_net_share(row[0], row[5])
            if share is None:
                raise BreakdownError(f"clock cell {row[0]} switches with no output activity")
            capacitance, pins = share
            for group, value in pins.items():
                loads[group] += row[5] * value / capacitance
            loads["wire"] += row[5] * (capacitance - sum(pins.values())) / capacitance
    register_internal = sum(row[4] + row[6] for row in rows if row[3] == "Registers, internal")
    register_clock = sum(design.pin_power(name, pin) for name in design.register_units
                         for pin in design.library(name).clock_pins)
    register_fallback = sum(design.pin_power(name, pin, True) for name in design.register_units
                            for pin in design.library(name).clock_pins)
    register_nets = sum(row[5] for row in rows if row[3] == "Registers, output nets")
    table = [
        ["Clock cells, internal and leakage", milliwatts(clock_internal), "sign-off"],
        ["Clock wires", milliwatts(loads["wire"]), "sign-off less Liberty pin capacitance"],
        ["Clock cell inputs on the tree", milliwatts(loads["clock"]), "Liberty pin capacitance"],
        ["Register clock pins, net switching", milliwatts(loads["register"]), "Liberty pin capacitance"],
        ["SRAM clock pins, net switching", milliwatts(loads["sram"]), "Liberty pin capacitance"],
        ["Register clock pins, internal", milliwatts(register_clock), "Liberty clock pin tables"],
        ["Register data, output and leakage", milliwatts(register_internal - register_clock),
         "sign-off less the row above"],
        ["Register output nets", milliwatts(register_nets), "sign-off"],
    ]
    clock_total = clock_internal + sum(loads.values()) + register_internal + register_nets
    table.append(["Clock network and registers", milliwatts(clock_total), ""])
    write(os.path.join(out, "clock_split.rst"), simple_table(["Part", "mW", "Source"], table))

    # Banks for the write counts
    banks = design.banks(power)
    with open(os.path.join(out, "banks.tsv"), "w") as stream:
        stream.write("bank\tunit\tflops\tclock\tpower_w\tscope\tsignals\n")
        for key, unit, count, domain, total, scope, signals in banks:
            stream.write(f"{key}\t{unit}\t{count}\t{domain}\t{total!r}\t{scope}\t{' '.join(signals)}\n")

    with open(os.path.join(out, "instances.tsv"), "w") as stream:
        stream.write("instance\tcell\tunit\tkind\trule\tinternal_w\tswitching_w\tleakage_w\n")
        for name, cell, unit, kind, internal, switching, leakage in rows:
            if kind == "Registers, output nets":
                continue
            kind = "Register" if kind == "Registers, internal" else kind
            switching = power[name][2]
            stream.write(f"{name}\t{cell}\t{unit}\t{kind}\t{design.rules.get(name, '')}\t"
                         f"{internal!r}\t{switching!r}\t{leakage!r}\n")

    print(f"chip {milliwatts(chip)} mW, pads {milliwatts(pads)} mW, core {milliwatts(core)} mW, "
          f"residual {residual * 1e3:.6f} mW")
    by_rule = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row[0] in design.rules:
            by_rule[design.rules[row[0]]][0] += 1
            by_rule[design.rules[row[0]]][1] += sum(row[4:7])
    print("logic and repair cells by rule: " + ", ".join(
        f"{rule} {count} ({milliwatts(total)} mW)" for rule, (count, total) in
        sorted(by_rule.items(), key=lambda item: -item[1][0])))
    shared = by_rule["shared"][1]
    sources = collections.Counter()
    for name, rule in design.rules.items():
        if rule == "shared":
            source = name
            while design.library(source).is_buffer() and design.through_buffers(
                    design.netlist.net(source, "A")):
                source = design.through_buffers(design.netlist.net(source, "A"))[0]
            sources[source if PAD_CELL.match(design.netlist.cell(source)) else "logic"] += 1
    print(f"shared: {by_rule['shared'][0]} cells, {milliwatts(shared)} mW ({100 * shared / core:.2f}%), "
          + ", ".join(f"{count} from {source}" for source, count in sources.most_common()))
    per_clock = collections.defaultdict(list)
    for name in design.register_units:
        per_clock[design.domain(name)].append(sum(power[name][1:4]))
    print("mean register power: " + ", ".join(
        f"{clock} {1e6 * sum(values) / len(values):.2f} uW ({len(values)})"
        for clock, values in sorted(per_clock.items())))
    print(f"register data and enable logic: {len(design.input_logic)} cells in front of D pins, "
          f"{len(design.hold_logic)} of them take their own register's Q")
    print(f"register units by name against their gate: {len(design.mismatched)} differ, "
          + ", ".join(f"{count} {pair[0]} under {pair[1]}" for pair, count in
                      collections.Counter((by_name, by_gate) for _, by_name, by_gate in design.mismatched).items()))
    over = sum(1 for name in design.register_units if sum(
        design.pin_power(name, pin) for pin in design.library(name).clock_pins) > power[name][1])
    print(f"register clock pins {milliwatts(register_clock)} mW, over sign-off's internal power on "
          f"{over} registers, or {milliwatts(register_fallback)} mW with each unconditional table as the "
          f"default of uncovered states")
    renamed = sum(1 for name in design.register_units if name.startswith("_"))
    print(f"registers named by their output net: {renamed}")
    print(f"SRAM internal power outside the port pins: at most "
          f"{max(abs(row[4] - power[row[0]][2]) for row in sram_rows) * 1e6:.3f} uW a macro")
    unit_sum = sum(float(row[-2]) for row in table_units[:-1])
    kind_sum = sum(float(row[-2]) for row in table_kinds[:-1])
    print(f"rounded rows add to {kind_sum:.3f} mW by kind and {unit_sum:.3f} mW by unit")
    print(f"clock cells {len(design.clock_cells)} ({len(design.clock_loads)} load cells), "
          f"registers {len(design.register_units)}, banks {len(banks)} "
          f"({sum(bank[2] for bank in banks)} flops)")
    print("POWER BREAKDOWN WRITTEN")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)
