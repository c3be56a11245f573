#!/usr/bin/env python3
# Floorplan and scan targets of the placed design and the flow's settings

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # OpenDB comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
OUTLINE_RATIO = (1.15, 1.25)
# The die outline fixed at RTL freeze (specification, "Core size"), in um
FROZEN_DIE_UM = (177.552, 211.680)
NORTH_BAND_UM = 22.0
PIN_FACE_KEEPOUT_UM = 1.0
SOUTH_EDGE_UM = 5.0
COLUMN_TOLERANCE_UM = 0.5
CHAINS = 16
CHAIN_BALANCE = 0.01
HOP_UM = 40.0
GATED_SHARE = 0.75
SLVT_SHARE = 0.25
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]

EDGES = [
    ("west", re.compile(r"(quench|enqueue)_")),
    ("east", re.compile(r"(release|rate_update)_")),
    ("north", re.compile(r"(ahb_\w+|hclk|hresetn|tck|tms|tdi|tdo|trst_n|scan_\w+|test_mode|clk|rst_n)(\[\d+\])?$")),
]

WEST_BANKS = [0, 2, 1, 3]
EAST_BANKS = [4, 6, 5, 7]

results = []
pending = {}


def report(name, passed, detail):
    detail = detail.replace("\\", "")
    row = next((key for key in pending if re.fullmatch(re.escape(key).replace(r"\*", ".*"), name)), None)
    if row is not None and not passed:
        pending[row][1] = True
        results.append("open")
        print(f"OPEN {name}: {detail} (pending: {pending[row][0]})")
        return
    results.append("pass" if passed else "fail")
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    """Rows 'targets/ITEM reason' of the open-items list; other rows belong to signoff."""
    if not Path(path).is_file():
        return
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("targets/"):
            reason = words[1].strip() if len(words) > 1 else ""
            pending[words[0].removeprefix("targets/")] = [reason, False]


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and match[1] not in values:
            values[match[1]] = match[2]
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW") or \
        re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def is_flop(master):
    return re.match(r"(S?DFF|SDF|ASYNC_DFF)", master.getName()) is not None


def is_latch(master):
    return re.match(r"D[HL]Lx", master.getName()) is not None


def is_clock_gate(master):
    return master.getName().startswith("ICG")


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master.getName()) is not None


def iterm(inst, name):
    return next((term for term in inst.getITerms() if term.getMTerm().getName() == name), None)


def output_of(inst):
    return next((term for term in inst.getITerms() if term.isOutputSignal()), None)


def input_of(inst):
    return next((term for term in inst.getITerms() if term.isInputSignal()), None)


def center(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--start-odb", help="the floorplan after the scan flop swap (default: 3_scan.odb beside --odb)")
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--frozen-die", default=",".join(f"{value:.3f}" for value in FROZEN_DIE_UM),
                        help="the frozen die outline as WIDTH,HEIGHT in um")
    args = parser.parse_args()
    read_pending(args.pending)

    start = args.start_odb or str(Path(args.odb).parent / "3_scan.odb")
    for path in (args.odb, start, args.settings):
        if not Path(path).is_file():
            report("inputs", False, f"{path} is missing")
            return finish()
    flow = settings(args.settings)
    check_settings(flow)
    start_block = read(start)
    if start_block is None:
        return finish()
    check_utilization(start_block, start)
    block = read(args.odb)
    if block is None:
        return finish()

    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    # Spare cells are tied off and stay off the chains and clock trees
    logic = [inst for inst in cells if not is_physical(inst.getMaster()) and not inst.getName().startswith("spare_")]

    check_outline(block, core)
    check_frozen(die, args.frozen_die)
    check_pins(block, die)
    check_macros(block, core, macros, logic, int(flow.get("LANES", "4")), float(flow.get("MACRO_ROW_HALO_UM", "1.0")))
    check_layers(block, flow)
    check_cells(block, logic)
    return finish()


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report("inputs", False, f"{path} holds no design")
        return None
    return chip.getBlock()


# flow settings
def check_settings(flow):
    try:
        utilization = 100 * float(flow["CORE_UTILIZATION"])
        report("settings/utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT / 2,
               f"CORE_UTILIZATION {utilization:.1f}% (target {UTILIZATION_PCT:.0f}%)")
    except (KeyError, ValueError):
        report("settings/utilization", False, "CORE_UTILIZATION is not set")
    try:
        ratio = float(flow["ASPECT_RATIO"])
        report("settings/outline", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
               f"ASPECT_RATIO {ratio:.3f} (height over width, {OUTLINE_RATIO[0]} to {OUTLINE_RATIO[1]})")
    except (KeyError, ValueError):
        report("settings/outline", False, "ASPECT_RATIO is not set")


