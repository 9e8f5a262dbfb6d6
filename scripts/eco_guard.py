#!/usr/bin/env python3
"""Tie nets of spare groups that couple to nets of setup paths under the guard.

Reads the stage's SPEF and the nets of those paths, and writes the pairs of
tie net and victim with their coupling, the tie nets to route again, and
their causes. With the DEF, a tie net that crosses a victim's wire on the
next layer up or down counts too, since the extraction lumps that crossing
into the victim's ground capacitance and the SPEF shows no coupling.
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


def read_wires(path, wanted):
    """Wire segments of the wanted nets and the track pitch of each layer.

    A segment is (layer, x0, y0, x1, y1) in database units along its
    centre line. Vias and patches are left out.
    """
    pitches = {}
    wires = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    section = None
    net = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("TRACKS "):
                fields = text.split()
                layer = fields[fields.index("LAYER") + 1]
                step = int(fields[fields.index("STEP") + 1])
                pitches[layer] = min(step, pitches.get(layer, step))
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END NETS"):
                ended = True
                break
            elif section == "nets":
                if text.startswith("- "):
                    name = plain(text.split()[1])
                    net = name if wanted(name) else None
                    continue
                if net is None:
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not match or "RECT" in match.group(2):
                    continue
                points = []
                x = y = None
                for first, second in point.findall(match.group(2)):
                    x = x if first == "*" else int(first)
                    y = y if second == "*" else int(second)
                    points.append((x, y))
                if len(points) == 2:
                    (xa, ya), (xb, yb) = points
                    wires.setdefault(net, []).append(
                        (match.group(1), min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    if not ended or not pitches:
        raise Fault(f"{path}: no TRACKS or no END NETS, the file is cut short")
    return wires, pitches


def crossings(wires, pitches, ties, victims):
    """Pairs of tie net and victim whose wires cross on adjacent layers."""
    def level(layer):
        match = re.fullmatch(r"M(\d+)", layer)
        return int(match.group(1)) if match else None

    bin_size = 2000
    grid = {}
    for victim in victims:
        for layer, x0, y0, x1, y1 in wires.get(victim, []):
            for column in range(x0 // bin_size, x1 // bin_size + 1):
                for row in range(y0 // bin_size, y1 // bin_size + 1):
                    grid.setdefault((column, row), []).append((victim, level(layer), x0, y0, x1, y1))
    pairs = set()
    for tie in ties:
        for layer, x0, y0, x1, y1 in wires.get(tie, []):
            own = level(layer)
            margin = pitches.get(layer, 0) // 2
            for column in range(x0 // bin_size, x1 // bin_size + 1):
                for row in range(y0 // bin_size, y1 // bin_size + 1):
                    for victim, other, a0, b0, a1, b1 in grid.get((column, row), []):
                        if own is None or other is None or abs(own - other) != 1:
                            continue
                        if x0 - margin <= a1 and a0 <= x1 + margin and y0 - margin <= b1 and b0 <= y1 + margin:
                            pairs.add((tie, victim))
    return pairs


def drop(failed_path, nets_path, pairs_path):
    """Takes the tie nets that a round left with a violation out of its lists."""
    failed = {line.strip() for line in open(failed_path) if line.strip()}
    nets = [line.strip() for line in open(nets_path) if line.strip()]
    unknown = sorted(failed - set(nets))
    if unknown or not failed:
        print(f"FAIL guard: {failed_path}: {' '.join(unknown) or 'no net'} not among the tie nets of {nets_path}")
        return 1
    lines = open(pairs_path).read().splitlines()
    with open(nets_path, "w") as handle:
        handle.writelines(f"{net}\n" for net in nets if net not in failed)
    with open(pairs_path, "w") as handle:
        handle.writelines(f"{line}\n" for line in lines if line.split(",")[0] not in failed)
    print(f"guard: {' '.join(sorted(failed))} keep their wiring, {len(nets) - len(failed)} tie nets to route again")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--drop":
        return drop(*sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("spef")
    parser.add_argument("path_nets")
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--causes", required=True)
    parser.add_argument("--def", dest="layout", help="routed DEF, for tie nets that cross a victim")
    parser.add_argument("--previous", help="pairs of an earlier round, kept for the tie nets routed again")
    arguments = parser.parse_args()
    try:
        try:
            victims = {plain(line.strip()) for line in open(arguments.path_nets) if line.strip()}
        except OSError as error:
            raise Fault(f"{arguments.path_nets}: {error.strerror}")
        is_tie = lambda name: re.fullmatch(r"spare_c\d+r\d+_tie", name) is not None
        couplings = read_couplings(arguments.spef, is_tie)
        if not couplings:
            raise Fault(f"{arguments.spef}: no tie net of a spare group has coupling")
    except Fault as fault:
        print(f"FAIL guard: {fault}")
        return 1
    coupled = {(tie, victim): value for tie, others in couplings.items()
               for victim, value in others.items() if victim in victims}
    crossed = set()
    if arguments.layout:
        try:
            wires, pitches = read_wires(arguments.layout, lambda name: name in victims or is_tie(name))
        except Fault as fault:
            print(f"FAIL guard: {fault}")
            return 1
        crossed = crossings(wires, pitches, {name for name in wires if is_tie(name)}, victims)
    found = set(coupled) | crossed
    if arguments.previous:
        try:
            lines = open(arguments.previous).read().splitlines()
        except OSError as error:
            print(f"FAIL guard: {arguments.previous}: {error.strerror}")
            return 1
        if not lines or lines[0] != "tie,victim,coupling_ff":
            print(f"FAIL guard: {arguments.previous}: no 'tie,victim,coupling_ff' header")
            return 1
        again = {tie for tie, _ in found}
        found |= {tuple(line.split(",")[:2]) for line in lines[1:] if line.split(",")[0] in again}
    pairs = sorted((tie, victim, coupled.get((tie, victim), 0.0)) for tie, victim in found)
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
            place = "beside and across" if arguments.layout else "beside"
            handle.write(f"{tie},moved tie net: off the tracks {place} {' '.join(named)}\n")
    total = sum(value for _, _, value in pairs)
    print(f"guard: {len(victims)} nets on paths under the guard, {len(coupled)} couplings to "
          f"{len({tie for tie, _ in coupled})} tie nets, {total:.4f} fF in all")
    if arguments.layout:
        print(f"guard: {len(crossed)} crossings of a tie net and a victim on adjacent layers, "
              f"{len({tie for tie, _ in crossed})} tie nets")
    print(f"guard: {len(ties)} tie nets to route again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
