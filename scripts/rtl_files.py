#!/usr/bin/env python3
"""Print the RTL files that a top module's hierarchy uses, one module per file, leaves first.

Modules named after --block are hardened blocks: their own file is listed for its ports, and
nothing below them is.
"""
import re
import sys
from pathlib import Path

arguments = sys.argv[1:]
blocks = set()
while "--block" in arguments:
    position = arguments.index("--block")
    blocks.add(arguments[position + 1])
    del arguments[position:position + 2]
top, folder = arguments[0], Path(arguments[1])
files = {path.stem: path for path in sorted(folder.glob("*.v"))}
comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
word = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")

if top not in files:
    sys.exit(f"rtl_files: no file {folder}/{top}.v")

order = []
seen = set()


def visit(module):
    seen.add(module)
    if module in blocks:
        order.append(str(files[module]))
        return
    text = comment.sub(" ", files[module].read_text())
    for name in dict.fromkeys(word.findall(text)):
        if name in files and name not in seen:
            visit(name)
    order.append(str(files[module]))


visit(top)
print("\n".join(order))
