#!/usr/bin/env python3
"""Outline, pin, supply and SRAM tables of a routed layout, for the integration notes."""

import argparse
import collections
import os
import re
import statistics
import sys
import tempfile
import tomllib

EDGES = ("south", "north", "west", "east")
LANE_PREFIX = "lane_"
LANE_COUNT_PORT = "lane_sample_valid"
BUS_PORTS = ("rx_data_in", "rx_data_out")


class Fault(Exception):
    pass


# RTL ports

def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Fault(f"{path}: no module header")
    ports = []
    for declaration in header.group(3).split(","):
        declaration = " ".join(declaration.split())
        if ports and re.fullmatch(r"\w+", declaration):
            ports.append((declaration,) + ports[-1][1:])
            continue
        match = re.fullmatch(r"(input|output|inout) (?:(?:logic|wire|reg|signed) )*"
                             r"(?:\[ ?(\d+) ?: ?(\d+) ?\] ?)?(\w+)", declaration)
        if not match:
            raise Fault(f"{path}: cannot read the port declaration '{declaration}'")
        direction, msb, lsb, name = match.groups()
        ports.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not ports:
        raise Fault(f"{path}: the module has no ports")
    return header.group(1), ports


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def port_width(ports, wanted):
    return next(len(port_bits(name, msb, lsb)) for name, direction, msb, lsb in ports if name == wanted)


# DEF

def statements(lines, end):
    buffer = []
    for line in lines:
        if line.strip().startswith(end):
            if "".join(buffer).strip():
                raise Fault(f"unfinished statement before {end}")
            return
        buffer.append(line)
        if ";" in line:
            text = "".join(buffer)
            buffer = []
            for part in text.split(";"):
                if part.strip():
                    yield part.split()
    raise Fault(f"the DEF ends before {end}")


def transform(orientation, x, y):
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in table:
        raise Fault(f"pin orientation {orientation} is not handled")
    return table[orientation]


def read_pin(tokens):
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "origin": None, "orientation": None}
            pin["ports"].append(port)
        return port

    while index < len(tokens):
        if tokens[index] != "+":
            raise Fault(f"pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = None
            current()
        elif keyword == "LAYER":
            layer = tokens[index]
            if tokens[index + 1] != "(":
                raise Fault(f"pin {pin['name']}: LAYER {layer} {tokens[index + 1]} is not handled")
            x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 6, 7))
            current()["shapes"].append((layer, x0, y0, x1, y1))
            index += 9
        elif keyword in ("FIXED", "PLACED", "COVER"):
            target = current()
            target["origin"] = (int(tokens[index + 1]), int(tokens[index + 2]))
            target["orientation"] = tokens[index + 4]
            index += 5
        else:
            raise Fault(f"pin {pin['name']}: '+ {keyword}' is not handled")
    return pin


def read_def(path, macro_names):
    layout = {"design": None, "die": None, "units": None, "pins": {}, "macros": collections.Counter()}
    declared = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Fault(f"{path}: the die is not a rectangle")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "COMPONENTS":
                declared["components"] = int(words[1])
                count = 0
                for tokens in statements(lines, "END COMPONENTS"):
                    if tokens[0] != "-":
                        raise Fault(f"{path}: unreadable component '{' '.join(tokens[:3])}'")
                    count += 1
                    if tokens[2] in macro_names:
                        layout["macros"][tokens[2]] += 1
                if count != declared["components"]:
                    raise Fault(f"{path}: {count} components read, {declared['components']} declared")
            elif words[0] == "PINS":
                declared["pins"] = int(words[1])
                for tokens in statements(lines, "END PINS"):
                    if tokens[0] != "-":
                        raise Fault(f"{path}: unreadable pin '{' '.join(tokens[:3])}'")
                    pin = read_pin(tokens)
                    if pin["name"] in layout["pins"]:
                        raise Fault(f"{path}: pin {pin['name']} appears twice")
                    layout["pins"][pin["name"]] = pin
                if len(layout["pins"]) != declared["pins"]:
                    raise Fault(f"{path}: {len(layout['pins'])} pins read, {declared['pins']} declared")
                break
    sections = (("DESIGN", layout["design"]), ("UNITS", layout["units"]), ("DIEAREA", layout["die"]),
                ("COMPONENTS", declared.get("components")), ("PINS", declared.get("pins")))
    for name, found in sections:
        if found is None:
            raise Fault(f"{path}: no {name} section")
    return layout


