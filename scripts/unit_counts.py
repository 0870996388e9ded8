#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py  Cell and flop counts per unit from synthesis
# ==============================================================================
"""Usage: unit_counts.py SYNTH_STAT

Reads the flow's synth_stat.txt (a hierarchical Yosys stat report) and prints
one row per unit with its copies, cells and flip-flops, then the total. Exits
non-zero when the report holds no module or a module without a cell count."""

import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL_TYPE = re.compile(r"^\s+(\d+)\s+[\d.eE+-]+\s+(\S+)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
LIBRARY_CELL = re.compile(r"_ASAP7_|^fakeram")


def parse(text):
    modules = {}
    name = None
    for line in text.splitlines():
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            modules[name] = {"cells": None, "flops": 0}
            continue
        if name is None:
            continue
        count = CELLS.match(line)
        if count:
            modules[name]["cells"] = int(count.group(1))
            continue
        cell = CELL_TYPE.match(line)
        if cell and modules[name]["cells"] is not None:
            number, kind = int(cell.group(1)), cell.group(2)
            if LIBRARY_CELL.search(kind) and FLOP.match(kind):
                modules[name]["flops"] += number
    return modules


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    modules = parse(open(sys.argv[1]).read())
    if not modules:
        sys.exit("unit_counts: no module in the report")

    units = defaultdict(lambda: [0, 0, 0])
    for name, figures in modules.items():
        if figures["cells"] is None:
            sys.exit(f"unit_counts: no cell count for {name}")
        unit = name.split("$")[0]
        units[unit][0] += 1
        units[unit][1] += figures["cells"]
        units[unit][2] += figures["flops"]

    print(f"{'unit':24}{'copies':>8}{'cells':>10}{'flops':>9}")
    for unit, (copies, cells, flops) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24}{copies:>8}{cells:>10,}{flops:>9,}")
    total_cells = sum(value[1] for value in units.values())
    total_flops = sum(value[2] for value in units.values())
    print(f"{'total':24}{'':>8}{total_cells:>10,}{total_flops:>9,}")


if __name__ == "__main__":
    main()
