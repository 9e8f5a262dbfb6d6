#!/usr/bin/env python3
"""Trunk plan tables in reStructuredText from the records of the layout sessions."""

import argparse
import os
import re
import statistics
import sys

GATED_TARGET_PCT = 90.0
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
ANNOTATED_TARGET_PCT = 95.0

# Why a clk_core flop stays outside every region
UNGATED_REASONS = (
    (r"^(lane\[\d+\]|engine\[\d+\])\.u_gate\.enable_retimed|^u_gate_\w+\.enable_retimed",
     "region_gate (enable retiming)",
     "Drives the enable of its own gate and must see every edge to open the region again."),
    (r"^u_rst_core\.",
     "reset_sync (rst_core_n)",
     "Makes the synchronized reset that holds every gate open, and must run before any gate can."),
    (r"^u_seq\.",
     "training_sequencer",
     "Run state and the clock decision of every region. It must run while the regions sleep to wake them."),
    (r"^lane\[\d+\]\.u_fifo\.",
     "capture_fifo (read side)",
     "Read pointer, its synchronizers and the read select. Outside a run it pops and drops samples "
     "while the averager's clock is stopped, which keeps the FIFO from filling."),
    (r"^lane\[\d+\]\.u_preset\.",
     "preset_handshake (core side)",
     "Holds the request and the taps until the lane's completion returns through the synchronizer, "
     "which may be long after the tracker's region has stopped."),
    (r"^u_reg\.",
     "reg_block (core side)",
     "Configuration, results, error bits and the core end of the register crossing. The host may "
     "read or write them at any time, also with every region stopped."),
)

REGION_ORDER = ["lane%d" % index for index in range(8)] + ["corr", "gen", "trk"]


class Failed(Exception):
    pass


def read_records(path):
    records = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 2:
                    continue
                records.setdefault(fields[0], []).append(fields[1:])
    except OSError as error:
        raise Failed("read: %s" % error)
    return records


def region_key(name):
    if name in REGION_ORDER:
        return (0, REGION_ORDER.index(name), name)
    match = re.match(r"^eng(\d+)$", name)
    if match:
        return (1, int(match.group(1)), name)
    match = re.match(r"^free(\d+)$", name)
    if match:
        return (2, int(match.group(1)), name)
    return (3, 0, name)


def unit_of(instance):
    parts = instance.split(".")
    if re.match(r"^(lane|engine)\[", parts[0]) and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failed("read: %s is '%s', not a number" % (what, text))


def table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else "-"
            lines.append(("   * - " if index == 0 else "     - ") + text)
    lines.append("")
    return lines


def literal(text):
    return "``%s``" % text if text not in ("", "-") else "-"


def literals(text):
    return ", ".join(literal(part) for part in text.split(", ")) if text else "-"


def relative(path):
    return os.path.relpath(path) if os.path.isabs(path) else path


def heading(text):
    return [text, "~" * len(text), ""]


def spread(values):
    return min(values), statistics.fmean(values), max(values)