def pin_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            continue
        x, y = port["origin"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = transform(port["orientation"], x0, y0)
            bx, by = transform(port["orientation"], x1, y1)
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return boxes


# GDS

def gds_extent(path):
    try:
        import klayout.db
    except ImportError:
        raise Fault("the klayout module is missing, so the GDS cannot be read")
    library = klayout.db.Layout()
    library.read(path)
    tops = library.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


# Liberty of the SRAMs

def liberty_figures(path):
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    condition = re.search(r"operating_conditions\s*\(\s*([\w.]+)\s*\)\s*\{([^}]*)\}", text)
    time_unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
    clock = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)", text)
    if not all((cell, condition, time_unit, load_unit, clock)):
        raise Fault(f"{path}: cell, operating conditions, units or clock pin capacitance not found")
    to_ps = 1000.0 if time_unit.group(1) == "ns" else 1.0
    to_ff = 1000.0 if load_unit.group(1) == "pf" else 1.0
    settings = dict(re.findall(r"(\w+)\s*:\s*([\d.]+)", condition.group(2)))
    if "voltage" not in settings or "temperature" not in settings:
        raise Fault(f"{path}: the operating conditions give no voltage or temperature")

    # A timing group runs from its timing_type to the next one.
    starts = [match.start() for match in re.finditer(r"timing_type\s*:", text)] + [len(text)]

    def table_maximum(kind, groups):
        found = []
        for start, end in zip(starts, starts[1:]):
            group = text[start:end]
            if not re.match(rf"timing_type\s*:\s*{kind}\s*;", group):
                continue
            for table in re.finditer(rf"(?:{groups})\s*\(\s*\w*\s*\)\s*\{{(.*?)\}}", group, re.S):
                for values in re.findall(r"values\s*\((.*?)\)", table.group(1), re.S):
                    found += [float(value) for value in re.findall(r"-?\d+\.?\d*", values)]
        if not found:
            raise Fault(f"{path}: no {kind} tables")
        return max(found) * to_ps

    return {
        "cell": cell.group(1),
        "corner": f"{condition.group(1)} ({settings['voltage']} V, {float(settings['temperature']):.0f} C)",
        "clock_ff": float(clock.group(1)) * to_ff,
        "read_ps": table_maximum("rising_edge", "cell_rise|cell_fall"),
        "setup_ps": table_maximum("setup_rising", "rise_constraint|fall_constraint"),
        "hold_ps": table_maximum("hold_rising", "rise_constraint|fall_constraint"),
    }


# Figures

def microns(value, units):
    return value / units


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def span_text(low, high, units):
    return f"{number(microns(low, units))} to {number(microns(high, units))}"


def pitch_text(positions, units):
    if len(positions) < 2:
        return ""
    ordered = sorted(positions)
    gaps = [b - a for a, b in zip(ordered, ordered[1:])]
    return number(microns(statistics.median(gaps), units))


def listed(items):
    return f"{len(items)} ({', '.join(sorted(items)[:10])})"


def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
        return None
    touching = [edge for edge, hit in zip(EDGES, (y0 == die[1], y1 == die[3], x0 == die[0], x1 == die[2])) if hit]
    return touching[0] if len(touching) == 1 else None


def along(edge, box):
    layer, x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


