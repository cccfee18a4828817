#!/usr/bin/env python3
"""Trial, not part of the flow: power of the clock tree's cells in a
sign-off run, from its per-instance power table (build/signoff/ifs/power/
instances.tsv). A clock-tree cell is a clock gate or copy (ICG), or a cell
named by the tree stage's scripts: clktree_, clk_root, clksplit_, clkbal_,
clksched_, clkport_, the schedule's copies' levels (*_sched_leaf, _mid,
_drive), and the tree builder's clkbuf_ and clkload cells. Fails on a table
without the expected columns or without any such cell.
"""
import csv
import re
import sys

NAMES = re.compile(r"(^|/)(clktree_|clk_root|clksplit_|clkbal_|clksched_|clkport_|clkbuf_|clkload)")
COPIES = re.compile(r"_sched(_stream)?_(leaf|mid|drive)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_cells_power.py INSTANCES_TSV")
    count = 0
    clock = 0.0
    total = 0.0
    with open(sys.argv[1]) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"clock_cells_power: FAIL no column {', '.join(sorted(missing))}")
        for row in reader:
            power = float(row["total_w"])
            total += power
            name = row["instance"]
            if NAMES.search(name) or row["cell"].startswith("ICG") or COPIES.search(name):
                count += 1
                clock += power
    if not count:
        sys.exit("clock_cells_power: FAIL no clock-tree cell found")
    print(f"clock_cells_power: {count} clock-tree cells, {clock * 1e3:.2f} mW of the table's {total * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
