#!/usr/bin/env python3
"""Wires of the spare stage, by net, in routed DEF files.

splice: copies the tie nets' wiring from the router's scratch DEF into the
placed DEF, whose other nets keep their wiring as it is.
compare: lists every net whose wiring differs between two DEF files, and
fails if a net of the first one changed where it crosses no spare, or a new
net is not a spare's.
"""

import argparse
import re
import sys


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")


def section(text, name, path):
    """Start and end offsets of a section's statements, and the statements."""
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if start is None or end is None or end.start() < start.end():
        raise Fault(f"{path}: no {name} section")
    body = text[start.end():end.start()]
    statements = {}
    order = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Fault(f"{path}: {name} statement without a name: {statement[:60]}")
        net = statement[2:].split(None, 1)[0]
        if net in statements:
            raise Fault(f"{path}: {name} has {net} twice")
        statements[net] = statement
        order.append(net)
    if len(order) != int(start.group(1)):
        raise Fault(f"{path}: {name} says {start.group(1)} nets and holds {len(order)}")
    return start, end, statements, order


def wiring(statement):
    """The part of a net statement from its first routing keyword on."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    return "" if match is None else statement[match.start():]


def connections(statement):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", statement)
    head = statement if match is None else statement[:match.start()]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def is_tie(net):
    return re.fullmatch(r"spare_c\d+r\d+_tie", net) is not None


def read_released(path):
    """Nets that cross a spare's second-metal shapes, with those spares."""
    released = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "net,spare":
        raise Fault(f"{path}: no 'net,spare' header")
    for line in lines[1:]:
        net, spare = line.rsplit(",", 1)
        released.setdefault(net, []).append(spare)
    return released


def splice(placed_path, routed_path, output_path, released):
    placed = read_text(placed_path)
    routed = read_text(routed_path)
    start, end, nets, order = section(placed, "NETS", placed_path)
    _, _, routed_nets, _ = section(routed, "NETS", routed_path)
    ties = [net for net in order if is_tie(net)]
    if not ties:
        raise Fault(f"{placed_path}: no tie nets of spare groups")
    for net in ties:
        if wiring(nets[net]):
            raise Fault(f"{placed_path}: {net} is routed already")
        if net not in routed_nets or not wiring(routed_nets[net]):
            raise Fault(f"{routed_path}: {net} is not routed")
        if connections(routed_nets[net]) != connections(nets[net]):
            raise Fault(f"{routed_path}: {net} has other pins than in {placed_path}")
        nets[net] = routed_nets[net]
    for net in released:
        if net not in routed_nets or connections(routed_nets[net]) != connections(nets[net]):
            raise Fault(f"{routed_path}: {net} is missing or has other pins")
        nets[net] = routed_nets[net]
    others = [net for net in routed_nets if not is_tie(net) and net not in released and wiring(routed_nets[net])]
    if others:
        raise Fault(f"{routed_path}: {len(others)} other nets were routed, the first {others[0]}")
    body = "\n" + "".join(f"    {nets[net]} ;\n" for net in order)
    with open(output_path, "w") as handle:
        handle.write(placed[:start.end()] + body + placed[end.start():])
    print(f"spares: wiring of {len(ties)} tie nets and {len(released)} nets routed again taken from {routed_path}")


def compare(before_path, after_path, released):
    before = read_text(before_path)
    after = read_text(after_path)
    faults = []
    for name in ("NETS", "SPECIALNETS"):
        _, _, old, _ = section(before, name, before_path)
        _, _, new, _ = section(after, name, after_path)
        removed = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        changed = sorted(net for net in set(old) & set(new) if wiring(old[net]) != wiring(new[net]))
        rewired = sorted(net for net in set(old) & set(new) if connections(old[net]) != connections(new[net]))
        print(f"{name}: {len(old)} before, {len(new)} after, {len(added)} added, {len(removed)} removed, "
              f"{len(changed)} with other wiring, {len(rewired)} with other pins")
        for net in changed:
            cause = f", crosses {' '.join(released[net])}" if net in released else ""
            print(f"  wiring changed: {net}{cause}")
        for net in rewired:
            print(f"  pins changed: {net}")
        faults += [f"{name} {net} was removed" for net in removed]
        faults += [f"{name} {net} has other wiring" for net in changed if net not in released]
        faults += [f"{name} {net} is on other pins" for net in rewired]
        faults += [f"{name} {net} is new and no spare group's tie net" for net in added if not is_tie(net)]
    for fault in faults:
        print(f"FAIL wires: {fault}")
    if faults:
        return 1
    print(f"PASS wires: only the spare groups' tie nets are new, and every other net keeps its pins, "
          f"and its wiring unless it crosses a spare ({len(released)} nets)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("placed")
    splice_command.add_argument("routed")
    splice_command.add_argument("output")
    splice_command.add_argument("released")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("before")
    compare_command.add_argument("after")
    compare_command.add_argument("released")
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments.placed, arguments.routed, arguments.output, read_released(arguments.released))
            return 0
        return compare(arguments.before, arguments.after, read_released(arguments.released))
    except Fault as fault:
        print(f"FAIL wires: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
