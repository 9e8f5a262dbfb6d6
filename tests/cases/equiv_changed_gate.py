#!/usr/bin/env python3
"""Netlist with one gate of the RX data pipe changed, which the equivalence proof must reject."""

import re
import sys

UNIT = "u_rx_pipe."
ORIGINAL = "INVx1_ASAP7_75t_R"
CHANGED = "BUFx2_ASAP7_75t_R"

netlist, copy = sys.argv[1:3]
text = open(netlist).read()

# First inverter of the unit becomes a buffer on the same pins
pattern = re.compile(rf"^(\s*){ORIGINAL}(\s+\\{re.escape(UNIT)}\S*)", re.MULTILINE)
match = pattern.search(text)
if not match:
    sys.exit(f"equiv_changed_gate: no {ORIGINAL} under {UNIT} in {netlist}")
text = text[: match.start()] + match.group(1) + CHANGED + match.group(2) + text[match.end() :]

open(copy, "w").write(text)
print(f"equiv_changed_gate: {match.group(2).strip()} changed from {ORIGINAL} to {CHANGED} in {copy}")
