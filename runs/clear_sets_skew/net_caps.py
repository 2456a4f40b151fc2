"""Print the capacitance of one net in a SPEF: to ground and to each coupled net.

Usage: python3 net_caps.py SPEF NET
Names are compared with their backslashes removed. A net that is not in the
file fails the script. Written for the trace of the clk_core skew in
runs/clear_sets.rst.
"""
import collections
import re
import sys

spef, target = sys.argv[1], sys.argv[2]
names = {}
caps = collections.Counter()
inside = False
section = None
found = False


def resolve(token):
    if token.startswith("*"):
        token = names.get(token[1:], token)
    return token.replace("\\", "")


with open(spef) as file:
    for line in file:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
            continue
        if line.startswith("*D_NET"):
            inside = resolve(line.split()[1]) == target
            found = found or inside
            section = None
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            break
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                caps[resolve(fields[2].split(":")[0])] += float(fields[3])
            elif len(fields) == 3:
                caps["(ground)"] += float(fields[2])
if not found:
    print(f"net_caps FAIL: {target} not in {spef}")
    sys.exit(1)
for net, value in caps.most_common():
    print(f"{value * 1000:8.3f} fF  {net}")
