#!/usr/bin/env python3
"""Spare cells of a routed layout: inventory, mix, grid, ties, masters and distances."""

import argparse
import collections
import csv
import json
import os
import re
import sys

# NumPy's BLAS starts a thread per core on import. Nothing here uses it, so
# one thread is enough.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
try:
    import numpy
except ImportError:
    numpy = None

GENERATOR = "scripts/spare_report.py"

SPARE_NAME = re.compile(r"spare_(c(\d{2,})r(\d{2,}))_([a-z0-9]+)_(\d+)")
MASTER_NAME = re.compile(r"(?P<stem>[A-Z][A-Z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?)(?P<variant>[a-z]*)"
                         r"_ASAP7_75t_(?P<vt>R|L|SL)")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Spare kinds
KIND_STEMS = {
    "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "and2": "AND2",
    "aoi21": "AOI21", "oai21": "OAI21", "aoi22": "AOI22", "oai22": "OAI22",
    "xor2": "XOR2", "xnor2": "XNOR2", "dff": "DFFHQN", "sdff": "SDFH", "icg": "ICG", "tielo": "TIELO",
}
KIND_MASTERS = {"dff": "DFFHQNx1", "sdff": "SDFHx1", "icg": "ICGx1", "tielo": "TIELOx1"}
SPARE_THRESHOLD = "R"
SPARE_DRIVES = ("1", "2")
TIE_KIND = "tielo"
FLOP_KINDS = ("dff", "sdff")
MIX = (("inv",), ("buf",), ("nand2",), ("nor2",), ("aoi21", "aoi22"), ("oai21", "oai22"),
       ("xor2", "xnor2"), ("dff",), ("sdff",), ("tielo",))

# A group serves the cells within the distance limit of it. It needs an ICG
# when most registers within that distance of its centre trace to this port.
# A group that serves no register needs none.
ICG_DOMAIN = "clk_core"

# Cells that are no functional logic
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
MACRO_CLASSES = ("BLOCK",)
TIE_STEMS = ("TIELO", "TIEHI")
CLOCK_REPEATER_STEMS = ("BUF", "INV", "HB", "CKINV")
CLOCK_GATE_STEMS = ("ICG",)
CLOCK_GATE_INPUT = "CLK"

GRID_KEYS = ("origin_um", "pitch_um", "tolerance_um", "max_distance_um", "min_spares")
HISTOGRAM_BIN_UM = 5.0
EXAMPLES = 5

DEF_SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "PINPROPERTIES",
                        "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEOL")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT")
ROTATED = ("E", "W", "FE", "FW")


class Fault(Exception):
    pass


def stem_of(master):
    match = MASTER_NAME.fullmatch(master)
    return match.group("stem") if match else master


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        macro_name = None
        pin = None
        skipping = None
        ended = False
        try:
            with open(path) as lines:
                for line in lines:
                    words = line.replace(";", " ").split()
                    if not words or words[0].startswith("#"):
                        continue
                    if skipping:
                        if words[:2] == ["END", skipping]:
                            skipping = None
                        continue
                    if words[0] == "PROPERTYDEFINITIONS":
                        skipping = words[0]
                    elif words[0] == "MACRO" and len(words) > 1:
                        macro_name = words[1]
                        macro = {"class": "", "size": None, "pins": {}, "path": path}
                        macros.setdefault(macro_name, macro)
                    elif macro is None:
                        if words[:2] == ["END", "LIBRARY"]:
                            ended = True
                    elif words[0] == "CLASS" and pin is None:
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "SIZE" and pin is None:
                        if len(words) != 4 or words[2] != "BY":
                            raise Fault(f"{path}: cannot read '{line.strip()}'")
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = {"direction": None, "use": "SIGNAL"}
                        macro["pins"][words[1]] = pin
                    elif words[0] == "DIRECTION" and pin is not None:
                        pin["direction"] = words[1]
                    elif words[0] == "USE" and pin is not None:
                        pin["use"] = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if pin is not None and words[1] in macro["pins"]:
                            pin = None
                        elif pin is None and words[1] == macro_name:
                            if macro["size"] is None:
                                raise Fault(f"{path}: macro {macro_name} has no SIZE")
                            for name, data in macro["pins"].items():
                                if data["direction"] is None and data["use"] not in ("POWER", "GROUND"):
                                    raise Fault(f"{path}: pin {name} of {macro_name} has no DIRECTION")
                            macro = None
        except OSError as error:
            raise Fault(f"{path}: {error.strerror}")
        except (ValueError, IndexError):
            raise Fault(f"{path}: cannot read '{line.strip()}'")
        if not ended or macro is not None:
            raise Fault(f"{path}: the file ends before END LIBRARY")
    if not macros:
        raise Fault("the LEF files name no macro")
    return macros


