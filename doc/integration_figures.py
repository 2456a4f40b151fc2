#!/usr/bin/env python3
# Integration figure tables

import argparse
import collections
import json
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")

# Fields of each record that the sessions write
FIELDS = {
    "cell": 5,
    "drives": (3, 9),
    "root_register": 4,
    "mux": 9,
    "clock": 2,
    "sram": 10,
    "crossing": 4,
    "crossing_registers": 1,
    "div_sync": 4,
    "div_sync_end": 5,
    "timing": 9,
    "end": 0,
}


class FigureError(Exception):
    pass


def say(text):
    print(f"integration_figures: {text}", flush=True)


def read_records(path):
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    records = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # Show names as the netlist does, without the database's escapes
        fields = line.replace("\\", "").split("\t")
        kind, values = fields[0], fields[1:]
        wanted = FIELDS.get(kind)
        if wanted is None:
            raise FigureError(f"{path.name} line {number}: cannot read '{line[:60]}'")
        low, high = wanted if isinstance(wanted, tuple) else (wanted, wanted)
        if not low <= len(values) <= high:
            raise FigureError(f"{path.name} line {number}: {kind} has {len(values)} fields, not {wanted}")
        records[kind].append(values)
    if not records["end"]:
        raise FigureError(f"{path.name} ends before its last record")
    return records


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{what} is '{text}', not a number") from None


def table(header, rows):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line) for line in [name] + [row[index] for row in rows]) for index, name in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def publish(out, name, title, blocks):
    text = "\n\n".join([title] + blocks) + "\n"
    (out / name).write_text(text)
    print(f"\n{text}", flush=True)


def counted(names):
    """'3 x BUFx12_ASAP7_75t_SL, BUFx16f_ASAP7_75t_SL' from a list of masters."""
    counts = collections.Counter(names)
    return ", ".join(f"{count} x {name}" if count > 1 else name for name, count in sorted(counts.items()))


def listing(names, limit=4):
    if len(names) <= limit:
        return ", ".join(names)
    return ", ".join(names[:limit]) + f" and {len(names) - limit} more"


# Clock root, SRAM clocks, crossing delays and the div_sync path

def added_crossing_buffers(path):
    if path is None or not path.is_file():
        raise FigureError(f"the database holds no crossing_delay_* buffer and the tree stage log {path} is missing")
    found = re.findall(r"FLW-0972\] Added (\d+) crossing delay buffers", path.read_text(errors="replace"))
    if len(found) != 1:
        raise FigureError(f"the database holds no crossing_delay_* buffer and {path} gives no count of them")
    return int(found[0])


