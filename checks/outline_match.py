#!/usr/bin/env python3
# ============================================================================
# outline_match.py : outlines and top ports against stepping A's
# ============================================================================

import argparse
import sys

SHOWN = 20
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


# ============================================================================
# DEF reading
# ============================================================================

def numbers(tokens, start, count, path):
    try:
        return [int(token) for token in tokens[start:start + count]]
    except ValueError:
        raise Unreadable(f"{path}: no coordinates in '{' '.join(tokens[start - 1:start + count + 1])}'")


def point_list(tokens, path):
    """Every ( x y ) pair of a token list."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Unreadable(f"{path}: broken point in '{' '.join(tokens)}'")
            points.append(tuple(numbers(tokens, index + 1, 2, path)))
            index += 4
        else:
            index += 1
    return points


def parse_pin(tokens, path):
    """Name, supply flag and ports of one pin statement."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"{path}: pin statement '{' '.join(tokens[:8])} ...'")
    name = tokens[1]
    use = "SIGNAL"
    special = False
    ports = []
    port = None
    index = 2
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+":
            raise Unreadable(f"{path}: pin {name}: '{tokens[index]}' where a '+' belongs")
        keyword = tokens[index + 1] if index + 1 < end else ""
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            special = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None, "orient": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None, "orient": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            if tokens[index] == "MASK":
                index += 2
            if tokens[index] != "(" or tokens[index + 4] != "(":
                raise Unreadable(f"{path}: pin {name}: layer {layer} without a rectangle")
            corners = point_list(tokens[index:index + 8], path)
            port["shapes"].append((layer,) + corners[0] + corners[1])
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None, "orient": None}
                ports.append(port)
            port["place"] = point_list(tokens[index:index + 4], path)[0]
            port["orient"] = tokens[index + 4]
            index += 5
        else:
            raise Unreadable(f"{path}: pin {name}: unknown keyword '{keyword}'")
    supply = special or use in SUPPLY_USES
    for each in ports:
        each["shapes"].sort()
    return name, supply, ports


def read_def(path):
    """Units, die and pins of a DEF, read as far as the end of its pins."""
    units = None
    die = None
    pins = {}
    in_pins = False
    finished = False
    tokens = []
    with open(path, errors="replace") as text:
        for line in text:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = point_list(line.split(), path)
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                finished = True
                break
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                name, supply, ports = parse_pin(tokens, path)
                pins[name] = (supply, ports)
                tokens = []
    if units is None or not die:
        raise Unreadable(f"{path}: no units or no die area")
    if not finished or tokens:
        raise Unreadable(f"{path}: the pins section does not end")
    return units, die, pins


# ============================================================================
# Comparison
# ============================================================================

def um(value, units):
    return value / float(units)


def die_text(die, units):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    return f"{um(max(xs) - min(xs), units):.3f} x {um(max(ys) - min(ys), units):.3f} um"