# DEF
class DefReader:
    def __init__(self, path):
        self.path = path
        self.number = 0

    def fault(self, text):
        return Fault(f"{self.path}, line {self.number}: {text}")

    def lines(self, stream):
        for line in stream:
            self.number += 1
            yield line

    def statements(self, lines, section):
        buffer = []
        for line in lines:
            stripped = line.strip()
            if not buffer and stripped.startswith("END " + section):
                return
            if not buffer and (not stripped or stripped.startswith("#")):
                continue
            buffer.extend(line.replace(";", " ; ").split())
            while ";" in buffer:
                cut = buffer.index(";")
                statement = buffer[:cut]
                buffer = buffer[cut + 1:]
                if statement:
                    yield statement
        raise Fault(f"{self.path}: the file ends before END {section}")

    def skip(self, lines, section):
        for line in lines:
            if line.lstrip().startswith("END " + section):
                return
        raise Fault(f"{self.path}: the file ends before END {section}")

    def read(self):
        layout = {"design": None, "units": None, "die": None, "components": {}, "regions": {},
                  "ports": {}, "nets": {}, "pin_net": {}}
        try:
            with open(self.path) as stream:
                lines = self.lines(stream)
                ended = False
                buffer = []
                for line in lines:
                    stripped = line.strip()
                    if not buffer and (not stripped or stripped.startswith("#")):
                        continue
                    words = stripped.split()
                    if not buffer and words[0] == "END":
                        if words[1:] != ["DESIGN"]:
                            raise self.fault(f"cannot read '{stripped}'")
                        ended = True
                        break
                    if not buffer and words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
                        declared = self.declared(words)
                        reader = getattr(self, "read_" + words[0].lower())
                        count = reader(lines, layout)
                        if count != declared:
                            raise Fault(f"{self.path}: {words[0]} declares {declared} but {count} were read")
                        continue
                    if not buffer and words[0] in DEF_SKIPPED_SECTIONS:
                        self.skip(lines, words[0])
                        continue
                    if not buffer and words[0] not in DEF_STATEMENTS:
                        raise self.fault(f"cannot read '{stripped[:80]}'")
                    buffer.extend(line.replace(";", " ; ").split())
                    if ";" in buffer:
                        self.statement(buffer[:buffer.index(";")], layout)
                        buffer = buffer[buffer.index(";") + 1:]
                        if buffer:
                            raise self.fault("two statements on one line")
                if buffer:
                    raise Fault(f"{self.path}: the file ends inside '{' '.join(buffer[:4])}'")
                if not ended:
                    raise Fault(f"{self.path}: the file ends before END DESIGN")
        except OSError as error:
            raise Fault(f"{self.path}: {error.strerror}")
        except UnicodeDecodeError:
            raise self.fault("not text")
        except (ValueError, IndexError):
            raise self.fault("cannot read a number or a statement")
        for name, value in (("UNITS DISTANCE MICRONS", layout["units"]), ("DIEAREA", layout["die"])):
            if value is None:
                raise Fault(f"{self.path}: no {name}")
        if not layout["components"]:
            raise Fault(f"{self.path}: no COMPONENTS")
        if not layout["nets"]:
            raise Fault(f"{self.path}: no NETS")
        return layout

    def declared(self, words):
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            raise self.fault(f"cannot read '{' '.join(words)}'")
        return int(words[1])

    def statement(self, tokens, layout):
        keyword = tokens[0]
        if keyword == "DESIGN" and len(tokens) == 2:
            layout["design"] = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
                raise self.fault(f"cannot read '{' '.join(tokens)}'")
            layout["units"] = int(tokens[3])
        elif keyword == "DIEAREA":
            points = self.points(tokens[1:])
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))

    def points(self, tokens):
        points = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise self.fault(f"cannot read the point '{' '.join(tokens[index:index + 4])}'")
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        if index != len(tokens) or not points:
            raise self.fault(f"cannot read the points '{' '.join(tokens[:12])}'")
        return points

    def read_components(self, lines, layout):
        components = layout["components"]
        for tokens in self.statements(lines, "COMPONENTS"):
            if len(tokens) < 3 or tokens[0] != "-":
                raise self.fault(f"cannot read the component '{' '.join(tokens[:6])}'")
            name, master = tokens[1], tokens[2]
            place = None
            index = 3
            while index < len(tokens):
                if tokens[index] != "+" or index + 1 >= len(tokens):
                    raise self.fault(f"component {name}: unexpected '{tokens[index]}'")
                keyword = tokens[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if index + 6 >= len(tokens) or tokens[index + 2] != "(" or tokens[index + 5] != ")":
                        raise self.fault(f"component {name}: cannot read its location")
                    place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6], keyword)
                    index += 7
                else:
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
            if name in components:
                raise self.fault(f"component {name} appears twice")
            components[name] = (master, place)
        return len(components)

    def read_pins(self, lines, layout):
        for tokens in self.statements(lines, "PINS"):
            if len(tokens) < 2 or tokens[0] != "-":
                raise self.fault(f"cannot read the pin '{' '.join(tokens[:6])}'")
            direction = None
            for index in range(2, len(tokens) - 2):
                if tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
                    direction = tokens[index + 2]
            layout["ports"][tokens[1]] = direction
        return len(layout["ports"])

    def read_regions(self, lines, layout):
        for tokens in self.statements(lines, "REGIONS"):
            if len(tokens) < 6 or tokens[0] != "-":
                raise self.fault(f"cannot read the region '{' '.join(tokens[:6])}'")
            end = tokens.index("+") if "+" in tokens else len(tokens)
            points = self.points(tokens[2:end])
            if len(points) % 2:
                raise self.fault(f"region {tokens[1]}: an odd number of corners")
            boxes = []
            for (ax, ay), (bx, by) in zip(points[0::2], points[1::2]):
                boxes.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
            layout["regions"][tokens[1]] = boxes
        return len(layout["regions"])

    # Nets are read line by line, because wiring after + ROUTED makes up most
    # of a routed DEF. Only the connections ahead of the first + are read,
    # and the rest of the net is skipped up to its semicolon.
    def read_nets(self, lines, layout):
        nets = layout["nets"]
        pin_net = layout["pin_net"]
        name = None
        pending = []
        in_wiring = False
        for line in lines:
            if in_wiring:
                if ";" in line:
                    in_wiring = False
                    name = None
                continue
            words = line.replace(";", " ; ").split()
            if name is None:
                if not words or words[0].startswith("#"):
                    continue
                if words[:2] == ["END", "NETS"]:
                    return len(nets)
                if words[0] != "-" or len(words) < 2:
                    raise self.fault(f"cannot read the net '{line.strip()[:80]}'")
                name = words[1]
                if name in nets:
                    raise self.fault(f"net {name} appears twice")
                nets[name] = []
                pending = words[2:]
            else:
                pending.extend(words)

            # Connections
            index = 0
            while index < len(pending) and pending[index] == "(" and index + 3 < len(pending):
                if pending[index + 3] != ")":
                    raise self.fault(f"net {name}: cannot read '{' '.join(pending[index:index + 4])}'")
                owner, pin = pending[index + 1], pending[index + 2]
                nets[name].append((owner, pin))
                if owner != "PIN":
                    pin_net[(owner, pin)] = name
                index += 4
            pending = pending[index:]
            if not pending or pending[0] == "(":
                continue

            # Attributes and wiring
            if pending[0] == "+":
                if ";" in pending:
                    name = None
                else:
                    in_wiring = True
            elif pending == [";"]:
                name = None
            else:
                raise self.fault(f"net {name}: cannot read '{pending[0]}'")
            pending = []
        raise Fault(f"{self.path}: the file ends before END NETS")


