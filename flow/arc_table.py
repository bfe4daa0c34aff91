#!/usr/bin/env python3
"""Boundary arc table"""

import fnmatch
import re
import sys
from pathlib import Path

TOP = "blencathra_eq"
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]

# Load outputs by the index entry nearest sign-off's load
LOAD_FF = 10.0

# Rows of the table in doc/integration.rst
ROWS = [
    ("est_*", "input", "setup"), ("est_*", "input", "hold"),
    ("sym_ready", "input", "setup"), ("sym_ready", "input", "hold"),
    ("smp_*", "input", "setup"), ("smp_*", "input", "hold"),
    ("reg_*", "input", "setup"), ("reg_*", "input", "hold"),
    ("scan_in", "input", "setup"), ("scan_in", "input", "hold"),
    ("est_ready", "output", "clock to output"),
    ("sym_*", "output", "clock to output"),
    ("reg_*", "output", "clock to output"),
]
ARCS = {
    "setup": (("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint")),
    "hold": (("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint")),
    "clock to output": (("rising_edge", "falling_edge"), ("cell_rise", "cell_fall")),
}
TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD = "total_output_net_capacitance"
WIDTHS = {"Ports": 27, "Arc": 15}
FIGURE_WIDTH = 7

# The writer leaves the semicolon off the cell's area, so a newline also ends a simple attribute.
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[ \t\r\f]+|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def progress(text):
    print(text, file=sys.stderr)


# Liberty reader

def tokenize(text, name):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{name} line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        if token == "\n":
            tokens.append(("\n", line))
        elif not (token.isspace() or token.startswith("/*") or re.fullmatch(r"\\\r?\n", token)):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    tokens.append(("", line))
    return tokens


class Reader:
    def __init__(self, text, name):
        self.name = name
        self.tokens = tokenize(text, name)
        self.position = 0

    def peek(self, newlines=False):
        while not newlines and self.tokens[self.position][0] == "\n":
            self.position += 1
        return self.tokens[self.position]

    def take(self, newlines=False):
        token = self.peek(newlines)
        self.position += 1
        return token

    def fail(self, line, text):
        raise LibertyError(f"{self.name} line {line}: {text}")

    def statement(self, parent):
        word, line = self.take()
        if word in ("", "{", "}", "(", ")", ":", ";", ","):
            self.fail(line, f"expected an attribute or group, found {word or 'the end of the file'!r}")
        mark, _ = self.take()

        # Simple attribute
        if mark == ":":
            value = []
            while self.peek(newlines=True)[0] not in (";", "\n", "}", ""):
                value.append(self.take(newlines=True)[0].strip('"'))
            if self.peek(newlines=True)[0] == ";":
                self.take(newlines=True)
            if not value:
                self.fail(line, f"{word} has no value")
            parent.attributes[word] = " ".join(value)
            return

        # Group or complex attribute
        if mark != "(":
            self.fail(line, f"expected ':' or '(' after {word}, found {mark or 'the end of the file'!r}")
        args = []
        current = []
        while True:
            token, _ = self.take()
            if token == "":
                self.fail(line, f"{word}( is not closed")
            if token in (",", ")"):
                if current:
                    args.append(" ".join(current))
                current = []
                if token == ")":
                    break
            else:
                current.append(token.strip('"'))
        if self.peek()[0] == "{":
            self.take()
            group = Group(word, args, line)
            while self.peek()[0] != "}":
                if self.peek()[0] == "":
                    self.fail(line, f"{word}({', '.join(args)}) is not closed")
                self.statement(group)
            self.take()
            parent.groups.append(group)
            return
        if self.peek(newlines=True)[0] == ";":
            self.take(newlines=True)
        parent.attributes[word] = args


def read_library(path):
    reader = Reader(path.read_text(), path.name)
    top = Group("file", [], 0)
    while reader.peek()[0] != "":
        reader.statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path.name} holds {len(libraries)} library groups, not one")
    return libraries[0]


# Model of one corner

def numbers(text, cannot):
    items = [item.strip() for item in text.split(",") if item.strip()]
    for item in items:
        try:
            float(item)
        except ValueError:
            raise cannot(f"{item!r} is not a number") from None
    return [float(item) for item in items]


