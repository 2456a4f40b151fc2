#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys

TOLERANCE_MW = 0.05

# Add the IR-drop analysis's power per macro, in mW
MACRO_MW = {"fakeram_256x128": 3.0}
OTHER_MACRO_MW = 2.0

ENABLE_PINS = ("ren_in", "wen_in", "ce_in")

HOLD_NAME = re.compile(r"^(hold[0-9]+|scan_head_[0-9]+_[0-9]+|sram_hold_[0-9]+|eco_\w+_hold_[0-9]+)$")

DIVIDER = "u_clocks"

UNITS = [
    (r"u_frontend$", "reference front end (u_frontend)"),
    (r"u_delay$", "reference delay (u_delay)"),
    (r"u_basis$", "basis unit (u_basis)"),
    (r"g_lane\[(\d+)\]$", "lane {0} (g_lane[{0}].u_lane)"),
    (r"u_hop$", "hop control (u_hop)"),
    (r"u_output$", "output stage (u_output)"),
    (r"u_sum$", "estimate sum (u_sum)"),
    (r"u_config$", "configuration (u_config)"),
    (r"(u_clocks|u_reset_\w+)$", "clocks and resets (u_clocks, u_reset_*)"),
]
GLUE = "top-level glue"
PHYSICAL = "filler, tap and decap"


def fail(message):
    print(f"report_power: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"report_power: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        return handle.read()


# Read the sign-off report and the power session

def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"report.json: {error}")
    check = report.get("checks", {}).get("power")
    if not check or "figures" not in check:
        fail("report.json has no power check")
    figures = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in check["figures"]:
            fail(f"report.json: the power check has no {key}")
        figures[key] = check["figures"][key]["value"]
    total_item = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    return report, check["status"], figures, total_item[0] if total_item else ""


