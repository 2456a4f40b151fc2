#!/usr/bin/env python3
# Integration timing tables

import argparse
import fnmatch
import hashlib
import os
import pathlib
import re
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl" / "tlc.sv"
SDC = {"func": ROOT / "constraints" / "tlc_func.sdc", "shift": ROOT / "constraints" / "tlc_shift.sdc"}
OUTPUT = ROOT / "doc" / "integration_timing.rst"
GENERATOR = "doc/integration_tables.py"

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

# Nominal conditions of the kit's corners, in volts and degrees
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

# Port groups of the tables, in the order of the port list
INPUT_GROUPS = (
    ("Wi-Fi reference", "func", ("ref_a_i", "ref_a_q", "ref_a_valid", "ref_b_i", "ref_b_q", "ref_b_valid")),
    ("RX words", "func", ("rx_i", "rx_q", "rx_type", "rx_valid")),
    ("Divider sync", "func", ("div_sync",)),
    ("Scan chain inputs", "shift", ("scan_in",)),
)
OUTPUT_GROUPS = (
    ("Cleaned samples", "func", ("clean_i", "clean_q", "clean_valid")),
    ("Scan chain outputs", "shift", ("scan_out",)),
)
CLOCK_PINS = (("clk_core", "func"), ("scan_clk", "shift"))
SUPPLY_PINS = ("VDD", "VSS")


class ViewError(Exception):
    pass


def say(text):
    print(f"integration_tables: {text}", flush=True)


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, name):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{name} line {line}: cannot read '{text[position:position + 20]}'")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            tokens.append((word, text.count("\n", 0, position) + 1))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_statements(tokens, position, group, name):
    while position < len(tokens):
        word, line = tokens[position]
        if word == "}":
            return position + 1
        if position + 1 >= len(tokens):
            raise ViewError(f"{name} line {line}: the file ends inside a statement")
        following = tokens[position + 1][0]

        # Read a simple attribute
        if following == ":":
            values = []
            position += 2
            while position < len(tokens) and tokens[position][0] not in (";", "}"):
                values.append(unquote(tokens[position][0]))
                position += 1
            if position >= len(tokens) or not values:
                raise ViewError(f"{name} line {line}: attribute {word} has no value")
            if tokens[position][0] == ";":
                position += 1
            group.attributes[word] = " ".join(values)
            continue

        # Read a group or a complex attribute
        if following != "(":
            raise ViewError(f"{name} line {line}: unexpected '{following}' after {word}")
        arguments = []
        position += 2
        while position < len(tokens) and tokens[position][0] != ")":
            if tokens[position][0] != ",":
                arguments.append(unquote(tokens[position][0]))
            position += 1
        if position + 1 >= len(tokens):
            raise ViewError(f"{name} line {line}: unclosed argument list of {word}")
        position += 1
        if tokens[position][0] == "{":
            child = Group(word, arguments)
            position = parse_statements(tokens, position + 1, child, name)
            group.groups.append(child)
        else:
            if tokens[position][0] == ";":
                position += 1
            group.complex.setdefault(word, []).append(arguments)
    if group.kind != "file":
        raise ViewError(f"{name}: group {group.kind} ({group.name()}) is not closed")
    return position


def read_liberty(path):
    text = path.read_text()
    tokens = tokenize(text, path.name)
    top = Group("file", [])
    position = parse_statements(tokens, 0, top, path.name)
    if position != len(tokens):
        raise ViewError(f"{path.name} line {tokens[position][1]}: text after the last group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path.name}: {len(libraries)} library groups, expected 1")
    return libraries[0]


