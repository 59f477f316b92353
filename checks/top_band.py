#!/usr/bin/env python3
# ============================================================================
# top_band.py : top wiring against a partition's metal-only changes
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db

from base_layers import BASE_LAYERS, METAL_LAYERS, read
from top_frozen import compare_cell, layer_keys

SHOWN   = 20
CHECKED = ("V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7")

# The DEF reader streams the top's placement regions on the first layer
# number that the kit's map leaves free. They hold no metal.
TOP_ONLY_LAYERS = {31: "REGIONS"}

# DEF orientation to KLayout rotation and mirror code
ORIENTATIONS = {
    "N":  db.DTrans.R0,
    "W":  db.DTrans.R90,
    "S":  db.DTrans.R180,
    "E":  db.DTrans.R270,
    "FS": db.DTrans.M0,
    "FE": db.DTrans.M45,
    "FN": db.DTrans.M90,
    "FW": db.DTrans.M135,
}


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def lef_spacings(path):
    """Minimum spacing of each layer of a technology LEF, in um, with its source."""
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} does not exist")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    spacings = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        plain = re.sub(r'"[^"]*"', "", body)
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", plain, re.M)]
        if values:
            spacings[name] = (min(values), "SPACING")
            continue
        # Cut layers above V2 give their spacing only in the LEF58 table.
        table = re.search(r'LEF58_SPACINGTABLE\s+"[^"]*?DEFAULT\s+([0-9.]+)', body)
        if table:
            spacings[name] = (float(table.group(1)), "LEF58_SPACINGTABLE DEFAULT")
    return spacings


def def_components(path, master):
    """Name, place and orientation of each placed instance of a master in a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"top DEF {path} does not exist")
    units, section, placed = None, [], []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = [line]
            elif section:
                if line.startswith("END COMPONENTS"):
                    break
                section.append(line)
    if units is None or not section:
        raise CheckError(f"{path} has no units or no COMPONENTS section")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for match in pattern.finditer(" ".join(section)):
        name, cell, x, y, orientation = match.groups()
        if cell == master:
            placed.append((name, int(x) / units, int(y) / units, orientation))
    return placed


def unknown_layers(layout, label):
    """Layer numbers that hold shapes and that the check cannot name."""
    known = set(METAL_LAYERS) | set(BASE_LAYERS) | set(TOP_ONLY_LAYERS)
    problems = []
    for (number, datatype), index in sorted(layer_keys(layout).items()):
        if number in known:
            continue
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            problems.append(f"unknown layer {number}/{datatype} in {label}")
    return problems


def layer_indexes(layout, number):
    return [index for (key, index) in sorted(layer_keys(layout).items()) if key[0] == number]


def outline(layout, cell):
    """Die area of a streamed partition (235/0), in database units."""
    index = layout.find_layer(235, 0)
    box = cell.bbox(index) if index is not None else db.Box()
    if box.empty():
        raise CheckError(f"cell {cell.name} has no die area on 235/0")
    return box


# ============================================================================
# Added and removed shapes of the partition
# ============================================================================

def flat(layout, cell, number, window=None):
    region = db.Region()
    for index in layer_indexes(layout, number):
        if window is None:
            region.insert(cell.begin_shapes_rec(index))
        else:
            region.insert(db.RecursiveShapeIterator(layout, cell, index, window, True))
    return region if window is None else region & window


def placements(layout, cell):
    """Placements of a cell's children, counted by master, place and array."""
    names = {index: layout.cell(index).name for index in cell.each_child_cell()}
    rows = Counter(row_key(names, inst) for inst in cell.each_inst())
    return rows, names


def row_key(names, inst):
    # The array's text starts with the cell index, which differs between layouts.
    text = str(inst.cell_inst)
    return names[inst.cell_index] + text[text.index(" "):]


def difference_windows(a, b):
    """Where the two partitions can differ, or None where only a flat
    comparison is safe.

    Every cell below the top that both layouts hold must be equal, so that
    only the top cell's own shapes and its placements that differ can
    change the flat layout."""
    top_a, top_b = a.top_cell(), b.top_cell()
    keys_a, keys_b = layer_keys(a), layer_keys(b)
    names_a = {a.cell(index).name for index in top_a.called_cells()}
    names_b = {b.cell(index).name for index in top_b.called_cells()}
    problems = []
    for name in sorted(names_a & names_b):
        compare_cell(name, a, a.cell(name), b, b.cell(name), keys_a, keys_b, problems)
    if problems:
        return None, problems

    rows_a, names_a = placements(a, top_a)
    rows_b, names_b = placements(b, top_b)
    moved = db.Region()
    for cell, names, rows in ((top_a, names_a, rows_a - rows_b), (top_b, names_b, rows_b - rows_a)):
        for inst in cell.each_inst():
            if row_key(names, inst) in rows:
                moved.insert(inst.bbox())
    windows = {}
    for name in CHECKED:
        number = {value: key for key, value in METAL_LAYERS.items()}[name]
        own_a, own_b = db.Region(), db.Region()
        for index in layer_indexes(a, number):
            own_a.insert(top_a.shapes(index))
        for index in layer_indexes(b, number):
            own_b.insert(top_b.shapes(index))
        windows[number] = ((own_a ^ own_b) + moved).merged()
    return windows, []


def changed_shapes(a, b, number, windows):
    """Shapes of B that A has not (added), and of A that B has not (removed)."""
    if windows is None:
        flat_a, flat_b = flat(a, a.top_cell(), number), flat(b, b.top_cell(), number)
    else:
        window = windows[number]
        if window.is_empty():
            return db.Region(), db.Region()
        flat_a, flat_b = flat(a, a.top_cell(), number, window), flat(b, b.top_cell(), number, window)
    return (flat_b - flat_a).merged(), (flat_a - flat_b).merged()


# ============================================================================
# Distances
# ============================================================================

def point_gap(point, edge):
    x, y = point.x, point.y
    x1, y1, x2, y2 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
    dx, dy = x2 - x1, y2 - y1
    length = dx * dx + dy * dy
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((x - x1) * dx + (y - y1) * dy) / length))
    return math.hypot(x - (x1 + t * dx), y - (y1 + t * dy))