def read_session(run):
    script = read_text(os.path.join(run, "power", "power.tcl"))
    values = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(r'^set ::so::%s "([^"]*)"$' % key, script, re.M)
        if not match:
            fail(f"power.tcl: no ::so::{key}")
        values[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        fail("power.tcl: no Liberty list")
    libraries = re.findall(r'"([^"]*)"', match.group(1))

    # Move the run's own files to where the run folder now is
    origin = os.path.dirname(values["here"].rstrip("/"))

    def moved(path):
        if path == origin or path.startswith(origin + "/"):
            return os.path.join(run, path[len(origin) + 1:])
        return path

    session = {key: moved(value) for key, value in values.items() if key != "here"}
    session["libraries"] = [moved(path) for path in libraries]
    session["macro_libraries"] = [path for path in session["libraries"] if path.startswith(run + "/")]
    for path in [session["odb"], session["spef"], session["annotate"]] + session["libraries"]:
        need(path)
    return session


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"instances.tsv: unexpected header {header!r}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"instances.tsv line {line_number}: unparsed line {line.strip()[:80]!r}")
            where = f"instances.tsv line {line_number}"
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                fail(f"{where}: the parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{where}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


def read_groups(run):
    text = read_text(os.path.join(run, "power", "clocks.log"))
    if "SCRIPT FINISHED" not in text:
        fail("clocks.log did not finish")
    sequential, clock = set(), set()
    for line in text.splitlines():
        if line.startswith("GROUP "):
            fields = line.split(" ")
            if len(fields) != 3 or fields[1] not in ("sequential", "clock"):
                fail(f"clocks.log: unparsed line {line[:80]!r}")
            (sequential if fields[1] == "sequential" else clock).add(fields[2])
    if not sequential or not clock:
        fail("clocks.log lists no sequential or no clock instance")
    return sequential, clock


def read_activity(path, wanted):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"activity.tcl line {line_number}: unparsed line {line.strip()[:80]!r}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in wanted:
                where = f"activity.tcl line {line_number}"
                activity[name] = (number(match.group(2), where), number(match.group(3), where))
    return activity


def read_workload(run):
    text = read_text(os.path.join(run, "activity", "run.log"))
    samples = re.search(r"^FIGURE cycles_per_sample (\d+)$", text, re.M)
    clock = re.search(r"^SIGNOFF clock (\S+) (\S+) ", text, re.M)
    if not samples or not clock:
        fail("activity/run.log gives no cycles per sample or no clock period")
    return int(samples.group(1)), clock.group(1), float(clock.group(2)) * 1e-9


# Read pin directions, cell kinds and clock pin energy from Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'
    r'|\b(direction|function|clock_gating_integrated_cell|clock|related_pin|voltage_unit)\s*:\s*("[^"]*"|[^;\n]*?)\s*;'
    r'|\b(capacitive_load_unit|values)\s*\(([^()]*)\)'
    r'|([{}])')


def read_liberty(path, cells, tables):
    text = read_text(path)
    stack = []
    scale = {"cap": None, "volt": None}
    cell = pin = None
    found = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, complex_name, complex_value, brace = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = {"pins": {}, "clock_gate": False, "file": path}
                cells[name] = cell
                found.append(cell)
            elif group in ("pin", "bus") and cell is not None and stack[-2][0] == "cell":
                pin = {"direction": None, "function": None, "clock": False, "related": set(), "energy": {}}
                cell["pins"][name] = pin
        elif brace == "{":
            stack.append(("", ""))
        elif brace == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            elif closed[0] in ("pin", "bus") and stack and stack[-1][0] == "cell":
                pin = None
        elif attribute:
            value = value.strip().strip('"')
            if attribute == "voltage_unit":
                scale["volt"] = float(re.match(r"[\d.]+", value).group()) * (1e-3 if value.endswith("mV") else 1.0)
            elif attribute == "clock_gating_integrated_cell" and cell is not None:
                cell["clock_gate"] = True
            elif pin is not None and stack[-1][0] in ("pin", "bus"):
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "function":
                    pin["function"] = value
                elif attribute == "clock":
                    pin["clock"] = value == "true"
            elif pin is not None and attribute == "related_pin" and stack[-1][0] == "timing":
                pin["related"].add(value)
        elif complex_name == "capacitive_load_unit":
            amount, unit = [part.strip() for part in complex_value.split(",")]
            scale["cap"] = float(amount) * {"ff": 1e-15, "pf": 1e-12}[unit.lower()]
        elif complex_name == "values" and tables and pin is not None and len(stack) >= 2 \
                and stack[-1][0] in ("rise_power", "fall_power") and stack[-2][0] == "internal_power":
            numbers = [float(part) for part in re.findall(r"[-+\d.eE]+", complex_value.replace("\\", " "))]
            pin["energy"].setdefault(stack[-1][0], []).append(numbers)
    if stack:
        fail(f"{path}: unbalanced braces")
    if scale["cap"] is None or scale["volt"] is None:
        fail(f"{path}: no capacitance or voltage unit")
    for cell in found:
        cell["energy_unit"] = scale["cap"] * scale["volt"] ** 2


def clock_pin_energy(cell_name, pin_name, pin, unit):
    # Take one figure per edge, because the macro tables do not depend on slew
    edges = []
    for edge in ("rise_power", "fall_power"):
        tables = pin["energy"].get(edge)
        if not tables or len(tables) != 1:
            fail(f"{cell_name}/{pin_name}: expected one {edge} table")
        values = tables[0]
        if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
            fail(f"{cell_name}/{pin_name}: {edge} depends on slew, which this script does not look up")
        edges.append(values[0] * unit)
    return sum(edges) / 2.0


def is_tie(cell):
    functions = [info["function"] for info in cell["pins"].values() if info["direction"] == "output"]
    return bool(functions) and all(function in ("0", "1") for function in functions)


# Read the routed netlist

def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"netlist: unparsed statement {statement[:80]!r}")
        cell, name, body = match.groups()
        if connection.sub("", body).strip(" ,\n\t"):
            fail(f"netlist: unparsed connection in {name.strip()}")
        pins = {}
        for pin, expression in connection.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [part.strip() for part in expression[1:-1].split(",")]
            else:
                nets = [expression] if expression else []
            pins[pin] = [net.lstrip("\\").strip() for net in nets if net]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail("netlist: no instance")
    return instances


