#!/usr/bin/env python3
# Deliberate test fault: input A of the first unused NAND2 spare by name moves from its tie net
# to the output net of the nearest logic cell, as an ECO that used a spare without listing it
#   python3 tests/faults/spare_input_live.py IN.odb OUT.odb
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

MASTER = "NAND2x1"

if len(sys.argv) != 3:
    sys.exit("usage: spare_input_live.py IN.odb OUT.odb")
source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]


# Unused: every input on a spare tie net and the output open
def unused(inst):
    for term in signal_terms(inst):
        net = term.getNet()
        if term.isOutputSignal() and net is not None:
            return False
        if term.isInputSignal() and (net is None or not net.getName().startswith("spare_")):
            return False
    return True


spares = sorted((inst for inst in block.getInsts()
                 if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith(MASTER)),
                key=lambda inst: inst.getName())
spare = next((inst for inst in spares if unused(inst)), None)
if spare is None:
    sys.exit(f"{source}: no unused {MASTER} spare")

# Live net: the output of the nearest placed logic cell that is not a spare
x, y = spare.getLocation()
drivers = []
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or inst.getMaster().isBlock() or \
            inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        continue
    for term in signal_terms(inst):
        if term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "SIGNAL":
            other_x, other_y = inst.getLocation()
            drivers.append((abs(other_x - x) + abs(other_y - y), inst.getName(), term.getNet()))
if not drivers:
    sys.exit(f"{source}: no logic output near {spare.getName()}")
_, driver, live = min(drivers, key=lambda item: item[:2])

# Spares and their tie nets are dont_touch, so the flag is lifted for the edit and set again
pin = spare.findITerm("A")
tie = pin.getNet()
touch = (spare.isDoNotTouch(), tie.isDoNotTouch(), live.isDoNotTouch())
spare.setDoNotTouch(False)
tie.setDoNotTouch(False)
live.setDoNotTouch(False)
pin.disconnect()
pin.connect(live)
spare.setDoNotTouch(touch[0])
tie.setDoNotTouch(touch[1])
live.setDoNotTouch(touch[2])
odb.write_db(database, target)
print(f"{target}: {spare.getName()}/A moved from {tie.getName()} to {live.getName()}, driven by {driver}".replace(chr(92), ""))