def unit_scale(library, path):
    time = library.attributes.get("time_unit", "")
    times = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
    if time not in times:
        raise ViewError(f"{path.name}: time_unit '{time}' is not ps or ns")
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0]) != 2:
        raise ViewError(f"{path.name}: no capacitive_load_unit")
    loads = {"ff": 1.0, "pf": 1000.0}
    if load[0][1].lower() not in loads:
        raise ViewError(f"{path.name}: capacitive_load_unit '{load[0][1]}' is not fF or pF")
    return times[time], float(load[0][0]) * loads[load[0][1].lower()]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load_ff, load_scale, path):
    values = []
    for row in table.complex.get("values", []):
        for part in row:
            values.extend(numbers(part))
    if not values:
        raise ViewError(f"{path.name}: table {table.kind} has no values")
    if len(values) == 1:
        return values[0]

    # Take the largest entry of a table whose axes are slews
    if load_ff is None:
        return max(values)

    # Interpolate along the load axis
    index = table.complex.get("index_1")
    if not index:
        raise ViewError(f"{path.name}: table {table.kind} has {len(values)} values and no index_1")
    loads = [value * load_scale for value in numbers(index[0][0])]
    if len(loads) != len(values):
        raise ViewError(f"{path.name}: table {table.kind} has {len(values)} values for {len(loads)} loads")
    if not loads[0] <= load_ff <= loads[-1]:
        raise ViewError(f"{path.name}: load {load_ff} fF lies outside the table ({loads[0]} to {loads[-1]} fF)")
    for step in range(len(loads) - 1):
        if loads[step] <= load_ff <= loads[step + 1]:
            fraction = (load_ff - loads[step]) / (loads[step + 1] - loads[step])
            return values[step] + fraction * (values[step + 1] - values[step])
    raise ViewError(f"{path.name}: the load axis of {table.kind} is not ascending")


class View:
    def __init__(self, path, corner):
        self.path = path
        library = read_liberty(path)
        self.time_scale, self.load_scale = unit_scale(library, path)
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        expected = CONDITIONS[corner]
        if abs(voltage - expected[0]) > 0.005 or abs(temperature - expected[1]) > 0.5:
            raise ViewError(f"{path.name}: nominal {voltage} V {temperature} C, but {corner} is "
                            f"{expected[0]} V {expected[1]:g} C")
        self.conditions = (voltage, temperature)
        cells = library.children("cell")
        if len(cells) != 1 or cells[0].name() != "tlc":
            raise ViewError(f"{path.name}: expected one cell tlc, found {[cell.name() for cell in cells]}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name()] = pin
        self.digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]

    def arcs(self, pin_name, timing_type):
        return [timing for timing in self.pins[pin_name].children("timing")
                if timing.attributes.get("timing_type") == timing_type]

    def constraint(self, pin_name, timing_type):
        found = []
        for timing in self.arcs(pin_name, timing_type):
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    found.append((table_value(table, None, self.load_scale, self.path) * self.time_scale,
                                  timing.attributes.get("related_pin", "")))
        return found

    def delays(self, pin_name, timing_type, load_ff):
        found = []
        for timing in self.arcs(pin_name, timing_type):
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    found.append((table_value(table, load_ff, self.load_scale, self.path) * self.time_scale,
                                  timing.attributes.get("related_pin", "")))
        return found

    def tree(self, pin_name, timing_type):
        found = []
        for timing in self.arcs(pin_name, timing_type):
            for table in timing.children("cell_rise"):
                found.append(table_value(table, None, self.load_scale, self.path) * self.time_scale)
        return found


# Views folder

def find_views(folder):
    if not folder.is_dir():
        raise ViewError(f"views folder {folder} does not exist")
    libraries = sorted(folder.glob("*.lib"))
    views = {}
    for mode in MODES:
        for corner in CORNERS:
            matches = [path for path in libraries
                       if re.search(rf"(^|[._-]){mode}([._-]|$)", path.stem, re.I)
                       and re.search(rf"(^|[._-]){corner}([._-]|$)", path.stem, re.I)]
            if len(matches) != 1:
                listed = ", ".join(path.name for path in libraries) or "none"
                raise ViewError(f"{len(matches)} Liberty files for {mode} at {corner} in {folder} "
                                f"(expected 1; found {listed})")
            views[mode, corner] = matches[0]
    abstracts = sorted(folder.glob("*.lef"))
    if len(abstracts) != 1:
        raise ViewError(f"{len(abstracts)} LEF files in {folder}, expected 1")
    return views, abstracts[0]


