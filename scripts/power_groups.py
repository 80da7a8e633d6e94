#!/usr/bin/env python3
# ============================================================================
# power_groups.py : a sign-off power run's instances by group
# ============================================================================
"""Sum a sign-off run's power/instances.tsv by group of cells.

power_groups.py RUN_FOLDER [RUN_FOLDER ...]

Tree cells are those that the tree builder and the flow's clock scripts
name (clkbuf*, delaybuf*, clkload*, clk_entry, clk_middle, *clk_balance*).
"""

import collections
import csv
import os
import re
import sys

GROUPS = ["clock tree", "registers", "clock gates", "SRAMs", "hold delay cells", "logic and data buffers",
          "ties, fill, taps, diodes"]


def group_of(instance, cell):
    leaf = instance.split("/")[-1]
    if re.match(r"(clkbuf|delaybuf|clkload|clk_entry|clk_middle)", leaf) or "clk_balance" in leaf:
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if re.search(r"lgcp", cell):
        return "clock gates"
    if re.search(r"sg13g2_(s?dfr|dfr|sdf|dllr|dlh)", cell):
        return "registers"
    if cell.startswith("sg13g2_dlygate") or leaf.startswith("hold"):
        return "hold delay cells"
    if re.search(r"sg13g2_(tie|fill|decap|antenna)", cell) or leaf.startswith(("FILLER", "TAP", "ANTENNA")):
        return "ties, fill, taps, diodes"
    return "logic and data buffers"


def summarize(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    count = collections.Counter()
    power = collections.Counter()
    tree_cells = collections.Counter()
    tree_power = collections.Counter()
    rows = 0
    with handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            group = group_of(row["instance"], row["cell"])
            watts = float(row["total_w"])
            count[group] += 1
            power[group] += watts
            if group == "clock tree":
                tree_cells[row["cell"]] += 1
                tree_power[row["cell"]] += watts
    if rows == 0:
        sys.exit(f"FAIL {path} has no instance")
    total = sum(power.values())
    print(f"{folder}: {rows} instances, {1000 * total:.2f} mW")
    for group in GROUPS:
        print(f"  {group:26s} {count[group]:7d}  {1000 * power[group]:7.2f} mW  {100 * power[group] / total:5.1f}%")
    print("  tree cells by size:")
    for cell, number in sorted(tree_cells.items(), key=lambda item: -tree_power[item[0]]):
        print(f"    {cell:22s} {number:6d}  {1000 * tree_power[cell]:7.2f} mW")
    return 0


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for folder in sys.argv[1:]:
        summarize(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
