"""Scan capture setup of a flat netlist against its RTL."""

import argparse
import collections
import json
import pathlib
import re
import sys

# Import the scan trace without leaving bytecode in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import scan_chains  # noqa: E402
from scan_chains import TraceError, display  # noqa: E402

# Inputs that the testbench drives itself, every other input is random at capture
HELD_INPUTS = {"scan_clk", "scan_en", "test_mode", "rst_n", "scan_in", "clk_core"}
REGISTER_TYPES = re.compile(r"^\$_?(a|al|s|d)?dff")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DECLARATION = re.compile(r"^\s*(reg|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+([^=;]+?)\s*=\s*(\\\S+ |[A-Za-z_][\w$]*)\s*;", re.MULTILINE)
CHUNK = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def escaped(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# Reference design

class Reference:
    """Registers of the RTL as Yosys reads it, by bit."""

    def __init__(self, json_path, verilog_path, top):
        modules = json.loads(json_path.read_text())["modules"]
        if top not in modules:
            raise TraceError(f"{json_path} holds no module {top}")
        module = modules[top]
        self.ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
        self.cells = module["cells"]

        # Name every bit by its public wires, as the netlist names its flip-flops
        self.names = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)
        self.wires = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            if net.get("upto"):
                raise TraceError(f"wire {name} of the reference is declared [lsb:msb], which is not read")
            offset = net.get("offset", 0)
            self.wires[name] = (net["bits"], offset)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    key = name if len(net["bits"]) == 1 else f"{name}[{offset + position}]"
                    self.names[bit].append(key)
                    self.aliases[bit].append((name, None if len(net["bits"]) == 1 else offset + position))
                    if len(net["bits"]) == 1 and offset:
                        self.names[bit].append(f"{name}[{offset}]")
                        self.aliases[bit].append((name, offset))

        # Find the reg that holds each register bit in the written Verilog
        # write_verilog declares a reg for a register whose output is a whole
        # wire, and otherwise a numbered reg that an assign copies to the wires.
        self.register_of = {}
        declared = {}
        registers = set()
        text = verilog_path.read_text()
        for kind, msb, lsb, name in DECLARATION.findall(text):
            name = name[1:] if name.startswith("\\") else name
            declared[name] = (int(msb), int(lsb)) if msb else None
            if kind == "reg":
                registers.add(name)
        for name in registers:
            span = declared[name]
            indices = [None] if span is None else range(min(span), max(span) + 1)
            for index in indices:
                self.register_of[(name, index)] = (name, index)
        for left, right in ASSIGN.findall(text):
            right = right[1:].rstrip() if right.startswith("\\") else right
            if right not in registers:
                continue
            span = declared[right]
            width = 1 if span is None else abs(span[0] - span[1]) + 1
            targets = []
            for name, msb, lsb in CHUNK.findall(left.strip().lstrip("{").rstrip("}")):
                name = name[1:] if name.startswith("\\") else name
                if name not in declared:
                    raise TraceError(f"{verilog_path}: assign to {name}, which is not declared")
                if msb and lsb:
                    targets += [(name, index) for index in range(int(msb), int(lsb) - 1, -1)]
                elif msb:
                    targets.append((name, int(msb)))
                elif declared[name] is None:
                    targets.append((name, None))
                else:
                    high, low = declared[name]
                    targets += [(name, index) for index in range(high, low - 1, -1)]
            if len(targets) != width:
                raise TraceError(f"{verilog_path}: assign of {width}-bit reg {right} to {len(targets)} bits")
            low = 0 if span is None else min(span)
            for position, target in enumerate(reversed(targets)):
                self.register_of[target] = (right, None if span is None else low + position)

        # List the register bits
        self.bits = []
        self.owner = {}
        for cell_name, cell in self.cells.items():
            if REGISTER_TYPES.match(cell["type"]):
                for bit in cell["connections"]["Q"]:
                    if isinstance(bit, int):
                        self.bits.append(bit)
                        self.owner[bit] = cell_name

        # Count the loads of every bit outside its own register
        self.loaded = set()
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int) and (self.owner.get(bit) != cell_name or pin != "D"):
                        self.loaded.add(bit)
        for name, port in module["ports"].items():
            if port["direction"] == "output":
                self.loaded.update(bit for bit in port["bits"] if isinstance(bit, int))

    def target(self, bit):
        for alias in self.aliases[bit]:
            if alias in self.register_of:
                name, index = self.register_of[alias]
                return escaped(name) + ("" if index is None else f"[{index}]")
        raise TraceError(f"register bit {self.names[bit][:1]} has no reg in the reference Verilog")