# outline and starting utilization
def check_outline(block, core):
    width, height = core[2] - core[0], core[3] - core[1]
    if width <= 0 or height <= 0:
        report("outline", False, "the core area is empty")
        return
    ratio = height / width
    report("outline", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
           f"core {width:.2f} x {height:.2f} um, height over width {ratio:.3f}")


def check_frozen(die, frozen):
    try:
        width, height = (float(value) for value in frozen.split(","))
    except ValueError:
        report("outline/frozen", False, f"cannot read the frozen outline {frozen!r}")
        return
    actual = (die[2] - die[0], die[3] - die[1])
    report("outline/frozen", abs(actual[0] - width) < 0.0005 and abs(actual[1] - height) < 0.0005,
           f"die {actual[0]:.3f} x {actual[1]:.3f} um = {actual[0] * actual[1]:,.1f} um2 "
           f"(frozen at {width:.3f} x {height:.3f} um)")


def check_utilization(block, path):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        report("utilization", False, f"{path} has no core area")
        return

    def area(inst):
        master = inst.getMaster()
        return um(block, master.getWidth()) * um(block, master.getHeight())

    instances = list(block.getInsts())
    cell_area = sum(area(inst) for inst in instances if not inst.getMaster().isBlock() and not is_physical(inst.getMaster()))
    macro_area = sum(area(inst) for inst in instances if inst.getMaster().isBlock())
    utilization = 100 * (cell_area + macro_area) / core_area
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{utilization:.2f}% of the core in {Path(path).name} ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros,"
           f" target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point)")


# pin edges
def check_pins(block, die):
    wrong, unplaced, unknown, layers = [], [], [], Counter()
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next((side for side, pattern in EDGES if pattern.match(name)), None)
        if edge is None:
            unknown.append(name)
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            layers[box.getTechLayer().getName()] += 1
            x0, y0, x1, y1 = box_um(block, box)
            distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
            if min(distance, key=distance.get) != edge:
                wrong.append(f"{name} ({min(distance, key=distance.get)})")
                break
    detail = f"{sum(1 for _ in block.getBTerms())} ports"
    report("pins/edges", not wrong, detail + (f", off their edge: {', '.join(wrong[:6])}" if wrong else ", each on its edge"))
    report("pins/placed", not unplaced, f"unplaced: {', '.join(unplaced[:6])}" if unplaced else "every port has a pin")
    report("pins/listed", not unknown, f"ports with no edge in the plan: {', '.join(unknown[:6])}" if unknown else
           "every port has an edge in the plan")
    high = sorted(layer for layer in layers if layer not in SIGNAL_LAYERS)
    report("pins/layers", not high and bool(layers),
           f"pin layers {', '.join(sorted(layers))}" + (f", above M7: {', '.join(high)}" if high else ""))


# macros
def pin_side(block, inst):
    """The side of the macro that its signal pins face, after its orientation."""
    xs = []
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        valid, x, y = term.getAvgXY()
        if valid:
            xs.append(um(block, x))
    if not xs:
        return None
    x0, _, x1, _ = box_um(block, inst.getBBox())
    return "west" if sum(xs) / len(xs) < (x0 + x1) / 2 else "east"


def bank_of(name, lanes):
    lane = re.search(r"lane\D*?(\d+)", name)
    slot = re.search(r"bank\D*?(\d+)", name)
    if not lane or not slot:
        return None
    return int(lane[1]) + lanes * int(slot[1])


