#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: mutate_netlist.py NETLIST COPY")
source, copy = sys.argv[1:]
text = open(source).read()

# The first two-input AND of the netlist becomes an OR of the same size and threshold voltage.
# Both cells have pins A, B and Y, so the copy still links.
gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.M)
found = gate.search(text)
if not found:
    sys.exit(f"mutate_netlist: no AND2x2 cell in {source}")
text = text[:found.start()] + found.expand(r"\1OR2x2_ASAP7_75t_\2\3\4") + text[found.end():]
with open(copy, "w") as output:
    output.write(text)
print(f"mutate_netlist: {found.group(4)} is an OR2x2 in {copy}")
