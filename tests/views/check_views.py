# Hand-off view checks

import argparse
import os
import re
import sys

import klayout.db as db

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Arcs that each mode must give, by port pattern
REQUIRED = {
    "func": [
        (r"clk_core", "clock_tree"),
        (r"(ref_[ab]_[iq]\[\d+\]|ref_[ab]_valid|rx_[iq]\[\d+\]|rx_type|rx_valid|div_sync)", "setup_hold"),
        (r"(clean_[iq]\[\d+\]|clean_valid)", "clock_to_output"),
    ],
    "shift": [
        (r"scan_clk", "clock_tree"),
        (r"scan_in\[\d+\]", "setup_hold"),
        (r"scan_out\[\d+\]", "clock_to_output"),
    ],
}


class CheckFailed(Exception):
    pass


def say(text):
    print(f"views_qa: {text}", flush=True)


def require(condition, text):
    if not condition:
        raise CheckFailed(text)


# Liberty reader
# Every statement must be a group, a simple or a complex attribute, or the
# file fails, so that no line is passed over unread.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            require(not rest, f"{path}: cannot read from line {text.count(chr(10), 0, position) + 1}")
            return tokens
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        line = text.count("\n", 0, match.start()) + 1
        if string is not None:
            tokens.append(("word", string[1:-1], line))
        elif symbol is not None:
            tokens.append(("symbol", symbol, line))
        elif word is not None:
            tokens.append(("word", word, line))


def liberty_group(tokens, index, path, top=False):
    def token(position):
        require(position < len(tokens), f"{path}: the file ends inside a statement")
        return tokens[position]

    statements = []
    while index < len(tokens):
        kind, value, line = tokens[index]
        if kind == "symbol" and value == "}":
            require(not top, f"{path}:{line}: '}}' closes no group")
            return statements, index + 1
        require(kind == "word", f"{path}:{line}: unexpected '{value}'")
        name = value
        index += 1
        kind, value, line = token(index)
        if value == ":":
            words = []
            index += 1
            while token(index)[1] != ";":
                require(token(index)[0] == "word", f"{path}:{line}: bad value of {name}")
                words.append(token(index)[1])
                index += 1
            statements.append(("attribute", name, " ".join(words), []))
            index += 1
        elif value == "(":
            arguments = []
            index += 1
            while token(index)[1] != ")":
                if token(index)[1] != ",":
                    arguments.append(token(index)[1])
                index += 1
            index += 1
            kind, value, line = token(index)
            if value == "{":
                body, index = liberty_group(tokens, index + 1, path)
                statements.append(("group", name, arguments, body))
            else:
                require(value == ";", f"{path}:{line}: '{name}(...)' ends with '{value}', not ';'")
                statements.append(("complex", name, arguments, []))
                index += 1
        else:
            raise CheckFailed(f"{path}:{line}: '{name}' is followed by '{value}'")
    require(top, f"{path}: a group is not closed")
    return statements, index


def read_liberty(path):
    with open(path) as file:
        tokens = liberty_tokens(file.read(), path)
    statements, _ = liberty_group(tokens, 0, path, top=True)
    libraries = [s for s in statements if s[0] == "group" and s[1] == "library"]
    require(len(libraries) == 1, f"{path}: {len(libraries)} library groups")
    return libraries[0]


def attribute(body, name):
    for kind, key, value, _ in body:
        if kind == "attribute" and key == name:
            return value
    return None