# Place cells in units

def own_unit(name, units):
    head = name.split(".", 1)[0]
    if "." in name and head in units:
        return head
    return None


def unit_label(unit):
    if unit == GLUE:
        return (len(UNITS) + 1, GLUE)
    for position, (pattern, label) in enumerate(UNITS):
        match = re.match(pattern, unit)
        if match:
            return (position, label.format(*match.groups()))
    return (len(UNITS), unit)


def attribute_units(netlist, cells, sequential, clock, units):
    names = list(netlist)
    loads = collections.defaultdict(list)
    drivers = {}
    inputs = [[] for _ in names]
    outputs = [[] for _ in names]
    for position, name in enumerate(names):
        cell_name, pins = netlist[name]
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"netlist: {name} has cell {cell_name} with no Liberty")
        for pin, nets in pins.items():
            info = cell["pins"].get(pin)
            if info is None:
                fail(f"netlist: {name} has pin {pin} that {cell_name} does not have")
            for net in nets:
                if info["direction"] == "output":
                    outputs[position].append(net)
                    drivers[net] = position
                else:
                    loads[net].append(position)
                    inputs[position].append(net)

    # Stop each search at registers, SRAMs and clock cells
    stop = [name in sequential or name in clock or cells[netlist[name][0]]["clock_gate"] for name in names]
    own = [own_unit(name, units) for name in names]
    for position, name in enumerate(names):
        if stop[position] and name not in clock and own[position] is None:
            fail(f"register {name} belongs to no unit")

    # Find the nearest register or SRAM forward through logic
    def nearest(start):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for position in frontier:
                for net in outputs[position]:
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if stop[load]:
                            found[load] += 1
                        else:
                            following.append(load)
            if found:
                return found
            frontier = following
        return None

    # Count the units of the clock pins below each clock cell
    sink_units = {}

    def clock_loads(position):
        for net in outputs[position]:
            for load in loads.get(net, ()):
                yield load

    def clock_sinks(start):
        stack = [(start, False)]
        while stack:
            position, children_done = stack.pop()
            if position in sink_units:
                continue
            if not children_done:
                stack.append((position, True))
                for load in clock_loads(position):
                    if names[load] in clock and own[load] is None and load not in sink_units:
                        stack.append((load, False))
                continue
            counts = collections.Counter()
            for load in clock_loads(position):
                if names[load] in clock and own[load] is None:
                    counts.update(sink_units[load])
                elif own[load] is not None:
                    counts[own[load]] += 1
            sink_units[position] = counts
        return sink_units[start]

    # Give a clock cell with no sink its driver's share
    # Dummy loads and dead-end delay chains have no sink of their own.
    def clock_share(position):
        seen = set()
        while position is not None and position not in seen:
            seen.add(position)
            counts = clock_sinks(position) if own[position] is None else {own[position]: 1}
            total = sum(counts.values())
            if total:
                return {unit: count / total for unit, count in counts.items()}
            sources = [drivers.get(net) for net in inputs[position]]
            sources = [source for source in sources if source is not None and names[source] in clock]
            position = sources[0] if sources else None
        return {GLUE: 1.0}

    shares = {}
    for position, name in enumerate(names):
        if own[position] is not None:
            shares[name] = {own[position]: 1.0}
        elif name in clock:
            shares[name] = clock_share(position)

    flat = [position for position, name in enumerate(names) if name not in shares]
    for count, position in enumerate(flat, 1):
        if count % 20000 == 0:
            progress(f"  {count} of {len(flat)} flat cells placed in units")
        found = nearest(position)
        if not found:
            shares[names[position]] = {GLUE: 1.0}
            continue
        votes = collections.Counter()
        for load, hits in found.items():
            if own[load] is not None:
                votes[own[load]] += hits
            else:
                for unit, share in clock_share(load).items():
                    votes[unit] += hits * share
        best = max(votes.values())
        unit = sorted(unit for unit, vote in votes.items() if vote == best)[0]
        shares[names[position]] = {unit: 1.0}
    return shares


