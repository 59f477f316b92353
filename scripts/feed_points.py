#!/usr/bin/env python3
# ============================================================================
# feed_points.py : top-level IR-drop sources from the final DEF
# ============================================================================
"""Write the [power] sources of the top's sign-off configuration.

The chip grid feeds every M7 strap at y = 15 + 40 n um. The analysis takes
the first strap of each net and then one strap in 16, starting at the
ninth, and puts each source where the M6 line of that net nearest to the
feed row crosses the strap, or at the line's end nearest to the strap where
the line stops short of it by at most MAX_DISTANCE_UM. The M6
lines are read from the rows of M6-to-M7 vias in the DEF, each running from
its first via to its last without a gap wider than MAX_GAP_UM, so that a
crossing without a via of its own still counts. With --check the script
only compares the configuration with what it would write.
"""

import argparse
import math
import re
import sys

# Feed plan
FEED_PITCH_UM = 40.0
FEED_FIRST_UM = 15.0
STRAP_PITCH_UM = 0.192
STRAP_OFFSET_UM = {"VDD": 0.080, "VSS": 0.144}
STRAP_STEP = 16
MAX_DISTANCE_UM = 2.7
MAX_GAP_UM = 1.0
VIA_PREFIX = "via6_7_"
PER_LINE = 6


def read_vias(def_path):
    """Centres of the M6-to-M7 vias of each supply net, in um."""
    vias = {net: [] for net in STRAP_OFFSET_UM}
    units = None
    net = None
    in_special = False
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1) if found.group(1) in vias else None
            if net is None:
                continue
            for x, y, name in point.findall(line):
                if name.startswith(VIA_PREFIX):
                    vias[net].append((int(x) / units, int(y) / units))
    return vias


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                units = 1000.0
                return int(found.group(3)) / units, int(found.group(4)) / units
    raise SystemExit("feed points: no DIEAREA in the DEF")


def choose(vias, net, width, height, step):
    """Sources of one net, row by row from the south."""
    offset = STRAP_OFFSET_UM[net]
    straps = [0] + list(range(step // 2, int((width - offset) / STRAP_PITCH_UM) + 1, step))
    rows = []
    row = FEED_FIRST_UM
    while row < height:
        rows.append(row)
        row += FEED_PITCH_UM

    # M6 lines near each row, as runs of vias at one y
    by_y = {}
    for x, y in vias:
        by_y.setdefault(y, []).append(x)
    lines = []
    for y, xs in by_y.items():
        xs.sort()
        start = xs[0]
        for previous, x in zip(xs, xs[1:]):
            if x - previous > MAX_GAP_UM:
                lines.append((y, start, previous))
                start = x
        lines.append((y, start, xs[-1]))

    sources = []
    for row in rows:
        near = [line for line in lines if abs(line[0] - row) <= MAX_DISTANCE_UM]
        for strap in straps:
            x = offset + strap * STRAP_PITCH_UM
            best = None
            for y, first, last in near:
                # The crossing on this strap, else the line's end nearest to it
                cross = min(max(x, first), last)
                if abs(cross - x) > MAX_DISTANCE_UM:
                    continue
                rank = (abs(y - row), abs(cross - x))
                if best is None or rank < best[0]:
                    best = (rank, (cross, y))
            if best is None:
                raise SystemExit(f"feed points: no {net} M6 line within {MAX_DISTANCE_UM} um of ({x:.3f}, {row:.3f})")
            sources.append(best[1])
    return sources


def format_block(sources):
    lines = []
    for net in STRAP_OFFSET_UM:
        items = [f'["M7",{x:.3f},{y:.3f}]' for x, y in sources[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(items), PER_LINE):
            lines.append("    " + ", ".join(items[start:start + PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--step", type=int, default=STRAP_STEP, help="straps between sources")
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_path)
    vias = read_vias(arguments.def_path)
    for net, found in vias.items():
        if not found:
            raise SystemExit(f"feed points: no M6-to-M7 via of {net} in the DEF")
    sources = {net: choose(vias[net], net, width, height, arguments.step) for net in STRAP_OFFSET_UM}
    block = format_block(sources)

    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
    if not pattern.search(text):
        raise SystemExit(f"feed points: no sources block in {arguments.config}")
    updated = pattern.sub(lambda _: block, text, count=1)

    counts = ", ".join(f"{net} {len(points)}" for net, points in sources.items())
    if arguments.check:
        if updated != text:
            print(f"FAIL: the sources in {arguments.config} differ from the DEF's feed points ({counts})")
            return 1
        print(f"PASS: the sources in {arguments.config} are the DEF's feed points ({counts})")
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print(f"feed points written to {arguments.config}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