def structure(work, out, source, tree_log):
    records = read_records(work / "structure.txt")
    clocks = {mux: clock for mux, clock in records["clock"]}
    for mux, clock in records["clock"]:
        if not clock:
            raise FigureError(f"the multiplexer {mux} carries no clock in the functional constraints")

    # Multiplexers
    if not records["mux"]:
        raise FigureError("no multiplexer inputs were read")
    selected = collections.defaultdict(dict)
    for mux, master, output, active, pin, start, inversions, path, from_register in records["mux"]:
        text = start.removeprefix("port ")
        if from_register == "1":
            text += ", inverted" if int(inversions) % 2 else ", not inverted"
        elif int(inversions) % 2:
            text += ", inverted"
        if path:
            text += f" (through {path})"
        if active in selected[mux]:
            raise FigureError(f"two inputs of {mux} are selected by test_mode = {active}")
        selected[mux][active] = (master, output, f"{pin}: {text}")
    rows = []
    for mux, inputs in selected.items():
        if set(inputs) != {"0", "1"}:
            raise FigureError(f"the multiplexer {mux} has no input for each value of test_mode")
        master, output = inputs["0"][:2]
        rows.append([mux, master, f"{output} ({clocks.get(mux, 'no clock')})", inputs["0"][2], inputs["1"][2]])
    blocks = ["Multiplexers (the clock carried in the functional mode in parentheses):",
              table(["Multiplexer", "Cell", "Output", "test_mode = 0", "test_mode = 1"], rows)]

    # Root cells and what each drives
    if not records["cell"]:
        raise FigureError("no root cell was found")
    drives = collections.defaultdict(list)
    for values in records["drives"]:
        drives[values[0]].append(values[1:])
    rows = []
    for name, master, status, row, role in records["cell"]:
        groups = collections.defaultdict(list)
        trees = []
        for load in drives.get(name, []):
            kind = load[0]
            if kind == "tree":
                entry, entry_master, mux, registers, macro_pins, gates, buffers = load[1:]
                clock = clocks.get(mux)
                if clock is None:
                    raise FigureError(f"the tree behind {name} leads back to {mux}, not to a multiplexer")
                trees.append(f"the {clock} tree from {entry} ({entry_master}): {int(registers):,} register and "
                             f"{macro_pins} SRAM clock pins, {gates} clock gates, {buffers} buffers")
            elif kind == "port":
                groups["ports"].append(load[1])
            else:
                target, target_master, pin = load[1:4]
                groups[kind].append(f"{target}/{pin}")
        parts = trees[:]
        for kind, label in (("register", "register"), ("logic", "multiplexer input"), ("buffer", "buffer"),
                            ("inverter", "inverter"), ("gate", "clock gate"), ("macro", "SRAM pin"),
                            ("ports", "port")):
            if groups[kind]:
                count = len(groups[kind])
                parts.append(f"{count} {label}{'s' if count > 1 else ''}: {listing(groups[kind])}")
        if not parts:
            raise FigureError(f"the root cell {name} drives nothing")
        rows.append([name, master, f"{status}, row {row}", "; ".join(parts)])
    blocks += ["Cells between the clock pins and the trees (row counted from the core's bottom row, 0):",
               table(["Instance", "Cell", "Placement", "Drives"], rows)]
    if records["root_register"]:
        rows = [[name, master, f"{status}, row {row}"] for name, master, status, row in records["root_register"]]
        blocks += ["Registers clocked from the root cells:", table(["Instance", "Cell", "Placement"], rows)]
    publish(out, "clock_root.txt", f"Clock root cells of {source}", blocks)

    # SRAM clock pins
    if not records["sram"]:
        raise FigureError("no SRAM clock pin was read")
    rows = []
    details = []
    for macro, macro_master, pin, gate, gate_master, feed, feed_masters, tree_net, tree_driver, mux in records["sram"]:
        clock = clocks.get(mux)
        if clock is None:
            raise FigureError(f"the feed of {macro}/{pin} leads back to {mux}, not to a multiplexer")
        names = feed.split(",")
        masters = feed_masters.split(",")
        if len(names) != len(masters) or not names[0]:
            raise FigureError(f"cannot read the feed of {macro}/{pin}")
        rows.append([f"{macro} ({macro_master})", pin, clock, gate, gate_master, len(names), counted(masters),
                     tree_driver])
        details.append([f"{macro}/{pin}", tree_net, " > ".join(names)])
    blocks = [table(["SRAM", "Pin", "Clock", "Gate", "Gate cell", "Feed cells", "Feed masters", "Tree buffer"], rows),
              "Feed cells from the tree net to the gate:", table(["Pin", "Tree net", "Feed"], details)]
    publish(out, "sram_clocks.txt", f"SRAM clock pins of {source}", blocks)

    # Crossing delay buffers
    # A database without them counts only when the tree stage's log says
    # that the balance added none.
    if len(records["crossing_registers"]) != 1:
        raise FigureError("the registers behind the crossing delay buffers were not counted")
    behind = int(records["crossing_registers"][0][0])
    if records["crossing"]:
        if behind == 0:
            raise FigureError("no register sits behind the crossing delay buffers")
        masters = [master for _, master, _, _ in records["crossing"]]
        sources = sorted({clocks.get(mux, mux) for _, _, _, mux in records["crossing"]})
        rows = [[name, master, direct] for name, master, direct, _ in records["crossing"]]
        blocks = [table(["Figure", "Value"], [["Delay buffers", len(masters)], ["Cells", counted(masters)],
                                              ["Registers behind them", behind], ["Clock", ", ".join(sources)]]),
                  table(["Buffer", "Cell", "Registers on its net"], rows)]
    else:
        added = added_crossing_buffers(tree_log)
        if added != 0:
            raise FigureError(f"the database holds no crossing_delay_* buffer, but {tree_log} says that "
                              f"{added} were added")
        blocks = [f"The database holds no crossing delay buffer, and the tree stage added none ({tree_log}: "
                  f"'Added 0 crossing delay buffers'), so no register is delayed for a crossing."]
    publish(out, "crossing_delays.txt", f"Crossing delay buffers of {source}", blocks)

    # Path from div_sync
    if len(records["div_sync_end"]) != 1:
        raise FigureError("the end of the div_sync path was not read")
    flop, flop_master, data_pin, clock_pin, mux = records["div_sync_end"][0]
    if not clock_pin:
        raise FigureError(f"{flop} has no register clock pin")
    rows = [[depth, name, master] for depth, name, master, _ in sorted(records["div_sync"], key=lambda row: int(row[0]))]
    rows.append([len(rows) + 1, f"{flop} ({data_pin}, clocked on {clock_pin} from {clocks.get(mux, mux)})",
                 flop_master])
    blocks = [table(["Step", "Instance", "Cell"], rows)]
    publish(out, "div_sync_path.txt", f"Cells from div_sync to its register in {source}", blocks)