def summarize(members, units):
    edges = sorted({member["edge"] for member in members}, key=EDGES.index)
    layers = collections.Counter(member["layer"] for member in members)
    layer_pitch = []
    for layer in sorted(layers):
        text = pitch_text([member["along"] for member in members if member["layer"] == layer], units)
        layer_pitch.append(f"{layer}: {text}" if text else layer)
    positions = [member["along"] for member in members]
    low, high = min(positions), max(positions)
    return {
        "edge": ", ".join(edges),
        "layers": ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers)),
        "span": number(microns(low, units)) if low == high else span_text(low, high, units),
        "pitch": pitch_text(positions, units),
        "layer_pitch": ", ".join(layer_pitch),
    }


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def section(name, lines):
    return [f".. {name}-start", ""] + lines + ["", f".. {name}-end", ""]


# Checks

def check_layout(top, ports, layout, srams, assumed, limits, gds):
    faults = []
    die = layout["die"]
    units = layout["units"]

    # Stream outline
    if gds:
        name, extent = gds
        if name != layout["design"] or tuple(round(value * units) for value in extent) != die:
            stream = ", ".join(number(value) for value in extent)
            drawn = ", ".join(number(microns(value, units)) for value in die)
            faults.append(f"gds: the top cell {name} spans ({stream}) um, the DEF's {layout['design']} ({drawn}) um")

    # Ports against pins
    expected = [bit for name, direction, msb, lsb in ports for bit in port_bits(name, msb, lsb)]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [bit for bit in expected if bit not in signal_pins]
    extra = set(signal_pins) - set(expected)
    if missing:
        faults.append(f"ports_missing: ports of {top} without a pin: {len(missing)} of {len(expected)} "
                      f"({' '.join(missing[:10])})")
    if extra:
        faults.append(f"ports_extra: pins that are no port of {top}: {listed(extra)}")
    for needed in (LANE_COUNT_PORT,) + BUS_PORTS:
        if not any(name == needed for name, direction, msb, lsb in ports):
            faults.append(f"ports: {top} has no {needed}, which the tables need")

    # Edges
    placed = {}
    off_edge = []
    unplaced = []
    for name, pin in signal_pins.items():
        boxes = pin_boxes(pin)
        if not boxes:
            unplaced.append(name)
            continue
        edges = {edge_of(box, die) for box in boxes}
        if None in edges or len(edges) != 1 or len({box[0] for box in boxes}) != 1:
            layer, x0, y0, x1, y1 = boxes[0]
            off_edge.append(f"{name} at ({number(microns(x0, units))}, {number(microns(y0, units))})")
            continue
        edge = edges.pop()
        placed[name] = {"edge": edge, "layer": boxes[0][0], "along": along(edge, boxes[0]), "box": boxes[0]}
    if unplaced:
        faults.append(f"unplaced: pins without a placed shape: {listed(unplaced)}")
    if off_edge:
        faults.append(f"edge: pins not on exactly one die edge: {listed(off_edge)}")

    # Overlaps on one layer
    overlaps = []
    by_layer = collections.defaultdict(list)
    for name, member in placed.items():
        by_layer[member["layer"]].append((member["box"][1:], name))
    for layer, boxes in by_layer.items():
        boxes.sort()
        for index, (first, first_name) in enumerate(boxes):
            for second, second_name in boxes[index + 1:]:
                if second[0] >= first[2]:
                    break
                if second[1] < first[3] and first[1] < second[3]:
                    overlaps.append(f"{first_name} and {second_name} on {layer}")
    if overlaps:
        faults.append(f"overlap: overlapping pairs of pins: {listed(overlaps)}")

    # Supplies
    supplies = {}
    for use in ("POWER", "GROUND"):
        nets = [pin for pin in layout["pins"].values() if pin["use"] == use]
        boxes = [box for pin in nets for box in pin_boxes(pin)]
        if boxes:
            supplies[use] = (nets, boxes)
        else:
            faults.append(f"supply: no {use.lower()} pin with a placed shape")

    # SRAMs
    for sram in srams:
        if layout["macros"][sram["cell"]] == 0:
            faults.append(f"sram: no instance of {sram['cell']} in the layout")
        if sram["cell"] not in assumed:
            faults.append(f"sram: {limits} gives no assumed power of {sram['cell']}")
    return faults, placed, supplies


