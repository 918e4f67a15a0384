# ----------------------------------------------------------------------------
# swap_pads.py    Two signal pads or their pins swapped
# ----------------------------------------------------------------------------

# Usage: CASE_IN=db.odb CASE_OUT=bad.odb [CASE_PADS="p0_data0 ack_data0"]
#        [CASE_PINS_ONLY=1] openroad -python -exit -no_init -no_splash swap_pads.py
#
# With CASE_PINS_ONLY the pads stay and only the two port pins swap.

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CASE_IN"])
block = database.getChip().getBlock()
first, second = os.environ.get("CASE_PADS", "p0_data0 ack_data0").split()
pins_only = os.environ.get("CASE_PINS_ONLY", "") == "1"

# Pad cells and bond pads
for prefix in () if pins_only else ("u_pad_", "IO_BOND_u_pad_"):
    one = block.findInst(prefix + first)
    other = block.findInst(prefix + second)
    if one is None or other is None:
        raise SystemExit(f"{prefix}{first} or {prefix}{second} not found")
    places = [(inst.getLocation(), inst.getOrient()) for inst in (one, other)]
    for inst, (location, orient) in zip((one, other), reversed(places)):
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(*location)
        inst.setPlacementStatus("FIRM")

# Each port pin follows its bond pad, or takes the other's place
for name, target in ((first, second), (second, first)) if pins_only else ((first, first), (second, second)):
    bond = block.findInst("IO_BOND_u_pad_" + name)
    net = [iterm for iterm in bond.getITerms() if iterm.getMTerm().getName() == "pad"][0].getNet()
    bterm = list(net.getBTerms())[0]
    layer = None
    for bpin in list(bterm.getBPins()):
        layer = bpin.getBoxes()[0].getTechLayer()
        odb.dbBPin.destroy(bpin)
    box = block.findInst("IO_BOND_u_pad_" + target).getBBox()
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    bpin.setPlacementStatus("FIRM")

odb.write_db(database, os.environ["CASE_OUT"])
print(f"swapped {'the pins of ' if pins_only else ''}{first} and {second}")
