#!/usr/bin/env python3
"""Write a copy of a netlist whose correlator gate cell takes scan_en inverted at SE."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cell = re.search(r"\\u_gate_corr\.u_icg\.u_cell\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"{source}: no instance u_gate_corr.u_icg.u_cell")
pins = cell.group(1)
changed, count = re.subn(r"\.SE\((\S+?)\)", r".SE(~\1)", pins)
if count != 1:
    sys.exit(f"{source}: u_gate_corr.u_icg.u_cell has {count} SE connections")
open(target, "w").write(text[:cell.start(1)] + changed + text[cell.end(1):])
