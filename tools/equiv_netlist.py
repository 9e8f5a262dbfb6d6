#!/usr/bin/env python3
"""Copy of a netlist for the equivalence proof."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--inner", action="append", default=[])
args = parser.parse_args()


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


# Physical-only masters
# Taps, fill and decap are welltap or spacer cells in the kit's LEF and have
# no Liberty view, so they are taken out of the copy.
physical = set()
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["CLASS"] and master:
            if words[1:3] in (["CORE", "WELLTAP"], ["CORE", "SPACER"]):
                physical.add(master)
            master = None
if args.lef and not physical:
    fail("no welltap or spacer cell in " + " ".join(args.lef))

text = open(args.netlist).read()
statements = text.split(";")

# Top module
start = None
for index, statement in enumerate(statements):
    if re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\(", statement):
        start = index
        break
if start is None:
    fail(f"no module {args.top} in {args.netlist}")

# Outputs made inner wires
# The reference lacks these ports, so the copy keeps their drivers on wires
# of the same name and width.
for port in args.inner:
    header, count = re.subn(rf",\s*{re.escape(port)}\b", "", statements[start], count=1)
    if count != 1:
        header, count = re.subn(rf"\(\s*{re.escape(port)}\s*,", "(", statements[start], count=1)
    if count != 1:
        fail(f"no port {port} in the port list of {args.top}")
    statements[start] = header
    found = False
    for index in range(start + 1, len(statements)):
        if re.match(r"\s*endmodule\b", statements[index]):
            break
        declaration = re.match(rf"(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*$", statements[index])
        if declaration:
            statements[index] = f"{declaration.group(1)}wire{declaration.group(2) or ''} {port}"
            found = True
            break
    if not found:
        fail(f"no output declaration of {port} in {args.top}")

# Physical-only instances
kept = []
dropped = {}
for statement in statements:
    words = statement.split(None, 1)
    if words and words[0] in physical:
        if len(words) > 1 and re.search(r"\.\w+\s*\(\s*[^\s)]", words[1]):
            fail(f"physical-only instance with a connection: {statement.strip()}")
        dropped[words[0]] = dropped.get(words[0], 0) + 1
        continue
    kept.append(statement)

with open(args.copy, "w") as copy:
    copy.write(";".join(kept))

for master, count in sorted(dropped.items()):
    print(f"equiv_netlist: dropped {count} {master}")
print(f"equiv_netlist: {args.copy} written, {sum(dropped.values())} physical-only instances dropped")