# Tables

def supply_row(nets, boxes, units):
    vertical = [box for box in boxes if box[4] - box[2] > box[3] - box[1]]
    horizontal = [box for box in boxes if box not in vertical]
    straps, direction = (vertical, "vertical") if len(vertical) >= len(horizontal) else (horizontal, "horizontal")
    low, high = (1, 3) if direction == "vertical" else (2, 4)
    centres = [(box[low] + box[high]) / 2 for box in straps]
    widths = sorted({box[high] - box[low] for box in straps})
    return [", ".join(f"``{pin['name']}``" for pin in nets), nets[0]["use"].lower(),
            ", ".join(sorted({box[0] for box in boxes})), str(len(boxes)), direction,
            ", ".join(number(microns(width, units)) for width in widths), pitch_text(centres, units),
            span_text(min(box[1] for box in boxes), max(box[3] for box in boxes), units),
            span_text(min(box[2] for box in boxes), max(box[4] for box in boxes), units)]


def tables(ports, layout, placed, supplies, srams, assumed, gds):
    units = layout["units"]
    die = layout["die"]
    text = []

    width, height = microns(die[2] - die[0], units), microns(die[3] - die[1], units)
    rows = [
        ["Die", f"{number(width)} x {number(height)} um"],
        ["Lower-left corner", f"({number(microns(die[0], units))}, {number(microns(die[1], units))}) um"],
        ["Upper-right corner", f"({number(microns(die[2], units))}, {number(microns(die[3], units))}) um"],
        ["Area", f"{number(width * height, 1)} um2"],
        ["Aspect ratio", f"{width / height:.2f}"],
        ["Database units", f"{units} a micron"],
    ]
    if gds:
        rows.append(["GDS top cell", f"``{gds[0]}``, its bounding box equal to the die"])
    text += section("outline", list_table("Outline", ["Figure", "Value"], rows, [40, 60]))

    rows = []
    for name, direction, msb, lsb in ports:
        bits = port_bits(name, msb, lsb)
        figures = summarize([placed[bit] for bit in bits], units)
        label = f"``{name}``" if msb is None else f"``{name}[{msb}:{lsb}]``"
        rows.append([label, direction, str(len(bits)), figures["edge"], figures["layers"], figures["span"],
                     figures["pitch"], figures["layer_pitch"]])
    header = ["Port", "Direction", "Pins", "Edge", "Layers (pins)", "Position", "Pitch", "Pitch by layer"]
    text += section("ports", list_table("Port groups (positions in um along the edge, from the die origin)",
                                        header, rows, [20, 8, 6, 7, 16, 16, 7, 20]))

    lanes = port_width(ports, LANE_COUNT_PORT)
    rows = []
    for lane in range(lanes):
        members = []
        for name, direction, msb, lsb in ports:
            if name.startswith(LANE_PREFIX) and msb is not None:
                share = len(port_bits(name, msb, lsb)) // lanes
                members += [placed[f"{name}[{bit}]"] for bit in range(lane * share, (lane + 1) * share)]
        figures = summarize(members, units)
        rows.append([str(lane), str(len(members)), figures["edge"], figures["span"], figures["layers"],
                     figures["pitch"], figures["layer_pitch"]])
    header = ["Lane", "Pins", "Edge", "Position", "Layers (pins)", "Pitch", "Pitch by layer"]
    text += section("lanes", list_table("Lane mouths (every port of a lane, positions in um)", header, rows))

    entry_port, exit_port = BUS_PORTS
    bits = port_width(ports, entry_port)
    pairs = [(placed[f"{entry_port}[{bit}]"], placed[f"{exit_port}[{bit}]"]) for bit in range(bits)]
    offsets = [abs(entry["along"] - exit["along"]) for entry, exit in pairs]
    aligned = sum(1 for (entry, exit), offset in zip(pairs, offsets)
                  if offset == 0 and entry["layer"] == exit["layer"])
    rows = [["Bits at the same position and layer on both edges", f"{aligned} of {bits}"],
            ["Largest offset between bit i in and out", f"{number(microns(max(offsets), units))} um"]]
    text += section("bus", list_table(f"``{entry_port}`` against ``{exit_port}``", ["Figure", "Value"],
                                      rows, [60, 40]))

    shapes = collections.defaultdict(collections.Counter)
    for member in placed.values():
        layer, x0, y0, x1, y1 = member["box"]
        across, depth = (x1 - x0, y1 - y0) if member["edge"] in ("south", "north") else (y1 - y0, x1 - x0)
        shapes[layer][(across, depth)] += 1
    rows = []
    for layer in sorted(shapes):
        for (across, depth), count in sorted(shapes[layer].items()):
            rows.append([layer, str(count), number(microns(across, units)), number(microns(depth, units))])
    header = ["Layer", "Pins", "Width along the edge", "Depth into the die"]
    text += section("shapes", list_table("Signal pin shapes (um)", header, rows))

    rows = [supply_row(*supplies[use], units) for use in ("POWER", "GROUND")]
    header = ["Pin", "Use", "Layer", "Shapes", "Straps", "Width", "Pitch", "x", "y"]
    text += section("supplies", list_table("Supply pins (um)", header, rows))

    rows = []
    for sram in srams:
        rows.append([f"``{sram['cell']}``", str(layout["macros"][sram["cell"]]), sram["corner"],
                     number(sram["clock_ff"], 1), number(sram["read_ps"], 0), number(sram["setup_ps"], 0),
                     number(sram["hold_ps"], 0), number(float(assumed[sram["cell"]]), 1)])
    header = ["Macro", "Instances", "Liberty corner", "Clock pin (fF)", "Clock to read data (ps)",
              "Setup (ps)", "Hold (ps)", "Assumed power (mW)"]
    text += section("srams", list_table("SRAM models (estimates)", header, rows))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rtl", required=True, help="file of the top module, whose ports every pin must match")
    parser.add_argument("--gds", help="stream of the same layout, whose outline must equal the die")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the SRAMs")
    parser.add_argument("--limits", required=True, help="limits file with the assumed SRAM power")
    parser.add_argument("--output", required=True, help="reStructuredText tables to write")
    parser.add_argument("--maker", default="make pin-table", help="command named in the first line")
    arguments = parser.parse_args()

    try:
        top, ports = rtl_ports(arguments.rtl)
        srams = [liberty_figures(path) for path in arguments.liberty]
        with open(arguments.limits, "rb") as limits_file:
            assumed = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
        layout = read_def(arguments.def_file, {sram["cell"] for sram in srams})
        gds = gds_extent(arguments.gds) if arguments.gds else None
        faults, placed, supplies = check_layout(top, ports, layout, srams, assumed, arguments.limits, gds)
    except (OSError, RuntimeError, ValueError, IndexError, tomllib.TOMLDecodeError, Fault) as error:
        print(f"FAIL read: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    # The table is replaced only once it is complete.
    source = os.path.relpath(arguments.def_file)
    if source.startswith(".."):
        source = arguments.def_file
    text = [f".. Generated by scripts/pin_table.py ({arguments.maker}) from {source}. Do not edit.", ""]
    text += tables(ports, layout, placed, supplies, srams, assumed, gds)
    folder = os.path.dirname(os.path.abspath(arguments.output))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".tmp") as output:
        output.write("\n".join(text))
    os.replace(output.name, arguments.output)

    lane_pins = sum(1 for name in placed if name.startswith(LANE_PREFIX))
    shapes = ", ".join(f"{len(boxes)} shapes of {nets[0]['name']}" for nets, boxes in supplies.values())
    print(f"PASS ports: {len(placed)} pins of {top}, each on one die edge, {lane_pins} of them at the lane mouths")
    print(f"PASS supplies: {shapes}")
    if gds:
        print(f"PASS gds: the top cell {gds[0]} spans the die")
    print("PASS srams: " + ", ".join(f"{layout['macros'][sram['cell']]} x {sram['cell']}" for sram in srams))
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