# Layout model
class Layout:
    def __init__(self, layout, macros):
        self.design = layout["design"]
        self.units = layout["units"]
        self.components = layout["components"]
        self.regions = layout["regions"]
        self.ports = layout["ports"]
        self.nets = layout["nets"]
        self.pin_net = layout["pin_net"]
        self.macros = macros
        self.boxes = {}
        unknown = collections.Counter()
        unplaced = []
        for name, (master, place) in self.components.items():
            macro = macros.get(master)
            if macro is None:
                unknown[master] += 1
                continue
            if place is None:
                unplaced.append(name)
                continue
            width, height = macro["size"]
            if place[2] in ROTATED:
                width, height = height, width
            x = place[0] / self.units
            y = place[1] / self.units
            self.boxes[name] = (x, y, x + width, y + height)
        if unknown:
            examples = ", ".join(f"{master} x{count}" for master, count in sorted(unknown.items())[:EXAMPLES])
            raise Fault(f"masters that no LEF file has: {len(unknown)} ({examples})")
        if unplaced:
            raise Fault(f"components without a location: {len(unplaced)} ({', '.join(sorted(unplaced)[:EXAMPLES])})")

        # Every connection must name a known port or a pin of its master.
        for net, pins in self.nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    if pin not in self.ports:
                        raise Fault(f"net {net} names the port {pin}, which PINS lacks")
                elif owner not in self.components:
                    raise Fault(f"net {net} names the component {owner}, which COMPONENTS lacks")
                else:
                    self.pin(owner, pin)

    def master(self, name):
        return self.components[name][0]

    def centre(self, name):
        x0, y0, x1, y1 = self.boxes[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def pin(self, name, pin):
        pins = self.macros[self.master(name)]["pins"]
        found = pins.get(pin) or pins.get(pin.replace("\\", ""))
        if found is None:
            raise Fault(f"{name} ({self.master(name)}) has no pin {pin}")
        return found

    def signal_pins(self, name, direction):
        return [pin for pin, data in self.macros[self.master(name)]["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    def drivers(self, net):
        found = []
        for owner, pin in self.nets[net]:
            if owner == "PIN":
                if self.ports[pin] in ("INPUT", "INOUT"):
                    found.append((owner, pin))
            else:
                data = self.pin(owner, pin)
                if data["direction"] in ("OUTPUT", "INOUT") and data["use"] not in ("POWER", "GROUND"):
                    found.append((owner, pin))
        return found

    def region_of(self, x, y):
        for region, boxes in sorted(self.regions.items()):
            for x0, y0, x1, y1 in boxes:
                if x0 <= x * self.units <= x1 and y0 <= y * self.units <= y1:
                    return region
        return "core"


def classify(layout):
    cells = {"spare": [], "functional": [], "physical": [], "macro": [], "misnamed": []}
    for name, (master, _) in layout.components.items():
        if name.startswith("spare_"):
            cells["spare" if SPARE_NAME.fullmatch(name) else "misnamed"].append(name)
        elif layout.macros[master]["class"] in MACRO_CLASSES:
            cells["macro"].append(name)
        elif master.startswith(PHYSICAL_PREFIXES):
            cells["physical"].append(name)
        else:
            cells["functional"].append(name)
    return cells


def is_register(layout, name):
    master = layout.master(name)
    if stem_of(master).startswith(CLOCK_GATE_STEMS):
        return False
    return any(data["use"] == "CLOCK" and data["direction"] == "INPUT"
               for data in layout.macros[master]["pins"].values())


# Groups
def build_groups(layout, spares, grid):
    groups = {}
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        group_name, column, row, kind, _ = match.groups()
        group = groups.setdefault(group_name, {"name": group_name, "column": int(column), "row": int(row),
                                               "cells": [], "kinds": collections.Counter()})
        group["cells"].append((name, kind))
        group["kinds"][kind] += 1
    for group in groups.values():
        boxes = [layout.boxes[name] for name, _ in group["cells"]]
        group["box"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                        max(box[2] for box in boxes), max(box[3] for box in boxes))
        x0, y0, x1, y1 = group["box"]
        group["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
        group["point"] = (grid["origin_um"][0] + group["column"] * grid["pitch_um"][0],
                          grid["origin_um"][1] + group["row"] * grid["pitch_um"][1])
        group["offset"] = tuple(round(centre - point, 6) + 0.0
                                for centre, point in zip(group["centre"], group["point"]))
        group["region"] = layout.region_of(*group["centre"])
        group["cells"].sort()
    return [groups[name] for name in sorted(groups)]


def group_domains(groups, registers, radius, used=()):
    domains = [domain for _, domain in registers]
    if numpy is not None:
        xs = numpy.array([point[0] for point, _ in registers])
        ys = numpy.array([point[1] for point, _ in registers])
    for group in groups:
        x, y = group["centre"]
        if numpy is not None:
            near = numpy.flatnonzero(numpy.abs(xs - x) + numpy.abs(ys - y) <= radius).tolist()
        else:
            near = [index for index, ((px, py), _) in enumerate(registers) if abs(px - x) + abs(py - y) <= radius]
        votes = collections.Counter(domains[index] for index in near)
        group["domain"] = min(votes, key=lambda domain: (-votes[domain], domain)) if votes else "none"
        group["needs"] = MIX + ((("icg",),) if group["domain"] == ICG_DOMAIN else ())
        group["missing"] = ["/".join(choice) for choice in group["needs"]
                            if not any(group["kinds"][kind] for kind in choice)]
        group["used"] = [name for name, _ in group["cells"] if name in used]
        group["whole"] = not group["missing"] and not group["used"]


# Clock tracing
# A register's clock pin is followed back through repeaters and clock gates
# to a port. Results are kept per net, because a leaf net feeds many
# registers.
def trace_clocks(layout, registers):
    cache = {}
    traced = {}
    untraced = []

    def follow(net):
        path = []
        gates = 0
        domain = None
        reason = None
        while True:
            if net in cache:
                domain, above, reason = cache[net]
                gates += above
                break
            path.append((net, gates))
            if len(path) > 200:
                reason = f"no port within 200 stages of {net}"
                break
            try:
                drivers = layout.drivers(net)
            except Fault as error:
                reason = str(error)
                break
            if len(drivers) != 1:
                reason = f"net {net} has {len(drivers)} drivers"
                break
            owner, pin = drivers[0]
            if owner == "PIN":
                domain = pin
                break
            stem = stem_of(layout.master(owner))
            if stem.startswith(CLOCK_GATE_STEMS):
                inputs = [CLOCK_GATE_INPUT]
                gates += 1
            elif stem.startswith(CLOCK_REPEATER_STEMS):
                inputs = layout.signal_pins(owner, "INPUT")
            else:
                reason = f"net {net} is driven by {owner} ({layout.master(owner)})"
                break
            if len(inputs) != 1 or (owner, inputs[0]) not in layout.pin_net:
                reason = f"{owner} ({layout.master(owner)}) has no single connected clock input"
                break
            net = layout.pin_net[(owner, inputs[0])]
        for seen, below in path:
            cache[seen] = (domain, gates - below, reason)
        return domain, gates, reason

    for name in registers:
        clocks = [pin for pin, data in layout.macros[layout.master(name)]["pins"].items()
                  if data["use"] == "CLOCK" and data["direction"] == "INPUT"]
        if len(clocks) != 1:
            untraced.append((name, f"{len(clocks)} clock pins"))
            continue
        net = layout.pin_net.get((name, clocks[0]))
        if net is None:
            untraced.append((name, f"{clocks[0]} is not connected"))
            continue
        domain, gates, reason = follow(net)
        if domain is None:
            untraced.append((name, reason))
        else:
            traced[name] = (domain, gates > 0)
    return traced, untraced


# Distances
def farthest_corner(points, boxes):
    """Least over boxes of the Manhattan distance from each point to the box's farthest corner."""
    if numpy is not None:
        xs = numpy.array([x for x, _ in points])
        ys = numpy.array([y for _, y in points])
        best = numpy.full(len(points), numpy.inf)
        index = numpy.zeros(len(points), dtype=int)
        for number, (x0, y0, x1, y1) in enumerate(boxes):
            distance = (numpy.maximum(numpy.abs(xs - x0), numpy.abs(xs - x1))
                        + numpy.maximum(numpy.abs(ys - y0), numpy.abs(ys - y1)))
            closer = distance < best
            best[closer] = distance[closer]
            index[closer] = number
        return best.tolist(), index.tolist()
    best = []
    index = []
    for x, y in points:
        distances = [max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x0, y0, x1, y1 in boxes]
        number = min(range(len(boxes)), key=distances.__getitem__)
        best.append(distances[number])
        index.append(number)
    return best, index


def histogram(distances, limit):
    top = max(max(distances), limit)
    bins = int(top // HISTOGRAM_BIN_UM) + 1
    counts = [0] * bins
    for distance in distances:
        counts[int(distance // HISTOGRAM_BIN_UM)] += 1
    lines = [f"{'um':>13} {'cells':>8} {'share':>8}"]
    for number, count in enumerate(counts):
        low = number * HISTOGRAM_BIN_UM
        mark = "  beyond the limit" if low >= limit else ""
        lines.append(f"{low:6.0f} - {low + HISTOGRAM_BIN_UM:4.0f} {count:8d} {percent(count, len(distances)):>8}{mark}")
    return lines


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def listed(items):
    text = "; ".join(items[:EXAMPLES])
    if len(items) > EXAMPLES:
        text += f"; and {len(items) - EXAMPLES} more"
    return text


# Grid file
def read_grid(path):
    try:
        with open(path) as stream:
            grid = json.load(stream)
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Fault(f"{path}: not JSON ({error})")
    missing = [key for key in GRID_KEYS if key not in grid]
    if missing:
        raise Fault(f"{path}: no {', '.join(missing)}")
    pairs = all(isinstance(grid[key], list) and len(grid[key]) == 2
                and all(isinstance(value, (int, float)) for value in grid[key]) for key in ("origin_um", "pitch_um"))
    numbers = all(isinstance(grid[key], (int, float)) for key in ("tolerance_um", "max_distance_um", "min_spares"))
    if not pairs or not numbers or min(grid["pitch_um"]) <= 0:
        raise Fault(f"{path}: origin_um and pitch_um must be pairs of numbers, the pitch positive, "
                    "and the tolerance, distance and count numbers")
    return grid


# List of used spares
def read_used(path):
    used = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != ["spare", "use"]:
                raise Fault(f"{path}: the first line must read 'spare,use'")
            for row in rows:
                if not row:
                    continue
                if len(row) != 2 or not row[0].strip() or not row[1].strip():
                    raise Fault(f"{path}, line {rows.line_num}: a row gives a spare and its use")
                if row[0] in used:
                    raise Fault(f"{path}, line {rows.line_num}: {row[0]} is listed twice")
                used[row[0]] = row[1]
    except OSError as error:
        raise Fault(f"{path}: {error.strerror}")
    except (csv.Error, UnicodeDecodeError) as error:
        raise Fault(f"{path}: not a CSV file ({error})")
    if not used:
        raise Fault(f"{path}: no used spare is listed")
    return used


# Inventory view
# Paths inside the checkout are written relative to it, so that the view
# does not change with the folder that it was built in.
def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def write_inventory(path, layout, groups, arguments, used):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(f"# Spare cells of {layout.design}, written by {GENERATOR} ({arguments.target})\n")
        stream.write(f"# DEF: {shown(arguments.def_file)}\n")
        stream.write(f"# Grid: {shown(arguments.grid)}\n")
        if arguments.used:
            stream.write(f"# Used: {shown(arguments.used)}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["group", "column", "row", "region", "domain", "icg", "whole",
                         "x0_um", "y0_um", "x1_um", "y1_um", "centre_x_um", "centre_y_um",
                         "instance", "kind", "master", "threshold", "cell_x_um", "cell_y_um"]
                        + (["use"] if arguments.used else []))
        for group in groups:
            x0, y0, x1, y1 = group["box"]
            for name, kind in group["cells"]:
                master = layout.master(name)
                match = MASTER_NAME.fullmatch(master)
                threshold = THRESHOLDS[match.group("vt")] if match else "unknown"
                cell_x, cell_y = layout.centre(name)
                writer.writerow([group["name"], group["column"], group["row"], group["region"], group["domain"],
                                 "yes" if group["kinds"]["icg"] else "no", "yes" if group["whole"] else "no",
                                 f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}",
                                 f"{group['centre'][0]:.3f}", f"{group['centre'][1]:.3f}",
                                 name, kind, master, threshold, f"{cell_x:.3f}", f"{cell_y:.3f}"]
                                + ([used.get(name, "")] if arguments.used else []))


# Checks
def check_names(layout, cells, groups):
    faults = [f"{name} does not read spare_cCCrRR_<kind>_<n>" for name in cells["misnamed"]]
    for group in groups:
        tie_name = f"spare_{group['name']}_{TIE_KIND}_0"
        if group["kinds"][TIE_KIND] and tie_name not in layout.components:
            faults.append(f"{group['name']}'s tie cell is not named {tie_name}")
        faults += [f"{name} is of no known kind" for name, kind in group["cells"] if kind not in KIND_STEMS]
    detail = f"{len(cells['spare'])} spare components in {len(groups)} groups"
    if faults:
        detail += f", but misnamed: {len(faults)} ({listed(faults)})"
    return not faults, detail


def check_mix(groups):
    broken = [f"{group['name']} lacks {', '.join(group['missing'])}" for group in groups if group["missing"]]
    spent = [group["name"] for group in groups if group["used"] and not group["missing"]]
    detail = f"{len(groups) - len(broken) - len(spent)} of {len(groups)} groups are whole"
    if spent:
        detail += f", {len(spent)} no longer whole because a spare is used ({listed(spent)})"
    if broken:
        detail += f" ({listed(broken)})"
    return not broken, detail


def check_grid(groups, tolerance):
    def offset(group):
        return max(abs(value) for value in group["offset"])

    off = [group for group in groups if offset(group) > tolerance]
    worst = max(groups, key=offset)
    detail = f"largest offset {offset(worst):.3f} um ({worst['name']}), at most {tolerance} um"
    if off:
        examples = [f"{group['name']} centre ({group['centre'][0]:.3f}, {group['centre'][1]:.3f}) against "
                    f"({group['point'][0]:.3f}, {group['point'][1]:.3f})" for group in off]
        detail += f"; off their grid point: {len(off)} ({listed(examples)})"
    return not off, detail


def check_ties(layout, groups):
    faults = []
    checked = 0
    for group in groups:
        tie_net = f"spare_{group['name']}_tie"
        for name, kind in group["cells"]:
            if kind == TIE_KIND or name in group["used"]:
                continue
            for pin in layout.signal_pins(name, "INPUT"):
                checked += 1
                net = layout.pin_net.get((name, pin))
                if net is None:
                    faults.append(f"{name} {pin} is open")
                    continue
                drivers = layout.drivers(net)
                tied = (len(drivers) == 1 and drivers[0][0] != "PIN"
                        and stem_of(layout.master(drivers[0][0])) in TIE_STEMS)
                if not tied:
                    driven = ", ".join(f"{owner} {driver}" for owner, driver in drivers) or "nothing"
                    faults.append(f"{name} {pin} is on {net}, driven by {driven}")
                elif net != tie_net:
                    faults.append(f"{name} {pin} is on {net}, not {tie_net}")
        strays = [f"{owner} {pin}" for owner, pin in layout.nets.get(tie_net, [])
                  if not owner.startswith(f"spare_{group['name']}_")]
        if strays:
            faults.append(f"{tie_net} also reaches {', '.join(strays[:EXAMPLES])}")
    detail = f"{checked} spare inputs on their group's tie net"
    if faults:
        detail += f", but faults: {len(faults)} ({listed(faults)})"
    return not faults, detail


def check_outputs(layout, logic, ties):
    faults = []
    checked = 0
    for name in logic:
        for pin in layout.signal_pins(name, "OUTPUT"):
            checked += 1
            net = layout.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{owner} {other}" for owner, other in layout.nets[net] if (owner, other) != (name, pin)]
                faults.append(f"{name} {pin} drives {net} ({', '.join(others[:3])})")
    for name in ties:
        if not any((name, pin) in layout.pin_net for pin in layout.signal_pins(name, "OUTPUT")):
            faults.append(f"{name} drives no net")
    detail = f"{checked} spare outputs open and {len(ties)} tie outputs connected"
    if faults:
        detail += f", but faults: {len(faults)} ({listed(faults)})"
    return not faults, detail


# The nets that a used spare joins are only reported. Whether they are the
# right ones is for the equivalence proof of the changed netlist.
def check_used(layout, used, kinds):
    faults = []
    for name in sorted(used):
        if name not in kinds:
            faults.append(f"{name} is no spare cell of the layout")
            continue
        if kinds[name] == TIE_KIND:
            faults.append(f"{name} is a tie cell")
            continue
        tie_net = f"spare_{SPARE_NAME.fullmatch(name).group(1)}_tie"
        inputs = layout.signal_pins(name, "INPUT")
        tied = [pin for pin in inputs if layout.pin_net.get((name, pin)) == tie_net]
        floating = [pin for pin in inputs if (name, pin) not in layout.pin_net]
        if tied:
            faults.append(f"{name} {', '.join(tied)} still on {tie_net}")
        if floating:
            faults.append(f"{name} {', '.join(floating)} open")
        for pin in layout.signal_pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None or len(layout.nets[net]) < 2:
                faults.append(f"{name} {pin} is open")
            elif len(layout.drivers(net)) != 1:
                faults.append(f"{name} {pin} drives {net}, which has {len(layout.drivers(net))} drivers")
    detail = f"{len(used)} listed as used, each with no input on its tie net and its output driving a net"
    if faults:
        detail += f", but faults: {len(faults)} ({listed(faults)})"
    return not faults, detail


def used_lines(layout, used, kinds):
    lines = []
    for name in sorted(used):
        if name not in kinds or kinds[name] == TIE_KIND:
            continue
        pins = []
        for direction in ("INPUT", "OUTPUT"):
            for pin in layout.signal_pins(name, direction):
                net = layout.pin_net.get((name, pin))
                if net is None:
                    pins.append(f"{pin} open")
                elif direction == "INPUT":
                    pins.append(f"{pin} on {net}")
                else:
                    pins.append(f"{pin} drives {net} ({len(layout.nets[net]) - 1} loads)")
        lines.append(f"  {name} ({layout.master(name)}): {', '.join(pins)}")
        lines.append(f"    {used[name]}")
    return lines


def check_masters(layout, groups):
    faults = []
    count = 0
    for group in groups:
        for name, kind in group["cells"]:
            count += 1
            master = layout.master(name)
            match = MASTER_NAME.fullmatch(master)
            if match is None:
                faults.append(f"{name} is {master}, no standard cell of the kit")
                continue
            if match.group("vt") != SPARE_THRESHOLD:
                faults.append(f"{name} is {master}, not {THRESHOLDS[SPARE_THRESHOLD]}")
            base = master[:master.index("_ASAP7")]
            if kind in KIND_MASTERS:
                if base != KIND_MASTERS[kind]:
                    faults.append(f"{name} is {master}, not {KIND_MASTERS[kind]}")
            elif kind in KIND_STEMS:
                if match.group("stem") != KIND_STEMS[kind]:
                    faults.append(f"{name} is {master}, no {KIND_STEMS[kind]}")
                if match.group("drive") not in SPARE_DRIVES or match.group("variant"):
                    faults.append(f"{name} is {master}, not x1 or x2")
    detail = f"{count} spare cells {THRESHOLDS[SPARE_THRESHOLD]}, x1 or x2 and each of its kind"
    if faults:
        detail += f", but faults: {len(faults)} ({listed(faults)})"
    return not faults, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spare cells")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--grid", required=True, help="JSON file of the spare grid and its limits")
    parser.add_argument("--output", required=True, help="folder for the report and the inventory")
    parser.add_argument("--used", metavar="CSV", help="spares that a change has put to use (columns spare,use)")
    parser.add_argument("--target", default="make spare-report", help="command named in the inventory's header")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    report = open(os.path.join(arguments.output, "report.txt"), "w")
    inventory_path = os.path.join(arguments.output, "spares.csv")
    if os.path.exists(inventory_path):
        os.remove(inventory_path)

    def say(text=""):
        print(text)
        report.write(text + "\n")

    def note(text=""):
        report.write(text + "\n")

    results = []

    def result(name, ok, detail):
        say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        results.append(ok)

    say(f"Spare cells in {arguments.def_file}")
    say("")

    # Inputs
    try:
        grid = read_grid(arguments.grid)
        macros = read_lef(arguments.lef)
        layout = Layout(DefReader(arguments.def_file).read(), macros)
        used = read_used(arguments.used) if arguments.used else {}
    except Fault as error:
        say(f"FAIL read: {error}")
        say(f"{arguments.def_file}: the report could not be made")
        report.close()
        return 1
    say(f"Design {layout.design}, {len(layout.components)} components, {len(layout.nets)} nets, "
        f"{len(layout.regions)} regions, {len(macros)} LEF macros")
    say(f"Grid {arguments.grid}: origin ({grid['origin_um'][0]}, {grid['origin_um'][1]}) um, "
        f"pitch ({grid['pitch_um'][0]}, {grid['pitch_um'][1]}) um, tolerance {grid['tolerance_um']} um, "
        f"distance at most {grid['max_distance_um']} um, at least {grid['min_spares']} spares")
    say("")

    cells = classify(layout)
    spares = cells["spare"]
    functional = cells["functional"]
    kinds = {name: SPARE_NAME.fullmatch(name).group(4) for name in spares}
    ties = [name for name in spares if kinds[name] == TIE_KIND]
    logic = [name for name in spares if kinds[name] != TIE_KIND]

    # A used spare is logic, so it counts among the cells that must reach a
    # whole group.
    in_use = [name for name in logic if name in used]
    free = [name for name in logic if name not in used]
    served = functional + in_use

    # Clock domains, which decide the groups that need an ICG
    registers = sorted(name for name in served if is_register(layout, name))
    traced, untraced = trace_clocks(layout, registers)
    groups = build_groups(layout, spares, grid)
    group_domains(groups, [(layout.centre(name), domain) for name, (domain, _) in sorted(traced.items())],
                  grid["max_distance_um"], set(in_use))

    # Summary
    def area(master):
        return macros[master]["size"][0] * macros[master]["size"][1]

    by_master = collections.Counter(layout.master(name) for name in spares)
    tie_masters = sorted(master for master in by_master if stem_of(master) in TIE_STEMS)
    logic_area = sum(by_master[master] * area(master) for master in by_master if master not in tie_masters)
    tie_area = sum(by_master[master] * area(master) for master in tie_masters)
    standard_area = sum(area(layout.master(name)) for name in functional) + logic_area + tie_area
    say("Spare cells by master")
    say("")
    say(f"  {'master':32} {'count':>7} {'um2':>10}")
    for master in sorted(set(by_master) - set(tie_masters)):
        say(f"  {master:32} {by_master[master]:7d} {by_master[master] * area(master):10.3f}")
    say(f"  {'spare cells':32} {len(logic):7d} {logic_area:10.3f}")
    for master in tie_masters:
        say(f"  {master + ' (tie cells)':32} {by_master[master]:7d} {by_master[master] * area(master):10.3f}")
    say("")
    standard = len(functional) + len(spares)
    say(f"Spare cells are {len(logic)} of {standard} standard cells ({percent(len(logic), standard)}) and "
        f"{logic_area:.3f} of {standard_area:.3f} um2 ({percent(logic_area, standard_area)}), with "
        f"{len(ties)} tie cells ({tie_area:.3f} um2) besides. Left out: fill, tap and decap cells "
        f"{len(cells['physical'])}, macros {len(cells['macro'])}.")
    icg_groups = [group["name"] for group in groups if group["kinds"]["icg"]]
    core_groups = [group["name"] for group in groups if group["domain"] == ICG_DOMAIN]
    say(f"{len(groups)} groups, {len(core_groups)} among {ICG_DOMAIN} registers, which need an ICG. "
        f"Groups with an ICG: {len(icg_groups)}.")
    extra = sorted(set(icg_groups) - set(core_groups))
    if extra:
        say(f"Groups with an ICG among other registers: {listed(extra)}")
    say("")

    note("Groups")
    note("")
    note(f"  {'group':7} {'grid point um':>16} {'centre um':>16} {'offset um':>14} {'region':10} {'domain':9} "
         f"{'icg':4} {'cells':>5}  missing")
    for group in groups:
        note(f"  {group['name']:7} ({group['point'][0]:6.2f},{group['point'][1]:7.2f}) "
             f"({group['centre'][0]:6.2f},{group['centre'][1]:7.2f}) "
             f"({group['offset'][0]:5.2f},{group['offset'][1]:6.2f}) {group['region']:10} {group['domain']:9} "
             f"{'yes' if group['kinds']['icg'] else 'no':4} {len(group['cells']):5d}  {', '.join(group['missing'])}")
    note("")

    if used:
        say(f"Used spares ({arguments.used})")
        say("")
        for line in used_lines(layout, used, kinds):
            say(line)
        spent = [group["name"] for group in groups if group["used"]]
        say("")
        say(f"Groups no longer whole because a spare is used: {len(spent)} ({', '.join(spent) or 'none'})")
        say("")

    # Spare checks
    checks = [("names", lambda: check_names(layout, cells, groups)),
              ("mix", lambda: check_mix(groups)),
              ("grid", lambda: check_grid(groups, grid["tolerance_um"])),
              ("ties", lambda: check_ties(layout, groups)),
              ("outputs", lambda: check_outputs(layout, free, ties)),
              ("masters", lambda: check_masters(layout, groups))]
    if used:
        checks.insert(5, ("used", lambda: check_used(layout, used, kinds)))
    for name, check in checks:
        if groups:
            result(name, *check())
        else:
            result(name, False, "the layout has no spare cells to check")
    if used:
        result("count", len(free) >= grid["min_spares"],
               f"{len(free)} free spare cells ({len(in_use)} used) besides {len(ties)} tie cells, "
               f"at least {grid['min_spares']}")
    else:
        result("count", len(logic) >= grid["min_spares"],
               f"{len(logic)} spare cells besides {len(ties)} tie cells, at least {grid['min_spares']}")

    # Distance to the nearest whole group
    whole = [group for group in groups if group["whole"]]
    points = [layout.centre(name) for name in served]
    if not whole or not points:
        result("distance", False, f"{len(points)} functional cells and {len(whole)} whole groups, "
               "so no distance can be measured")
    else:
        distances, nearest = farthest_corner(points, [group["box"] for group in whole])
        worst = max(range(len(distances)), key=distances.__getitem__)
        over = sum(1 for distance in distances if distance > grid["max_distance_um"])
        say("Distance from each functional cell to the farthest corner of its nearest whole group")
        say("")
        for line in histogram(distances, grid["max_distance_um"]):
            say("  " + line)
        say("")

        # The same cells against every group of the whole mix, as before any
        # spare was used
        if used:
            complete = [group for group in groups if not group["missing"]]
            before, _ = farthest_corner(points, [group["box"] for group in complete])
            farther = [number for number, (old, new) in enumerate(zip(before, distances)) if new > old]
            say(f"Largest distance {max(before):.3f} um to the {len(complete)} groups of the whole mix and "
                f"{distances[worst]:.3f} um to the {len(whole)} that stay whole")
            if farther:
                far = max(farther, key=distances.__getitem__)
                say(f"Cells now farther: {len(farther)}, at most {distances[far]:.3f} um "
                    f"({served[far]} to {whole[nearest[far]]['name']}, {before[far]:.3f} um before)")
            say("")
        result("distance", over == 0,
               f"largest {distances[worst]:.3f} um, from {served[worst]} ({layout.master(served[worst])}) "
               f"to {whole[nearest[worst]]['name']}, at most {grid['max_distance_um']} um, over {len(distances)} "
               f"cells and {len(whole)} whole groups" + (f"; farther: {over} cells" if over else ""))

    # Clock domains and the nearest spare flop
    domains = collections.defaultdict(list)
    for name, (domain, gated) in sorted(traced.items()):
        domains[domain].append((name, gated))
    flops = [name for name in free if kinds[name] in FLOP_KINDS]
    flop_points = [layout.centre(name) * 2 for name in flops]
    say("Registers by clock port, and the farthest from a spare flop")
    say("")
    say(f"  {'port':12} {'registers':>9} {'gated':>7} {'um':>8}  register, nearest spare flop")
    largest = []
    for domain, members in sorted(domains.items()):
        gated = sum(1 for _, flag in members if flag)
        if flops:
            distances, nearest = farthest_corner([layout.centre(name) for name, _ in members], flop_points)
            worst = max(range(len(distances)), key=distances.__getitem__)
            say(f"  {domain:12} {len(members):9d} {gated:7d} {distances[worst]:8.3f}  "
                f"{members[worst][0]}, {flops[nearest[worst]]}")
            largest.append(f"{domain} {distances[worst]:.3f} um from {members[worst][0]}")
        else:
            say(f"  {domain:12} {len(members):9d} {gated:7d} {'-':>8}")
    say("")
    detail = (f"{len(traced)} of {len(registers)} registers traced to a clock port ("
              + ", ".join(f"{domain} {len(members)}" for domain, members in sorted(domains.items())) + ")")
    if untraced:
        detail += f"; untraced: {len(untraced)} ({listed([f'{name}: {why}' for name, why in untraced])})"
    result("clocks", bool(registers) and not untraced, detail)
    if flops and domains:
        result("flop_distance", True, f"largest distance to the nearest of {len(flops)} spare flops: "
               + ", ".join(largest))
    else:
        result("flop_distance", False, f"{len(flops)} spare flops and {len(traced)} traced registers, "
               "so no distance can be measured")

    if groups:
        write_inventory(inventory_path, layout, groups, arguments, used)
    failed = results.count(False)
    say(f"{arguments.def_file}: {len(results) - failed} passed, {failed} failed")
    report.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