def unit_scale(library, name):
    time = re.fullmatch(r"\s*([\d.]+)\s*(ps|ns|us)\s*", library.attributes.get("time_unit", ""), re.I)
    if not time:
        raise LibertyError(f"{name} has no time_unit in ps, ns or us")
    time_ns = float(time.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[time.group(2).lower()]
    load = library.attributes.get("capacitive_load_unit", [])
    if len(load) != 2 or load[1].lower() not in ("ff", "pf"):
        raise LibertyError(f"{name} has no capacitive_load_unit in ff or pf")
    load_ff = float(load[0]) * (1.0 if load[1].lower() == "ff" else 1000.0)
    return time_ns, load_ff


def templates_of(library):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = []
        for number in (1, 2, 3):
            variable = group.attributes.get(f"variable_{number}")
            if variable is None:
                break
            variables.append((variable, group.attributes.get(f"index_{number}")))
        templates[group.args[0] if group.args else ""] = variables
    return templates


def ports_of(cell):
    ports = []
    for group in cell.groups:
        if group.kind == "pin":
            members = [(group, [])]
        elif group.kind == "bus":
            bits = group.children("pin")
            members = [(bit, group.children("timing")) for bit in bits] or [(group, [])]
        else:
            continue
        for pin, inherited in members:
            direction = pin.attributes.get("direction", group.attributes.get("direction", ""))
            for name in pin.args:
                ports.append((name, direction, pin.children("timing") + inherited))
    return ports


class Corner:
    def __init__(self, path):
        self.name = path.name
        library = read_library(path)
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{self.name} holds {len(cells)} cells, not one")
        self.time_ns, self.load_ff = unit_scale(library, self.name)
        self.templates = templates_of(library)
        self.ports = ports_of(cells[0])
        self.loads = set()

    def pick(self, variable, index, table):
        if variable in TRANSITIONS:
            return 0
        if variable == LOAD and table.kind.startswith("cell_"):
            loads = [load * self.load_ff for load in index]
            position = min(range(len(loads)), key=lambda number: abs(loads[number] - LOAD_FF))
            self.loads.add(loads[position])
            return position
        raise LibertyError(f"{self.name} line {table.line}: {table.kind} has the variable {variable}, which the arc table does not read")

    def value(self, table, port):
        def cannot(reason):
            return LibertyError(f"{self.name} line {table.line}: cannot read the {table.kind} table of {port}: {reason}")

        template = table.args[0] if table.args else ""
        rows = table.attributes.get("values")
        if not isinstance(rows, list) or not rows:
            raise cannot("it has no values")
        rows = [numbers(row, cannot) for row in rows]

        # Read a scalar
        if template == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                raise cannot(f"it is scalar but has {sum(map(len, rows))} values")
            return rows[0][0] * self.time_ns

        # Pick one entry along each index
        if template not in self.templates:
            raise cannot(f"its template {template!r} is not defined")
        if not self.templates[template]:
            raise cannot(f"its template {template} has no variables")
        sizes = []
        positions = []
        for number, (variable, default) in enumerate(self.templates[template], 1):
            index = table.attributes.get(f"index_{number}", default)
            if not index:
                raise cannot(f"it has no index_{number}")
            index = numbers(",".join(index), cannot)
            sizes.append(len(index))
            positions.append(self.pick(variable, index, table))

        # Check the shape, one row of values for each entry of all but the last index
        expected_rows = 1
        for size in sizes[:-1]:
            expected_rows *= size
        if len(rows) != expected_rows or any(len(row) != sizes[-1] for row in rows):
            if len(sizes) == 1:
                raise cannot(f"it has {sum(map(len, rows))} values for the {sizes[0]} entries of index_1")
            found = ", ".join(str(len(row)) for row in rows)
            raise cannot(f"it has {len(rows)} rows of {found} values where its indexes need {expected_rows} rows of {sizes[-1]}")
        row = 0
        for size, position in zip(sizes[:-1], positions[:-1]):
            row = row * size + position
        return rows[row][positions[-1]] * self.time_ns

    def figure(self, pattern, direction, kind):
        timing_types, table_kinds = ARCS[kind]
        ports = [(name, timings) for name, port_direction, timings in self.ports
                 if port_direction == direction and fnmatch.fnmatchcase(re.sub(r"\[[\d:]+\]$", "", name), pattern)]
        if not ports:
            raise LibertyError(f"{self.name} has no {direction} port matching {pattern}")
        largest = None
        clocks = set()
        lacking = []
        for name, timings in ports:
            arcs = [timing for timing in timings if timing.attributes.get("timing_type") in timing_types]
            if not arcs:
                lacking.append(name)
            for arc in arcs:
                clock = arc.attributes.get("related_pin")
                tables = [table for table in arc.groups if table.kind in table_kinds]
                if not clock or not tables:
                    raise LibertyError(f"{self.name} line {arc.line}: the {kind} arc of {name} has no related_pin or no {' or '.join(table_kinds)}")
                clocks.update(clock.split())
                for table in tables:
                    value = self.value(table, name)
                    largest = value if largest is None else max(largest, value)
        # Fail on any port of the group without the arc, not only on a group without one. The top
        # would leave that port unchecked, and the group's figure would not show it.
        if lacking:
            shown = ", ".join(lacking[:4]) + (f" and {len(lacking) - 4} more" if len(lacking) > 4 else "")
            group = f" of the {pattern} {direction}s" if "*" in pattern else ""
            raise LibertyError(f"{self.name}: {shown}{group} {'has' if len(lacking) == 1 else 'have'} no {kind} arc")
        return largest, clocks


# Table layout

def label(pattern, direction):
    return f"``{pattern}``" + (f" {direction}s" if "*" in pattern else "")


def layout(columns, lines):
    widths = [max([WIDTHS.get(column, FIGURE_WIDTH)] + [len(column)] + [len(line[number]) for line in lines])
              for number, column in enumerate(columns)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def row(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([rule, row(columns), rule] + [row(line) for line in lines] + [rule])


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} HANDOFF_DIR", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL: {text}", file=sys.stderr)

    # Read the three corners
    corners = {}
    for short, corner in CORNERS:
        path = folder / f"{TOP}_{corner}.lib"
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        progress(f"Reading {path}")
        try:
            corners[short] = Corner(path)
        except LibertyError as error:
            fail(str(error))
            continue
        progress(f"{short}: {len(corners[short].ports)} ports")

    # Take the largest figure of each row
    figures = {}
    clocks = {}
    for number, (pattern, direction, kind) in enumerate(ROWS):
        clocks[number] = set()
        for short, corner in corners.items():
            try:
                figures[number, short], row_clocks = corner.figure(pattern, direction, kind)
            except LibertyError as error:
                fail(str(error))
                continue
            clocks[number] |= row_clocks
        if len(clocks[number]) > 1:
            progress(f"{label(pattern, direction)} {kind}: largest over {', '.join(sorted(clocks[number]))}")

    # Report the loads of the clock-to-output figures
    for short, corner in corners.items():
        shown = ", ".join(f"{load:.2f} fF" for load in sorted(corner.loads))
        progress(f"{short}: outputs loaded by {shown or 'no load'}, the index entry nearest {LOAD_FF:g} fF")

    if failures:
        print(f"No table for {folder}: {len(failures)} failures", file=sys.stderr)
        return 1

    # Print the table, with a clock column only when rows differ in clock
    columns = ["Ports", "Arc"] + [short for short, _ in CORNERS]
    lines = []
    for number, (pattern, direction, kind) in enumerate(ROWS):
        lines.append([label(pattern, direction), kind] + [f"{figures[number, short]:.3f}" for short, _ in CORNERS])
    every_clock = set().union(*clocks.values())
    if len(every_clock) > 1:
        columns.insert(1, "Clock")
        for number, line in enumerate(lines):
            line.insert(1, ", ".join(sorted(clocks[number])))
    else:
        progress(f"Every arc is relative to {every_clock.pop()}")
    print(layout(columns, lines))
    progress(f"Table of {len(lines)} rows from {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
