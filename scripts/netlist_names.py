#!/usr/bin/env python3
# ==============================================================================
# netlist_names.py  Flop renaming of register_names.tcl in a netlist
# ==============================================================================
"""Usage: netlist_names.py LISTING NETLIST OUTPUT

Exits 1 when a listed flop is not found exactly once."""

import re
import sys


def read_listing(path):
    """Old and new flat name per line, escapes removed"""
    names = {}
    for number, line in enumerate(open(path), 1):
        fields = line.replace("\\", "").split()
        if len(fields) != 2:
            sys.exit(f"netlist_names: unparsed line {number} of {path}: {line.strip()}")
        names[fields[0]] = fields[1]
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    listing, netlist, output = sys.argv[1:]
    names = read_listing(listing)
    text = open(netlist).read()

    # Yosys keeps one module for each instance path, so a flat name gives
    # its module and the cell name inside it.
    modules = {}
    for match in re.finditer(r"^module \\?(\S+?)\s*\(", text, re.M):
        modules[match.group(1).split("$")[-1]] = match.start()
    starts = sorted(modules.values()) + [len(text)]

    renames = {}
    for old, new in names.items():
        path, _, cell = old.rpartition("/")
        new_path, _, new_cell = new.rpartition("/")
        scope = "skinkor_oam." + path.replace("/", ".")
        if path != new_path or scope not in modules:
            sys.exit(f"netlist_names: no module for {old}")
        renames.setdefault(modules[scope], {})[cell] = new_cell

    pieces = []
    found = 0
    for start, end in zip(starts, starts[1:]):
        body = text[start:end]
        cells = renames.get(start)
        if cells:
            def rename(match):
                return match.group(1) + "\\" + cells[match.group(2)] + " "
            pattern = r"^(\s+\S+ )\\(" + "|".join(re.escape(cell) for cell in cells) + r") "
            body, count = re.subn(pattern, rename, body, flags=re.M)
            if count != len(cells):
                sys.exit(f"netlist_names: {count} of {len(cells)} flops found in the module at offset {start}")
            found += count
        pieces.append(body)

    with open(output, "w") as stream:
        stream.write(text[:starts[0]] + "".join(pieces))
    print(f"netlist_names: {found} flops renamed")


if __name__ == "__main__":
    main()
