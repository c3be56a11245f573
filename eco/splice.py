#!/usr/bin/env python3
# Patched DEF with the changed nets' routes from the scratch routing; every other line unchanged
import re
import sys

patched, routed, changed_list, output = sys.argv[1:5]
changed_only = sys.argv[5] if len(sys.argv) > 5 else None
changed = set(open(changed_list).read().split())


def net_entries(path):
    """NETS section of a DEF: lines before, entries by net name in order, lines after."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match[1]
            order.append(name)
            entries[name] = []
        assert name is not None, f"{path}: text before the first net"
        entries[name].append(line)
    return lines[:start + 1], order, entries, lines[end:]


head, order, entries, tail = net_entries(patched)
_, _, routed_entries, _ = net_entries(routed)
missing = sorted(changed - set(routed_entries))
assert not missing, f"changed nets missing from the routed DEF: {missing[:10]}"
unrouted = sorted(name for name in changed if name in entries
                  and not any("ROUTED" in line for line in routed_entries[name])
                  and sum(line.count("(") for line in routed_entries[name]) > 1)
assert not unrouted, f"changed nets without routes: {unrouted[:10]}"
with open(output, "w") as stream:
    stream.write("\n".join(head) + "\n")
    for name in order:
        stream.write("\n".join(routed_entries[name] if name in changed else entries[name]) + "\n")
    stream.write("\n".join(tail))
print(f"splice: {len(changed)} nets from {routed}, {len(order) - len(changed & set(order))} kept from {patched}")

# The changed nets alone, for the picture of the patch
if changed_only:
    kept = [name for name in order if name in changed]
    start = next(index for index, line in enumerate(head) if line.startswith("SPECIALNETS"))
    end = next(index for index, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    with open(changed_only, "w") as stream:
        stream.write("\n".join(head[:start] + head[end + 1:-1]) + f"\nNETS {len(kept)} ;\n")
        for name in kept:
            stream.write("\n".join(routed_entries[name]) + "\n")
        stream.write("\n".join(tail))
