#!/usr/bin/env python3
"""Pair the port arcs and pin capacitances of two hand-off Liberty models per corner and list every difference."""

import argparse
import bisect
import collections
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0, "100ns": 100000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                    "fall_capacitance_range", "max_capacitance", "min_capacitance")
PIN_TIMES = ("max_transition", "min_transition")
PIN_LOADS = PIN_CAPACITANCES[:5]
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(path):
    try:
        with open(path) as liberty:
            source = liberty.read()
    except OSError as problem:
        raise LibertyError(f"cannot read {path}: {problem.strerror}") from None
    source = COMMENT.sub(" ", source).replace("\\\n", " ")
    words = TOKEN.findall(source)
    if not words:
        raise LibertyError(f"{path} is empty")
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "the end of the file"
            raise LibertyError(f"{path}: '{word}' expected at word {position}, found {found}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(words):
                raise LibertyError(f"{path}: group {group.kind} not closed")
            name = words[position]
            position += 1
            if name == "}":
                return
            if position >= len(words):
                raise LibertyError(f"{path}: ends after '{name}'")
            if words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] not in (";", "}"):
                    value.append(unquote(words[position]))
                    position += 1
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                raise LibertyError(f"{path}: '{name}' is followed by '{words[position]}'")

    root = Group("file", [])
    while position < len(words):
        kind = words[position]
        position += 1
        values = arguments()
        expect("{")
        group = Group(kind, values)
        body(group)
        root.groups.append(group)
    libraries = [group for group in root.groups if group.kind == "library"]
    if not libraries:
        raise LibertyError(f"{path} has no library group")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{path}: '{text}' is not a list of numbers") from None


class Table:
    def __init__(self, group, templates, scale, path):
        template = templates.get(group.arguments[0] if group.arguments else "", {})
        self.indexes = []
        for number in (1, 2, 3):
            own = group.attributes.get(f"index_{number}")
            index = own if own is not None else template.get(f"index_{number}")
            if index is None:
                break
            self.indexes.append(numbers(" ".join(index), path))
        rows = group.attributes.get("values")
        if not rows:
            raise LibertyError(f"{path}: table {group.kind} without values")
        self.rows = [[value * scale for value in numbers(row, path)] for row in rows]
        if len(self.indexes) == 2 and (len(self.rows) != len(self.indexes[0])
                                      or any(len(row) != len(self.indexes[1]) for row in self.rows)):
            raise LibertyError(f"{path}: table {group.kind} does not match its index sizes")
        if len(self.indexes) == 1 and sum(len(row) for row in self.rows) != len(self.indexes[0]):
            raise LibertyError(f"{path}: table {group.kind} does not match its index size")

    def points(self):
        if len(self.indexes) == 2:
            for i, row in enumerate(self.rows):
                for j, value in enumerate(row):
                    yield (i, j), (self.indexes[0][i], self.indexes[1][j]), value
        else:
            flat = [value for row in self.rows for value in row]
            for i, value in enumerate(flat):
                if not self.indexes:
                    yield (i,), None, value
                else:
                    yield (i,), ((self.indexes[0][i],) if len(self.indexes) == 1 else ()), value

    def at(self, where):
        if len(self.indexes) == 1:
            flat = [value for row in self.rows for value in row]
            return interpolate(self.indexes[0], flat, where[0])
        column = [interpolate(self.indexes[1], row, where[1]) for row in self.rows]
        return interpolate(self.indexes[0], column, where[0])


def interpolate(index, values, where):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, where), 1), len(index) - 1)
    lower = upper - 1
    fraction = (where - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def read(path, cell_name):
    library = parse(path)
    time_unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
    if time_unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time unit {time_unit} not known")
    time_scale = TIME_UNITS[time_unit]
    capacitance_unit = library.attributes.get("capacitive_load_unit")
    if not capacitance_unit or len(capacitance_unit) != 2 or capacitance_unit[1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"{path}: capacitive_load_unit missing or not known")
    capacitance_scale = float(capacitance_unit[0]) * CAPACITANCE_UNITS[capacitance_unit[1].lower()]

    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template" and group.arguments:
            templates[group.arguments[0]] = group.attributes
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments[:1] == [cell_name]]
    if not cells:
        raise LibertyError(f"{path} has no cell {cell_name}")

    pins = {}
    pending = list(cells[0].groups)
    while pending:
        group = pending.pop(0)
        if group.kind in ("bus", "bundle"):
            pending.extend(group.groups)
            continue
        if group.kind != "pin":
            continue
        for name in group.arguments:
            if name in pins:
                raise LibertyError(f"{path}: pin {name} given twice")
            pins[name] = pin(group, templates, time_scale, capacitance_scale, path)
    return pins


