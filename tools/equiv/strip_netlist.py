#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
if text.count("endmodule") != 1:
    sys.exit(f"strip_netlist: {arguments.netlist} must hold exactly one module")

# port list and declarations
header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"strip_netlist: no module header in {arguments.netlist}")
ports = [name.strip() for name in header.group(2).split(",")]
for port in arguments.ports:
    if port not in ports:
        sys.exit(f"strip_netlist: {header.group(1)} has no port {port}")
    declaration = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"strip_netlist: {port} is not declared once as an output")
kept = [name for name in ports if name not in arguments.ports]
text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

# tap, filler and decap cells have no logic view
removed = 0
lines = []
for line in text.split("\n"):
    words = line.split()
    if words and PHYSICAL.match(words[0]):
        if not re.fullmatch(r"\s*\w+\s+\S+\s*\(\s*\)\s*;\s*", line):
            sys.exit(f"strip_netlist: physical cell with connections: {line.strip()}")
        removed += 1
        continue
    lines.append(line)
with open(arguments.copy, "w") as output:
    output.write("\n".join(lines))
print(f"strip_netlist: {arguments.copy}: removed ports {' '.join(arguments.ports) or 'none'}, "
      f"{removed} physical cells")