class Plan:
    def __init__(self, arguments):
        self.results = []
        self.corners = {}
        for label, path in (("SS", arguments.slow), ("FF", arguments.fast)):
            records = read_records(path)
            corner = records.get("corner", [[""]])[0][0]
            if corner != label:
                raise Failed("read: %s holds corner '%s', not %s" % (path, corner, label))
            self.corners[label] = records
        self.runs = {"workload": read_records(arguments.workload), "idle": read_records(arguments.idle)}

    def result(self, name, ok, detail):
        self.results.append(("PASS" if ok else "FAIL", name, detail))

    def section(self, name, rows, what):
        """Every table must have rows, or the check fails."""
        self.result("section_" + name, bool(rows), "%d rows of %s" % (len(rows), what))
        return rows

    # Clock figures
    def sinks(self, corner):
        grouped = {}
        for clock, region, kind, arrival, gated, instance in self.corners[corner].get("sink", []):
            grouped.setdefault((clock, region, kind), []).append((number(arrival, instance), instance, gated == "1"))
        return grouped

    def trunk_tables(self, lines):
        slow = self.corners["SS"]
        for clock in ("clk_core", "clk_dsp"):
            rows = []
            for fields in slow.get("trunk", []):
                if fields[0] != clock:
                    continue
                _, depth, net, driver, cell, x, y, count, loads, layers, length = fields
                loads = ", ".join(re.sub(r"^(\S+)", lambda match: literal(match.group(1)), load)
                                  for load in loads.split(", "))
                rows.append([literal(net), "%s (%s)" % (literal(driver), cell) if cell != "-" else driver,
                             "%s, %s" % (x, y), loads, layers, length])
            self.section("trunk_" + clock, rows, "%s trunk nets" % clock)
            lines += heading("%s trunk" % clock)
            lines += table("Nets of the %s trunk, from the port down to the taps" % clock,
                           ["Net", "Driver", "Driver at (um)", "Loads", "Wire by layer (um)", "Length (um)"],
                           rows, [14, 16, 8, 30, 22, 6])

    def tap_tables(self, lines):
        slow = self.corners["SS"]
        trees = {(fields[0], fields[1]): fields for fields in slow.get("tree", [])}
        drivers = {fields[2]: fields[3] for fields in slow.get("trunk", [])}
        sinks = self.sinks("SS")
        rows = []
        for kind, clock, label, name, cell, x, y, trunk_net in sorted(
                slow.get("tap", []), key=lambda fields: (fields[1], float(fields[5]))):
            tree = trees.get((clock, label))
            flops = len(sinks.get((clock, label, "flop"), []))
            srams = len(sinks.get((clock, label, "sram"), []))
            rows.append([label, "gate" if kind == "gate" else "free branch", "%s (%s)" % (literal(name), cell),
                         "%s, %s" % (x, y), "%s (%s)" % (literal(trunk_net), literal(drivers.get(trunk_net, "-"))),
                         flops, srams,
                         tree[3] if tree else "", tree[5] if tree else ""])
        self.section("taps", rows, "taps")
        lines += heading("Taps")
        lines += table("Taps of the trunks, with the tree below each (SRAM clock pins apart from the flops)",
                       ["Tap", "Kind", "Cell", "At (um)", "Trunk net (driver)", "Flops", "SRAM pins", "Tree buffers",
                        "Tree wire (um)"], rows)

        tree_rows = []
        for clock in ("clk_dsp", "clk_reg"):
            for fields in slow.get("tree", []):
                if fields[0] == clock:
                    tree_rows.append([clock, fields[1], literal(fields[2]), fields[3], fields[4], fields[5]])
        self.section("trees", tree_rows, "clk_dsp and clk_reg trees")
        lines += table("Trees of clk_dsp and clk_reg",
                       ["Clock", "Tree", "Root net", "Buffers", "Wire by layer (um)", "Length (um)"], tree_rows)

    def gate_tables(self, lines):
        slow = self.corners["SS"]
        fast = self.corners["FF"]
        taps = {fields[2]: fields for fields in slow.get("tap", []) if fields[0] == "gate"}
        sinks = self.sinks("SS")
        hold_fast = {fields[0]: fields[7] for fields in fast.get("gate", [])}
        rows = []
        faults = []
        for region, name, enable, driver, cell, decision, setup, hold in sorted(
                slow.get("gate", []), key=lambda fields: region_key(fields[0])):
            flops = sinks.get(("clk_core", region, "flop"), [])
            srams = sinks.get(("clk_core", region, "sram"), [])
            units = sorted({unit_of(instance) for _, instance, _ in flops + srams})
            prefix = re.sub(r"u_icg\.u_cell$", "", name)
            fast_hold = hold_fast.get(region, "-")
            if enable == "-":
                faults.append("%s has no enable net" % region)
            elif not driver.startswith(prefix + "enable_retimed"):
                faults.append("%s is enabled from %s, not its retiming flop" % (region, driver))
            elif not decision.startswith("u_seq."):
                faults.append("%s: no sequencer decision reaches its retiming flop" % region)
            for side, value in (("setup at SS", setup), ("hold at FF", fast_hold)):
                try:
                    if float(value) < 0:
                        faults.append("%s enable %s %s ps" % (region, side, value))
                except ValueError:
                    faults.append("%s enable %s untimed" % (region, side))
            tap = taps.get(region)
            rows.append([region, literal(name), "%s, %s" % (tap[5], tap[6]) if tap else "",
                         ", ".join(literal(unit) for unit in units), len(flops), len(srams), literal(driver),
                         literals(decision), setup, fast_hold])
        self.section("gates", rows, "regional gates")
        self.result("gate_enables", bool(rows) and not faults,
                    "; ".join(faults) if faults else "%d gates, each enabled from its retiming flop with a "
                    "sequencer decision behind it, slack met" % len(rows))
        lines += heading("Regional gates")
        lines += table("Regional gates, their regions and enables (slack in ps at the gate's enable pin)",
                       ["Region", "Gate", "At (um)", "Units served", "Flops", "SRAM pins",
                        "Enable from", "Decision", "Setup SS", "Hold FF"], rows)

    def arrival_tables(self, lines):
        figures = {corner: self.sinks(corner) for corner in ("SS", "FF")}
        labels = {"SS": set(), "FF": set()}
        for corner in figures:
            labels[corner] = {key[:2] for key in figures[corner]}
        if labels["SS"] != labels["FF"]:
            raise Failed("read: the regions at SS and FF differ")
        unclocked = [int(self.corners[corner].get("unclocked", [["-1"]])[0][0]) for corner in figures]
        unrooted = [int(self.corners[corner].get("unrooted", [["-1"]])[0][0]) for corner in figures]
        self.result("sinks_traced", unclocked == [0, 0] and unrooted == [0, 0],
                    "register clock pins with no single clock %s, outside every tree %s (SS, FF); "
                    "spare flops' clock pins on a tie net, left out: %s"
                    % (unclocked, unrooted,
                       [int(self.corners[corner].get("tied", [["0"]])[0][0]) for corner in figures]))

        def cells(corner, values):
            low, mean, high = spread(values)
            return ["%.1f" % low, "%.1f" % mean, "%.1f" % high, "%.1f" % (high - low)]

        rows = []
        for clock in ("clk_core", "clk_dsp", "clk_reg"):
            regions = sorted({region for key_clock, region in labels["SS"] if key_clock == clock}, key=region_key)
            free = [region for region in regions if region.startswith("free")]
            grouped = [(region, [region]) for region in regions if region not in free]
            if free:
                grouped.append(("ungated (free branches)", free))
            for label, members in grouped:
                row = [clock, label]
                count = 0
                for corner in ("SS", "FF"):
                    values = [value for member in members
                              for value, _, _ in figures[corner].get((clock, member, "flop"), [])]
                    if not values:
                        break
                    count = len(values)
                    row += cells(corner, values)
                else:
                    rows.append(row[:2] + [count] + row[2:])
            for label, kinds in (("all flops", ("flop",)), ("all sinks with SRAM pins (estimate)", ("flop", "sram"))):
                if "sram" in kinds and not any(key[0] == clock and key[2] == "sram" for key in figures["SS"]):
                    continue
                row = [clock, label]
                for corner in ("SS", "FF"):
                    values = [value for key, entries in figures[corner].items()
                              if key[0] == clock and key[2] in kinds for value, _, _ in entries]
                    row += cells(corner, values)
                count = sum(len(entries) for key, entries in figures["SS"].items() if key[0] == clock and key[2] in kinds)
                rows.append(row[:2] + [count] + row[2:])
        self.section("regions", rows, "regions")
        lines += heading("Insertion delay and skew")
        lines += table("Clock arrival at the flops of each region, from the port's edge (ps)",
                       ["Clock", "Region", "Flops", "SS min", "SS mean", "SS max", "SS skew",
                        "FF min", "FF mean", "FF max", "FF skew"], rows)

        sram_rows = []
        fast = {(key[0], instance): value for key, entries in figures["FF"].items() if key[2] == "sram"
                for value, instance, _ in entries}
        for key in sorted((key for key in figures["SS"] if key[2] == "sram"), key=lambda key: region_key(key[1])):
            for value, instance, _ in sorted(figures["SS"][key], key=lambda entry: entry[1]):
                sram_rows.append([key[0], key[1], literal(instance), "%.1f" % value,
                                  "%.1f" % fast[(key[0], instance)] if (key[0], instance) in fast else "-"])
        self.section("srams", sram_rows, "SRAM clock pins")
        lines += table("SRAM clock pins, each on its own buffer from its region's leaf level. Arrival in ps "
                       "(estimate: the pin load comes from the abstract SRAM model)",
                       ["Clock", "Region", "SRAM", "SS arrival", "FF arrival"], sram_rows)

    # Gated share
    def gating_tables(self, lines):
        sinks = self.sinks("SS")
        flops = [entry for key, entries in sinks.items() if key[0] == "clk_core" and key[2] == "flop"
                 for entry in entries]
        srams = [entry for key, entries in sinks.items() if key[0] == "clk_core" and key[2] == "sram"
                 for entry in entries]
        gated = sum(1 for _, _, is_gated in flops if is_gated)
        gated_srams = sum(1 for _, _, is_gated in srams if is_gated)
        share = 100.0 * gated / len(flops) if flops else 0.0
        self.result("gated_share", bool(flops) and share >= GATED_TARGET_PCT,
                    "%.2f%% of %d clk_core flops behind a regional gate (at least %.0f%%)"
                    % (share, len(flops), GATED_TARGET_PCT))

        counts = {}
        unexplained = []
        for _, instance, is_gated in flops:
            if is_gated:
                continue
            for pattern, unit, reason in UNGATED_REASONS:
                if re.search(pattern, instance):
                    counts[unit] = counts.get(unit, 0) + 1
                    break
            else:
                unexplained.append(instance)
        self.result("ungated_reasons", not unexplained,
                    "flops with no reason: %s" % ", ".join(unexplained[:10]) if unexplained
                    else "%d ungated flops, each with a reason" % (len(flops) - gated))
        rows = [[unit, counts[unit], reason] for _, unit, reason in UNGATED_REASONS if unit in counts]
        rows = [[re.sub(r"^(\w+)", lambda match: literal(match.group(1)), unit), count, reason]
                for unit, count, reason in rows]
        self.section("ungated", rows, "ungated units")
        lines += heading("Gated share")
        lines += table("clk_core sinks behind a regional gate",
                       ["Sinks", "Gated", "Total", "Share"],
                       [["flops", gated, len(flops), "%.2f%%" % share],
                        ["SRAM clock pins", gated_srams, len(srams),
                         "%.2f%%" % (100.0 * gated_srams / len(srams)) if srams else "-"]])
        lines += table("Ungated clk_core flops and why they stay on the free branches",
                       ["Unit", "Flops", "Reason"], rows, [20, 6, 60])

    # Power
    def power_tables(self, lines):
        groups = {}
        notes = []
        for run, records in self.runs.items():
            power = {fields[0]: fields[1:] for fields in records.get("power", [])}
            for group in ("total", "sequential", "combinational", "clock", "macro"):
                if group not in power:
                    raise Failed("read: the %s run has no %s power" % (run, group))
                groups.setdefault(group, {})[run] = [number(value, "%s %s power" % (run, group))
                                                     for value in power[group]]
            nets = records.get("nets", [[]])[0]
            if len(nets) != 4:
                raise Failed("read: the %s run gives no net count" % run)
            total, known, unknown, missing = (int(value) for value in nets)
            annotated = 100.0 * known / total if total else 0.0
            self.result("activity_%s" % run, annotated >= ANNOTATED_TARGET_PCT,
                        "%.2f%% of %d nets have toggles from the run (at least %.0f%%), %d unknown throughout, "
                        "%d not in the file" % (annotated, total, ANNOTATED_TARGET_PCT, unknown, missing))
            notes.append((run, records.get("activity", [["?"]])[0][0], records.get("scope", [["?"]])[0][0],
                          records.get("duration_ns", [["?"]])[0][0], annotated, unknown))

        rates = {}
        for run, records in self.runs.items():
            for region, name, rate in records.get("gate_clock", []):
                rates.setdefault(region, {})[run] = rate
        running = [region for region, entry in rates.items() if entry.get("idle") != "0.0000"]
        self.result("idle_gates_off", bool(rates) and not running,
                    "gated clocks running in the idle run: %s" % ", ".join(sorted(running)) if running
                    else "all %d gated clocks stopped in the idle run" % len(rates))

        labels = {"sequential": "Sequential cells", "combinational": "Combinational cells",
                  "clock": "Clock trees and gates", "macro": "SRAMs (estimate)", "total": "Total (estimate)"}
        rows = []
        for group in ("sequential", "combinational", "clock", "macro", "total"):
            workload = groups[group]["workload"]
            idle = groups[group]["idle"]
            rows.append([labels[group], "%.2f" % workload[3], "%.2f" % idle[3],
                         "%.2f" % (workload[3] - idle[3])])
        self.section("power", rows, "power groups")
        unit_rows = []
        units = {}
        for run, records in self.runs.items():
            for unit, value in records.get("unit_power", []):
                units.setdefault(unit, {})[run] = number(value, "%s power of %s" % (run, unit))
        small = [0.0, 0.0, 0]
        for unit in sorted(units, key=lambda unit: -units[unit].get("workload", 0.0)):
            workload = units[unit].get("workload", 0.0)
            idle = units[unit].get("idle", 0.0)
            if max(workload, idle) < 0.01:
                small = [small[0] + workload, small[1] + idle, small[2] + 1]
                continue
            name = literal(unit) if re.match(r"^[\w\[\]*]+$", unit) else unit
            unit_rows.append([name, "%.2f" % workload, "%.2f" % idle])
        if small[2]:
            unit_rows.append(["%d more, each below 0.01 mW" % small[2], "%.2f" % small[0], "%.2f" % small[1]])
        self.section("unit_power", unit_rows, "units")
        rate_rows = [[region, rates[region].get("workload", "-"), rates[region].get("idle", "-")]
                     for region in sorted(rates, key=region_key)]

        lines += heading("Workload and idle power")
        for run, path, scope, duration, annotated, unknown in notes:
            lines.append("The %s activity is %.1f ns of ``%s`` (scope ``%s``), with %.2f%% of the nets "
                         "toggling between known values and %d nets unknown throughout, taken as static."
                         % (run, float(duration), relative(path), scope, annotated, unknown))
            lines.append("")
        lines += table("Power at TT with extracted parasitics (mW)",
                       ["Group", "Workload", "Idle", "Saved"], rows)
        lines += table("Power by unit at TT (mW), with each buffer that repair added counted in the unit that it "
                       "drives", ["Unit", "Workload", "Idle"], unit_rows)
        lines += table("Toggle rate of each gated clock (transitions per ns)",
                       ["Region", "Workload", "Idle"], rate_rows)

    def parasitics(self):
        details = []
        faults = []
        for corner, records in self.corners.items():
            entry = records.get("annotation")
            if not entry or len(entry[0]) < 2:
                raise Failed("read: no annotation count at %s" % corner)
            total, clock = int(entry[0][0]), int(entry[0][1])
            details.append("%s %d drivers without parasitics, %d of them on clock nets" % (corner, total, clock))
            if clock:
                faults.append("%s: %s" % (corner, entry[0][2] if len(entry[0]) > 2 else "?"))
        self.result("clock_parasitics", not faults,
                    "clock nets without parasitics at " + "; ".join(faults) if faults else ", ".join(details))

    def summary_table(self, lines):
        """The specification's clock targets beside the figures, judged here only for the reader."""
        figures = self.sinks("SS")
        rows = []
        for clock in ("clk_core", "clk_dsp", "clk_reg"):
            for label, kinds in (("flops", ("flop",)), ("every sink (estimate)", ("flop", "sram"))):
                values = [value for key, entries in figures.items() if key[0] == clock and key[2] in kinds
                          for value, _, _ in entries]
                if not values or ("sram" in kinds and not any(key[0] == clock and key[2] == "sram"
                                                                for key in figures)):
                    continue
                low, _, high = spread(values)
                if clock != "clk_reg":
                    rows.append(["Insertion delay, %s, %s" % (clock, label), "%.0f ps" % INSERTION_LIMIT_PS,
                                 "%.1f ps" % high, "met" if high <= INSERTION_LIMIT_PS else "over"])
                rows.append(["Skew, %s, %s" % (clock, label), "%.0f ps" % SKEW_LIMIT_PS, "%.1f ps" % (high - low),
                             "met" if high - low <= SKEW_LIMIT_PS else "over"])
        lines += table("Clock targets at SS (every sink counts SRAM clock pins, whose load rests on the "
                       "abstract model)", ["Target", "Limit", "Figure", "Verdict"], rows)

    def write(self, path, make_target):
        slow = self.corners["SS"]
        self.parasitics()
        lines = [".. Generated by make %s from the routed database. Do not edit." % make_target, ""]
        lines.append("Figures from ``%s`` with the parasitics ``%s`` (SS) and ``%s`` (FF)."
                     % (relative(slow["database"][0][0]), relative(slow["parasitics"][0][0]),
                        relative(self.corners["FF"]["parasitics"][0][0])))
        lines.append("")
        self.summary_table(lines)
        self.trunk_tables(lines)
        self.tap_tables(lines)
        self.gate_tables(lines)
        self.arrival_tables(lines)
        self.gating_tables(lines)
        self.power_tables(lines)
        failed = [entry for entry in self.results if entry[0] == "FAIL"]
        for status, name, detail in self.results:
            print("%s %s: %s" % (status, name, detail))
        if failed:
            return False
        with open(path, "w") as stream:
            stream.write("\n".join(lines))
        return True