# Clock arrival and slack of div_sync at each corner

def timing(work, out, source):
    late = []
    midway = []
    notes = []
    for corner in CORNERS:
        records = read_records(work / f"timing_{corner}.txt")
        if len(records["timing"]) != 1:
            raise FigureError(f"timing_{corner}.txt holds no timing record")
        name, *figures, parasitics = records["timing"][0]
        if name != corner:
            raise FigureError(f"timing_{corner}.txt holds the corner {name}")
        labels = ("clock arrival", "mean arrival", "register count", "setup slack", "hold slack",
                  "midway clock arrival", "midway mean arrival")
        flop, mean, count, setup, hold, budget_flop, budget_mean = (
            number(value, f"{corner} {label}") for value, label in zip(figures, labels))
        late.append([corner, f"{flop:.1f}", f"{mean:.1f}", f"{flop - mean:+.1f}", f"{setup:.1f}", f"{hold:.1f}"])
        midway.append([corner, f"{budget_flop:.1f}", f"{budget_mean:.1f}", f"{budget_flop - budget_mean:+.1f}"])
        notes.append(f"{corner}: mean of {int(count):,} clk_core registers, parasitics {parasitics}")
    blocks = ["Late rise arrivals from the clk_core pin with the 5% late derate, and the slacks of the path from "
              "div_sync with the functional constraints, in ps:",
              table(["Corner", "sync_captured", "clk_core mean", "Difference", "Setup slack", "Hold slack"], late),
              "The same arrivals as the port budgets and the sign-off's port register check take them, midway "
              "between the early and the late latency, in ps:",
              table(["Corner", "sync_captured", "clk_core mean", "Difference"], midway),
              "\n".join(notes)]
    publish(out, "div_sync_timing.txt", f"div_sync timing of {source}", blocks)


# Scan chains

def chains(work, out, source):
    records = read_records(work / "structure.txt")
    clocks = {mux: clock for mux, clock in records["clock"]}
    path = work / "scan" / "chains.json"
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    try:
        entries = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FigureError(f"cannot read {path}: {error}") from None
    if not entries:
        raise FigureError(f"{path} lists no chain")
    rows = []
    for entry in sorted(entries, key=lambda item: item["index"]):
        root = entry["root"].replace("\\", "")
        if root not in clocks:
            raise FigureError(f"chain {entry['index']} is clocked from {root}, which is no clock multiplexer")
        if entry["length"] <= 0:
            raise FigureError(f"chain {entry['index']} holds no flip-flop")
        rows.append([entry["index"], clocks[root], f"{entry['length']:,}", "yes" if entry["inversions"] % 2 else "no"])
    publish(out, "scan_chains.txt", f"Scan chains of {source}",
            [table(["Chain", "Domain", "Flip-flops", "Inverting"], rows)])


def main():
    parser = argparse.ArgumentParser(description="Write the integration figure tables.")
    parser.add_argument("part", choices=("structure", "timing", "chains"))
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--source", required=True)
    parser.add_argument("--tree-log", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        if arguments.part == "structure":
            structure(arguments.work, arguments.out, arguments.source, arguments.tree_log)
        else:
            {"timing": timing, "chains": chains}[arguments.part](arguments.work, arguments.out, arguments.source)
    except FigureError as error:
        print(f"integration_figures FAIL: {arguments.part}: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