def check_macros(block, core, macros, logic, lanes, row_halo):
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    index = by_master.get("fakeram_256x128", [])
    banks = by_master.get("fakeram_256x64", [])
    flow_table = by_master.get("fakeram7_2048x39", [])
    calendar = by_master.get("fakeram7_256x32", [])
    report("macros/count", (len(index), len(banks), len(flow_table), len(calendar)) == (2, 8, 1, 1),
           f"{len(index)} index, {len(banks)} rate bank, {len(flow_table)} flow table and {len(calendar)} calendar macros"
           " (2, 8, 1 and 1 planned)")
    if not (index and len(banks) == 8 and flow_table and calendar):
        report("macros/plan", False, "the plan's macros are not all in the design")
        return

    numbered = {bank_of(inst.getName(), lanes): inst for inst in banks}
    if sorted(key for key in numbered if key is not None) != list(range(8)):
        report("macros/banks", False, f"rate bank numbers can't be read from {', '.join(inst.getName() for inst in banks[:3])}")
        return

    def x_of(inst):
        return um(block, inst.getBBox().xMin())

    def y_of(inst):
        return um(block, inst.getBBox().yMin())

    # orientation and pin face
    pacer = [center(block, inst)[0] for inst in logic if inst.getName().startswith("u_pacer")]
    pacer_x = sum(pacer) / len(pacer) if pacer else None
    calendar_x = sum(box_um(block, calendar[0].getBBox())[0::2]) / 2
    wanted = [(inst, "MY", "east") for inst in index] + [(numbered[bank], "MY", "east") for bank in WEST_BANKS] + \
        [(numbered[bank], "R0", "west") for bank in EAST_BANKS] + [(flow_table[0], "MY", "east")]
    if pacer_x is not None:
        wanted.append((calendar[0], "R0" if pacer_x < calendar_x else "MY", "west" if pacer_x < calendar_x else "east"))
    wrong = [f"{inst.getName()} {inst.getOrient()} with pins {pin_side(block, inst)}" for inst, orient, side in wanted
             if inst.getOrient() != orient or pin_side(block, inst) != side]
    report("macros/orientation", not wrong and pacer_x is not None,
           "; ".join(wrong[:4]) if wrong else "no pacer cells (u_pacer*) to face" if pacer_x is None else
           "index, west banks and flow table MY with pins east, east banks R0 with pins west, calendar pins toward the pacer")

    # columns from west to east
    columns = [("index", index), ("west banks", [numbered[bank] for bank in WEST_BANKS]),
               ("east banks", [numbered[bank] for bank in EAST_BANKS]), ("flow table", flow_table), ("calendar", calendar)]
    ragged = [label for label, members in columns if max(map(x_of, members)) - min(map(x_of, members)) > COLUMN_TOLERANCE_UM]
    order = [min(map(x_of, members)) for _, members in columns]
    report("macros/columns", not ragged and order == sorted(order),
           (f"not aligned: {', '.join(ragged)}; " if ragged else "") +
           "column x " + ", ".join(f"{label} {x:.1f}" for (label, _), x in zip(columns, order)) + " um")

    # stacking from the south edge
    stacks = []
    for label, order_from_south in (("west", WEST_BANKS), ("east", EAST_BANKS)):
        heights = [y_of(numbered[bank]) for bank in order_from_south]
        stacks.append(heights == sorted(heights) and heights[0] - core[1] <= SOUTH_EDGE_UM)
    bottoms = [min(map(y_of, members)) - core[1] for _, members in columns]
    band = core[3] - max(um(block, inst.getBBox().yMax()) for inst in macros)
    report("macros/stacking", all(stacks) and max(bottoms) <= SOUTH_EDGE_UM and band >= NORTH_BAND_UM,
           f"banks {WEST_BANKS} and {EAST_BANKS} from the south {'in order' if all(stacks) else 'out of order'},"
           f" columns start {max(bottoms):.1f} um or less above the south core edge, north band {band:.1f} um")

    # keep-outs on the pin faces
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    short = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        side = pin_side(block, inst)
        halo = inst.getHalo()
        width = 0.0
        if halo is not None:
            width = um(block, halo.xMax() if side == "east" else halo.xMin())
        for bx0, by0, bx1, by1 in blockages:
            if by0 <= y0 + 0.5 and by1 >= y1 - 0.5:
                if side == "east" and bx0 <= x1 + 0.01:
                    width = max(width, bx1 - x1)
                if side == "west" and bx1 >= x0 - 0.01:
                    width = max(width, x0 - bx0)
        if width < PIN_FACE_KEEPOUT_UM:
            short.append(f"{inst.getName()} {width:.2f} um")
    report("macros/keepout", not short, f"pin faces with less than {PIN_FACE_KEEPOUT_UM} um kept out: {', '.join(short[:4])}"
           if short else f"every pin face keeps at least {PIN_FACE_KEEPOUT_UM} um clear by halo or blockage")

    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    close = []
    for inst in macros:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        margin = row_halo - 0.01
        if any(rx0 < x1 + margin and rx1 > x0 - margin and ry0 < y1 + margin and ry1 > y0 - margin for rx0, ry0, rx1, ry1 in rows):
            close.append(inst.getName())
    report("macros/halo", bool(rows) and not close, "no rows" if not rows else
           f"rows within {row_halo} um of {', '.join(close[:3])}" if close else f"rows stop {row_halo} um short of every macro")

    inside = 0
    boxes = [box_um(block, inst.getBBox()) for inst in macros]
    for inst in logic:
        x, y = center(block, inst)
        inside += any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes)
    report("macros/overlap", inside == 0, f"{inside} standard cells have their centre on a macro")


