#!/usr/bin/env python3
"""Small routed DEFs with spare groups on a 2 x 2 grid, one good and each of the others with one fault."""

import argparse
import copy
import csv
import json
import os

UNITS = 2000
SITE = 0.054
ROW = 0.27
DIE = (80.0, 40.0)

# Widths and signal pins of the kit's cells, as in its LEF
CELLS = {
    "INVx1": (0.162, ["A"], ["Y"]),
    "INVx2": (0.216, ["A"], ["Y"]),
    "INVx3": (0.270, ["A"], ["Y"]),
    "BUFx2": (0.270, ["A"], ["Y"]),
    "BUFx4": (0.378, ["A"], ["Y"]),
    "NAND2x1": (0.324, ["A", "B"], ["Y"]),
    "NAND2xp5": (0.216, ["A", "B"], ["Y"]),
    "NOR2x1": (0.324, ["A", "B"], ["Y"]),
    "AND2x2": (0.324, ["A", "B"], ["Y"]),
    "AO21x1": (0.324, ["A1", "A2", "B"], ["Y"]),
    "AOI21x1": (0.432, ["A1", "A2", "B"], ["Y"]),
    "AOI22x1": (0.540, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI21x1": (0.432, ["A1", "A2", "B"], ["Y"]),
    "OAI22x1": (0.540, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x2": (0.594, ["A", "B"], ["Y"]),
    "XNOR2x1": (0.648, ["A", "B"], ["Y"]),
    "DFFHQNx1": (1.080, ["CLK", "D"], ["QN"]),
    "SDFHx1": (1.350, ["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx1": (0.972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TIELOx1": (0.162, [], ["L"]),
    "TAPCELL": (0.108, [], []),
    "FILLERxp5": (0.054, [], []),
    "DECAPx4": (0.540, [], []),
}
MACRO = ("fakeram7_128x64", 58.0, 2.0)

# Spare groups: the left column sits among clk_dsp registers and the right
# one among gated clk_core registers, so only the right one gets an ICG.
GROUP_KINDS = [("inv", "INVx1"), ("inv", "INVx1"), ("buf", "BUFx2"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"),
               ("and2", "AND2x2"), ("dff", "DFFHQNx1"), ("sdff", "SDFHx1")]
GROUP_CHOICES = {
    "c00r00": [("aoi21", "AOI21x1"), ("oai22", "OAI22x1"), ("xnor2", "XNOR2x1")],
    "c00r01": [("aoi22", "AOI22x1"), ("oai21", "OAI21x1"), ("xor2", "XOR2x2")],
    "c01r00": [("aoi21", "AOI21x1"), ("oai21", "OAI21x1"), ("xor2", "XOR2x2"), ("icg", "ICGx1")],
    "c01r01": [("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xnor2", "XNOR2x1"), ("icg", "ICGx1")],
}
LOGIC = ["NAND2xp5", "INVx1", "AO21x1", "NOR2x1", "XOR2x2"]
THRESHOLDS = ["R", "L", "SL"]
REGISTERS_PER_CLUSTER = 24


def master(cell, threshold="R"):
    return f"{cell}_ASAP7_75t_{threshold}"


def cell_of(full):
    return full.split("_ASAP7")[0]


class Design:
    def __init__(self, grid):
        self.grid = grid
        self.components = {}
        self.nets = {}
        self.ports = {"clk_core": ("INPUT", 40.0, DIE[1]), "clk_dsp": ("INPUT", 40.0, 0.0),
                      "scan_en": ("INPUT", 0.0, 20.0), "lane_in": ("INPUT", 20.0, 0.0),
                      "lane_out": ("OUTPUT", 60.0, DIE[1])}
        self.regions = {"engine0": [(36.0, 20.0, DIE[0], DIE[1])]}

    def add(self, name, full, x, y, orient="N", status="PLACED"):
        self.components[name] = {"master": full, "x": x, "y": y, "orient": orient, "status": status}

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def disconnect(self, owner, pin):
        for pins in self.nets.values():
            if (owner, pin) in pins:
                pins.remove((owner, pin))

    def net_of(self, owner, pin):
        return next(net for net, pins in self.nets.items() if (owner, pin) in pins)

    def remove(self, name):
        del self.components[name]
        for net in list(self.nets):
            self.nets[net] = [(owner, pin) for owner, pin in self.nets[net] if owner != name]


def snap(value, step):
    return round(value / step) * step


def point(grid, column, row):
    return (grid["origin_um"][0] + column * grid["pitch_um"][0], grid["origin_um"][1] + row * grid["pitch_um"][1])


def place_row(design, cells, x_centre, y):
    width = sum(CELLS[cell_of(full)][0] for _, full in cells)
    x = snap(x_centre - width / 2, SITE)
    for name, full in cells:
        design.add(name, full, x, y, "N" if round(y / ROW) % 2 == 0 else "FS")
        x += CELLS[cell_of(full)][0]


def spare_groups(design):
    for group, choices in GROUP_CHOICES.items():
        column, row = int(group[1:3]), int(group[4:6])
        x, y = point(design.grid, column, row)
        counts = {}
        cells = []
        for kind, cell in GROUP_KINDS + choices:
            number = counts.get(kind, 0)
            counts[kind] = number + 1
            cells.append((f"spare_{group}_{kind}_{number}", master(cell)))
        cells.append((f"spare_{group}_tielo_0", master("TIELOx1")))

        # Two rows, each centred on the grid point
        lower = snap(y, ROW) - ROW
        half = len(cells) // 2
        place_row(design, cells[:half], x, lower)
        place_row(design, cells[half:], x, lower + ROW)

        tie = f"spare_{group}_tie"
        design.connect(tie, f"spare_{group}_tielo_0", "L")
        for name, full in cells:
            for pin in CELLS[cell_of(full)][1]:
                design.connect(tie, name, pin)

    # An output on a net of its own counts as open.
    design.connect("spare_c00r00_buf_0_open", "spare_c00r00_buf_0", "Y")


def clusters(design):
    # Clock trees
    design.add("u_dsp_root", master("INVx2", "SL"), 40.0, 0.54)
    design.connect("clk_dsp", "PIN", "clk_dsp")
    design.connect("clk_dsp", "u_dsp_root", "A")
    design.add("clkbuf_core", master("BUFx4"), 40.0, 39.15)
    design.connect("clk_core", "PIN", "clk_core")
    design.connect("clk_core", "clkbuf_core", "A")
    design.connect("core_trunk", "clkbuf_core", "Y")
    design.add("u_seq.enable_reg", master("DFFHQNx1", "L"), 40.0, 20.25)
    design.connect("core_trunk", "u_seq.enable_reg", "CLK")
    design.add("u_gate.u_icg", master("ICGx1"), 41.5, 20.25)
    design.connect("core_trunk", "u_gate.u_icg", "CLK")
    design.connect("seq_enable", "u_seq.enable_reg", "QN")
    design.connect("seq_enable", "u_gate.u_icg", "ENA")
    design.connect("scan_en", "PIN", "scan_en")
    design.connect("scan_en", "u_gate.u_icg", "SE")
    design.connect("dsp_root", "u_dsp_root", "Y")

    for column in range(2):
        for row in range(2):
            gx, gy = point(design.grid, column, row)
            if column == 0:
                leaf_cell, leaf = f"u_dsp_leaf{row}", f"dsp_leaf_{row}"
                design.add(leaf_cell, master("INVx2", "SL"), gx, snap(gy, ROW) + 3 * ROW)
                design.connect("dsp_root", leaf_cell, "A")
            else:
                leaf_cell, leaf = f"clkbuf_leaf_{row}", f"core_leaf_{row}"
                design.add(leaf_cell, master("BUFx2"), gx, snap(gy, ROW) + 3 * ROW)
                design.connect("core_gated", leaf_cell, "A")
            design.connect(leaf, leaf_cell, "Y")

            # Registers and logic on the rows below and above the spares
            rows = [snap(gy, ROW) + ROW * offset for offset in (-18, -14, -10, -6, 6, 10, 14, 18)]
            previous = None
            for number in range(REGISTERS_PER_CLUSTER):
                if column == 0:
                    register = f"u_lane\\[{row}\\].u_fifo.wr_ptr_reg\\[{number}\\]"
                else:
                    register = f"\\engine[{row}].u_engine.lrow[0][{number}]$_DFFE_PP_"
                logic = f"u_c{column}r{row}_g{number}"
                y = rows[number % len(rows)]
                x = gx - 7.5 + 5.0 * (number // len(rows))
                threshold = THRESHOLDS[number % 3]
                logic_cell = LOGIC[number % len(LOGIC)]
                design.add(register, master("DFFHQNx1", threshold), snap(x, SITE), y)
                design.add(logic, master(logic_cell, threshold), snap(x + 2.0, SITE), y)
                design.connect(leaf, register, "CLK")
                design.connect(f"n_c{column}r{row}_{number}", register, "QN")
                design.connect(f"n_c{column}r{row}_{number}", logic, CELLS[logic_cell][1][0])
                if previous:
                    design.connect(f"d_c{column}r{row}_{number}", previous, "Y")
                    design.connect(f"d_c{column}r{row}_{number}", register, "D")
                previous = logic

            # Taps, a decap and fill at the row ends
            for number, y in enumerate(rows):
                design.add(f"TAP_c{column}r{row}_{number}", master("TAPCELL"), snap(gx - 9.0, SITE), y)
                design.add(f"DECAP_c{column}r{row}_{number}", master("DECAPx4", "L"), snap(gx + 8.5, SITE), y)
                design.add(f"FILLER_c{column}r{row}_{number}", master("FILLERxp5", "SL"), snap(gx + 9.1, SITE), y)
    design.connect("core_gated", "u_gate.u_icg", "GCLK")
    design.connect("lane_in", "PIN", "lane_in")
    design.connect("lane_in", "u_c0r0_g0", "B")
    design.connect("lane_out", "PIN", "lane_out")
    design.connect("lane_out", "u_c1r1_g23", "Y")
    design.add("u_sram", MACRO[0], MACRO[1], MACRO[2], "N", "FIXED")


# DEF text
def dbu(value):
    return int(round(value * UNITS))


def wiring(number):
    x = 1000 + 216 * (number % 50)
    y = 1080 + 540 * (number % 60)
    return [f"      + ROUTED M2 ( {x} {y} ) ( {x + 2160} * ) VIA12",
            f"      NEW M3 ( {x + 2160} {y} ) ( * {y + 1080} )",
            f"      NEW M1 ( {x} {y} ) ( * {y + 540} ) ;"]


def write_def(design, path, stray_line=False, cut=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "PROPERTYDEFINITIONS",
             "    COMPONENTPIN designRuleWidth REAL ;", "END PROPERTYDEFINITIONS",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    for number in range(int(DIE[1] / ROW)):
        orient = "N" if number % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{number} asap7sc7p5t 0 {dbu(number * ROW)} {orient} "
                     f"DO {int(DIE[0] / SITE)} BY 1 STEP {dbu(SITE)} 0 ;")
    lines += [f"TRACKS X 36 DO {int(DIE[0] / 0.036)} STEP 72 LAYER M1 ;",
              f"GCELLGRID X 0 DO 11 STEP {dbu(8.0)} ;",
              "VIAS 1 ;",
              "    - VIA12 + RECT M1 ( -36 -36 ) ( 36 36 ) + RECT M2 ( -36 -36 ) ( 36 36 ) ;",
              "END VIAS"]
    lines.append(f"REGIONS {len(design.regions)} ;")
    for name, boxes in design.regions.items():
        corners = " ".join(f"( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} )" for x0, y0, x1, y1 in boxes)
        lines.append(f"    - {name} {corners} + TYPE FENCE ;")
    lines.append("END REGIONS")
    if stray_line:
        lines.append("SPARECELLS 4 ;")

    lines.append(f"COMPONENTS {len(design.components)} ;")
    for name, cell in design.components.items():
        source = " + SOURCE DIST" if cell["master"].startswith(("TAP", "FILLER", "DECAP")) else ""
        lines.append(f"    - {name} {cell['master']}{source} + {cell['status']} "
                     f"( {dbu(cell['x'])} {dbu(cell['y'])} ) {cell['orient']} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(design.ports)} ;")
    for name, (direction, x, y) in design.ports.items():
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -48 -48 ) ( 48 48 )",
                  f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    lines.append("END PINS")

    lines += ["SPECIALNETS 2 ;"]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"    - {supply} ( * {supply} ) + USE {use}",
                  f"      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( {dbu(DIE[0])} 0 )",
                  f"      NEW M1 36 + SHAPE FOLLOWPIN ( 0 {dbu(ROW)} ) ( {dbu(DIE[0])} {dbu(ROW)} ) ;"]
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(design.nets)} ;")
    for number, (name, pins) in enumerate(design.nets.items()):
        connections = [f"( {owner} {pin} )" for owner, pin in pins]
        lines.append(f"    - {name} " + " ".join(connections[:4]))
        for start in range(4, len(connections), 4):
            lines.append("      " + " ".join(connections[start:start + 4]))
        if number % 3 == 0:
            lines.append("      + USE SIGNAL ;")
        elif number % 3 == 1:
            lines.append("      + USE SIGNAL")
            lines += wiring(number)
        else:
            lines.append("      + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 900 * ) ;")
    lines.append("END NETS")
    lines += ["GROUPS 1 ;", "    - engine0 \\engine[1].u_engine.* + REGION engine0 ;", "END GROUPS", "END DESIGN"]

    if cut is not None:
        lines = lines[:next(number for number, line in enumerate(lines) if line.startswith("NETS")) + cut]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Faults
def off_grid(design):
    for name, cell in design.components.items():
        if name.startswith("spare_c01r00_"):
            cell["x"] += 2.5


def open_input(design):
    design.disconnect("spare_c00r01_nand2_0", "B")


def far_cell(design):
    design.add("u_far", master("INVx1", "L"), 78.0, snap(38.0, ROW))


def no_spares(design):
    for name in [name for name in design.components if name.startswith("spare_")]:
        design.remove(name)
    for net in [net for net in design.nets if net.startswith("spare_")]:
        del design.nets[net]


def missing_kind(design):
    design.remove("spare_c01r01_xnor2_0")


def missing_icg(design):
    design.remove("spare_c01r00_icg_0")


def lvt_spare(design):
    design.components["spare_c00r00_nor2_0"]["master"] = master("NOR2x1", "L")


def strong_spare(design):
    design.components["spare_c00r01_inv_0"]["master"] = master("INVx3")


def wrong_kind(design):
    design.components["spare_c01r00_nand2_0"]["master"] = master("NOR2x1")


def driven_output(design):
    design.connect(design.net_of("u_c0r0_g3", "A"), "spare_c00r00_inv_0", "Y")


def foreign_tie(design):
    design.disconnect("spare_c00r00_and2_0", "A")
    design.connect("spare_c01r00_tie", "spare_c00r00_and2_0", "A")


def untraced_clock(design):
    register = "u_lane\\[1\\].u_fifo.wr_ptr_reg\\[5\\]"
    design.disconnect(register, "CLK")
    design.disconnect("u_c0r1_g7", "Y")
    design.connect("u_lane\\[1\\].clock_from_logic", "u_c0r1_g7", "Y")
    design.connect("u_lane\\[1\\].clock_from_logic", register, "CLK")


def misnamed(design):
    design.add("spare_c1r2_inv_0", master("INVx1"), 30.0, snap(20.0, ROW))


# Used spares, wired as a change would: the AND2 of c00r00 takes the
# logic output ahead of a register and a second register's output, and
# drives that register's D.
USED_SPARE = "spare_c00r00_and2_0"
USED_REGISTER = "u_lane\\[0\\].u_fifo.wr_ptr_reg\\[4\\]"


def use_spare(design, inputs=True, output=True):
    if inputs:
        for pin, net in (("A", "d_c0r0_4"), ("B", "n_c0r0_9")):
            design.disconnect(USED_SPARE, pin)
            design.connect(net, USED_SPARE, pin)
    if output:
        design.disconnect(USED_REGISTER, "D")
        design.connect("eco_update", USED_SPARE, "Y")
        design.connect("eco_update", USED_REGISTER, "D")


# Without c00r00 the cells beside it are up to 34 um from a whole group, so
# these cases allow 40 um, except used_far, which keeps the grid's 30 um.
USES = {USED_SPARE: "AND2 of the update condition with a register output, driving eco_update",
        "u_c0r0_g3": "a logic cell listed by mistake"}
USED_CASES = {
    "used_good": (use_spare, [USED_SPARE], 40.0),
    "used_tied": (lambda design: use_spare(design, inputs=False), [USED_SPARE], 40.0),
    "used_open": (lambda design: use_spare(design, output=False), [USED_SPARE], 40.0),
    "used_unknown": (use_spare, [USED_SPARE, "u_c0r0_g3"], 40.0),
    "used_far": (use_spare, [USED_SPARE], None),
}

FAULTS = {
    "off_grid": off_grid, "open_input": open_input, "far_cell": far_cell, "no_spares": no_spares,
    "missing_kind": missing_kind, "missing_icg": missing_icg, "lvt_spare": lvt_spare,
    "strong_spare": strong_spare, "wrong_kind": wrong_kind, "driven_output": driven_output,
    "foreign_tie": foreign_tie, "untraced_clock": untraced_clock, "misnamed": misnamed,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="the cases' grid file")
    parser.add_argument("--output", required=True, help="folder for the DEF and grid files")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    grid = json.load(open(arguments.grid))

    good = Design(grid)
    spare_groups(good)
    clusters(good)

    def write(case, design, case_grid=grid, **options):
        write_def(design, os.path.join(arguments.output, f"{case}.def"), **options)
        with open(os.path.join(arguments.output, f"{case}.json"), "w") as stream:
            json.dump(case_grid, stream, indent=2)

    write("good", good)
    for case, fault in FAULTS.items():
        design = copy.deepcopy(good)
        fault(design)
        write(case, design)
    for case, (fault, names, distance) in USED_CASES.items():
        design = copy.deepcopy(good)
        fault(design)
        write(case, design, dict(grid, max_distance_um=distance) if distance else grid)
        with open(os.path.join(arguments.output, f"{case}_used.csv"), "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["spare", "use"])
            writer.writerows([name, USES[name]] for name in names)
    write("truncated", good, cut=40)
    write("stray_line", good, stray_line=True)
    write("low_count", good, dict(grid, min_spares=60))

    # The missing DEF case gets its grid file only.
    with open(os.path.join(arguments.output, "missing_def.json"), "w") as stream:
        json.dump(grid, stream, indent=2)
    print(f"spare cases: {len(FAULTS) + len(USED_CASES) + 5} written to {arguments.output}")


if __name__ == "__main__":
    main()
