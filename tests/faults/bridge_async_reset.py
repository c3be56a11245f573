#!/usr/bin/env python3
# Deliberate test fault: a copy of cru_config in which the bridge takes the asynchronously
# asserted core reset as data again (answer, response flag and accept read core_rst instead of
# its flop core_in_reset). Usage: bridge_async_reset.py SOURCE COPY
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
edits = [
    ("assign respond = core_in_reset ? pending : finish;", "assign respond = core_rst ? pending : finish;"),
    (".d({core_in_reset || response_error, read_value}),", ".d({core_rst || response_error, read_value}),"),
    ("assign accept = pending && !busy && !core_in_reset && !fabric_reset_seen;",
     "assign accept = pending && !busy && !core_rst && !fabric_reset_seen;"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"bridge fault: line not found once in {sys.argv[1]}: {old}")
    text = text.replace(old, new)
Path(sys.argv[2]).write_text(text)
