#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells of a level
# ============================================================================

import argparse
import pathlib
import re
import sys

LIMIT_PCT = 35.0

# A stage file older than an earlier stage's is left over from an earlier
# run and is skipped. Within a stage the netlist is read before the DEF.
STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_route", "6_final"]

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def latest_stage(build):
    chosen = None
    for stage in STAGES:
        path = build / f"{stage}.v"
        if not path.exists():
            path = build / f"{stage}.def"
        if not path.exists():
            continue
        if chosen is None or path.stat().st_mtime >= chosen.stat().st_mtime:
            chosen = path
        else:
            print(f"note: {path} is older than {chosen.name}, skipped")
    return chosen


def count(path):
    pattern = COMPONENT if path.suffix == ".def" else CELL
    logic = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    in_components = path.suffix != ".def"
    with open(path, errors="replace") as text:
        for line in text:
            if path.suffix == ".def":
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
            if not in_components:
                continue
            match = pattern.match(line)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                physical += 1
            else:
                logic[match.group(2)] += 1
    return logic, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--file", help="netlist or DEF in place of the latest stage")
    args = parser.parse_args()

    if args.file:
        path = pathlib.Path(args.file)
    else:
        path = latest_stage(pathlib.Path(args.build) / args.level)
    if path is None or not path.exists():
        print(f"FAIL: {args.level}: no netlist or DEF to read")
        return 1

    logic, physical = count(path)
    total = sum(logic.values())
    if total == 0:
        print(f"FAIL: {args.level}: no standard cells found in {path}")
        return 1

    print(f"{args.level}: {path}")
    print(f"  {'Vt':<4} {'cells':>8} {'share':>8}")
    for vt, cells in logic.items():
        print(f"  {vt:<4} {cells:>8} {100.0 * cells / total:>7.1f}%")
    print(f"  {'all':<4} {total:>8}    (tap, fill and decap cells left out: {physical})")

    share = 100.0 * logic["SL"] / total
    if share > LIMIT_PCT:
        print(f"FAIL: {args.level}: SLVT share {share:.1f}% over {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS: {args.level}: SLVT share {share:.1f}%, at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
