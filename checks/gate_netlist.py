#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py : netlist copy for gate-level simulation
# ============================================================================

import argparse
import re
import sys

# The kit's cell models come in RVT only, and a cell's function does not
# depend on its threshold voltage, so every cell is mapped onto its RVT
# model. Tap, fill and decap cells have no function and are dropped.
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    mapped = 0
    dropped = 0
    try:
        source = open(args.netlist)
    except OSError as error:
        print(f"FAIL: no netlist to simulate: {error}")
        return 1
    with source, open(args.copy, "w") as copy:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
                continue
            line, changes = THRESHOLD.subn("_ASAP7_75t_R", line)
            mapped += changes
            copy.write(line)

    print(f"{args.netlist}: {mapped} cells mapped to RVT models, {dropped} physical cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