def read_merged(path, top):
    """The net of every public bit name after the registers are merged."""
    modules = json.loads(path.read_text())["modules"]
    if top not in modules:
        raise TraceError(f"{path} holds no module {top}")
    merged = {}
    for name, net in modules[top]["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            merged[name if len(net["bits"]) == 1 else f"{name}[{offset + position}]"] = bit
    return merged


# Chains with the inversion at every position

def chain_parities(design, chains):
    """Per chain, the inversion from scan_in to each flip-flop's state and from that state to scan_out."""
    result = []
    for chain in chains:
        members = chain["members"]
        into = []
        for instance in members:
            _, inversions = design.trace_back(design.net_of(instance, "SI"), f"SI of {display(instance)}")
            into.append(inversions % 2)
        _, out = design.trace_back(design.output_ports[f"scan_out[{chain['index']}]"],
                                   f"scan_out[{chain['index']}]")
        load = []
        total = 0
        for position, inversions in enumerate(into):
            total += inversions + (1 if position else 0)
            load.append(total % 2)
        unload = [0] * len(members)
        total = out % 2
        for position in range(len(members) - 1, -1, -1):
            total += 1
            unload[position] = total % 2
            total += into[position]
        if (load[-1] + 1 + out) % 2 != chain["inversions"] % 2:
            raise TraceError(f"chain {chain['index']}: the inversions by position do not add up to the trace")
        result.append((load, unload))
    return result


def write_parities(path, parities, longest):
    lines = []
    for bits in parities:
        padded = list(bits) + [0] * (longest - len(bits))
        lines.append("".join(str(bit) for bit in reversed(padded)))
    path.write_text("\n".join(lines) + "\n")


# Testbench files

def write_files(work, design, chains, parities, reference, merged, top, macro_cells):
    netlist = design.netlist
    longest = max(len(chain["members"]) for chain in chains)

    # Check the ports against the reference
    for port in netlist.port_order:
        direction, span = netlist.ports[port]
        width = 1 if span is None else abs(span[0] - span[1]) + 1
        if reference.ports.get(port) != (direction, width):
            raise TraceError(f"port {port} ({direction}, {width} bits) differs in the reference: "
                             f"{reference.ports.get(port)}")
    missing = set(reference.ports) - set(netlist.port_order)
    if missing:
        raise TraceError(f"the reference has ports that the netlist lacks: {', '.join(sorted(missing))}")
    for port in HELD_INPUTS:
        if port not in netlist.ports or netlist.ports[port][0] != "input":
            raise TraceError(f"the netlist has no input port {port}")

    # Map every chain position to its register in the reference
    by_key = {}
    for bit in reference.bits:
        for key in reference.names[bit]:
            by_key[key] = bit
    mapped = {}
    positions = []
    for chain in chains:
        for position, instance in enumerate(chain["members"]):
            key = CELL_SUFFIX.sub("", display(instance))
            if key not in by_key:
                raise TraceError(f"scan flip-flop {display(instance)} matches no register of the RTL")
            bit = by_key[key]
            if bit in mapped:
                raise TraceError(f"{display(instance)} and {display(mapped[bit][2])} match one register bit")
            mapped[bit] = (chain["index"], position, instance)
            positions.append((chain["index"], position, reference.target(bit)))

    # Registers outside the chains keep their simulated state
    kept = set()
    for instance, (cell_name, _) in design.instances.items():
        if design.role(instance)[0] == "register":
            key = CELL_SUFFIX.sub("", display(instance))
            if key in by_key:
                kept.add(by_key[key])

    # Registers that synthesis merged into another, and those it dropped
    group_of = {}
    for bit in mapped:
        for key in reference.names[bit]:
            if key in merged:
                group_of.setdefault(merged[key], bit)
    copies = []
    constants = []
    filled = []
    unused = 0
    for bit in reference.bits:
        if bit in mapped or bit in kept:
            continue
        groups = {merged[key] for key in reference.names[bit] if key in merged}
        constant = [group for group in groups if group in ("0", "1")]
        twins = [group_of[group] for group in groups if group in group_of]
        if bit not in reference.loaded:
            unused += 1
        elif constant:
            constants.append((reference.target(bit), constant[0]))
        elif twins:
            copies.append((reference.target(bit), reference.target(twins[0])))
        else:
            filled.append(reference.target(bit))

    # Find the macros and the clock gates
    macros = []
    gates = []
    for instance, (cell_name, connections) in design.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None:
            continue
        role = design.role(instance)[0]
        if role == "gate":
            enables = [pin for pin, data in cell.pins.items() if data.get("clock_gate_enable_pin") == "true"]
            if len(enables) != 1:
                raise TraceError(f"clock gate {cell_name} has no single enable pin")
            gates.append((instance, enables[0]))
        elif cell_name in macro_cells:
            reference_cell = reference.cells.get(display(instance))
            if reference_cell is None or reference_cell["type"] != cell_name:
                raise TraceError(f"macro {display(instance)} is not a {cell_name} in the reference")
            for pin in cell.outputs():
                macros.append((instance, pin, len(connections.get(pin, []))))
    if not gates:
        raise TraceError("the netlist has no clock gate")

    # Parity tables
    write_parities(work / "load_parity.mem", [load for load, _ in parities], longest)
    write_parities(work / "unload_parity.mem", [unload for _, unload in parities], longest)

    # Chain sizes
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int GATES = {len(gates)};",
             f"localparam int FILLED = {len(filled)};",
             "",
             "function automatic int chain_length(int chain);",
             "  case (chain)"]
    lines += [f"    {chain['index']}: return {len(chain['members'])};" for chain in chains]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    (work / "chains.svh").write_text("\n".join(lines))

    # Instances of the netlist and of the two references
    lines = []
    for port in netlist.port_order:
        direction, span = netlist.ports[port]
        width = "" if span is None else f" [{span[0]}:{span[1]}]"
        if direction == "input" and port not in ("scan_clk", "scan_en", "test_mode", "rst_n", "scan_in"):
            lines.append(f"logic{width} {port} = '0;")
        elif direction == "output":
            for copy in ("netlist", "reference_a", "reference_b"):
                lines.append(f"wire{width} {copy}_{port};")
    for copy, module in (("dut", top), ("reference_a", f"{top}_reference"), ("reference_b", f"{top}_reference")):
        connections = []
        for port in netlist.port_order:
            direction = netlist.ports[port][0]
            if direction == "output":
                connections.append(f".{port}({'netlist' if copy == 'dut' else copy}_{port})")
            elif copy != "dut" and port == "scan_clk":
                connections.append(".scan_clk(reference_clock)")
            elif copy != "dut" and port == "scan_en":
                connections.append(".scan_en(1'b0)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"{module} {copy} (\n  " + ",\n  ".join(connections) + "\n);")
    (work / "dut.svh").write_text("\n".join(lines) + "\n")

    # Tasks that load and read the references, the macros and the inputs
    lines = ["task automatic load_references();"]
    for chain, position, target in positions:
        lines.append(f"  reference_a.{target} = loaded[{chain}][{position}];")
        lines.append(f"  reference_b.{target} = loaded[{chain}][{position}];")
    for index, target in enumerate(filled):
        lines.append(f"  fill[{index}] = random_bit();")
        lines.append(f"  reference_a.{target} = fill[{index}];")
        lines.append(f"  reference_b.{target} = ~fill[{index}];")
    for target, source in copies:
        lines.append(f"  reference_a.{target} = reference_a.{source};")
        lines.append(f"  reference_b.{target} = reference_b.{source};")
    for target, value in constants:
        lines.append(f"  reference_a.{target} = 1'b{value};")
        lines.append(f"  reference_b.{target} = 1'b{value};")
    lines += ["endtask", "", "task automatic read_references();"]
    for chain, position, target in positions:
        lines.append(f"  expected_a[{chain}][{position}] = reference_a.{target};")
        lines.append(f"  expected_b[{chain}][{position}] = reference_b.{target};")
    lines += ["endtask", "", "task automatic load_macros();", "  logic [127:0] word;"]
    for instance, pin, width in macros:
        if width > 128:
            raise TraceError(f"macro output {display(instance)}/{pin} is wider than 128 bits")
        lines.append("  word = {random_word(), random_word(), random_word(), random_word()};")
        for copy in ("dut", "reference_a", "reference_b"):
            lines.append(f"  {copy}.{scan_chains.verilog_name(instance)}.{pin} = word[{width - 1}:0];")
    lines += ["endtask", "", "task automatic randomize_inputs();"]
    for port in netlist.port_order:
        direction, span = netlist.ports[port]
        if direction != "input" or port in HELD_INPUTS:
            continue
        width = 1 if span is None else abs(span[0] - span[1]) + 1
        words = ", ".join("random_word()" for _ in range((width + 31) // 32))
        lines.append(f"  {port} = {{{words}}};")
    lines += ["endtask", "", "function automatic int closed_gates();", "  int count = 0;"]
    for instance, pin in gates:
        lines.append(f"  count += dut.{scan_chains.verilog_name(instance)}.{pin} === 1'b0;")
    lines += ["  return count;", "endfunction", "", "task automatic compare_outputs(inout int mismatches);"]
    for port in netlist.port_order:
        direction = netlist.ports[port][0]
        if direction != "output" or port == "scan_out":
            continue
        lines.append(f"  if (netlist_{port} !== reference_a_{port}) begin")
        lines.append("    mismatches++;")
        lines.append(f"    $display(\"ERROR: output {port} is %h, the RTL gives %h\", netlist_{port}, "
                     f"reference_a_{port});")
        lines.append("  end")
    lines += ["endtask", ""]
    (work / "capture.svh").write_text("\n".join(lines))

    # Flip-flop names for the error lines
    lines = ["string names [CHAINS * LONGEST];", "", "initial begin"]
    for chain in chains:
        for position, instance in enumerate(chain["members"]):
            lines.append(f"  names[{chain['index'] * longest + position}] = \"{display(instance)}\";")
    lines += ["end", "", "function automatic string flop_name(int chain, int position);",
              "  return names[chain * LONGEST + position];", "endfunction", ""]
    (work / "names.svh").write_text("\n".join(lines))
    return len(positions), len(copies) + len(constants), len(filled), unused, len(kept), len(macros), len(gates)


# Main

def main():
    parser = argparse.ArgumentParser(description="Prepare the scan capture simulation of a flat netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty-folder", type=pathlib.Path, required=True)
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="Yosys JSON of the RTL")
    parser.add_argument("--reference-verilog", type=pathlib.Path, required=True)
    parser.add_argument("--merged", type=pathlib.Path, required=True, help="Yosys JSON with equal registers merged")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    work = arguments.work

    try:
        # Read the netlist and the kit's Liberty
        print(f"scan_capture: reading {arguments.netlist}", flush=True)
        netlist = scan_chains.read_netlist(arguments.netlist)
        print(f"scan_capture: {len(netlist.instances)} instances, {len(netlist.ports)} ports", flush=True)
        libraries, macros, used = scan_chains.kit_libraries(arguments.liberty_folder, netlist)
        if not libraries:
            raise TraceError(f"no Liberty in {arguments.liberty_folder} matches the cells of the netlist")
        cells = {}
        for library in libraries + macros:
            scan_chains.read_liberty(library, used, cells)
        physical = set()
        for cell_name, instance, connections in netlist.instances:
            if cell_name not in cells:
                if connections:
                    raise TraceError(f"{display(instance)} is a {cell_name}, which no Liberty file describes")
                physical.add(cell_name)

        # Trace the chains
        print("scan_capture: tracing the chains", flush=True)
        design = scan_chains.Design(netlist, cells)
        chains, flops, registers = scan_chains.trace_chains(design)
        parities = chain_parities(design, chains)
        for chain in chains:
            print(f"scan_capture: chain {chain['index']}: {len(chain['members'])} flip-flops, "
                  f"clock root {chain['root']}", flush=True)

        # Read the reference
        print(f"scan_capture: reading the reference {arguments.reference}", flush=True)
        reference = Reference(arguments.reference, arguments.reference_verilog, f"{netlist.module}_reference")
        merged = read_merged(arguments.merged, f"{netlist.module}_reference")

        # Write the run-time files
        work.mkdir(parents=True, exist_ok=True)
        (work / "liberty.txt").write_text("".join(f"{library}\n" for library in libraries))
        (work / "macros.txt").write_text("".join(f"{library}\n" for library in macros))
        (work / "physical.v").write_text("".join(f"module {name}();\nendmodule\n" for name in sorted(physical)))
        summary = [{"index": chain["index"], "length": len(chain["members"]), "inversions": chain["inversions"],
                    "root": chain["root"], "members": chain["members"]} for chain in chains]
        (work / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
        macro_cells = {library.stem for library in macros}
        mapped, copied, filled, unused, kept, macro_pins, gates = write_files(work, design, chains, parities,
                                                                              reference, merged, netlist.module,
                                                                              macro_cells)
        print(f"scan_capture: {mapped} scan flip-flops matched to RTL register bits, {len(flops)} in the chains",
              flush=True)
        print(f"scan_capture: RTL register bits without a flip-flop: {copied} merged or constant, "
              f"{filled} removed (filled both ways), {unused} unused", flush=True)
        print(f"scan_capture: {kept} registers outside the chains, {macro_pins} macro outputs, "
              f"{gates} clock gates", flush=True)
        if mapped != len(flops):
            raise TraceError(f"{len(flops) - mapped} scan flip-flops were not matched")
    except TraceError as error:
        print(f"scan_capture FAIL: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