def liberty_cell(path):
    library = read_liberty(path)
    _, _, arguments, body = library
    cells = [s for s in body if s[0] == "group" and s[1] == "cell"]
    require(len(cells) == 1 and cells[0][2] == ["tlc"], f"{path}: the library holds no single cell tlc")
    voltage = attribute(body, "nom_voltage")
    require(voltage is not None, f"{path}: no nom_voltage")
    pins = {}
    supplies = {}

    def collect(statements):
        for kind, key, values, inner in statements:
            if kind != "group":
                continue
            if key == "bus":
                collect(inner)
            elif key == "pin":
                arcs = []
                for kind2, key2, _, timing in inner:
                    if kind2 == "group" and key2 == "timing":
                        tables = {}
                        for kind3, key3, _, table in timing:
                            if kind3 == "group":
                                numbers = [s for s in table if s[0] == "complex" and s[1] == "values"]
                                require(numbers, f"{path}: pin {values[0]} has a {key3} table without values")
                                tables[key3] = [float(number) for text in numbers[0][2] for number in text.split(",")]
                        arcs.append((attribute(timing, "related_pin"), attribute(timing, "timing_type"), tables))
                pins[values[0]] = (attribute(inner, "direction"), arcs)
            elif key == "pg_pin":
                supplies[values[0]] = attribute(inner, "pg_type")

    collect(cells[0][3])
    return {"name": arguments[0], "voltage": float(voltage), "pins": pins, "supplies": supplies}


# LEF reader for the abstract that OpenROAD writes
def read_lef(path):
    pins = {}
    obstructions = set()
    size = None
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                           "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pins[pin]["shapes"].append((layer, box))
            elif keyword == "END":
                if len(words) == 1:
                    section = None
                elif pin and words[1] == pin:
                    pin = None
            else:
                raise CheckFailed(f"{path}:{number}: cannot read '{line}'")
    require(macro == "tlc" and size, f"{path}: no macro tlc with a size")
    return {"size": size, "pins": pins, "obstructions": obstructions}


