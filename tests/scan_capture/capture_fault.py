"""Test-mode fault in a netlist copy."""

import argparse
import pathlib
import sys

# Import the scan trace without leaving bytecode in its folder
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import plant_fault  # noqa: E402
import scan_chains  # noqa: E402
from scan_chains import TraceError, display  # noqa: E402


def source_port(design, instance, pin):
    """The input port that drives a pin through buffers and inverters, with the inversions, or None."""
    bits = design.instances[instance][1].get(pin)
    if not bits or len(bits) != 1:
        return None, 0
    net = design.find(bits[0])
    if net.startswith("1'b"):
        return None, 0
    driver, inversions = design.trace_back(net, f"{pin} of {display(instance)}")
    if driver[0] != "port":
        return None, 0
    return driver[1], inversions


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with test_mode tied low at one function.")
    parser.add_argument("kind", choices=["gate", "bypass"])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty-folder", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # Read the netlist and trace the chains for their clock roots
    try:
        netlist = scan_chains.read_netlist(arguments.netlist)
        libraries, macros, used = scan_chains.kit_libraries(arguments.liberty_folder, netlist)
        cells = {}
        for library in libraries + macros:
            scan_chains.read_liberty(library, used, cells)
        design = scan_chains.Design(netlist, cells)
        chains, _, _ = scan_chains.trace_chains(design)
    except TraceError as error:
        raise SystemExit(f"plant: {error}")
    roots = {chain["root"] for chain in chains}

    # Find the cell that forms the clock gates' test enable
    enable_drivers = set()
    for instance, (cell_name, _) in design.instances.items():
        if design.role(instance)[0] != "gate":
            continue
        cell = design.cells[cell_name]
        for pin, data in cell.pins.items():
            if data.get("clock_gate_test_pin") == "true":
                driver, _ = design.trace_back(design.net_of(instance, pin), f"{pin} of {display(instance)}")
                if driver[0] == "cell":
                    enable_drivers.add(driver[1])
    if len(enable_drivers) != 1:
        raise SystemExit(f"plant: the clock gates' test pins come from {len(enable_drivers)} cells, not from one")
    enable_driver = enable_drivers.pop()

    # Choose the test_mode pins to tie
    # The gate fault ties the test_mode input of the test enable. The bypass
    # fault ties every other test_mode load but the clock multiplexers, which
    # are the reset synchronizers' bypasses.
    ties = []
    for instance, (cell_name, connections) in design.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None or design.role(instance)[0] in ("buffer", "inverter"):
            continue
        if arguments.kind == "gate" and instance != enable_driver:
            continue
        if arguments.kind == "bypass" and (instance == enable_driver or display(instance) in roots):
            continue
        for pin in cell.inputs():
            port, inversions = source_port(design, instance, pin)
            if port == "test_mode":
                ties.append((instance, pin, f"1'b{inversions % 2}"))
    if not ties:
        raise SystemExit(f"plant: no test_mode pin found for the {arguments.kind} fault")

    # Write the copy
    text = arguments.netlist.read_text()
    for instance, pin, constant in ties:
        text = plant_fault.replace_pin(text, instance, pin, constant)
        print(f"plant: tied {pin} of {design.instances[instance][0]} {display(instance)} to {constant}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
