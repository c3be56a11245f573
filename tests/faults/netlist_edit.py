# Deliberate test faults: one pin of one instance reconnected in a copy of a netlist
import re
import sys
from pathlib import Path


def reconnect(path, instance, pin, connection):
    """Connect pin of the one instance whose name matches the expression instance to
    connection (a net, a constant, or an empty string for an open pin)."""
    text = Path(path).read_text()
    header = re.compile(r"\n\s*\w+\s+\\?(" + instance + r")\s+\(")
    found = [match for match in header.finditer(text)]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} instances match {instance}, one expected")
    start = found[0].end()
    end = text.index(");", start)
    body = text[start:end]
    terminal = re.compile(r"\." + pin + r"\(([^)]*)\)")
    old = terminal.search(body)
    if old is None:
        sys.exit(f"{path}: {found[0][1]} has no pin {pin}")
    body = terminal.sub(lambda _: f".{pin}({connection})", body, count=1)
    Path(path).write_text(text[:start] + body + text[end:])
    print(f"{path}: {found[0][1]} pin {pin} moved from {old[1].strip() or 'open'} to {connection or 'open'}")
