#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a final DEF, for the hand-off
# ============================================================================

import argparse
import re
import sys

PREFIX = "spare_"

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def read_spares(path):
    design = None
    units = None
    spares = []
    with open(path) as source:
        for line in source:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                break
        # Statements end with a semicolon and may run over several lines.
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.search(statement)
            statement = ""
            if match and match.group(1).startswith(PREFIX):
                name, cell, status, x, y, orient = match.groups()
                spares.append((name, cell, int(x), int(y), orient, status))
    if design is None or units is None:
        sys.exit(f"spare_list: {path} has no DESIGN or UNITS line")
    return design, units, spares


def group_order(spare):
    return [int(part) if part.isdigit() else part for part in spare[0].split("_")]


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--used", help="list of spares that a change has taken, which are left out")
    args = parser.parse_args()

    design, units, spares = read_spares(args.def_file)
    if not spares:
        sys.exit(f"spare_list: {args.def_file} has no instance named {PREFIX}*")

    # A used spare keeps its name, so only the list tells it apart.
    used = set()
    if args.used:
        with open(args.used) as source:
            used = {line.split()[0] for line in source if line.strip() and not line.startswith("#")}
        unknown = used - {spare[0] for spare in spares}
        if unknown:
            sys.exit(f"spare_list: {args.used} names {len(unknown)} cells that are no spares, such as {sorted(unknown)[0]}")
        spares = [spare for spare in spares if spare[0] not in used]

    groups = {name.split("_")[1] for name, *_ in spares}
    counts = {}
    for _, cell, *_ in spares:
        counts[cell] = counts.get(cell, 0) + 1

    print(f"# Spare cells of {design}, {len(spares)} in {len(groups)} groups, from {args.def_file}")
    if used:
        print(f"# Free spares only: the {len(used)} cells listed in {args.used} are in use.")
    print("# Locations are the lower left corners in um, in the design's own coordinates.")
    print(f"# {'instance':<24} {'cell':<22} {'x_um':>9} {'y_um':>9}  orient  status")
    for name, cell, x, y, orient, status in sorted(spares, key=group_order):
        print(f"  {name:<24} {cell:<22} {x / units:9.3f} {y / units:9.3f}  {orient:<6}  {status}")
    print("#")
    print(f"# {'cell':<22} {'count':>5}")
    for cell in sorted(counts):
        print(f"# {cell:<22} {counts[cell]:5d}")


if __name__ == "__main__":
    main()
