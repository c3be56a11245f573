# scan_en buffer tree of a database, as JSON for scripts/scan_enable_image.py
# Usage: MAP_ODB=DB MAP_JSON=FILE openroad -no_init -exit -python scripts/scan_enable_map.py
import json
import os
import re
import sys
from collections import Counter

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

BUFFER = re.compile(r"(BUF|HB)")


def main():
    odb_file = os.environ.get("MAP_ODB")
    json_file = os.environ.get("MAP_JSON")
    if not odb_file or not json_file:
        sys.exit("scan_enable_map: MAP_ODB and MAP_JSON must both be set")
    if os.path.exists(json_file):
        os.remove(json_file)
    if not os.path.isfile(odb_file):
        sys.exit(f"scan_enable_map: no database {odb_file}")

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    if database.getChip() is None:
        sys.exit(f"scan_enable_map: {odb_file} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return round(value / dbu, 3)

    def center(inst):
        box = inst.getBBox()
        return [um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)]

    def pin(iterm):
        found, x, y = iterm.getAvgXY()
        return [um(x), um(y)] if found else center(iterm.getInst())

    port = block.findBTerm("scan_en")
    if port is None:
        sys.exit(f"scan_enable_map: {odb_file} has no scan_en port")
    if port.getNet() is None:
        sys.exit(f"scan_enable_map: the scan_en port of {odb_file} is not connected")
    found, x, y = port.getFirstPinLocation()
    port_at = [um(x), um(y)] if found else [um(port.getBBox().xMin()), um(port.getBBox().yMin())]

    # Walk the buffers level by level from the port net
    drivers = []
    port_segments = []
    load_pins = Counter()
    loads_by_level = Counter()
    visited = set()
    pending = [(port.getNet(), None, 0)]
    while pending:
        net, driver, level = pending.pop(0)
        origin = driver["at"] if driver else port_at
        segments = driver["segments"] if driver else port_segments
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if BUFFER.match(master):
                if inst.getName() in visited:
                    sys.exit(f"scan_enable_map: {inst.getName()} is reached twice, the scan_en net has a loop")
                visited.add(inst.getName())
                at = center(inst)
                segments.append(origin + at + ["buffer"])
                child = {"name": inst.getName(), "master": master, "level": level, "at": at, "segments": []}
                drivers.append(child)
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), child, level + 1))
            else:
                segments.append(origin + pin(iterm) + ["pin"])
                load_pins[f"{master.split('_ASAP7')[0]}/{iterm.getMTerm().getName()}"] += 1
                loads_by_level[str(driver["level"]) if driver else "port"] += 1

    # Totals
    loads = sum(load_pins.values())
    if loads == 0:
        sys.exit(f"scan_enable_map: no load found below the scan_en port of {odb_file}")
    if not drivers:
        sys.exit(f"scan_enable_map: the scan_en port of {odb_file} drives its {loads} loads without a port buffer")
    deepest = max(driver["level"] for driver in drivers)
    buffers_by_level = [sum(1 for driver in drivers if driver["level"] == level) for level in range(deepest + 1)]
    totals = {
        "buffers_by_level": buffers_by_level,
        "buffers": len(drivers),
        "loads": loads,
        "loads_by_driver_level": {level: loads_by_level[level]
                                  for level in sorted(loads_by_level, key=lambda key: -1 if key == "port" else int(key))},
        "load_pins": dict(sorted(load_pins.items())),
        "deepest_level": deepest,
    }
    print(f"scan_en tree of {odb_file}")
    print(f"port buffer {drivers[0]['name']} ({drivers[0]['master']})")
    for name, value in totals.items():
        print(f"{name:22s} {value}")

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append([um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())])
    die = block.getDieArea()
    os.makedirs(os.path.dirname(os.path.abspath(json_file)), exist_ok=True)
    with open(json_file, "w") as output:
        json.dump({"database": odb_file, "die": [um(die.xMax()), um(die.yMax())], "macros": macros,
                   "port": {"at": port_at, "segments": port_segments}, "drivers": drivers, "totals": totals}, output)


main()