def pin(group, templates, time_scale, capacitance_scale, path):
    values = {}
    for name in PIN_CAPACITANCES + PIN_TIMES:
        value = group.attributes.get(name)
        if value is None:
            continue
        scale = time_scale if name in PIN_TIMES else capacitance_scale
        found = numbers(value if isinstance(value, str) else " ".join(value), path)
        values[name] = [number * scale for number in found]
    arcs = {}
    seen = collections.Counter()
    # The model gives a port's early and late times in two groups that differ
    # only in sdf_cond, so that condition is part of each arc's key.
    for timing in group.groups:
        if timing.kind != "timing":
            continue
        key = tuple(str(timing.attributes.get(name, "")) for name in ARC_KEYS)
        seen[key] += 1
        tables = {}
        for table in timing.groups:
            if "values" in table.attributes:
                tables[table.kind] = Table(table, templates, time_scale, path)
        arcs[key + (seen[key],)] = tables
    return {"direction": group.attributes.get("direction", ""), "values": values, "arcs": arcs}


def arc_text(key):
    related, timing_type, sense, when, condition, occurrence = key
    words = [timing_type or "combinational"]
    if sense:
        words.append(sense)
    if when:
        words.append(f"when {when}")
    if condition:
        words.append(f"sdf_cond {condition}")
    if occurrence > 1:
        words.append(f"#{occurrence}")
    return " ".join(words)


def point_text(position, where):
    if where is None:
        return "scalar"
    prefix = "[" + "][".join(str(index) for index in position) + "] " if position else ""
    return prefix + ", ".join(f"{value:g}" for value in where)


def common_points(left, right):
    axes = []
    for left_index, right_index in zip(left.indexes, right.indexes):
        low = max(left_index[0], right_index[0])
        high = min(left_index[-1], right_index[-1])
        axis = sorted({value for value in left_index + right_index if low <= value <= high})
        if not axis:
            return []
        axes.append(axis)
    if len(axes) == 1:
        return [(value,) for value in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def compare_table(left, right):
    same_grid = left.indexes == right.indexes and len(left.rows) == len(right.rows) \
        and all(len(a) == len(b) for a, b in zip(left.rows, right.rows))
    largest = None
    if same_grid:
        right_values = dict((position, value) for position, _, value in right.points())
        for position, where, value in left.points():
            difference = right_values[position] - value
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, value, right_values[position], point_text(position, where), "")
        return largest
    # Each table's grid starts at the port's own load and ends at its limits,
    # so two layouts seldom share it. Both tables are read at every point of
    # either grid inside the range that they share, to avoid extrapolation.
    if len(left.indexes) != len(right.indexes) or len(left.indexes) not in (1, 2):
        return None
    for where in common_points(left, right):
        value = left.at(where)
        other = right.at(where)
        difference = other - value
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, value, other, point_text((), where), "other grid")
    return largest