def edge_of(place, die):
    """The die side nearest to a port's place, and its place along that side."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    x, y = place
    gaps = [(x - min(xs), "west", y), (max(xs) - x, "east", y),
            (y - min(ys), "south", x), (max(ys) - y, "north", x)]
    _, side, along = min(gaps)
    return side, along


def port_order(pins, die):
    """Signal ports of each side in order along it."""
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, (supply, ports) in pins.items():
        if supply or not ports or ports[0]["place"] is None:
            continue
        side, along = edge_of(ports[0]["place"], die)
        sides[side].append((along, name))
    return {side: [name for _, name in sorted(found)] for side, found in sides.items()}


def compare_pin(name, reference, other, units, faults):
    if len(reference) != len(other):
        faults["shapes"].append(f"port {name} has {len(other)} ports, stepping A's {len(reference)}")
        return
    for index, (first, second) in enumerate(zip(reference, other)):
        label = name if len(reference) == 1 else f"{name} (port {index})"
        if first["shapes"] != second["shapes"]:
            faults["shapes"].append(f"port {label} has other shapes: {second['shapes'][:2]}, "
                                    f"stepping A's {first['shapes'][:2]}")
        if first["place"] != second["place"]:
            if first["place"] is None or second["place"] is None:
                faults["moved"].append(f"port {label} is placed in one stepping only")
            else:
                dx = um(second["place"][0] - first["place"][0], units)
                dy = um(second["place"][1] - first["place"][1], units)
                faults["moved"].append(f"port {label} moved by {dx:.3f}, {dy:.3f} um from stepping A's "
                                       f"{um(first['place'][0], units):.3f}, {um(first['place'][1], units):.3f}")
        elif first["orient"] != second["orient"]:
            faults["moved"].append(f"port {label} is turned to {second['orient']}, stepping A's {first['orient']}")


def compare_outline(level, reference, other, faults):
    units_a, die_a, _ = reference
    units_c, die_c, _ = other
    text_a = die_text(die_a, units_a)
    text_c = die_text(die_c, units_c)
    scaled_a = [(round(um(x, units_a), 3), round(um(y, units_a), 3)) for x, y in die_a]
    scaled_c = [(round(um(x, units_c), 3), round(um(y, units_c), 3)) for x, y in die_c]
    if scaled_a != scaled_c:
        faults["outline"].append(f"outline of the {level}: {scaled_c}, stepping A's {scaled_a}")
        print(f"  {level} outline {text_c}, stepping A's {text_a}")
    else:
        print(f"  {level} outline {text_c} at {scaled_c[0][0]:.3f}, {scaled_c[0][1]:.3f}, as stepping A's")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs=2, metavar=("A_DEF", "DEF"), required=True)
    parser.add_argument("--top", nargs=2, metavar=("A_DEF", "DEF"), required=True)
    parser.add_argument("--report", help="file for every difference")
    args = parser.parse_args()

    try:
        partition = [read_def(path) for path in args.partition]
        top = [read_def(path) for path in args.top]
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL: outlines: {error}")
        return 1

    faults = {kind: [] for kind in ("outline", "ports", "order", "shapes", "moved")}
    compare_outline("partition", partition[0], partition[1], faults)
    compare_outline("top", top[0], top[1], faults)

    # Ports, shapes and places
    units, die, pins_a = top[0]
    units_c, die_c, pins_c = top[1]
    if units_c != units:
        faults["outline"].append(f"the top's DEF has {units_c} units to the um, stepping A's {units}")
    for name in sorted(set(pins_a) - set(pins_c)):
        faults["ports"].append(f"port {name} of stepping A is missing")
    for name in sorted(set(pins_c) - set(pins_a)):
        faults["ports"].append(f"port {name} is not in stepping A")
    for name in sorted(set(pins_a) & set(pins_c)):
        compare_pin(name, pins_a[name][1], pins_c[name][1], units, faults)

    # Order along each side
    order_a = port_order(pins_a, die)
    order_c = port_order(pins_c, die_c)
    for side in order_a:
        first, second = order_a[side], order_c[side]
        if first == second:
            print(f"  {side:<6} {len(second):>4} signal ports, in stepping A's order")
            continue
        place = next((index for index, (a, c) in enumerate(zip(first, second)) if a != c),
                     min(len(first), len(second)))
        name_a = first[place] if place < len(first) else "none"
        name_c = second[place] if place < len(second) else "none"
        faults["order"].append(f"port order on the {side} edge differs from place {place}: "
                               f"{name_c}, stepping A's {name_a}")
        print(f"  {side:<6} {len(second):>4} signal ports, out of stepping A's order ({len(first)} there)")

    supply = sum(1 for supply, _ in pins_c.values() if supply)
    print(f"  top ports: {len(pins_c) - supply} signal and {supply} supply, stepping A's {len(pins_a)} in all")

    every = [fault for kind in faults.values() for fault in kind]
    if args.report:
        with open(args.report, "w") as report:
            report.write("".join(f"{fault}\n" for fault in every))
    if every:
        for fault in every[:SHOWN]:
            print(f"FAIL: {fault}")
        if len(every) > SHOWN:
            where = f", in {args.report}" if args.report else ""
            print(f"FAIL: {len(every) - SHOWN} more differences{where}")
        counts = ", ".join(f"{kind} {len(found)}" for kind, found in faults.items() if found)
        print(f"FAIL: outlines and top ports differ from stepping A's ({counts})")
        return 1
    print(f"PASS: outlines of both levels and all {len(pins_c)} top ports are stepping A's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
