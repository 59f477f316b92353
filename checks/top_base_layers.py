#!/usr/bin/env python3
# ============================================================================
# top_base_layers.py : metal-only top revision, outside and inside partitions
# ============================================================================

import argparse
import sys

from base_layers import SHOWN, change_notes, compare_base, layer_problems, read
from top_frozen import compare_outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--free", action="append", default=[],
                        help="partition cell, held to its base layers only")
    args = parser.parse_args()

    if not args.free:
        print("FAIL: top base layers: no partition cell given (--free)")
        return 1
    try:
        a = read(args.gds_a)
        b = read(args.gds_b)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: top base layers: cannot read the layouts: {error}")
        return 1
    if len(a.top_cells()) != 1 or len(b.top_cells()) != 1:
        print("FAIL: top base layers: each GDS must have exactly one top cell")
        return 1
    free = set(args.free)
    missing = [f"partition cell {name} missing in {label}" for name in sorted(free)
               for label, layout in (("A", a), ("B", b)) if layout.cell(name) is None]
    if missing:
        for line in missing:
            print(f"  {line}")
        print(f"FAIL: top base layers: {len(missing)} partition cells missing")
        return 1
    roots_a = [a.cell(name) for name in sorted(free)]
    roots_b = [b.cell(name) for name in sorted(free)]
    problems = layer_problems(a, roots_a, b, roots_b)
    if problems:
        for line in problems[:SHOWN]:
            print(f"  {line}")
        print(f"FAIL: top base layers: {len(problems)} layer problems in {args.gds_a} and {args.gds_b}")
        return 1

    outside, compared = compare_outside(a, b, free)

    # Inside each partition cell
    inside, changes, inside_compared = [], {}, 0
    for root_a, root_b in zip(roots_a, roots_b):
        inside_compared += compare_base(a, root_a, b, root_b, inside, changes)

    names = ", ".join(sorted(free))
    print(f"top base layers: A {args.gds_a}, B {args.gds_b}")
    print(f"top base layers: {compared} cells compared outside {names}, {len(outside)} differences; "
          f"{inside_compared} cells compared inside on the base layers, {len(inside)} differences")
    for line in change_notes(changes, f" inside {names}"):
        print(line)
    shown = SHOWN // 2 if outside and inside else SHOWN
    for line in outside[:shown] + inside[:shown]:
        print(f"  {line}")
    if outside or inside:
        print(f"FAIL: top base layers: {len(outside)} differences outside {names}, "
              f"{len(inside)} on the base layers inside, between {args.gds_a} and {args.gds_b}")
        return 1
    print(f"PASS: top base layers: {args.gds_b} equals {args.gds_a} outside {names} "
          f"and on the base layers inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