# Name the folder from the root of the checkout that holds it
# The build folder is a link, so the path is not resolved first.
def shown_folder(folder):
    absolute = pathlib.Path(os.path.abspath(folder))
    for parent in absolute.parents:
        if (parent / ".git").exists():
            return absolute.relative_to(parent)
    return absolute


# Refuse views that were built with other constraints
# The budgets in the tables are read from this checkout's constraints, and
# the views folder holds the copies that the views were built with.
def check_constraints(folder):
    for mode, path in SDC.items():
        copy = folder / path.name
        if not copy.is_file():
            raise ViewError(f"{copy.name} is not in {folder}, so the budgets cannot be matched to the views")
        lines = copy.read_text().splitlines(keepends=True)
        if not lines or not lines[0].startswith("# Copied from"):
            raise ViewError(f"{copy}: the first line does not name the constraints it was copied from")
        if "".join(lines[1:]) != path.read_text():
            raise ViewError(f"{copy} differs from {path.relative_to(ROOT)}, so the budgets would not match the views")


# Ports and budgets from the RTL and the constraints

def rtl_ports():
    text = RTL.read_text()
    header = re.search(r"module\s+tlc\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"cannot find the port list of tlc in {RTL}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise ViewError(f"{RTL.name}: cannot read the port line '{line}'")
        direction, high, low, name = match.groups()
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        ports[name] = (direction, bits)
    return ports


def ports_of(pattern_text, names):
    patterns = pattern_text.strip("{}").split()
    return [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]


PORT_DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) \[get_ports (\{[^}]*\}|\S+)\]")


def read_budgets(ports):
    budgets = {}
    loads = {}
    for mode, path in SDC.items():
        clock = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.split("#")[0].strip()
            match = re.fullmatch(r"set outside \[at_mean_arrival (\w+)\]", line)
            if match:
                clock = match.group(1)
                continue
            match = re.fullmatch(r"set_load (\S+) \[all_outputs\]", line)
            if match:
                loads[mode] = float(match.group(1))
                continue
            match = PORT_DELAY.fullmatch(line)
            if not match:
                continue
            if clock is None:
                raise ViewError(f"{path.name} line {number}: port delay before any at_mean_arrival")
            kind, bound, value, pattern = match.groups()
            matched = ports_of(pattern, ports)
            if not matched:
                raise ViewError(f"{path.name} line {number}: {pattern} matches no port of the RTL")
            for name in matched:
                budgets.setdefault((mode, name), {"clock": clock, "kind": kind})[bound] = float(value)
        if mode not in loads:
            raise ViewError(f"{path.name}: no set_load on the outputs")
    return budgets, loads


def group_budget(budgets, mode, names, label):
    found = {(budgets[mode, name]["clock"], budgets[mode, name]["kind"], budgets[mode, name].get("max"))
             for name in names if (mode, name) in budgets}
    missing = [name for name in names if (mode, name) not in budgets]
    if missing or len(found) != 1:
        raise ViewError(f"{label}: the {mode} SDC gives no single budget for {', '.join(names)}")
    return found.pop()


# Tables

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def files(views, mode):
    names = [f"``{views[mode, corner].path.name}``" for corner in CORNERS]
    return f"{names[0]}, {names[1]} and {names[2]}"


def check_pins(views, ports):
    expected = {bit for direction, bits in ports.values() for bit in bits}
    for view in views.values():
        missing = sorted(expected - set(view.pins))
        extra = sorted(set(view.pins) - expected - set(SUPPLY_PINS))
        if missing:
            raise ViewError(f"{view.path.name}: ports missing: {', '.join(missing)}")
        if extra:
            raise ViewError(f"{view.path.name}: pins that the RTL does not have: {', '.join(extra)}")
        for name, (direction, bits) in ports.items():
            for bit in bits:
                found = view.pins[bit].attributes.get("direction")
                if found != direction:
                    raise ViewError(f"{view.path.name}: {bit} is {found}, the RTL has {direction}")


