#!/usr/bin/env python3
"""Standard-cell leakage of two routed releases by threshold class, at SS, TT and FF."""

import argparse
import collections
import gzip
import os
import re
import sys
import zlib

# Limits
LEAKAGE_SS_RATIO = 0.60        # release 1.1 over release 1.0, total at SS
SLVT_SHARE_RISE = 0.0          # points of SLVT share that release 1.1 may add
MOVED_COMPONENTS = 0
RESIZED_COMPONENTS = 0         # masters that differ in more than the threshold suffix

CORNERS = ("SS", "TT", "FF")
CLASSES = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
PHYSICAL_LEF_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
MACRO_LEF_CLASSES = ("BLOCK",)
RELEASES = ("release 1.0", "release 1.1")

# Release 1.2 against release 1.1: spare cells are added in fill sites
SPARE_LEAKAGE_SS_RATIO = 1.02
SPARE_RELEASES = ("release 1.1", "release 1.2")
SPARE_PREFIX = "spare_"
POWER_PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class Fault(Exception):
    pass


def threshold_of(master):
    for name, suffix in CLASSES:
        if master.endswith(suffix):
            return name, master[:-len(suffix)]
    return None, master


# Liberty
# Groups and attributes are read as a token stream. Table values and other
# groups are skipped, but the braces must balance, so a cut file fails. The
# kit leaves the semicolon off some attributes (area in INVBUF), so a line
# end also closes one.
LIBERTY_TOKENS = re.compile(rb"""
    \s*(?:
        (?P<comment>/\*.*?\*/)
      | (?P<open>[A-Za-z_][\w.]*)\s*\((?P<arguments>[^()]*)\)\s*\{
      | (?P<close>\})
      | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;"\s{}]+)[ \t]*(?:;|(?=\r?\n))
      | (?P<complex>[A-Za-z_][\w.]*)\s*\([^()]*\)[ \t]*(?:;|(?=\r?\n))
      | (?P<continuation>\\\r?\n)
      | (?P<end>\Z)
      | (?P<other>.)
    )""", re.S | re.X)


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as stream:
            return stream.read()
    except (OSError, EOFError, zlib.error) as error:
        raise Fault(f"{path}: {error}")


def read_liberty(path):
    text = liberty_text(path)
    library = {"path": path, "name": None, "unit": None, "attributes": {}, "cells": {}}
    stack = []
    cell = None
    leakage = None
    for token in LIBERTY_TOKENS.finditer(text):
        simple = token.group("simple")
        if simple is not None:
            depth = len(stack)
            if depth == 1:
                library["attributes"][simple.decode()] = token.group("value").decode().strip('"')
            elif depth == 3 and leakage is not None:
                leakage[simple.decode()] = token.group("value").decode().strip('"')
            continue
        if token.group("complex") or token.group("comment") or token.group("continuation"):
            continue
        group = token.group("open")
        if group is not None:
            stack.append(group)
            depth = len(stack)
            if depth == 1 and group == b"library":
                library["name"] = token.group("arguments").decode().strip()
            elif depth == 2 and group == b"cell":
                cell = {"leakage": []}
                library["cells"][token.group("arguments").decode().strip().strip('"')] = cell
            elif depth == 3 and group == b"leakage_power" and cell is not None:
                leakage = {}
                cell["leakage"].append(leakage)
        elif token.group("close") is not None:
            if not stack:
                line = text.count(b"\n", 0, token.start()) + 1
                raise Fault(f"{path}: a brace closes no group at line {line}")
            group = stack.pop()
            if group == b"cell" and len(stack) == 1:
                cell = None
            elif group == b"leakage_power" and len(stack) == 2:
                leakage = None
        elif token.group("other") is not None:
            line = text.count(b"\n", 0, token.start()) + 1
            raise Fault(f"{path}: cannot read line {line}")
        else:
            break
    if stack:
        raise Fault(f"{path}: the file ends inside {len(stack)} open groups")
    if library["name"] is None:
        raise Fault(f"{path}: no library group")

    # Leakage unit
    unit = library["attributes"].get("leakage_power_unit")
    match = re.fullmatch(r"\s*([\d.]+)\s*([munpf]?)W\s*", unit or "")
    if not match:
        raise Fault(f"{path}: leakage_power_unit is '{unit}', not a power")
    library["unit"] = unit.strip()
    scale = float(match.group(1)) * POWER_PREFIXES[match.group(2)]

    # State-independent leakage of each cell
    library["leakage"] = {}
    library["no_leakage"] = []
    for name, cell in library["cells"].items():
        groups = [group for group in cell["leakage"] if "when" not in group and group.get("related_pg_pin") == "VDD"]
        if len(groups) != 1:
            library["no_leakage"].append((name, len(groups)))
            continue
        try:
            library["leakage"][name] = float(groups[0]["value"]) * scale
        except (KeyError, ValueError):
            library["no_leakage"].append((name, len(groups)))
    return library


