#!/usr/bin/env python3
# usage: port_arcs.py VIEWS_DIR RUN_NAME [-o OUTPUT]
import argparse
import os
import re
import sys
from pathlib import Path

TOP = "kdtree_builder"
CORNERS = ("SS", "FF")

# port groups and the arcs each must carry
GROUPS = [
    ("``pt_in_*``", "input", ("pt_in_",), ("setup", "hold")),
    ("``pt_in_ready``", "output", ("pt_in_ready",), ("output",)),
    ("``pt_out_ready``, ``node_out_ready``", "input", ("pt_out_ready", "node_out_ready"), ("setup", "hold")),
    ("``pt_out_*``, ``node_out_*`` outputs", "output", ("pt_out_", "node_out_"), ("output",)),
    ("``ahb_*`` inputs", "input", ("ahb_",), ("setup", "hold")),
    ("``ahb_*`` outputs, ``irq``", "output", ("ahb_", "irq"), ("output",)),
    ("``core_rst_n``, ``fabric_rst_n``", "input", ("core_rst_n", "fabric_rst_n"), ("setup",)),
    ("``scan_out[*]``", "output", ("scan_out[",), ("output",)),
]

# sign-off loads in fF
LOADS = {"pt_in_ready": 4.0}
DEFAULT_LOAD = 10.0

ARC_KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "output",
    "falling_edge": "output",
}
CLOCK_TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|(\\\n)|(\n)|("(?:[^"\\\n]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


def fail(message):
    print(f"FAIL port_arcs: {message}", file=sys.stderr)
    sys.exit(1)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            fail(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        comment, continuation, newline, string, punctuation, word = match.groups()
        if newline:
            tokens.append(("newline", "\n", line))
        elif string:
            tokens.append(("word", string[1:-1], line))
        elif punctuation:
            tokens.append(("punct", punctuation, line))
        elif word:
            tokens.append(("word", word, line))
        line += match.group(0).count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, skip_newlines=True):
        if skip_newlines:
            while self.tokens[self.index][0] == "newline":
                self.index += 1
        return self.tokens[self.index]

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        self.index += 1
        return token

    def expect(self, value):
        kind, text, line = self.take()
        if kind != "punct" or text != value:
            self.error(line, f"expected '{value}', found {text!r}" if kind != "end" else f"file ends where '{value}' is expected")
        return line

    def error(self, line, message):
        fail(f"{self.path}:{line}: {message}")

    def statement(self, parent):
        kind, name, line = self.take()
        if kind != "word":
            self.error(line, f"expected a name, found {name!r}" if kind != "end" else "file ends inside a group")
        separator = self.take()
        if separator[1] == ":":
            value = self.take()
            if value[0] != "word":
                self.error(value[2], f"attribute {name} has no value")
            end = self.take(skip_newlines=False)
            if end[1] != ";" and end[0] != "newline":
                self.error(end[2], f"attribute {name} is not closed")
            parent.attributes[name] = value[1]
            return
        if separator[1] != "(":
            self.error(separator[2], f"expected ':' or '(' after {name}")

        args = []
        while True:
            token = self.take()
            if token[1] == ")":
                break
            if token[0] == "end":
                self.error(line, f"file ends inside the arguments of {name}")
            if token[1] != ",":
                args.append(token[1])

        token = self.peek(skip_newlines=False)
        if token[1] == ";" or token[0] == "newline":
            self.take(skip_newlines=False)
            parent.complex.setdefault(name, []).append(args)
            return
        self.expect("{")
        group = Group(name, args, line)
        while self.peek()[1] != "}":
            if self.peek()[0] == "end":
                self.error(line, f"file ends inside group {name}({', '.join(args)})")
            self.statement(group)
        self.expect("}")
        parent.groups.append(group)