def bits_of(ports, names):
    return [bit for name in names for bit in ports[name][1]]


def picoseconds(value):
    return f"{value:.1f}"


def gap(problems, view, label, missing, arc):
    shown = ", ".join(missing[:3]) + (" ..." if len(missing) > 3 else "")
    problems.append(f"{view.path.name}: {len(missing)} bits of {label} have no {arc} ({shown})")


def insertion_rows(views, problems):
    rows = []
    for pin, mode in CLOCK_PINS:
        cells = []
        for corner in CORNERS:
            view = views[mode, corner]
            earliest = view.tree(pin, "min_clock_tree_path")
            latest = view.tree(pin, "max_clock_tree_path")
            if not earliest or not latest:
                gap(problems, view, pin, [pin], "min and max clock tree path")
                cells.append("none")
                continue
            cells.append(f"{picoseconds(min(earliest))} to {picoseconds(max(latest))}")
        rows.append([f"``{pin}``", mode] + cells)
    return rows


def input_rows(views, ports, budgets, problems):
    rows = []
    for label, mode, names in INPUT_GROUPS:
        clock, kind, budget = group_budget(budgets, mode, names, label)
        if kind != "input":
            raise ViewError(f"{label}: the {mode} SDC gives an output delay")
        related = set()
        setup_cells = []
        hold_cells = []
        for corner in CORNERS:
            view = views[mode, corner]
            setups = []
            holds = []
            missing = []
            for bit in bits_of(ports, names):
                setup = view.constraint(bit, "setup_rising")
                hold = view.constraint(bit, "hold_rising")
                if not setup or not hold:
                    missing.append(bit)
                    continue
                setups.extend(value for value, _ in setup)
                holds.extend(value for value, _ in hold)
                related.update(pin for _, pin in setup + hold)
            if missing:
                gap(problems, view, label.lower(), missing, "setup and hold arc")
                setup_cells.append("none")
                hold_cells.append("none")
                continue
            setup_cells.append(picoseconds(max(setups)))
            hold_cells.append(picoseconds(max(holds)))
        rows.append([label, ", ".join(f"``{pin}``" for pin in sorted(related)),
                     f"{budget / 1000:g} ns after ``{clock}``"] + setup_cells + hold_cells)
    return rows


def output_rows(views, ports, budgets, loads, problems):
    rows = []
    for label, mode, names in OUTPUT_GROUPS:
        clock, kind, budget = group_budget(budgets, mode, names, label)
        if kind != "output":
            raise ViewError(f"{label}: the {mode} SDC gives an input delay")
        related = set()
        cells = []
        for corner in CORNERS:
            view = views[mode, corner]
            delays = []
            missing = []
            for bit in bits_of(ports, names):
                found = view.delays(bit, "rising_edge", loads[mode])
                if not found:
                    missing.append(bit)
                    continue
                delays.extend(value for value, _ in found)
                related.update(pin for _, pin in found)
            if missing:
                gap(problems, view, label.lower(), missing, "clock-to-output arc")
                cells.append("none")
                continue
            cells.append(f"{picoseconds(min(delays))} to {picoseconds(max(delays))}")
        rows.append([label, ", ".join(f"``{pin}``" for pin in sorted(related)),
                     f"{budget / 1000:g} ns before ``{clock}``"] + cells)
    return rows


# Pin order from the abstract

def read_abstract(path, ports):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if name in SUPPLY_PINS:
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not shapes:
            raise ViewError(f"{path.name}: pin {name} has no shape")
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = map(float, corners)
        pins[name.replace("\\", "")] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    expected = {bit for direction, bits in ports.values() for bit in bits}
    missing = sorted(expected - set(pins))
    if missing:
        raise ViewError(f"{path.name}: ports missing: {', '.join(missing)}")
    edges = {"west": [], "east": [], "south": [], "north": []}
    tolerance = 1.0
    for name, (layer, x, y) in pins.items():
        if x <= tolerance:
            edges["west"].append((y, name, layer))
        elif x >= width - tolerance:
            edges["east"].append((y, name, layer))
        elif y <= tolerance:
            edges["south"].append((x, name, layer))
        elif y >= height - tolerance:
            edges["north"].append((x, name, layer))
        else:
            raise ViewError(f"{path.name}: pin {name} at ({x:.3f}, {y:.3f}) is not on an edge")
    return width, height, edges