def box_gap(box_a, box_b):
    dx = max(0, box_b.left - box_a.right, box_a.left - box_b.right)
    dy = max(0, box_b.bottom - box_a.top, box_a.bottom - box_b.top)
    return math.hypot(dx, dy)


def polygon_gap(polygon_a, polygon_b):
    """Euclidean distance in database units, 0 where the polygons touch or overlap."""
    if polygon_a.is_box() and polygon_b.is_box():
        return box_gap(polygon_a.bbox(), polygon_b.bbox())
    if polygon_a.touches(polygon_b):
        return 0.0
    edges_a, edges_b = list(polygon_a.each_edge()), list(polygon_b.each_edge())
    best = math.inf
    for edge_a in edges_a:
        for edge_b in edges_b:
            best = min(best, point_gap(edge_a.p1, edge_b), point_gap(edge_a.p2, edge_b),
                       point_gap(edge_b.p1, edge_a), point_gap(edge_b.p2, edge_a))
    return best


def top_region(layout, top, number, window, partition):
    region = db.Region()
    for index in layer_indexes(layout, number):
        iterator = db.RecursiveShapeIterator(layout, top, index, window, True)
        iterator.unselect_cells([partition.cell_index()])
        region.insert(iterator)
    region.merged_semantics = False
    return region


