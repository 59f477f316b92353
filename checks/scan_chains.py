#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain lengths and inversions for the shift bench
# ============================================================================

import argparse
import re
import sys

PARTITIONS = 8

HEADER = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s*$")
MEMBER = re.compile(r"^\s+(\S+)\s*$")


def read_chains(path):
    """Chain number to (flops, inversions, end), with the flop list checked."""
    chains = {}
    listed = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                current = int(header.group(1))
                chains[current] = (int(header.group(2)), int(header.group(3)), header.group(4))
                listed[current] = 0
            elif member and current is not None:
                listed[current] += 1
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    for chain, (flops, _, _) in chains.items():
        if listed[chain] != flops:
            raise ValueError(f"{path}: chain {chain} lists {listed[chain]} flops, its header {flops}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's scan description")
    parser.add_argument("--top", help="the top's scan description; the chains then run through the top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="plusargs file for the bench")
    args = parser.parse_args()

    try:
        partition = read_chains(args.partition)
        top = read_chains(args.top) if args.top else None
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    faults = []
    plusargs = [f"+chains={args.chains}"]
    print(f"{'chain':>5} {'top':>6} {'partition':>10} {'length':>7} {'inversions':>11}")
    for chain in range(args.chains):
        if chain not in partition:
            faults.append(f"the partition has no chain {chain}")
            continue
        flops, inversions, end = partition[chain]
        if end != f"scan_out[{chain}]":
            faults.append(f"partition chain {chain} ends at {end}")
        top_flops = 0
        length = flops
        total_inversions = inversions
        if top is not None:
            if chain not in top:
                faults.append(f"the top has no chain {chain}")
                continue
            top_flops, top_inversions, top_end = top[chain]
            if top_end != f"u_sc0/scan_in[{chain}]":
                faults.append(f"top chain {chain} ends at {top_end}, not at u_sc0")
            length = top_flops + PARTITIONS * flops
            total_inversions = top_inversions + PARTITIONS * inversions
        plusargs.append(f"+length{chain}={length} +inversions{chain}={total_inversions}")
        print(f"{chain:>5} {top_flops:>6} {flops:>10} {length:>7} {total_inversions:>11}")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