def compare(reference, candidate, names):
    structure = []
    rows = []
    tables = 0
    for name in sorted(set(reference) - set(candidate)):
        structure.append(f"port {name}: only in {names[0]}")
    for name in sorted(set(candidate) - set(reference)):
        structure.append(f"port {name}: only in {names[1]}")

    for name in sorted(set(reference) & set(candidate)):
        left = reference[name]
        right = candidate[name]
        if left["direction"] != right["direction"]:
            structure.append(f"port {name}: direction {names[0]} {left['direction']}, "
                             f"{names[1]} {right['direction']}")
        for attribute in PIN_CAPACITANCES + PIN_TIMES:
            unit = "ps" if attribute in PIN_TIMES else "fF"
            a = left["values"].get(attribute)
            b = right["values"].get(attribute)
            if a is None and b is None:
                continue
            if a is None or b is None or len(a) != len(b):
                structure.append(f"port {name}: {attribute} only in {names[0] if b is None else names[1]}")
                continue
            tables += 1
            differences = [(y - x, x, y, i) for i, (x, y) in enumerate(zip(a, b))]
            difference, x, y, i = max(differences, key=lambda item: abs(item[0]))
            if difference != 0:
                where = ("low", "high")[i] if attribute.endswith("_range") else ""
                rows.append((name, "-", "pin", attribute, unit, difference, x, y, where, ""))

        left_arcs = left["arcs"]
        right_arcs = right["arcs"]
        for key in sorted(set(left_arcs) - set(right_arcs)):
            structure.append(f"port {name}: arc from {key[0] or '-'} {arc_text(key)} only in {names[0]}")
        for key in sorted(set(right_arcs) - set(left_arcs)):
            structure.append(f"port {name}: arc from {key[0] or '-'} {arc_text(key)} only in {names[1]}")
        for key in sorted(set(left_arcs) & set(right_arcs)):
            left_tables = left_arcs[key]
            right_tables = right_arcs[key]
            for kind in sorted(set(left_tables) ^ set(right_tables)):
                side = names[0] if kind in left_tables else names[1]
                structure.append(f"port {name}: arc from {key[0] or '-'} {arc_text(key)}, {kind} only in {side}")
            for kind in sorted(set(left_tables) & set(right_tables)):
                tables += 1
                result = compare_table(left_tables[kind], right_tables[kind])
                if result is None:
                    structure.append(f"port {name}: arc from {key[0] or '-'} {arc_text(key)}, {kind} "
                                     f"has other dimensions or no common index range")
                    continue
                difference, x, y, where, note = result
                if difference != 0:
                    rows.append((name, key[0] or "-", arc_text(key), kind, "ps", difference, x, y, where, note))
    rows.sort(key=lambda row: (-abs(row[5]), row[0], row[2], row[3]))
    return structure, rows, tables


def largest_text(rows, label, wanted):
    for row in rows:
        if wanted(row):
            source = f" from {row[1]}" if row[1] != "-" else ""
            return f"largest {label} {row[5]:+.2f} {row[4]} at {row[0]}{source} {row[2]} {row[3]} {row[8]}".rstrip()
    return f"no {label} differs"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--names", default="reference,candidate")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "REFERENCE", "CANDIDATE"))
    args = parser.parse_args()
    names = args.names.split(",")

    report = open(args.report, "w")
    summaries = []
    one_sided = 0
    for corner, reference_path, candidate_path in args.pair:
        try:
            reference = read(reference_path, args.cell)
            candidate = read(candidate_path, args.cell)
        except LibertyError as problem:
            message = f"LIBERTY ARCS FAIL: {corner}: {problem}"
            print(message, file=report)
            print(message)
            return 2
        structure, rows, tables = compare(reference, candidate, names)
        one_sided += len(structure)
        changed_pins = sum(1 for row in rows if row[2] == "pin")
        summary = (f"{corner}: {len(rows) - changed_pins} arc tables and {changed_pins} pin values of {tables} differ, "
                   f"{len(structure)} one-sided; "
                   f"{largest_text(rows, 'arc', lambda row: row[2] != 'pin')}; "
                   f"{largest_text(rows, 'capacitance', lambda row: row[3] in PIN_LOADS)}; "
                   f"{largest_text(rows, 'limit', lambda row: row[2] == 'pin' and row[3] not in PIN_LOADS)}")
        summaries.append(summary)

        print(f"corner {corner}", file=report)
        print(f"{names[0]}: {reference_path}", file=report)
        print(f"{names[1]}: {candidate_path}", file=report)
        print(summary, file=report)
        for line in structure:
            print(f"one-sided  {line}", file=report)
        width = max(12, *(len(name) for name in names))
        print(f"{'port':<24} {'related':<10} {'arc':<34} {'table':<22} {'difference':>12} "
              f"{names[0]:>{width}} {names[1]:>{width}}  index", file=report)
        for name, related, arc, kind, unit, difference, x, y, where, note in rows:
            print(f"{name:<24} {related:<10} {arc:<34} {kind:<22} {difference:>+9.2f} {unit} "
                  f"{x:>{width}.2f} {y:>{width}.2f}  {where}{' ' + note if note else ''}", file=report)
        print(file=report)

    for summary in summaries:
        print(summary)
    # The arcs follow the level's own trees and scan order, so they are listed and never judged.
    verdict = (f"LIBERTY ARCS LISTED: {len(args.pair)} corners compared, "
               f"{one_sided} ports, arcs and tables on one side only")
    print(verdict, file=report)
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