def search(layout, top, number, added, partition, limit, reach):
    """Pairs of an added polygon and a top shape closer than the limit, and
    the closest pair.

    The top's shapes are narrowed in the database by growing the added
    polygons as squares, which holds every shape within that Euclidean
    distance: first in steps until a shape is reached, then by halving to
    the least growth that reaches one. A shape at that growth may still lie
    up to the square root of two farther, so the pairs are measured exactly
    within that distance, and never within less than the limit."""
    region = db.Region()
    for polygon in added:
        region.insert(polygon)

    radius = int(math.ceil(limit))
    while True:
        near = top_region(layout, top, number, region.sized(radius), partition).interacting(region.sized(radius))
        if not near.is_empty():
            break
        if radius > reach:
            return [], None
        radius *= 4

    low, high = 0, radius
    while low < high:
        middle = (low + high) // 2
        if near.interacting(region.sized(middle)).is_empty():
            low = middle + 1
        else:
            high = middle
    radius = max(int(math.ceil(limit)), int(math.ceil(low * math.sqrt(2))) + 1)
    near = top_region(layout, top, number, region.sized(radius), partition)

    close, closest = [], None
    for polygon in added:
        for shape in near.interacting(db.Region(polygon).sized(radius)).each():
            gap = polygon_gap(polygon, shape)
            if gap < limit:
                close.append((gap, polygon, shape))
            if closest is None or gap < closest[0]:
                closest = (gap, polygon, shape)
    return close, closest


def describe(layout, top, number, polygon, partition):
    """Net and cell of the top's shape that a flat polygon came from."""
    for index in layer_indexes(layout, number):
        iterator = db.RecursiveShapeIterator(layout, top, index, polygon.bbox(), True)
        iterator.unselect_cells([partition.cell_index()])
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.polygon is not None and shape.polygon.transformed(iterator.trans()) == polygon:
                net = shape.property(1)
                return f"{'net ' + str(net) if net is not None else 'no net'} in {layout.cell(iterator.cell_index()).name}"
            iterator.next()
    return "unnamed shape"


# ============================================================================
# Main
# ============================================================================

