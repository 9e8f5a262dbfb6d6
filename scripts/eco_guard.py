#!/usr/bin/env python3
"""Tie nets of spare groups that couple to nets of setup paths under the guard.

Reads the stage's SPEF and the nets of those paths, and writes the pairs of
tie net and victim with their coupling, the tie nets to route again, and
their causes.
"""

import argparse
import re
import sys


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_couplings(path, is_tie):
    """Coupling capacitance in fF between each tie net and each other net.

    A coupling node is either an inner node of a net (net:index) or a pin
    (instance:pin), whose net comes from the connection sections.
    """
    names = {}
    pin_nets = {}
    caps = []
    scale = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    with handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                section = "net"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "net"
                ended = True
            elif section == "names":
                key, _, value = line.strip().partition(" ")
                if value:
                    names[key] = value
            elif section == "conn" and line.startswith("*I"):
                pin_nets[line.split()[1]] = net
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    caps.append((fields[1], fields[2], float(fields[3])))
    if scale is None or not ended:
        raise Fault(f"{path}: no *C_UNIT or no *END, the file is cut short")

    def net_of(node):
        owner = pin_nets.get(node)
        if owner is None:
            owner = node.rsplit(":", 1)[0]
        return plain(names.get(owner, owner))

    couplings = {}
    for first, second, value in caps:
        one, other = net_of(first), net_of(second)
        if one == other:
            continue
        for tie, victim in ((one, other), (other, one)):
            if is_tie(tie):
                pair = couplings.setdefault(tie, {})
                pair[victim] = pair.get(victim, 0.0) + value * scale
    return couplings


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("spef")
    parser.add_argument("path_nets")
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--causes", required=True)
    arguments = parser.parse_args()
    try:
        try:
            victims = {plain(line.strip()) for line in open(arguments.path_nets) if line.strip()}
        except OSError as error:
            raise Fault(f"{arguments.path_nets}: {error.strerror}")
        couplings = read_couplings(arguments.spef, lambda name: re.fullmatch(r"spare_c\d+r\d+_tie", name))
        if not couplings:
            raise Fault(f"{arguments.spef}: no tie net of a spare group has coupling")
    except Fault as fault:
        print(f"FAIL guard: {fault}")
        return 1
    pairs = sorted((tie, victim, value) for tie, others in couplings.items()
                   for victim, value in others.items() if victim in victims)
    ties = sorted({tie for tie, _, _ in pairs})
    with open(arguments.pairs, "w") as handle:
        handle.write("tie,victim,coupling_ff\n")
        handle.writelines(f"{tie},{victim},{value:.5f}\n" for tie, victim, value in pairs)
    with open(arguments.nets, "w") as handle:
        handle.writelines(f"{tie}\n" for tie in ties)
    with open(arguments.causes, "w") as handle:
        handle.write("net,cause\n")
        for tie in ties:
            named = sorted(victim for other, victim, _ in pairs if other == tie)
            handle.write(f"{tie},moved tie net: off the tracks beside {' '.join(named)}\n")
    total = sum(value for _, _, value in pairs)
    print(f"guard: {len(victims)} nets on paths under the guard, {len(pairs)} couplings to {len(ties)} tie nets, "
          f"{total:.4f} fF in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
