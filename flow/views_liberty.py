#!/usr/bin/env python3
# Hand-off Liberty pair of one corner, late and early, from write_timing_model's view
#
# write_timing_model sets the derates aside and writes the late clock-to-output delay only.
# Each arc is moved to the block's own figure for the same port, check, clock edge and
# transition: a check is raised by what the block needs more, a late delay is raised where
# the model is short, and the early file's delays are lowered to the block's shortest path.
# A delay moves by the difference divided by the derate that the top applies to the arc.
import argparse
import copy
import math
import re
from collections import defaultdict
from pathlib import Path

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
LAUNCHES = {"rising_edge": "rise", "falling_edge": "fall"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
UNTOUCHED = {"min_clock_tree_path", "max_clock_tree_path"}


# Liberty as groups, simple attributes and complex attributes, in their order
class Group:
    def __init__(self, name, args):
        self.name, self.args, self.items = name, args, []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and name in (None, item.name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == "simple" and item[1] == name:
                return item[2].strip('"')
        return None


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if not word.isspace() and not word.startswith("/*") and word != "\\\n":
            yield word


def parse(text):
    words = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        word = words[position]
        if expected and word != expected:
            raise SystemExit(f"views_liberty: expected {expected!r} at {' '.join(words[position - 5:position + 5])}")
        position += 1
        return word

    def body(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = []
                while words[position] != ";":
                    value.append(take())
                take(";")
                group.items.append(("simple", name, " ".join(value)))
                continue
            take("(")
            args = []
            while words[position] != ")":
                word = take()
                if word != ",":
                    args.append(word)
            take(")")
            if words[position] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.items.append(child)
            else:
                if words[position] == ";":
                    take(";")
                group.items.append(("complex", name, args))

    top = Group("", [])
    words.append("}")
    body(top)
    if position != len(words) - 1:
        raise SystemExit("views_liberty: text after the library group")
    return top.groups("library")[0]


def write(group, depth=0):
    pad = "  " * depth
    lines = [f"{pad}{group.name} ({', '.join(group.args)}) {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines += write(item, depth + 1)
        elif item[0] == "simple":
            lines.append(f"{pad}  {item[1]} : {item[2]};")
        else:
            lines.append(f"{pad}  {item[1]} ({', '.join(item[2])});")
    lines.append(f"{pad}}}")
    return lines


# Tables hold their values as quoted, comma-separated numbers
def shift_table(table, amount):
    for index, item in enumerate(table.items):
        if isinstance(item, tuple) and item[0] == "complex" and item[1] == "values":
            rows = []
            for row in item[2]:
                numbers = [float(number) + amount for number in row.strip('"').split(",")]
                rows.append('"' + ", ".join(f"{number:.5f}" for number in numbers) + '"')
            table.items[index] = ("complex", "values", rows)
            return
    raise SystemExit(f"views_liberty: table {table.name} has no values")


def figures(path):
    found = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"views_liberty: can't read {line!r} in {path}")
        condition, *key, value = fields
        found[condition][tuple(key)] = float(value)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("written", help="Liberty as write_timing_model wrote it")
parser.add_argument("block", help="the block's port figures")
parser.add_argument("model", help="the written model's port figures under the wrapper")
parser.add_argument("output", help="hand-off Liberty to write, for late (max) analysis")
parser.add_argument("early", help="its twin for early (min) analysis")
parser.add_argument("--corner", required=True)
parser.add_argument("--release", required=True, help="release name written into the library's revision")
args = parser.parse_args()

block = figures(args.block)
model = figures(args.model)
conditions = [condition for condition in model if condition != "nominal"]
if not conditions or "nominal" not in model or sorted(conditions) != sorted(block):
    raise SystemExit(f"views_liberty: the figures of {args.block} and {args.model} are not of the same conditions")


# How much an arc must move, in the units of its table, for the model to be on the safe
# side of the block in every condition. Positive raises the arc.
def needed(key, figure):
    amounts = []
    for condition in conditions:
        if key not in block[condition]:
            continue
        if key not in model[condition]:
            raise SystemExit(f"views_liberty: the model has no figure for {' '.join(key)} ({condition})")
        difference = block[condition][key] - model[condition][key]
        if figure.startswith("clock_to_output"):
            nominal = model["nominal"][key]
            difference /= model[condition][key] / nominal if nominal else 1.0
        amounts.append(difference)
    if not amounts:
        return 0.0
    if figure == "clock_to_output_min":
        return math.floor(min(0.0, min(amounts)) * 1000) / 1000
    return math.ceil(max(0.0, max(amounts)) * 1000) / 1000


library = parse(Path(args.written).read_text())
cells = library.groups("cell")
if len(cells) != 1:
    raise SystemExit(f"views_liberty: {args.written} holds {len(cells)} cells, not one")
changes = []


def pins_of(library):
    found = []
    for group in library.groups("cell")[0].groups():
        found += [group] if group.name == "pin" else group.groups("pin")
    return found


def move(timing, port, figure, clock, edge, names):
    for table in timing.groups():
        transition = names.get(table.name)
        if transition is None:
            continue
        amount = needed((port, figure, clock, edge, transition), figure)
        if amount:
            shift_table(table, amount)
            changes.append((port, figure, clock, edge, transition, amount))


# Checks first, which both libraries share
for pin in pins_of(library):
    port = pin.args[0].strip('"')
    for timing in pin.groups("timing"):
        kind = timing.attribute("timing_type")
        if kind in CHECKS:
            figure, edge = CHECKS[kind]
            unknown = [table.name for table in timing.groups() if table.name not in CONSTRAINTS]
            if unknown:
                raise SystemExit(f"views_liberty: unexpected {' '.join(unknown)} in {kind} of {port}")
            move(timing, port, figure, timing.attribute("related_pin"), edge, CONSTRAINTS)
        elif kind not in LAUNCHES and kind not in UNTOUCHED:
            raise SystemExit(f"views_liberty: no rule for timing_type {kind} at {port}")

# Clock to output, late in the one library and early in the other
early_library = copy.deepcopy(library)
for target, figure in ((library, "clock_to_output_max"), (early_library, "clock_to_output_min")):
    for pin in pins_of(target):
        port = pin.args[0].strip('"')
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind in LAUNCHES:
                move(timing, port, figure, timing.attribute("related_pin"), LAUNCHES[kind], DELAYS)

summary = defaultdict(lambda: [0, 0.0])
for port, figure, clock, edge, transition, amount in changes:
    summary[figure][0] += 1
    summary[figure][1] = max(summary[figure][1], abs(amount))
early_library.args = [f"{library.args[0]}_early"]
for target, output, use in ((library, args.output, "late"), (early_library, args.early, "early")):
    moved = sum(count for figure, (count, _) in summary.items() if figure != "clock_to_output_min" or use == "early")
    target.items = [item for item in target.items if not (isinstance(item, tuple) and item[1] in ("comment", "revision"))]
    target.items.insert(0, ("simple", "revision", f'"{args.release}"'))
    target.items.insert(0, ("simple", "comment", f'"{use} view: write_timing_model at {args.corner.upper()} '
                                                 f'with {moved} arcs moved to the block\'s derated figures"'))
    header = (f"/* Generated by flow/views_liberty.py from {Path(args.written).name} and the block's port figures "
              f"at {args.corner.upper()}, {use} view; do not edit */")
    Path(output).write_text(header + "\n" + "\n".join(write(target)) + "\n")
    print(f"views_liberty: {output} written")

for figure, (count, largest) in sorted(summary.items()):
    print(f"views_liberty: {args.corner} {figure}: {count} arcs moved, largest {largest:.1f} ps")