def apply_overlay(path, folder):
    """Edits one session's records in place, for the bad inputs of the checks.

    The first line names the session, and each later line drops the records
    that match a pattern, replaces a pattern or adds a record."""
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    session = lines[0].split("\t")[1]
    target = os.path.join(folder, session + ".txt")
    with open(target) as stream:
        records = [line.rstrip("\n") for line in stream]
    for line in lines[1:]:
        action, *fields = line.split("\t")
        if action == "drop":
            records = [record for record in records if not re.search(fields[0], record)]
        elif action == "edit":
            records = [re.sub(fields[0], fields[1], record) for record in records]
        elif action == "add":
            records.append("\t".join(fields))
        else:
            raise SystemExit("%s: unknown action %s" % (path, action))
    with open(target, "w") as stream:
        stream.write("\n".join(records) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", help="records of the SS session")
    parser.add_argument("--fast", help="records of the FF session")
    parser.add_argument("--workload", help="records of the power session with the workload run")
    parser.add_argument("--idle", help="records of the power session with the idle run")
    parser.add_argument("--target", default="trunk-plan", help="make target named in the first line")
    parser.add_argument("-o", "--output")
    parser.add_argument("--overlay", help="case file whose edits are applied to the records in --records")
    parser.add_argument("--records", help="folder of the records that --overlay edits")
    arguments = parser.parse_args()
    if arguments.overlay:
        apply_overlay(arguments.overlay, arguments.records)
        return 0
    if not all((arguments.slow, arguments.fast, arguments.workload, arguments.idle, arguments.output)):
        parser.error("--slow, --fast, --workload, --idle and --output are needed")
    try:
        plan = Plan(arguments)
        ok = plan.write(arguments.output, arguments.target)
    except Failed as error:
        print("FAIL %s" % error)
        return 1
    print("trunk plan: %d passed, %d failed" % (sum(1 for entry in plan.results if entry[0] == "PASS"),
                                                 sum(1 for entry in plan.results if entry[0] == "FAIL")))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
