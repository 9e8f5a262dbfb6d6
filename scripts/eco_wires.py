#!/usr/bin/env python3
"""Wires of the ECO stage, by net, in routed DEF files.

splice: copies the listed nets' wiring from the router's scratch DEF into
the patched DEF, whose other nets keep their wiring as it is.
compare: lists every net whose wiring or pins differ between two DEF files,
each with its cause from the causes files, and fails on a change that has
no cause. A listed net that the router put back on the same tracks is
named too.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_wires import Fault, connections, read_text, section, wiring  # noqa: E402


def read_nets(path):
    nets = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    if not nets:
        raise Fault(f"{path}: no nets")
    return nets


def read_causes(paths):
    causes = {}
    for path in paths:
        lines = read_text(path).splitlines()
        if not lines or lines[0] != "net,cause":
            raise Fault(f"{path}: no 'net,cause' header")
        for line in lines[1:]:
            net, cause = line.split(",", 1)
            causes[net] = f"{causes[net]}; {cause}" if net in causes else cause
    return causes


def splice(patched_path, routed_path, output_path, nets):
    patched = read_text(patched_path)
    routed = read_text(routed_path)
    start, end, statements, order = section(patched, "NETS", patched_path)
    _, _, routed_statements, _ = section(routed, "NETS", routed_path)
    for net in nets:
        if net not in statements:
            raise Fault(f"{patched_path}: no net {net}")
        if net not in routed_statements or not wiring(routed_statements[net]):
            raise Fault(f"{routed_path}: {net} is not routed")
        if connections(routed_statements[net]) != connections(statements[net]):
            raise Fault(f"{routed_path}: {net} has other pins than in {patched_path}")
        statements[net] = routed_statements[net]
    others = [net for net in routed_statements if net not in nets and wiring(routed_statements[net])]
    if others:
        raise Fault(f"{routed_path}: {len(others)} other nets were routed, the first {others[0]}")
    body = "\n" + "".join(f"    {statements[net]} ;\n" for net in order)
    with open(output_path, "w") as handle:
        handle.write(patched[:start.end()] + body + patched[end.start():])
    print(f"eco: wiring of {len(nets)} nets taken from {routed_path}")


def compare(before_path, after_path, causes):
    before = read_text(before_path)
    after = read_text(after_path)
    faults = []
    seen = set()
    for name in ("NETS", "SPECIALNETS"):
        _, _, old, _ = section(before, name, before_path)
        _, _, new, _ = section(after, name, after_path)
        removed = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        changed = sorted(net for net in set(old) & set(new) if wiring(old[net]) != wiring(new[net]))
        rewired = sorted(net for net in set(old) & set(new) if connections(old[net]) != connections(new[net]))
        print(f"{name}: {len(old)} before, {len(new)} after, {len(added)} added, {len(removed)} removed, "
              f"{len(changed)} with other wiring, {len(rewired)} with other pins")
        for kind, nets in (("added", added), ("wiring changed", changed), ("pins changed", rewired)):
            for net in nets:
                seen.add(net)
                if net in causes:
                    print(f"  {kind}: {net}, {causes[net]}")
                else:
                    faults.append(f"{name} {net}: {kind} with no cause")
        faults += [f"{name} {net} was removed" for net in removed]
    for net in sorted(set(causes) - seen):
        print(f"  routed again, same wiring: {net}, {causes[net]}")
    for fault in faults:
        print(f"FAIL wires: {fault}")
    if faults:
        return 1
    print(f"PASS wires: {len(seen)} nets changed, each with its cause, and every other net keeps its "
          f"pins and wiring")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("patched")
    splice_command.add_argument("routed")
    splice_command.add_argument("output")
    splice_command.add_argument("nets")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("before")
    compare_command.add_argument("after")
    compare_command.add_argument("causes", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments.patched, arguments.routed, arguments.output, read_nets(arguments.nets))
            return 0
        return compare(arguments.before, arguments.after, read_causes(arguments.causes))
    except Fault as fault:
        print(f"FAIL wires: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
