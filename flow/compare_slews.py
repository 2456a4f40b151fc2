#!/usr/bin/env python3
"""Compare the signal slews of one run on its global routes and routed.

Reads the tables that flow/report_signal_slews.tcl writes, one for each
corner and each kind of parasitics, named KIND_CORNER.tsv in one folder
(grt_SS.tsv ... routed_FF.tsv), and prints:

- the ten worst signal slews at each corner, on each kind;
- for the nets estimated at 150 ps or more on the global routes, the
  ratio of the worst routed slew over the three corners to the worst
  estimate over the three corners, as a distribution and its largest
  cases;
- every net that case analysis holds in either mode, with its worst
  slew at the worst corner on both kinds and the ratio.

Usage: compare_slews.py FOLDER [--held-limit N]
A table that is missing or has an unparsed line stops the script.
"""

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")
KINDS = ("grt", "routed")
COLUMNS = ["net", "slew_ps", "driver_slew_ps", "driver", "loads", "pin_cap_fF", "held", "wire", "vias"]


def load(path):
    if not os.path.exists(path):
        sys.exit(f"compare_slews: {path} is missing")
    table = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    sys.exit(f"compare_slews: {path}:{number}: unexpected header {fields}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"compare_slews: {path}:{number}: unparsed line {line.strip()!r}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slew_ps"] = float(row["slew_ps"])
                row["driver_slew_ps"] = float(row["driver_slew_ps"])
                row["loads"] = int(row["loads"])
            except ValueError:
                sys.exit(f"compare_slews: {path}:{number}: unparsed line {line.strip()!r}")
            table[row["net"]] = row
    if not table:
        sys.exit(f"compare_slews: {path} holds no net")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--floor", type=float, default=150.0,
                        help="estimate in ps from which a net enters the ratio (150)")
    arguments = parser.parse_args()
    tables = {(kind, corner): load(os.path.join(arguments.folder, f"{kind}_{corner}.tsv"))
              for kind in KINDS for corner in CORNERS}

    print("Ten worst signal slews, ps (case analysis lifted)")
    for kind in KINDS:
        for corner in CORNERS:
            rows = sorted(tables[kind, corner].values(), key=lambda row: -row["slew_ps"])
            over = sum(row["slew_ps"] > 290.0 for row in rows)
            print(f"  {kind:6s} {corner}: {over} nets over 290 ps")
            for row in rows[:10]:
                print(f"    {row['slew_ps']:6.1f}  {row['net']:34s} {row['driver']:12s} "
                      f"{row['loads']:3d} loads  held {row['held']}")

    def worst(kind, net):
        rows = [tables[kind, corner].get(net) for corner in CORNERS]
        if None in rows:
            return None
        return max(row["slew_ps"] for row in rows)

    ratios = []
    for net, row in tables["grt", "SS"].items():
        estimate = worst("grt", net)
        routed = worst("routed", net)
        if estimate is None or routed is None or estimate < arguments.floor:
            continue
        ratios.append((routed / estimate, net, estimate, routed, row))
    if not ratios:
        sys.exit("compare_slews: no net reaches the floor on the global routes")
    ratios.sort()
    print()
    print(f"Worst routed slew over worst estimate, nets estimated at {arguments.floor:.0f} ps or more: {len(ratios)}")
    for share in (0.5, 0.9, 0.95, 0.99):
        print(f"  {share * 100:4.0f}th percentile {ratios[min(len(ratios) - 1, int(share * len(ratios)))][0]:.3f}")
    print(f"  largest          {ratios[-1][0]:.3f}")
    print("  ten largest: ratio, estimate, routed, net, driver, loads, routed wire")
    for ratio, net, estimate, routed, row in ratios[-10:][::-1]:
        wire = tables["routed", "SS"][net]["wire"]
        print(f"    {ratio:5.2f} {estimate:6.1f} {routed:6.1f}  {net:34s} {row['driver']:12s} {row['loads']:3d}  {wire}")

    print()
    held = [net for net, row in tables["grt", "SS"].items() if row["held"] != "-"]
    print(f"Nets that case analysis holds in either mode: {len(held)}")
    print("  held       estimate  routed  ratio  loads  driver        net")
    rows = []
    for net in held:
        estimate = worst("grt", net)
        routed = worst("routed", net)
        if estimate is None or routed is None:
            print(f"  {net}: not in every table")
            continue
        rows.append((routed, estimate, net))
    for routed, estimate, net in sorted(rows, reverse=True):
        row = tables["grt", "SS"][net]
        print(f"  {row['held']:10s} {estimate:8.1f} {routed:7.1f}  {routed / max(estimate, 1e-9):5.2f}  "
              f"{row['loads']:5d}  {row['driver']:12s}  {net}")


if __name__ == "__main__":
    main()