def collapse(names):
    runs = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if runs and index is not None and runs[-1][0] == base and runs[-1][2] is not None \
                and abs(index - runs[-1][2]) == 1 and (runs[-1][3] in (0, index - runs[-1][2])):
            runs[-1] = [base, runs[-1][1], index, index - runs[-1][2]]
        else:
            runs.append([base, index, index, 0])
    text = []
    for base, first, last, _ in runs:
        if first is None:
            text.append(f"``{base}``")
        elif first == last:
            text.append(f"``{base}[{first}]``")
        else:
            text.append(f"``{base}[{first}:{last}]``")
    return ", ".join(text)


def pin_lines(edges):
    lines = []
    directions = {"west": ("south to north", "y"), "east": ("south to north", "y"),
                  "south": ("west to east", "x"), "north": ("west to east", "x")}
    for edge in ("west", "east", "south", "north"):
        placed = sorted(edges[edge])
        if not placed:
            continue
        layers = " and ".join(sorted({layer for _, _, layer in placed}))
        order, axis = directions[edge]
        lines += [f"* {edge.capitalize()} edge, {len(placed)} pins on {layers} from {axis} = {placed[0][0]:.1f} "
                  f"to {placed[-1][0]:.1f} um, {order}: {collapse([name for _, name, _ in placed])}.", ""]
    return lines


# Output

def generate(folder, commit, output):
    say(f"reading the views in {folder}")
    paths, abstract = find_views(folder)
    ports = rtl_ports()
    budgets, loads = read_budgets(ports)
    views = {}
    for (mode, corner), path in paths.items():
        say(f"{mode} {corner}: {path.name}")
        views[mode, corner] = View(path, corner)
    check_pins(views, ports)
    say(f"every view has the {sum(len(bits) for _, bits in ports.values())} port bits of {RTL.name}")

    check_constraints(folder)
    shown = shown_folder(folder)
    lines = [f".. Generated by {GENERATOR} from the views in {shown} of commit {commit}.",
             f".. Do not edit this file; run python3 {GENERATOR} VIEWS --commit HASH instead.", ""]

    # List the views
    problems = []
    rows = [[f"``{views[key].path.name}``", key[0], key[1],
             f"{views[key].conditions[0]:g} V, {views[key].conditions[1]:g} C", views[key].digest]
            for key in sorted(views, key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1])))]
    rows.append([f"``{abstract.name}``", "", "", "", hashlib.sha256(abstract.read_bytes()).hexdigest()[:12]])
    lines += [f"Every figure below is read from these views of commit {commit} (folder ``{shown}``).", ""]
    lines += table(["View", "Mode", "Corner", "Conditions", "SHA-256"], rows) + [""]

    # Read the clock tree paths
    say("clock tree paths")
    lines += ["Insertion delay from each clock pin to its registers, earliest to latest, in ps.", ""]
    lines += table(["Pin", "Mode", "SS", "TT", "FF"], insertion_rows(views, problems))
    lines += ["", f"Sources, for SS, TT and FF: the min and max clock tree paths of {files(views, 'func')} "
              f"(``clk_core``) and of {files(views, 'shift')} (``scan_clk``).", ""]

    # Read the input checks
    say("input setup and hold")
    lines += ["Setup and hold at the input pins, the worst bit of each group, in ps.", ""]
    header = ["Inputs", "Related pin", "Budget"] + [f"{check} {corner}" for check in ("Setup", "Hold")
                                                    for corner in CORNERS]
    lines += table(header, input_rows(views, ports, budgets, problems))
    lines += ["", f"Sources, for SS, TT and FF: {files(views, 'func')}, and for the scan inputs "
              f"{files(views, 'shift')}.", ""]

    # Read the clock-to-output delays
    say("clock to output")
    load = loads["func"]
    if loads["shift"] != load:
        raise ViewError("the two SDC files set different output loads")
    lines += [f"Clock to output at {load:g} fF, earliest to latest bit of each group, in ps.", ""]
    rows = output_rows(views, ports, budgets, loads, problems)
    lines += table(["Outputs", "Related pin", "Budget", "SS", "TT", "FF"], rows)
    lines += ["", f"Sources, for SS, TT and FF: {files(views, 'func')}, and for the scan outputs "
              f"{files(views, 'shift')}.", ""]

    # Summarize the pin order
    say(f"pin order from {abstract.name}")
    width, height, edges = read_abstract(abstract, ports)
    lines += [f"Pins by edge of the {width:g} x {height:g} um abstract ``{abstract.name}``:", ""]
    lines += pin_lines(edges)

    # Refuse tables with a gap
    if problems:
        for problem in problems:
            say(f"missing: {problem}")
        raise ViewError(f"{len(problems)} gaps in the views, nothing written")
    output.write_text("\n".join(lines))
    say(f"wrote {output}")


