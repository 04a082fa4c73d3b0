#!/usr/bin/env python3
"""Cells by module"""
import re
import sys
from collections import defaultdict

# Read each module's own cells and its submodules from the Yosys statistics
stat_path, out_path = sys.argv[1:3]
print(f"synth_cells: reading {stat_path}")
local = {}
children = defaultdict(dict)
module = None
for line in open(stat_path):
    header = re.match(r"^=== (.+) ===$", line)
    if header:
        module = header.group(1).lstrip("\\")
        if module == "design hierarchy":
            break
        continue
    if module is None:
        continue
    cells = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
    if cells:
        local[module] = (int(cells.group(1)), float(cells.group(2)))
        continue
    child = re.match(r"^\s+(\d+)\s+-\s{3}(\S+)$", line)
    if child:
        children[module][child.group(2).lstrip("\\")] = int(child.group(1))

# Count the instances of each module from the top down
top = "gms"
instances = defaultdict(int)
def visit(name, count):
    instances[name] += count
    for child, number in children[name].items():
        visit(child, count * number)
visit(top, 1)

# Write the table
def short(name):
    match = re.match(r"^\$paramod\\?([^\\]+)\\(\w+)=s\d+'([01]+)$", name)
    if match:
        return f"{match.group(1)} ({match.group(2)}={int(match.group(3), 2)})"
    return name
rows = sorted(instances, key=lambda name: -local[name][0] * instances[name])
total_cells = sum(local[name][0] * instances[name] for name in rows)
total_area = sum(local[name][1] * instances[name] for name in rows)
with open(out_path, "w") as out:
    out.write(f"Cells by module, written by scripts/synth_cells.py from {stat_path}\n\n")
    out.write(f"{'module':34} {'instances':>9} {'cells each':>10} {'cells':>8} {'share':>6} {'area um2':>10}\n")
    for name in rows:
        cells, area = local[name]
        count = instances[name]
        out.write(f"{short(name):34} {count:9d} {cells:10d} {cells * count:8d} "
                  f"{100.0 * cells * count / total_cells:5.1f}% {area * count:10.1f}\n")
    out.write(f"{'total':34} {'':9} {'':10} {total_cells:8d} {100.0:5.1f}% {total_area:10.1f}\n")
print(open(out_path).read())