def um(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def check(args):
    spacings = lef_spacings(args.lef)
    missing = [name for name in CHECKED if name not in spacings]
    if missing:
        raise CheckError(f"no spacing for {' '.join(missing)} in {args.lef}")

    a, b, top_layout = read(args.partition_a), read(args.partition_b), read(args.top)
    for label, layout in (("A", a), ("B", b), ("the top", top_layout)):
        if len(layout.top_cells()) != 1:
            raise CheckError(f"{label} must have exactly one top cell")
    if not a.dbu == b.dbu == top_layout.dbu:
        raise CheckError(f"database units differ: {a.dbu} in A, {b.dbu} in B, {top_layout.dbu} in the top")
    dbu = a.dbu
    problems = unknown_layers(a, "A") + unknown_layers(b, "B") + unknown_layers(top_layout, "the top")
    if problems:
        raise CheckError("; ".join(problems))

    # Partition placements
    master = a.top_cell().name
    if b.top_cell().name != master:
        raise CheckError(f"top cells differ: {master} in A, {b.top_cell().name} in B")
    top = top_layout.top_cell()
    partition = top_layout.cell(master)
    if partition is None:
        raise CheckError(f"the top holds no cell {master}")
    die = outline(a, a.top_cell())
    if outline(b, b.top_cell()) != die or outline(top_layout, partition) != die:
        raise CheckError(f"the die area of {master} differs between A, B and the top")
    placed = [inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()]
    instances, unmatched = [], list(placed)
    for name, x, y, orientation in def_components(args.top_def, master):
        if orientation not in ORIENTATIONS:
            raise CheckError(f"instance {name}: unknown orientation {orientation}")
        rotation = db.DTrans(ORIENTATIONS[orientation], 0.0, 0.0)
        corner = die.to_dtype(dbu).transformed(rotation).p1
        expected = db.DTrans(ORIENTATIONS[orientation], x - corner.x, y - corner.y)
        match = next((inst for inst in unmatched if inst.dcplx_trans.to_s() == db.DCplxTrans(expected).to_s()
                      and not inst.is_regular_array()), None)
        if match is None:
            raise CheckError(f"instance {name} ({master} at {x:.3f} {y:.3f} {orientation}) not found in {args.top}")
        unmatched.remove(match)
        instances.append((name, orientation, match.cplx_trans))
    if not instances:
        raise CheckError(f"{args.top_def} places no {master}")
    if unmatched:
        raise CheckError(f"{len(unmatched)} placements of {master} in {args.top} are not in {args.top_def}, "
                         f"first at {unmatched[0].dcplx_trans}")

    print(f"top band: A {args.partition_a}, B {args.partition_b}, top {args.top}")
    print(f"top band: {len(instances)} instances of {master}: "
          + ", ".join(f"{name} {orientation}" for name, orientation, _ in instances))

    windows, unequal = difference_windows(a, b)
    if windows is None:
        print(f"note: cells below {master} differ ({unequal[0]}), so each layer is compared flat")

    # Layer by layer
    conflicts, rows = [], []
    reach = max(top.bbox().width(), top.bbox().height())
    for name in CHECKED:
        number = {value: key for key, value in METAL_LAYERS.items()}[name]
        spacing, source = spacings[name]
        limit = round(spacing / dbu, 6)
        added, removed = changed_shapes(a, b, number, windows)
        closest = None
        if not added.is_empty():
            for inst_name, _, trans in instances:
                polygons = [polygon.transformed(trans) for polygon in added.each()]
                close, found = search(top_layout, top, number, polygons, partition, limit, reach)
                for gap, polygon, shape in close:
                    overlap = not (db.Region(polygon) & db.Region(shape)).is_empty()
                    kind = "overlaps" if overlap else ("touches" if gap == 0 else f"is {gap * dbu:.4f} um from")
                    owner = describe(top_layout, top, number, shape, partition)
                    conflicts.append(f"{name} in {inst_name}: top shape {um(shape.bbox(), dbu)} ({owner}) "
                                     f"{kind} added shape {um(polygon.transformed(trans.inverted()).bbox(), dbu)} "
                                     f"of {master}, minimum spacing {spacing} um")
                if found and (closest is None or found[0] < closest[0]):
                    closest = (found[0], inst_name, found[1].transformed(trans.inverted()), found[2])
        if closest:
            gap, inst_name, polygon, shape = closest
            owner = describe(top_layout, top, number, shape, partition)
            where = (f"{gap * dbu:.4f}  {inst_name}: top {um(shape.bbox(), dbu)} {owner}, "
                     f"added {um(polygon.bbox(), dbu)}")
        else:
            where = "-" if added.is_empty() else "no top shape on this layer"
        rows.append((name, f"{spacing}", source, f"{added.count()}", f"{removed.count()}", where))

    print("  layer  spacing_um  from                         added  removed  closest_um")
    for row in rows:
        print(f"  {row[0]:<5}  {row[1]:<10}  {row[2]:<27}  {row[3]:>5}  {row[4]:>7}  {row[5]}")
    print(f"note: added shapes are in B and not in A, removed ones in A and not in B; removed shapes are "
          f"counted only, and closest_um is from an added shape to the top's own shapes on its layer")
    if conflicts:
        for line in conflicts[:SHOWN]:
            print(f"  {line}")
        print(f"FAIL: top band: {len(conflicts)} pairs of a top shape and a shape that {args.partition_b} adds "
              f"to {args.partition_a} overlap or lie closer than the minimum spacing")
        return 1
    print(f"PASS: top band: no top shape of {args.top} overlaps or comes within the minimum spacing of a shape "
          f"that {args.partition_b} adds to {args.partition_a}, in {len(instances)} instances")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_a", help="partition GDS that the top was routed against")
    parser.add_argument("partition_b", help="partition GDS of the revision")
    parser.add_argument("top", help="top GDS")
    parser.add_argument("--def", dest="top_def", required=True, help="top DEF, for the instance names")
    parser.add_argument("--lef", required=True, help="technology LEF, for the minimum spacings")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL: top band: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
