#!/usr/bin/env python3
"""Largest changes in the timing arcs between two Liberty models of one block."""

import argparse
import re
import sys

KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock-to-output",
    "falling_edge": "clock-to-output",
    "min_clock_tree_path": "clock insertion",
    "max_clock_tree_path": "clock insertion",
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    root = Group("", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise LibertyError(f"{path}: ends inside '{name}'")
        following = tokens[position + 1]

        # Simple attribute
        if following == ":":
            if position + 2 >= len(tokens):
                raise LibertyError(f"{path}: ends inside '{name}'")
            stack[-1].attributes[name] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue

        if following != "(":
            raise LibertyError(f"{path}: unexpected '{following}' after '{name}'")

        # Group or complex attribute
        arguments = []
        position += 2
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        if position >= len(tokens):
            raise LibertyError(f"{path}: ends inside '{name}('")
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.setdefault(name, []).append(arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    if len(stack) != 1:
        raise LibertyError(f"{path}: ends inside group '{stack[-1].name}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def read_arcs(path, cell_name):
    library = parse(path)
    templates = {}
    for template in library.children("lu_table_template"):
        indices = [numbers(template.complex[key][0][0]) if key in template.complex else None
                   for key in ("index_1", "index_2")]
        templates[template.arguments[0]] = indices

    cells = [cell for cell in library.children("cell") if cell.arguments[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no cell '{cell_name}'")

    pins = []
    for group in cells[0].groups:
        if group.name == "pin":
            pins.append(group)
        elif group.name == "bus":
            pins.extend(group.children("pin"))

    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in KINDS:
                continue
            # The early times stand in the group with an sdf_cond.
            side = "early" if "sdf_cond" in timing.attributes else "late"
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.name not in TABLES or "values" not in table.complex:
                    continue
                rows = [numbers(row) for row in table.complex["values"][0]]
                template = templates.get(table.arguments[0], [None, None]) if table.arguments else [None, None]
                indices = [numbers(table.complex[key][0][0]) if key in table.complex else template[number]
                           for number, key in enumerate(("index_1", "index_2"))]
                key = (pin.arguments[0], related, timing_type, side, table.name)
                if key in arcs:
                    raise LibertyError(f"{path}: {' '.join(key)} appears twice")
                arcs[key] = (rows, indices)
    if not arcs:
        raise LibertyError(f"{path}: cell '{cell_name}' has no setup, hold or clock-to-output arc")
    return arcs


def bracket(index, value):
    # Outside the grid the end segment is extended, as a timer does.
    if len(index) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def shape(table):
    """Table dimensions as 0, 1 or 2, or None where the values do not fit the indices."""
    rows, (index_1, index_2) = table
    if not index_1 and not index_2:
        return 0 if len(rows) == 1 and len(rows[0]) == 1 else None
    if index_1 and index_2:
        fits = len(rows) == len(index_1) and all(len(row) == len(index_2) for row in rows)
        return 2 if fits else None
    if index_1 and len(rows) == 1 and len(rows[0]) == len(index_1):
        return 1
    return None


def value_at(table, first, second):
    rows, (index_1, index_2) = table
    dimensions = shape(table)
    if dimensions == 0:
        return rows[0][0]
    if dimensions == 1:
        lower, upper, weight = bracket(index_1, first)
        return rows[0][lower] + weight * (rows[0][upper] - rows[0][lower])
    low_row, high_row, row_weight = bracket(index_1, first)
    low_column, high_column, column_weight = bracket(index_2, second)
    values = []
    for row in (low_row, high_row):
        low, high = rows[row][low_column], rows[row][high_column]
        values.append(low + column_weight * (high - low))
    return values[0] + row_weight * (values[1] - values[0])


def inside(table, first, second):
    rows, (index_1, index_2) = table
    for index, value in ((index_1, first), (index_2, second)):
        if index and not index[0] - 1e-6 <= value <= index[-1] + 1e-6:
            return False
    return True


def grid(table):
    """Grid points of a table as (first index, second index, label, value)."""
    rows, (index_1, index_2) = table
    dimensions = shape(table)
    if dimensions == 0:
        return [(0.0, 0.0, "scalar", rows[0][0])]
    if dimensions == 1:
        return [(first, 0.0, f"{first:g}", value) for first, value in zip(index_1, rows[0])]
    return [(first, second, f"{first:g}/{second:g}", value)
            for first, row in zip(index_1, rows) for second, value in zip(index_2, row)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--rows", type=int, default=10, help="rows of each kind in the table")
    parser.add_argument("--out", help="every compared arc, tab-separated")
    options = parser.parse_args()

    try:
        before = read_arcs(options.before, options.cell)
        after = read_arcs(options.after, options.cell)
    except LibertyError as error:
        print(f"FAIL read: {error}")
        return 1

    failures = []
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    for label, keys in (("only in the first", only_before), ("only in the second", only_after)):
        if keys:
            failures.append(f"arcs: {len(keys)} {label}, such as {' '.join(keys[0])}")

    # Largest change of each arc
    changes = []
    for key in sorted(set(before) & set(after)):
        if shape(before[key]) is None or shape(after[key]) is None:
            failures.append(f"table: {' '.join(key)} does not fit its indices")
            continue
        if shape(before[key]) != shape(after[key]):
            failures.append(f"table: {' '.join(key)} has other dimensions")
            continue
        # The second model is read at the first one's grid points, where they
        # fall inside its own grid.
        largest = None
        for first, second, where, value_before in grid(before[key]):
            if not inside(after[key], first, second):
                continue
            value_after = value_at(after[key], first, second)
            delta = value_after - value_before
            if largest is None or abs(delta) > abs(largest[0]):
                largest = (delta, value_before, value_after, where)
        if largest is None:
            failures.append(f"table: {' '.join(key)} shares no grid point")
            continue
        changes.append((key, *largest))

    if options.out:
        with open(options.out, "w") as handle:
            handle.write("pin\trelated_pin\ttiming_type\tside\ttable\tpoint\tbefore\tafter\tchange\n")
            for key, delta, value_before, value_after, where in changes:
                handle.write("\t".join(key) + f"\t{where}\t{value_before:g}\t{value_after:g}\t{delta:+.2f}\n")

    print(f"arcs compared: {len(changes)}")
    for kind in ("setup", "hold", "clock-to-output", "clock insertion"):
        rows = [change for change in changes if KINDS[change[0][2]] == kind]
        rows.sort(key=lambda change: (-abs(change[1]), change[0]))
        if not rows:
            if kind != "clock insertion":
                failures.append(f"arcs: no {kind} arc in both models")
            continue
        shift = sum(change[1] for change in rows) / len(rows)
        print(f"{kind}: {len(rows)} arcs, mean of their largest changes {shift:+.2f} ps")
        print(f"  {'pin':<24} {'related':<9} {'arc':<26} {'point':<14} {'before':>9} {'after':>9} {'change':>8}")
        for key, delta, value_before, value_after, where in rows[:options.rows]:
            pin, related, timing_type, side, table = key
            arc = f"{timing_type} {side} {table.replace('_constraint', '')}"
            print(f"  {pin:<24} {related:<9} {arc:<26} {where:<14} {value_before:>9.2f} {value_after:>9.2f} {delta:>+8.2f}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