def read_corner(corner, paths):
    libraries = [read_liberty(path) for path in paths]
    cells = {}
    faults = []
    for library in libraries:
        for name, count in library["no_leakage"]:
            faults.append(f"liberty: {name} in {library['path']} has {count} leakage_power groups "
                          f"without 'when' for VDD with a value, not exactly one")
        for name, watts in library["leakage"].items():
            if name in cells and cells[name][0] != watts:
                faults.append(f"liberty: {name} at {corner} is in {cells[name][1]} and in {library['path']} "
                              "with another leakage")
            cells.setdefault(name, (watts, library["path"]))
        for name in library["cells"]:
            cells.setdefault(name, (None, library["path"]))
    return libraries, cells, faults


# LEF classes
def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as lines:
                for line in lines:
                    words = line.replace(";", " ").split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro = words[1]
                    elif words[:1] == ["CLASS"] and macro is not None:
                        classes.setdefault(macro, " ".join(words[1:]))
                    elif words[:1] == ["END"] and words[1:] == [macro]:
                        macro = None
        except OSError as error:
            raise Fault(f"{path}: {error}")
    if not classes:
        raise Fault("the LEF files name no macro")
    return classes


# DEF components
def read_component(tokens, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Fault(f"{path}: cannot read the component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise Fault(f"{path}: component {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(tokens) < index + 7 or tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise Fault(f"{path}: component {name}: cannot read its location")
            place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return name, master, place


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    components = {}
    declared = None
    try:
        with opener(path, "rt") as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    break
            if declared is None:
                raise Fault(f"{path}: no COMPONENTS section")

            buffer = []
            closed = False
            for line in lines:
                if line.lstrip().startswith("END COMPONENTS"):
                    closed = True
                    break
                buffer.extend(line.split())
                while ";" in buffer:
                    cut = buffer.index(";")
                    name, master, place = read_component(buffer[:cut], path)
                    if name in components:
                        raise Fault(f"{path}: component {name} appears twice")
                    components[name] = (master, place)
                    buffer = buffer[cut + 1:]
            if not closed:
                raise Fault(f"{path}: the file ends before END COMPONENTS, after {len(components)} "
                            f"of {declared} components")
            if buffer:
                raise Fault(f"{path}: an unfinished component before END COMPONENTS")

            # The rest is only checked for its end, so a cut file fails.
            tail = ""
            while chunk := lines.read(1 << 24):
                tail = (tail + chunk)[-4096:]
    except (OSError, EOFError, ValueError, IndexError, UnicodeDecodeError) as error:
        raise Fault(f"{path}: {error}")
    if len(components) != declared:
        raise Fault(f"{path}: COMPONENTS declares {declared} but {len(components)} were read")
    if not tail.rstrip().endswith("END DESIGN"):
        raise Fault(f"{path}: the file does not end with END DESIGN")
    return components


# Classes and leakage of one release
def classify(components, corners, lef_classes, path):
    release = {
        "path": path,
        "count": collections.Counter(),
        "leakage": {corner: collections.Counter() for corner in CORNERS},
        "physical": collections.Counter(),
        "macros": collections.Counter(),
    }
    unknown = collections.Counter()
    bad_suffix = collections.Counter()
    missing = collections.defaultdict(list)
    for master, _ in components.values():
        if not any(master in corners[corner] for corner in CORNERS):
            lef_class = lef_classes.get(master, "")
            if any(lef_class.startswith(physical) for physical in PHYSICAL_LEF_CLASSES):
                release["physical"][master] += 1
            elif lef_class in MACRO_LEF_CLASSES:
                release["macros"][master] += 1
            else:
                unknown[master] += 1
            continue
        threshold, _ = threshold_of(master)
        if threshold is None:
            bad_suffix[master] += 1
            continue
        release["count"][threshold] += 1
        for corner in CORNERS:
            watts = corners[corner].get(master, (None, None))[0]
            if watts is None:
                if corner not in missing[master]:
                    missing[master].append(corner)
            else:
                release["leakage"][corner][threshold] += watts

    faults = []
    if unknown:
        listed = ", ".join(f"{master} x{count}" for master, count in unknown.most_common(8))
        faults.append(f"masters: components of {path} whose master has no Liberty cell and is no tap, filler, "
                      f"decap or macro: {sum(unknown.values())} ({listed})")
    if bad_suffix:
        listed = ", ".join(f"{master} x{count}" for master, count in bad_suffix.most_common(8))
        suffixes = ", ".join(suffix for _, suffix in CLASSES)
        faults.append(f"suffix: standard cells of {path} whose master ends in none of {suffixes}: "
                      f"{sum(bad_suffix.values())} ({listed})")
    if missing:
        listed = ", ".join(f"{master} lacks {' and '.join(absent)}" for master, absent in sorted(missing.items())[:8])
        faults.append(f"liberty: masters of {path} without a Liberty cell at some corner: {len(missing)} ({listed})")
    release["cells"] = sum(release["count"].values())
    if not faults and release["cells"] == 0:
        faults.append(f"masters: {path} has no standard cells")
    return release, faults


# Report
def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def place_text(place):
    return "no location" if place is None else f"{place[0]} {place[1]} {place[2]}"


def ratio_text(part, whole):
    return f"{part / whole:.3f}" if whole > 0 else "-"


def counted(counter):
    return ", ".join(f"{name} {count}" for name, count in sorted(counter.items()))


def release_table(label, release):
    lines = [f"{label.capitalize()}: {release['path']}", ""]
    lines.append(f"{'':8} {'cells':>8} {'share':>8}" + "".join(f" {corner + ' uW':>12}" for corner in CORNERS))
    for threshold, _ in CLASSES:
        lines.append(f"{threshold:8} {release['count'][threshold]:8d} "
                     f"{percent(release['count'][threshold], release['cells']):>8}"
                     + "".join(f" {microwatts(release['leakage'][corner][threshold]):>12}" for corner in CORNERS))
    lines.append(f"{'total':8} {release['cells']:8d} {percent(release['cells'], release['cells']):>8}"
                 + "".join(f" {microwatts(sum(release['leakage'][corner].values())):>12}" for corner in CORNERS))
    lines.append("")
    lines += physical_table(release["physical"])
    lines.append(f"Macros left out: {sum(release['macros'].values())} ({counted(release['macros'])})")
    lines.append("")
    return lines


def physical_table(masters):
    rows = collections.defaultdict(collections.Counter)
    for master, count in masters.items():
        threshold, stem = threshold_of(master)
        rows[stem][threshold or "other"] += count
    columns = [threshold for threshold, _ in CLASSES]
    if any("other" in row for row in rows.values()):
        columns.append("other")
    lines = [f"{'Taps, fillers and decaps (no Liberty cell)':44}" + "".join(f" {column:>8}" for column in columns)
             + f" {'total':>8}"]
    for stem in sorted(rows):
        lines.append(f"  {stem:42}" + "".join(f" {rows[stem][column]:8d}" for column in columns)
                     + f" {sum(rows[stem].values()):8d}")
    lines.append(f"  {'total':42}" + "".join(f" {sum(row[column] for row in rows.values()):8d}" for column in columns)
                 + f" {sum(masters.values()):8d}")
    lines.append("")
    return lines


def library_lines(corner, libraries):
    folders = {os.path.dirname(library["path"]) for library in libraries}
    conditions = collections.defaultdict(list)
    for library in libraries:
        attributes = library["attributes"]
        conditions[(attributes.get("nom_voltage", "?"), attributes.get("nom_temperature", "?"))].append(library)
    summary = ", ".join(f"{voltage} V and {temperature} C in {len(group)}"
                        for (voltage, temperature), group in conditions.items())
    where = folders.pop() if len(folders) == 1 else "several folders"
    lines = [f"{corner}: {len(libraries)} files in {where} ({summary}), leakage unit "
             + ", ".join(sorted({library["unit"] for library in libraries}))]
    for library in libraries:
        real = os.path.realpath(library["path"])
        link = f" -> {os.path.basename(real)}" if real != os.path.abspath(library["path"]) else ""
        odd = ""
        if len(conditions) > 1:
            attributes = library["attributes"]
            odd = f", {attributes.get('nom_voltage', '?')} V, {attributes.get('nom_temperature', '?')} C"
        lines.append(f"  {os.path.basename(library['path'])}{link} "
                     f"({library['name']}, {len(library['cells'])} cells{odd})")
    return lines


def compare(base, new, slow_cells):
    changes = collections.Counter()
    saving = collections.Counter()
    moved = []
    resized = []
    missing = sorted(set(base) - set(new))
    added = sorted(set(new) - set(base))
    for name in set(base) & set(new):
        base_master, base_place = base[name]
        new_master, new_place = new[name]
        if base_place != new_place:
            moved.append(name)
        if base_master == new_master:
            continue
        base_threshold, base_stem = threshold_of(base_master)
        new_threshold, new_stem = threshold_of(new_master)
        if base_threshold and new_threshold and base_stem == new_stem:
            step = (base_threshold, new_threshold)
            changes[step] += 1
            if base_master in slow_cells and new_master in slow_cells:
                saving[step] += slow_cells[base_master][0] - slow_cells[new_master][0]
        else:
            resized.append((name, base_master, new_master))
    return changes, saving, sorted(moved), sorted(resized), missing, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--new", required=True, help="routed DEF of release 1.1")
    for corner in CORNERS:
        parser.add_argument(f"--{corner.lower()}", nargs="+", required=True, help=f"Liberty files at {corner}")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for taps, fillers and macros")
    parser.add_argument("--output", required=True, help="copy of the report")
    parser.add_argument("--spares", action="store_true",
                        help="the new DEF adds spare cells in fill sites (release 1.2 against release 1.1)")
    parser.add_argument("--releases", nargs=2, metavar=("BASE", "NEW"),
                        help="names of the two releases in the report, for a later pair")
    parser.add_argument("--ss-ratio", type=float, help="largest leakage at SS of the new release over the base")
    arguments = parser.parse_args()
    global RELEASES, LEAKAGE_SS_RATIO
    if arguments.spares:
        RELEASES = SPARE_RELEASES
        LEAKAGE_SS_RATIO = SPARE_LEAKAGE_SS_RATIO
    if arguments.releases:
        RELEASES = tuple(arguments.releases)
    if arguments.ss_ratio is not None:
        LEAKAGE_SS_RATIO = arguments.ss_ratio

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    report = open(arguments.output, "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    results = []

    def result(name, ok, detail):
        say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        results.append(ok)

    def give_up(faults):
        for fault in faults:
            say(f"FAIL {fault}")
        say(f"{arguments.new}: the report could not be made")
        report.close()
        return 1

    say("Standard-cell leakage by threshold class")
    say("")

    # Inputs
    try:
        corners = {}
        faults = []
        for corner in CORNERS:
            libraries, cells, corner_faults = read_corner(corner, getattr(arguments, corner.lower()))
            corners[corner] = cells
            faults += corner_faults
            for line in library_lines(corner, libraries):
                say(line)
        say("")
        if faults:
            return give_up(faults)
        lef_classes = read_lef_classes(arguments.lef)
        layouts = [read_def(arguments.base), read_def(arguments.new)]
    except Fault as error:
        return give_up([f"read: {error}"])

    releases = []
    for label, path, components in zip(RELEASES, (arguments.base, arguments.new), layouts):
        release, release_faults = classify(components, corners, lef_classes, path)
        faults += release_faults
        releases.append(release)
    if faults:
        return give_up(faults)
    base, new = releases

    # Tables
    for label, release in zip(RELEASES, releases):
        for line in release_table(label, release):
            say(line)
    say(f"{RELEASES[1].capitalize()} over {RELEASES[0]}, leakage")
    say("")
    say(f"{'':8}" + "".join(f" {corner:>8}" for corner in CORNERS))
    totals = {corner: [sum(release["leakage"][corner].values()) for release in releases] for corner in CORNERS}
    for threshold, _ in CLASSES:
        ratios = [ratio_text(new["leakage"][corner][threshold], base["leakage"][corner][threshold]) for corner in CORNERS]
        say(f"{threshold:8}" + "".join(f" {ratio:>8}" for ratio in ratios))
    say(f"{'total':8}" + "".join(f" {ratio_text(totals[corner][1], totals[corner][0]):>8}" for corner in CORNERS))
    say("")

    # Taps, fillers and decaps may change their suffix too, but save nothing here.
    changes, saving, moved, resized, missing, added = compare(*layouts, corners["SS"])
    say("Masters changed in their threshold only")
    say("")
    say(f"{'':16} {'cells':>8} {'SS uW saved':>12}")
    for step in sorted(changes, key=lambda step: -changes[step]):
        say(f"{step[0] + ' to ' + step[1]:16} {changes[step]:8d} {microwatts(saving[step]):>12}")
    say(f"{'total':16} {sum(changes.values()):8d} {microwatts(sum(saving.values())):>12}")
    say("")

    # Checks
    ratio = totals["SS"][1] / totals["SS"][0] if totals["SS"][0] > 0 else float("inf")
    result("leakage_ss", ratio <= LEAKAGE_SS_RATIO,
           f"{RELEASES[1]} leaks {microwatts(totals['SS'][1])} uW at SS, {100 * ratio:.2f}% of "
           f"{RELEASES[0]}'s {microwatts(totals['SS'][0])} uW (at most {100 * LEAKAGE_SS_RATIO:.0f}%)")

    shares = [100.0 * release["count"]["SLVT"] / release["cells"] for release in releases]
    result("slvt_share", shares[1] <= shares[0] + SLVT_SHARE_RISE,
           f"{RELEASES[1]} has {new['count']['SLVT']} SLVT of {new['cells']} standard cells, {shares[1]:.2f}%, "
           f"against {shares[0]:.2f}% in {RELEASES[0]}")

    steps = ", ".join(f"{count} {before} to {after}" for (before, after), count
                      in sorted(changes.items(), key=lambda item: -item[1])) or "none"
    detail = (f"{len(layouts[0])} components in {RELEASES[0]}, {len(layouts[1])} in {RELEASES[1]}, "
              f"{sum(changes.values())} masters changed in their threshold only ({steps})")
    if arguments.spares:
        def physical(components, name):
            return any(lef_classes.get(components[name][0], "").startswith(kind) for kind in PHYSICAL_LEF_CLASSES)
        spares = [name for name in added if name.startswith(SPARE_PREFIX)]
        fill_added = [name for name in added if not name.startswith(SPARE_PREFIX) and physical(layouts[1], name)]
        fill_removed = [name for name in missing if physical(layouts[0], name)]
        detail += (f", {len(spares)} spare cells added, {len(fill_removed)} fill cells removed and "
                   f"{len(fill_added)} added")
        missing = [name for name in missing if name not in set(fill_removed)]
        added = [name for name in added if name not in set(spares) and name not in set(fill_added)]
        new_spares = sum(1 for name in spares if not physical(layouts[1], name))
        say(f"Spare and tie cells in {RELEASES[1]}: {new_spares}")
        say("")
    if missing or added or len(resized) > RESIZED_COMPONENTS:
        examples = [f"{name} is {before}, then {after}" for name, before, after in resized[:3]]
        examples += [f"{name} only in {RELEASES[0]}" for name in missing[:3]]
        examples += [f"{name} only in {RELEASES[1]}" for name in added[:3]]
        detail += (f", but {len(resized)} changed in more than the suffix, {len(missing)} are gone and "
                   f"{len(added)} are new ({'; '.join(examples)})")
    result("same_cells", not missing and not added and len(resized) <= RESIZED_COMPONENTS, detail)

    detail = f"components with another location or orientation: {len(moved)}"
    if moved:
        examples = [f"{name} at {place_text(layouts[0][name][1])}, then {place_text(layouts[1][name][1])}"
                    for name in moved[:3]]
        detail += f" ({'; '.join(examples)})"
    result("same_places", len(moved) <= MOVED_COMPONENTS, detail)

    failed = results.count(False)
    say(f"{arguments.new}: {len(results) - failed} passed, {failed} failed")
    report.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