def read_library(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    parser = Parser(tokenize(text, path), path)
    top = Group("file", [], 0)
    while parser.peek()[0] != "end":
        parser.statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        fail(f"{path} does not hold exactly one library group")
    return libraries[0]


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        fail(f"{path}: cannot read the {what} unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(rows, where):
    values = []
    for row in rows:
        for item in row.split(","):
            try:
                values.append(float(item))
            except ValueError:
                fail(f"{where}: {item.strip()!r} is not a number")
    if not values:
        fail(f"{where}: empty table")
    return values


def table_values(table, where):
    rows = table.complex.get("values")
    if not rows or len(rows) != 1:
        fail(f"{where}: {table.kind} has no values")
    return numbers(rows[0], where)


def interpolate(table, templates, load, where):
    values = table_values(table, where)
    if table.name() == "scalar":
        return values[0]
    index_rows = table.complex.get("index_1")
    template = templates.get(table.name())
    if not index_rows and template is not None:
        index_rows = template.complex.get("index_1")
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance":
        fail(f"{where}: {table.kind} is not a table of output load")
    if not index_rows:
        fail(f"{where}: {table.kind} has no index_1")
    loads = numbers(index_rows[0], where)
    if len(loads) != len(values) or len(values) < 2:
        fail(f"{where}: {table.kind} has {len(loads)} loads and {len(values)} values")
    if not loads[0] <= load <= loads[-1]:
        fail(f"{where}: load {load} lies outside the table ({loads[0]} to {loads[-1]})")
    for step in range(len(loads) - 1):
        low, high = loads[step], loads[step + 1]
        if low <= load <= high:
            fraction = (load - low) / (high - low)
            return values[step] + fraction * (values[step + 1] - values[step])
    fail(f"{where}: index_1 of {table.kind} is not increasing")


def port_pins(cell):
    pins = []
    for pin in cell.children("pin"):
        pins.append((pin, pin.attributes.get("direction")))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins.append((pin, pin.attributes.get("direction", bus.attributes.get("direction"))))
    return pins


def group_of(port, direction):
    matches = [group for group in GROUPS if group[1] == direction and port.startswith(group[2])]
    if len(matches) != 1:
        return None
    return matches[0]


def corner_figures(path):
    library = read_library(path)
    time_scale = unit_scale(library.attributes.get("time_unit", ""), TIME_UNITS, "time", path)
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        fail(f"{path}: no capacitive_load_unit")
    capacitance_scale = unit_scale("".join(load_unit[0]), CAPACITANCE_UNITS, "capacitance", path)
    templates = {template.name(): template for template in library.children("lu_table_template")}

    cells = [cell for cell in library.children("cell") if cell.name() == TOP]
    if len(cells) != 1:
        fail(f"{path} has no cell {TOP}")
    pins = port_pins(cells[0])
    clocks = {pin.name() for pin, direction in pins if pin.attributes.get("clock") == "true"}
    if not clocks:
        fail(f"{path}: no clock pin")

    figures = {group[0]: {"setup": [], "hold": [], "output": []} for group in GROUPS}
    for pin, direction in pins:
        port = pin.name()
        for arc in pin.children("timing"):
            where = f"{path}:{arc.line} ({port})"
            timing_type = arc.attributes.get("timing_type")
            if port in clocks and timing_type in CLOCK_TREE_ARCS:
                continue
            kind = ARC_KINDS.get(timing_type)
            if kind is None:
                fail(f"{where}: unexpected timing_type {timing_type}")
            if arc.attributes.get("related_pin") not in clocks:
                fail(f"{where}: related_pin {arc.attributes.get('related_pin')} is not a clock")
            group = group_of(port, direction)
            if group is None:
                fail(f"{where}: {direction} {port} has arcs but belongs to no port group")

            if kind == "output":
                load = LOADS.get(port, DEFAULT_LOAD) / capacitance_scale
                tables = [table for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                values = [interpolate(table, templates, load, where) for table in tables]
            else:
                tables = [table for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
                values = [max(table_values(table, where)) for table in tables]
            if not tables:
                fail(f"{where}: {timing_type} arc has no delay or constraint table")
            figures[group[0]][kind].extend(value * time_scale for value in values)

    for label, _, _, kinds in GROUPS:
        for kind in kinds:
            if not figures[label][kind]:
                fail(f"{path}: no {kind} arc on {label.replace('``', '')}")
    return figures


def render(run, figures):
    def single(corner, label, kind):
        values = figures[corner][label][kind]
        return f"{max(values):.1f}" if values else ""

    def span(corner, label):
        values = figures[corner][label]["output"]
        return f"{min(values):.1f} to {max(values):.1f}" if values else ""

    lines = [
        f".. Generated by scripts/port_arcs.py from the timing views of run {run}, not to be edited by hand.",
        "",
        f".. list-table:: Port arcs of the timing views, run {run} (ps)",
        "   :header-rows: 1",
        "   :widths: 28 10 10 10 10 16 16",
        "",
        "   * - ports",
    ]
    lines += [f"     - {corner} setup" for corner in CORNERS]
    lines += [f"     - {corner} hold" for corner in CORNERS]
    lines += [f"     - {corner} clock to output" for corner in CORNERS]
    for label, _, _, _ in GROUPS:
        cells = [label]
        cells += [single(corner, label, "setup") for corner in CORNERS]
        cells += [single(corner, label, "hold") for corner in CORNERS]
        cells += [span(corner, label) for corner in CORNERS]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Port arc table of the func timing views.")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("run", help="run whose database the views were made from")
    parser.add_argument("-o", "--output", help="file to write instead of stdout")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
        fail(f"run name {arguments.run!r} is empty or not a plain name")

    figures = {}
    for corner in CORNERS:
        figures[corner] = corner_figures(os.path.join(arguments.views, f"{TOP}_func_{corner}.lib"))
    text = render(arguments.run, figures)

    # A failed run must leave the committed table as it was, hence the temporary file.
    if arguments.output:
        temporary = arguments.output + ".tmp"
        Path(temporary).write_text(text)
        os.replace(temporary, arguments.output)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