# Self-test

# Write a complete set of views with round figures, in the form of the hand-off views
def synthetic_views(folder, ports):
    folder.mkdir(parents=True)
    clocks = dict((mode, pin) for pin, mode in CLOCK_PINS)
    for mode in MODES:
        for corner in CORNERS:
            voltage, temperature = CONDITIONS[corner]
            lines = [f"/* synthetic {mode} view at {corner} */", f"library (tlc_{mode}_{corner}) {{",
                     '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
                     f"  nom_voltage : {voltage};", f"  voltage_map (VDD, {voltage});", "  voltage_map (VSS, 0);",
                     f"  nom_temperature : {temperature};",
                     "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
                     '    index_1("1.0, 10.0, 100.0");', "  }", '  cell ("tlc") {',
                     '    pg_pin("VDD") {', "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
                     '    pg_pin("VSS") {', "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
            timed_inputs = {name for _, group_mode, names in INPUT_GROUPS if group_mode == mode for name in names}
            timed_outputs = {name for _, group_mode, names in OUTPUT_GROUPS if group_mode == mode for name in names}
            for name, (direction, bits) in ports.items():
                for bit in bits:
                    lines += [f'    pin("{bit}") {{', f"      direction : {direction};"]
                    if name == clocks[mode]:
                        for kind, value in (("min_clock_tree_path", 50), ("max_clock_tree_path", 450)):
                            lines += ["      timing() {", f"        timing_type : {kind};",
                                      f'        cell_rise(scalar) {{ values("{value}"); }}', "      }"]
                    if name in timed_inputs:
                        for kind, value in (("setup_rising", 40), ("hold_rising", 10)):
                            lines += ["      timing() {", f'        related_pin : "{clocks[mode]}";',
                                      f"        timing_type : {kind};",
                                      f'        rise_constraint(scalar) {{ values("{value}"); }}',
                                      f'        fall_constraint(scalar) {{ values("{value - 5}"); }}', "      }"]
                    if name in timed_outputs:
                        lines += ["      timing() {", f'        related_pin : "{clocks[mode]}";',
                                  "        timing_type : rising_edge;"]
                        for kind in ("cell_rise", "cell_fall"):
                            lines += [f"        {kind}(template_1) {{", '          index_1("1.0, 10.0, 100.0");',
                                      '          values("500, 600, 1500");', "        }"]
                        lines += ["      }"]
                    lines += ["    }"]
            lines += ["  }", "}", ""]
            (folder / f"tlc_{mode}_{corner}.lib").write_text("\n".join(lines))

    # Constraints as the views keep them
    for path in SDC.values():
        (folder / path.name).write_text(f"# Copied from constraints/{path.name}\n" + path.read_text())

    # Abstract with every pin on the west edge
    lines = ["VERSION 5.8 ;", "MACRO tlc", "  SIZE 200 BY 100 ;"]
    bits = [bit for _, bits in ports.values() for bit in bits]
    for number, bit in enumerate(bits):
        y = 1.0 + number * 0.5
        lines += [f"  PIN {bit}", "    PORT", "      LAYER M4 ;", f"        RECT 0 {y:.3f} 0.2 {y + 0.024:.3f} ;",
                  "    END", f"  END {bit}"]
    lines += ["END tlc", "END LIBRARY", ""]
    (folder / "tlc.lef").write_text("\n".join(lines))


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise ViewError(f"self-test: '{old}' is not in {path.name}")
    path.write_text(text.replace(old, new, 1))


def drop_block(path, start):
    text = path.read_text()
    begin = text.index(start)
    end = text.index("\n      }\n", begin) + len("\n      }\n") if start.startswith("      timing") \
        else text.index("\n    }\n", begin) + len("\n    }\n")
    path.write_text(text[:begin] + text[end:])


def self_test():
    ports = rtl_ports()
    cases = {
        "missing view": lambda work: (work / "tlc_shift_TT.lib").unlink(),
        "missing abstract": lambda work: (work / "tlc.lef").unlink(),
        "missing port": lambda work: drop_block(work / "tlc_func_FF.lib", '    pin("div_sync")'),
        "missing setup arc": lambda work: edit(work / "tlc_func_SS.lib", "timing_type : setup_rising;",
                                               "timing_type : skew_rising;"),
        "missing output arc": lambda work: edit(work / "tlc_shift_SS.lib", "timing_type : rising_edge;",
                                                "timing_type : falling_edge;"),
        "missing clock tree path": lambda work: edit(work / "tlc_func_TT.lib", "max_clock_tree_path",
                                                     "max_clock_tree_paths"),
        "unreadable line": lambda work: edit(work / "tlc_func_SS.lib", "nom_voltage :", "nom_voltage ) ("),
        "slow view as fast": lambda work: shutil.copyfile(work / "tlc_func_SS.lib", work / "tlc_func_FF.lib"),
        "pin off the edges": lambda work: edit(work / "tlc.lef", "RECT 0 1.000", "RECT 50 1.000"),
        "pin missing from the abstract": lambda work: edit(work / "tlc.lef", "  PIN div_sync\n", "  PIN div_sync_spare\n"),
        "other constraints": lambda work: edit(work / "tlc_func.sdc", "-max 400", "-max 500"),
        "missing constraints": lambda work: (work / "tlc_shift.sdc").unlink(),
    }
    with tempfile.TemporaryDirectory() as scratch:
        base = pathlib.Path(scratch) / "views"
        synthetic_views(base, ports)
        say("self-test: a complete synthetic set of views")
        generate(base, "0000000", pathlib.Path(scratch) / "clean.rst")
        text = (pathlib.Path(scratch) / "clean.rst").read_text()
        if "40.0" not in text or "600.0" not in text or "450.0" not in text:
            say("self-test: the synthetic setup and hold figures are not in the tables")
            return False
        refused = 0
        for name, change in cases.items():
            work = pathlib.Path(scratch) / name.replace(" ", "_")
            shutil.copytree(base, work)
            change(work)
            try:
                generate(work, "0000000", pathlib.Path(scratch) / "planted.rst")
            except ViewError as error:
                say(f"self-test: {name}: refused: {error}")
                refused += 1
            else:
                say(f"self-test: {name}: NOT refused")
    say(f"self-test: {refused} of {len(cases)} planted faults refused")
    return refused == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Write the port timing tables of the integration notes.")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build" / "tlc" / "views"),
                        help="folder of the hand-off views (default build/tlc/views)")
    parser.add_argument("--commit", help="commit that built the views")
    parser.add_argument("--output", default=str(OUTPUT), help="table file (default doc/integration_timing.rst)")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies of a synthetic set of views")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.views)
    try:
        if arguments.self_test:
            if not self_test():
                say("SELF-TEST FAIL")
                return 1
            say("SELF-TEST PASS")
            return 0
        if not arguments.commit or not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise ViewError("give the commit that built the views, as --commit HASH")
        generate(folder, arguments.commit, pathlib.Path(arguments.output))
    except (ViewError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
