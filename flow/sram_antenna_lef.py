# ----------------------------------------------------------------------------
# sram_antenna_lef.py    Run-time SRAM LEF with the macro's own antenna metal
# ----------------------------------------------------------------------------

# OpenROAD's antenna checker reads an SRAM input's ANTENNAGATEAREA but not
# its ANTENNAMAXAREACAR, the ratio that the macro's own wiring already
# gives the gate. The GDS decks count that metal. Each input's gate
# area is therefore lowered to g * (1 - CAR / limit), so that the checker
# reaches the limit on exactly the top-level metal that brings the full
# ratio to it. The lowered areas serve only the antenna check and repair.

import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
GATE = re.compile(r"ANTENNAGATEAREA ([\d.]+) LAYER (\S+)")
INSIDE = re.compile(r"ANTENNAMAXAREACAR ([\d.]+) LAYER (\S+)")


def lower_pin(name, body, limit):
    inside = {layer: float(ratio) for ratio, layer in INSIDE.findall(body)}
    if not GATE.search(body):
        sys.exit(f"sram_antenna_lef.py: input {name} has no ANTENNAGATEAREA")

    def lower_gate(gate):
        area, layer = float(gate.group(1)), gate.group(2)
        if layer not in inside:
            sys.exit(f"sram_antenna_lef.py: input {name} has no ANTENNAMAXAREACAR on {layer}")
        if inside[layer] >= limit:
            sys.exit(f"sram_antenna_lef.py: input {name} is at {inside[layer]} inside the macro on {layer}")
        return f"ANTENNAGATEAREA {area * (1.0 - inside[layer] / limit):.6f} LAYER {layer}"

    return GATE.sub(lower_gate, body)


def main(source, target, limit):
    with open(source) as file:
        text = file.read()

    inputs = []

    def replace(pin):
        name, body = pin.group(1), pin.group(2)
        if not re.search(r"DIRECTION INPUT\b", body):
            return pin.group(0)
        inputs.append(name)
        return f"  PIN {name}\n{lower_pin(name, body, limit)}  END {name}\n"

    text = PIN.sub(replace, text)
    if not inputs:
        sys.exit(f"sram_antenna_lef.py: no input pin in {source}")

    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: {len(inputs)} inputs lowered against a ratio of {limit:g}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: sram_antenna_lef.py KIT.lef RUN_TIME.lef LIMIT")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