# Netlist ports from the module header of the final netlist
def netlist_ports(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^module tlc \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    require(match, f"{path}: no module tlc")
    names = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                match.group(2), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    require(declared == set(names), f"{path}: the port list and the declarations differ")
    macros = {}
    for module in re.findall(r"^\s*(fake\w+)\s+\S+\s*\(", match.group(2), re.M):
        macros[module] = macros.get(module, 0) + 1
    return ports, macros


def compare(first, second, text):
    missing = sorted(set(first) - set(second))
    extra = sorted(set(second) - set(first))
    require(not missing and not extra,
            f"{text}: missing {' '.join(missing[:4]) or 'none'}, extra {' '.join(extra[:4]) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    views = arguments.views

    # Read the netlist, abstract and pin order
    ports, macros = netlist_ports(os.path.join(views, "tlc.v"))
    say(f"netlist: {len(ports)} port bits, macros {macros}")
    lef = read_lef(os.path.join(views, "tlc.lef"))
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    compare(ports, signals, "LEF pins against the netlist ports")
    for name, direction in ports.items():
        require(signals[name]["direction"] == direction.upper(),
                f"LEF pin {name} is {signals[name]['direction']}, the netlist port {direction}")
        require(signals[name]["shapes"], f"LEF pin {name} has no shape")
    require(power, "the LEF has no supply pins")
    require(lef["obstructions"], "the LEF has no obstructions")
    say(f"LEF: {lef['size'][0]} x {lef['size'][1]} um, {len(signals)} signal pins equal the netlist ports, "
        f"supplies {sorted(power)}, obstructions on {' '.join(sorted(lef['obstructions']))}")

    order = {}
    with open(os.path.join(views, "tlc_pin_order.txt")) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            require(len(fields) == 7, f"pin order: cannot read '{line.strip()}'")
            order[fields[0]] = fields[1:]
    compare(ports, order, "pin order against the netlist ports")
    for name, (direction, edge, layer, track, x, y) in order.items():
        shape_layer, (x0, y0, x1, y1) = signals[name]["shapes"][0]
        require(direction == ports[name] and layer == shape_layer and
                abs((x0 + x1) / 2 - float(x)) < 0.001 and abs((y0 + y1) / 2 - float(y)) < 0.001,
                f"pin order: {name} differs from its LEF pin")
    say(f"pin order: {len(order)} ports agree with the LEF")

    # Read every Liberty file
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(views, f"tlc_{mode}_{corner}.lib")
            model = liberty_cell(path)
            require(model["name"] == f"tlc_{mode}_{corner}", f"{path}: library {model['name']}")
            compare(ports, model["pins"], f"{path}: Liberty pins against the netlist ports")
            for name, direction in ports.items():
                require(model["pins"][name][0] == direction, f"{path}: pin {name} is {model['pins'][name][0]}")
            compare(power, model["supplies"], f"{path}: pg_pins against the LEF supplies")
            models[mode, corner] = model
        say(f"Liberty {mode}: pins equal the netlist ports at SS, TT and FF")

    # Check the arcs that each mode must give
    for mode in MODES:
        for corner in CORNERS:
            pins = models[mode, corner]["pins"]
            for pattern, kind in REQUIRED[mode]:
                matched = [name for name in pins if re.fullmatch(pattern, name)]
                require(matched, f"tlc_{mode}_{corner}: no port matches {pattern}")
                for name in matched:
                    types = {arc[1] for arc in pins[name][1]}
                    needed = {"clock_tree": {"min_clock_tree_path", "max_clock_tree_path"},
                              "setup_hold": {"setup_rising", "hold_rising"},
                              "clock_to_output": {"rising_edge"}}[kind]
                    require(needed <= types, f"tlc_{mode}_{corner}: {name} lacks {' '.join(sorted(needed - types))}")

    # Compare clock-to-output between the corners
    compared = 0
    for mode in MODES:
        for name, (_, arcs) in models[mode, "ss"]["pins"].items():
            for related, kind, tables in arcs:
                if kind != "rising_edge":
                    continue
                fast = [arc for arc in models[mode, "ff"]["pins"][name][1] if arc[:2] == (related, kind)]
                require(len(fast) == 1, f"tlc_{mode}_ff: {name} has {len(fast)} clock-to-output arcs from {related}")
                for table in ("cell_rise", "cell_fall"):
                    slow_values = tables.get(table)
                    fast_values = fast[0][2].get(table)
                    require(slow_values and fast_values and len(slow_values) == len(fast_values),
                            f"tlc_{mode}: {name} {table} tables differ in shape")
                    worst = max(f - s for f, s in zip(fast_values, slow_values))
                    require(worst < 0, f"tlc_{mode}: {name} {table} is {worst:+.1f} ps slower at FF than at SS")
                compared += 1
    say(f"Liberty: clock-to-output is smaller at FF than at SS on all {compared} arcs")

    # Check that the corners rise in voltage
    for mode in MODES:
        voltages = [models[mode, corner]["voltage"] for corner in CORNERS]
        require(voltages[0] < voltages[1] < voltages[2],
                f"{mode}: nominal voltages {voltages} at SS, TT and FF do not rise")
    say("Liberty: the nominal voltage rises from SS to TT to FF in both modes")

    # Compare the constraints with their sources
    for mode in MODES:
        with open(os.path.join(views, f"tlc_{mode}.sdc")) as file:
            header = file.readline()
            body = file.read()
        with open(os.path.join("constraints", f"tlc_{mode}.sdc")) as file:
            source = file.read()
        require(f"constraints/tlc_{mode}.sdc" in header and body == source,
                f"tlc_{mode}.sdc is not constraints/tlc_{mode}.sdc with a header line")
    say("SDC: both modes equal their committed sources")

    # Check the top cell and the macro references of the GDS
    layout = db.Layout()
    layout.read(os.path.join(views, "tlc.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    require(tops == ["tlc"], f"GDS: top cells {tops}, not tlc alone")
    top = layout.top_cells()[0]
    references = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in macros:
            references[name] = references.get(name, 0) + 1
    require(references == macros, f"GDS: macro references {references}, netlist instances {macros}")
    for name in macros:
        require(os.path.exists(os.path.join(arguments.platform, "lef", f"{name}.lef")),
                f"GDS: {name} is not a macro of the kit")
    say(f"GDS: top cell tlc references {references} by the kit's names")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        print(f"views_qa FAIL: {failure}", flush=True)
        sys.exit(1)
