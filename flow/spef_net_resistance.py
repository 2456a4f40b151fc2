#!/usr/bin/env python3
"""Resistance from a net's driver to each of its loads, from a SPEF file.

Usage: spef_net_resistance.py SPEF NET

Finds the net's *D_NET section through the SPEF's name map, builds the
graph of its *RES segments and prints the total wire capacitance, the
number of nodes and segments, and the least resistance from the driver
pin to each load pin, smallest first, with the load's instance name. A
tree has one segment fewer than nodes; a chain shows as resistances that
rise load by load. A missing net, driver or section stops the script.
"""

import heapq
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, wanted = sys.argv[1], sys.argv[2]
    names = {}
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER"):
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if names.get(fields[1], fields[1]) == wanted:
                    section = [line]
                    continue
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    break
    if not section or not section[-1].startswith("*END"):
        sys.exit(f"spef_net_resistance: no complete section for net {wanted} in {path}")
    part = None
    pins = []
    graph = defaultdict(list)
    segments = 0
    total_cap = float(section[0].split()[2])
    for line in section[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
            continue
        if part == "*CONN" and fields[0] == "*I":
            pins.append((fields[1], fields[2]))
        elif part == "*RES" and len(fields) == 4:
            graph[fields[1]].append((fields[2], float(fields[3])))
            graph[fields[2]].append((fields[1], float(fields[3])))
            segments += 1
    drivers = [pin for pin, direction in pins if direction == "O"]
    if len(drivers) != 1:
        sys.exit(f"spef_net_resistance: net {wanted} has {len(drivers)} drivers in {path}")
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        so_far, node = heapq.heappop(queue)
        if so_far > distance[node]:
            continue
        for other, resistance in graph[node]:
            if so_far + resistance < distance.get(other, float("inf")):
                distance[other] = so_far + resistance
                heapq.heappush(queue, (so_far + resistance, other))
    print(f"net {wanted}: wire capacitance {total_cap * 1000:.2f} fF, {len(graph)} nodes, {segments} segments")

    def label(pin):
        instance, _, term = pin.partition(":")
        return f"{names.get(instance, instance)}/{term}"

    loads = []
    for pin, direction in pins:
        if direction != "I":
            continue
        if pin not in distance:
            sys.exit(f"spef_net_resistance: load {label(pin)} is not joined to the driver")
        loads.append((distance[pin], label(pin)))
    for resistance, name in sorted(loads):
        print(f"  {resistance:8.1f} ohm  {name}")


if __name__ == "__main__":
    main()