# routing layers
def check_layers(block, flow):
    top = flow.get("MAX_ROUTING_LAYER")
    bottom = flow.get("MIN_ROUTING_LAYER")
    report("layers/settings", top == "M7" and bottom in SIGNAL_LAYERS,
           f"signal routing {bottom} to {top} in the flow settings (M1 to M7 planned)")
    power = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None:
                    power.setdefault(net.getSigType(), set()).add(box.getTechLayer().getName())
    missing = [f"{kind} on {layer}" for kind in ("POWER", "GROUND") for layer in POWER_LAYERS if layer not in power.get(kind, set())]
    report("layers/power", not missing, f"no supply straps {', '.join(missing)}" if missing else
           f"supply straps on {', '.join(sorted(power['POWER'] | power['GROUND']))}")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS and layer.getRoutingLevel() > 0:
                high.add(net.getName())
    report("layers/signal", not high, f"signal wires above M7 on {', '.join(sorted(high)[:4])}" if high else
           "no signal wire above M7")


# clock domains, gating, Vt and chains
def clock_root(net, memo, depth=0):
    """The clock port behind a clock net and whether it passes a clock gate."""
    if net is None or depth > 64:
        return None, False
    if net.getName() in memo:
        return memo[net.getName()]
    found = (None, False)
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            found = (term.getName(), False)
    for term in net.getITerms():
        if term.isOutputSignal():
            inst = term.getInst()
            master = inst.getMaster()
            if is_clock_gate(master):
                root, _ = clock_root(iterm(inst, "CLK").getNet(), memo, depth + 1)
                found = (root, True)
            elif is_buffer(master):
                found = clock_root(input_of(inst).getNet(), memo, depth + 1)
    memo[net.getName()] = found
    return found


def check_cells(block, logic):
    memo = {}
    flops = [inst for inst in logic if is_flop(inst.getMaster())]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    report("vt/slvt", bool(logic) and share <= SLVT_SHARE, f"{slvt} of {len(logic)} cells SLVT ({100 * share:.1f}%, at most 25%)")

    domains = {}
    gated = 0
    for inst in flops:
        clock = iterm(inst, "CLK")
        root, behind_gate = clock_root(clock.getNet() if clock else None, memo)
        domains[inst.getName()] = root
        gated += behind_gate
    share = gated / len(flops) if flops else 0.0
    report("clock_gating", bool(flops) and share >= GATED_SHARE,
           f"{gated} of {len(flops)} flops behind a clock gate ({100 * share:.1f}%, {100 * GATED_SHARE:.0f}% planned)")
    unclocked = [name for name, root in domains.items() if root not in ("clk", "hclk", "tck")]
    report("clock_domains", bool(flops) and not unclocked,
           f"{len(unclocked)} flops not traced to clk, hclk or tck: {', '.join(unclocked[:3])}" if unclocked else
           ", ".join(f"{count} on {root}" for root, count in sorted(Counter(domains.values()).items())))
    check_chains(block, memo)


def next_element(net, seen, depth=0):
    """The scan element, or the scan output, that a chain net feeds, through every buffer branch."""
    if net is None or depth > 16:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            return term
    onward = []
    for term in net.getITerms():
        inst = term.getInst()
        name = term.getMTerm().getName()
        if inst.getName() in seen:
            continue
        if (is_flop(inst.getMaster()) and name == "SI") or (is_latch(inst.getMaster()) and name == "D"):
            return inst
        # A spare flop that an ECO put on a chain has no SI: its scan multiplexer is an AOI21
        # of its cluster with the scan input on A2, then an inverter into D
        spare = inst.getName().startswith("spare_")
        if spare and is_flop(inst.getMaster()) and name == "D" and iterm(inst, "SI") is None:
            return inst
        if is_buffer(inst.getMaster()) and term.isInputSignal() or \
                spare and inst.getMaster().getName().startswith("AOI21") and name == "A2":
            onward.append(output_of(inst).getNet())
    for branch in onward:
        found = next_element(branch, seen, depth + 1)
        if found is not None:
            return found
    return None