# Format tables

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s SIGNOFF_RUN_FOLDER NETLIST OUT.txt [--pins TSV] [--macro-mw CELL=MW]")
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pins", help="clock pin table that flow/report_power_pins.tcl already wrote for this run")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    arguments = parser.parse_args()
    run = os.path.realpath(arguments.run)
    macro_mw = dict(MACRO_MW)
    for item in arguments.macro_mw:
        cell_name, _, value = item.partition("=")
        macro_mw[cell_name] = number(value, "--macro-mw")

    # Read the run
    progress(f"reading {run}")
    report, status, figures, total_text = read_report(run)
    session = read_session(run)
    rows = read_instances(run)
    sequential, clock = read_groups(run)
    cycles_per_sample, master_clock, master_period = read_workload(run)
    progress(f"{len(rows)} instances, power check {status}, {figures['power_mw']:.3f} mW")

    # Check the table against the check's own sums
    for key, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        table_sum = sum(row[column] for row in rows.values()) * 1e3
        if abs(table_sum - figures[key]) > TOLERANCE_MW:
            fail(f"instances.tsv gives {table_sum:.3f} mW of {key[:-9]} power but report.json {figures[key]:.3f} mW")

    # Read the Liberty that the power session read
    progress(f"reading {len(session['libraries'])} Liberty files")
    cells = {}
    for path in session["libraries"]:
        read_liberty(path, cells, path in session["macro_libraries"])
    macro_cells = {name for name, cell in cells.items() if cell["file"] in session["macro_libraries"]}
    if not macro_cells:
        fail("power.tcl names no macro Liberty in the run folder")

    progress(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)

    # Match the netlist to instances.tsv
    # Only filler, tap and decap cells, which have no Liberty, lack a netlist entry.
    for name, (cell_name, _) in netlist.items():
        if name not in rows:
            kind = "SRAM" if cell_name in macro_cells else "instance"
            fail(f"{kind} {name} ({cell_name}) is missing from instances.tsv")
        if rows[name][0] != cell_name:
            fail(f"{name} is {cell_name} in the netlist but {rows[name][0]} in instances.tsv")
    physical = set()
    for name, (cell_name, internal, switching, leakage) in rows.items():
        if name not in netlist:
            if cell_name in cells or internal or switching or leakage:
                fail(f"{name} ({cell_name}) has power in instances.tsv but is not in the netlist")
            physical.add(name)

    srams = sorted(name for name in netlist if netlist[name][0] in macro_cells)
    for cell_name in sorted(macro_cells):
        if not any(netlist[name][0] == cell_name for name in srams):
            fail(f"no SRAM of {cell_name} in the netlist")
    for name in srams:
        if name not in sequential:
            fail(f"SRAM {name} is not among the check's sequential instances")

    # Split off the clock pin power in OpenSTA
    if arguments.pins:
        pins_path = need(arguments.pins)
    else:
        stem = os.path.splitext(os.path.realpath(arguments.out))[0]
        pins_path = stem + "_pins.tsv"
        environment = dict(os.environ)
        environment.update({
            "TLC_LIBRARIES": " ".join(session["libraries"]),
            "TLC_ODB": session["odb"],
            "TLC_SPEF": session["spef"],
            "TLC_PORTS_SDC": need(os.path.join(run, "power", "ports.sdc")),
            "TLC_ACTIVITY": session["annotate"],
            "TLC_OUT": pins_path,
        })
        pins_script = os.path.join(os.path.dirname(os.path.realpath(__file__)), "report_power_pins.tcl")
        progress(f"running {need(pins_script)}, log in {stem}_pins.log")
        with open(stem + "_pins.log", "w") as log:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", pins_script],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    cwd=os.path.dirname(pins_path))
        with open(stem + "_pins.log") as log:
            finished = "report_power_pins: done" in log.read()
        if result.returncode != 0 or not finished:
            fail(f"report_power_pins.tcl failed (status {result.returncode}), see {stem}_pins.log")
    clock_pins = {}
    with open(pins_path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tpin\tdensity\tduty\tinternal_w\tstopped_w":
            fail(f"{pins_path}: unexpected header {header!r}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or not line.endswith("\n"):
                fail(f"{pins_path} line {line_number}: unparsed line {line.strip()[:80]!r}")
            where = f"{os.path.basename(pins_path)} line {line_number}"
            values = [number(text, where) for text in fields[3:]]
            clock_pins.setdefault(fields[0], []).append((fields[2], *values))
    for name, entries in clock_pins.items():
        if name not in rows:
            fail(f"{pins_path}: {name} is not in instances.tsv")
        base = entries[0][3]
        if abs(base - rows[name][1]) > 1e-6 * abs(rows[name][1]) + 1e-15:
            fail(f"the clock pin session gives {name} another internal power than the check")

    # Build the SRAM rows
    progress(f"{len(srams)} SRAMs")
    wanted = set()
    for name in srams:
        for pin, info in cells[netlist[name][0]]["pins"].items():
            if info["clock"] or pin in ENABLE_PINS:
                wanted.add(f"{name}.{pin}")
    activity = read_activity(session["annotate"], wanted)
    sample_s = cycles_per_sample * master_period
    sram_rows = []
    for name in srams:
        cell_name = netlist[name][0]
        cell = cells[cell_name]
        _, internal, switching, leakage = rows[name]
        ports = {}
        for pin, info in cell["pins"].items():
            if not info["clock"]:
                continue
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"SRAM clock pin {key} has no activity")
            density = activity[key][0]
            power = density * clock_pin_energy(cell_name, pin, info, cell["energy_unit"])
            enables = [other for other, other_info in cell["pins"].items()
                       if other in ENABLE_PINS and pin in other_info["related"]]
            if len(enables) != 1:
                fail(f"{cell_name}/{pin} has {len(enables)} enable pins among {', '.join(ENABLE_PINS)}")
            enable = enables[0]
            if f"{name}.{enable}" not in activity:
                fail(f"SRAM enable pin {name}.{enable} has no activity")
            cycles = sample_s * density / 2.0
            high = activity[f"{name}.{enable}"][1] * cycles
            ports[pin] = (power, enable, high, cycles)
        if not ports:
            fail(f"SRAM {name} has no clock pin in {cell_name}'s Liberty")
        # Take one difference per SRAM, because OpenSTA stopped all its clock pins at once
        entries = clock_pins.get(name)
        if not entries:
            fail(f"SRAM {name} is not in the clock pin table")
        stopped = entries[0][3] - entries[0][4]
        pin_sum = sum(entry[0] for entry in ports.values())
        # A pin whose gate stays closed draws nothing, so the tolerance has a
        # floor of 0.1 uW besides the relative 0.1%
        if abs(stopped - pin_sum) > max(1e-3 * pin_sum, 1e-7):
            fail(f"SRAM {name}: Liberty gives {pin_sum * 1e3:.4f} mW on its clock pins but OpenSTA {stopped * 1e3:.4f} mW")
        fixed = macro_mw.get(cell_name, OTHER_MACRO_MW) * 1e-3
        sram_rows.append((name, cell_name, ports, internal + switching - pin_sum, leakage, fixed))

    # Place cells in units
    progress("placing cells in units")
    units = {own_unit(name, {name.split(".", 1)[0]}) for name in sequential}
    units.discard(None)
    shares = attribute_units(netlist, cells, sequential, clock, units)
    # Group the standard cells
    groups = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0]) for key in (
        "clock-tree buffers and inverters", "clock gates", "divider and clock multiplexers",
        "register clock pins", "registers, other pins", "combinational logic", "hold cells",
        "tie cells", PHYSICAL))
    register_count = 0
    for name, (cell_name, internal, switching, leakage) in rows.items():
        if name in physical:
            groups[PHYSICAL][0] += 1
            continue
        if cell_name in macro_cells:
            continue
        cell = cells[cell_name]
        if name.startswith(DIVIDER + "."):
            key = "divider and clock multiplexers"
        elif name in clock:
            key = "clock gates" if cell["clock_gate"] else "clock-tree buffers and inverters"
        elif name in sequential:
            entries = clock_pins.get(name)
            if not entries or len(entries) != 1:
                fail(f"register {name} has no single clock pin in the clock pin table")
            pin_power = entries[0][3] - entries[0][4]
            register_count += 1
            groups["register clock pins"][1] += pin_power
            internal -= pin_power
            key = "registers, other pins"
        elif HOLD_NAME.match(name):
            key = "hold cells"
        elif shares[name] == {DIVIDER: 1.0}:
            key = "divider and clock multiplexers"
        elif is_tie(cell):
            key = "tie cells"
        else:
            key = "combinational logic"
        groups[key][0] += 1
        groups[key][1] += internal
        groups[key][2] += switching
        groups[key][3] += leakage
    groups["register clock pins"][0] = register_count
    standard_leakage = sum(group[3] for group in groups.values())
    standard_cells = len(rows) - len(physical) - len(srams)

    # Sum the groups and hold them to the check's total
    sram_sta = sum(internal_switching + leakage + sum(port[0] for port in ports.values())
                   for _, _, ports, internal_switching, leakage, _ in sram_rows)
    sram_fixed = sum(row[5] for row in sram_rows)
    clock_network = sum(groups[key][1] + groups[key][2] for key in list(groups)[:4])
    summary = [
        ("SRAMs, from Liberty", sram_sta),
        ("SRAMs, fixed macro power", sram_fixed),
        ("clock network", clock_network),
        ("registers, other pins", groups["registers, other pins"][1] + groups["registers, other pins"][2]),
        ("combinational logic", groups["combinational logic"][1] + groups["combinational logic"][2]),
        ("hold cells", groups["hold cells"][1] + groups["hold cells"][2]),
        ("tie, filler, tap and decap", sum(groups[key][1] + groups[key][2] for key in ("tie cells", PHYSICAL))),
        ("leakage of the standard cells", standard_leakage),
    ]
    grouped = sum(value for _, value in summary)
    check_total = figures["power_mw"] * 1e-3
    remainder = check_total - grouped
    if abs(remainder) * 1e3 > TOLERANCE_MW:
        fail(f"the groups sum to {grouped * 1e3:.3f} mW but the check's total is {figures['power_mw']:.3f} mW")

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell_name, internal, switching, leakage) in rows.items():
        if name in physical:
            by_unit[(len(UNITS) + 2, PHYSICAL)][0] += 1
            continue
        for unit, share in shares[name].items():
            entry = by_unit[unit_label(unit)]
            entry[0] += share
            if cell_name in macro_cells:
                entry[3] += internal + switching + leakage
                entry[4] += macro_mw.get(cell_name, OTHER_MACRO_MW) * 1e-3
            else:
                entry[1] += (internal + switching) * share
                entry[2] += leakage * share
    unit_total = sum(sum(entry[1:]) for entry in by_unit.values())
    if abs(unit_total + remainder - check_total) * 1e3 > TOLERANCE_MW:
        fail(f"the units sum to {unit_total * 1e3:.3f} mW but the check's total is {figures['power_mw']:.3f} mW")

    # Write the tables
    lines = []
    lines.append("Written by flow/report_power.py from a sign-off folder and its routed netlist")
    lines.append(f"Power of {report.get('name', '?')} ({run})")
    lines.append(f"Netlist {os.path.realpath(arguments.netlist)}")
    lines.append(f"Power check: {status}, {total_text}")
    lines.append(f"Workload: {cycles_per_sample} {master_clock} cycles of {master_period * 1e9:g} ns per sample, "
                 f"{report['figures'].get('workload_ns', 0):.1f} ns of workload")
    lines.append("")
    lines.append("Summary, mW")
    lines.append("")
    summary_rows = [(label, mw(value)) for label, value in summary]
    summary_rows.append(("remainder, not assigned", f"{remainder * 1e3:.1e}"))
    summary_rows.append(("total", mw(grouped + remainder)))
    lines.append(rst_table(("group", "mW"), summary_rows))
    lines.append("")
    lines.append("The check's own groups, mW: "
                 f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                 f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} "
                 f"(with {sram_fixed * 1e3:.1f} fixed), total {figures['power_mw']:.3f}")
    lines.append("")

    lines.append("SRAMs, mW (typical-only models, so estimates)")
    lines.append("")
    header = ["SRAM", "cell", "clock pin", "MHz", "pin mW", "enable", "high", "other pins", "leakage", "fixed", "total"]
    table = []
    totals = collections.defaultdict(float)
    for name, cell_name, ports, other, leakage, fixed in sram_rows:
        total = sum(port[0] for port in ports.values()) + other + leakage + fixed
        for position, (pin, (power, enable, high, cycles)) in enumerate(ports.items()):
            row = [name, cell_name if position == 0 else "", pin, f"{cycles / sample_s / 1e6:.0f}", mw(power),
                   enable, f"{high:.1f} of {cycles:.0f}"]
            row += [mw(other), mw(leakage), mw(fixed), mw(total)] if position == 0 else ["", "", "", ""]
            table.append(row)
            totals["pins"] += power
        totals["other"] += other
        totals["leakage"] += leakage
        totals["fixed"] += fixed
        totals["total"] += total
    table.append(["all", "", "", "", mw(totals["pins"]), "", "", mw(totals["other"]), mw(totals["leakage"]),
                  mw(totals["fixed"]), mw(totals["total"])])
    lines.append(rst_table(header, table))
    lines.append("")
    lines.append(f"High is the enable pin's share of high time times the port's clock cycles in one "
                 f"sample ({cycles_per_sample} {master_clock} cycles). A clock pin's power is its Liberty "
                 "energy per rise and fall times its annotated transitions.")
    lines.append("")

    lines.append("Standard cells, mW (leakage is counted once, in the last row)")
    lines.append("")
    table = []
    for key, (count, internal, switching, leakage) in groups.items():
        shown = f"{count} pins" if key == "register clock pins" else count
        table.append([key, shown, mw(internal), mw(switching), mw(internal + switching), mw(leakage)])
    table.append(["leakage of the standard cells", standard_cells, "-", "-", mw(standard_leakage), "-"])
    dynamic = sum(group[1] + group[2] for group in groups.values())
    table.append(["all", standard_cells + groups[PHYSICAL][0], mw(sum(group[1] for group in groups.values())),
                  mw(sum(group[2] for group in groups.values())), mw(dynamic + standard_leakage), ""])
    lines.append(rst_table(["group", "cells", "internal", "switching", "counted", "leakage"], table))
    lines.append("")
    lines.append("Register clock pins are OpenSTA's internal power of each register with its clock pin as "
                 "annotated, less the same with that pin at one transition a second. The clock nets' "
                 "switching power is on their drivers, in the buffer rows.")
    lines.append("")

    lines.append("By unit, mW")
    lines.append("")
    table = []
    for key in sorted(by_unit):
        label = key[1]
        count, dynamic_power, leakage, sram_power, fixed = by_unit[key]
        table.append([label, f"{count:.0f}", mw(dynamic_power), mw(leakage), mw(sram_power), mw(fixed),
                      mw(dynamic_power + leakage + sram_power + fixed)])
    table.append(["all", f"{sum(entry[0] for entry in by_unit.values()):.0f}",
                  mw(sum(entry[1] for entry in by_unit.values())), mw(sum(entry[2] for entry in by_unit.values())),
                  mw(sum(entry[3] for entry in by_unit.values())), mw(sum(entry[4] for entry in by_unit.values())),
                  mw(unit_total)])
    lines.append(rst_table(["unit", "cells", "cells, dynamic", "cells, leakage", "SRAMs", "fixed", "total"], table))
    lines.append("")
    lines.append("A cell is in the unit that its name gives. A cell with a flat name goes to the unit of the "
                 "nearest register, clock gate or SRAM that its output reaches forward through logic "
                 "(the unit with the most of them at the first level that reaches any). A clock buffer is "
                 "shared among the units of the clock pins that it reaches, by count, so cell counts can be "
                 f"fractional. {GLUE} holds cells that reach no register.")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