def check_chains(block, memo):
    inputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in")),
                    key=lambda term: int(re.search(r"(\d+)", term.getName())[1]))
    chains, broken = [], []
    for term in inputs:
        seen, elements = set(), []
        element = next_element(term.getNet(), seen)
        while isinstance(element, odb.dbInst):
            seen.add(element.getName())
            elements.append(element)
            element = next_element(output_of(element).getNet(), seen)
        if element is None:
            broken.append(term.getName())
        chains.append(elements)
    stitched = [elements for elements in chains if elements]
    report("chains/count", len(inputs) == CHAINS and not broken,
           f"{len(stitched)} of {len(inputs)} scan inputs reach a scan output through a chain ({CHAINS} planned)" +
           (f"; broken or empty: {', '.join(broken[:4])}" if broken else ""))
    if not stitched:
        report("chains/stitched", False, "no chain is stitched")
        return

    lengths = [sum(1 for inst in elements if is_flop(inst.getMaster())) for elements in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report("chains/balance", spread <= CHAIN_BALANCE,
           f"{min(lengths)} to {max(lengths)} flops a chain ({100 * spread:.2f}% apart, at most {100 * CHAIN_BALANCE:.0f}%)")

    long_hops, missing_lockups, wrong_lockups, lockups, longest = [], [], [], 0, 0.0
    for elements in chains:
        for before, after in zip(elements, elements[1:]):
            latch = is_latch(before.getMaster()) or is_latch(after.getMaster())
            (x0, y0), (x1, y1) = center(block, before), center(block, after)
            hop = abs(x0 - x1) + abs(y0 - y1)
            if not latch:
                longest = max(longest, hop)
                if hop > HOP_UM:
                    long_hops.append(f"{before.getName()} to {after.getName()} {hop:.0f} um")
        flops = [inst for inst in elements if is_flop(inst.getMaster())]
        for position, inst in enumerate(elements):
            if not is_latch(inst.getMaster()):
                continue
            lockups += 1
            launching = next((element for element in reversed(elements[:position]) if is_flop(element.getMaster())), None)
            latch_root, _ = clock_root(iterm(inst, "CLK").getNet(), memo)
            launch_root = clock_root(iterm(launching, "CLK").getNet(), memo)[0] if launching else None
            if launching is not None and latch_root != launch_root:
                wrong_lockups.append(f"{inst.getName()} on {latch_root} after a {launch_root} flop")
        for before, after in zip(flops, flops[1:]):
            before_root = clock_root(iterm(before, "CLK").getNet(), memo)[0]
            after_root = clock_root(iterm(after, "CLK").getNet(), memo)[0]
            between = elements[elements.index(before) + 1:elements.index(after)]
            if before_root != after_root and not any(is_latch(inst.getMaster()) for inst in between):
                missing_lockups.append(f"{before.getName()} ({before_root}) to {after.getName()} ({after_root})")
    report("chains/hops", not long_hops, f"hops over {HOP_UM:.0f} um without a lockup latch: {'; '.join(long_hops[:3])}"
           if long_hops else f"longest hop between flops {longest:.1f} um (at most {HOP_UM:.0f} um)")
    report("chains/lockups", not missing_lockups and not wrong_lockups,
           "; ".join((missing_lockups + wrong_lockups)[:3]) if missing_lockups or wrong_lockups else
           f"{lockups} lockup latches, one at every change of clock, each on the launching clock")


def finish():
    for key, (reason, used) in pending.items():
        if len(reason.split()) < 3:
            report(f"pending/{key}", False, "the row needs its reason, in three words or more")
        elif not used:
            report(f"pending/{key}", False, "nothing under this row fails, so the row must be removed")
    counts = Counter(results)
    print(f"targets: {counts['pass']} passed, {counts['fail']} failed, {counts['open']} open")
    return 0 if results and not counts["fail"] else 1


if __name__ == "__main__":
    sys.exit(main())
