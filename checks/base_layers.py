#!/usr/bin/env python3
# ============================================================================
# base_layers.py : base layers of a metal-only partition revision
# ============================================================================

import argparse
import os
import sys
from collections import Counter
from itertools import zip_longest

import klayout.db as db

from top_frozen import layer_keys

SHOWN   = 20
WINDOWS = 2

# ============================================================================
# ASAP7 GDS layers
# ============================================================================

# Numbers and names as in the platform's KLayout layer properties. A
# metal-only revision may change these layers on any datatype (drawing,
# pin, label, blockage).
METAL_LAYERS = {
    18: "V0",
    19: "M1",
    21: "V1",
    20: "M2",
    25: "V2",
    30: "M3",
    35: "V3",
    40: "M4",
    45: "V4",
    50: "M5",
    55: "V5",
    60: "M6",
    65: "V6",
    70: "M7",
    75: "V7",
    80: "M8",
    85: "V8",
    90: "M9",
    95: "V9",
}

# Every other layer of the kit must stay as it is. A layer number in
# neither table stops the check.
BASE_LAYERS = {
    1:   "well",
    2:   "fin",
    3:   "P_SUB",
    7:   "Gate",
    8:   "Dummy",
    10:  "GCut",
    11:  "Active",
    12:  "Nselect",
    13:  "Pselect",
    16:  "LIG",
    17:  "LISD",
    88:  "SDT",
    97:  "SLVT",
    98:  "LVT",
    99:  "SRAMDRC",
    100: "BOUNDARY",
    101: "TEXT",
    110: "SRAMVT",
    235: "Die Area",
}


def layer_name(key):
    return METAL_LAYERS.get(key[0]) or BASE_LAYERS.get(key[0], "unknown")


def read(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    return layout


def unknown_layers(layout, root):
    """Layers in neither table that hold shapes in the tree of a cell."""
    unknown = []
    for key, index in sorted(layer_keys(layout).items()):
        if key[0] in METAL_LAYERS or key[0] in BASE_LAYERS:
            continue
        if not root.begin_shapes_rec(index).at_end():
            unknown.append(key)
    return unknown


def layer_problems(a, roots_a, b, roots_b):
    """Unknown layers below the cells compared, and a database unit that differs."""
    problems = []
    for label, layout, roots in (("A", a, roots_a), ("B", b, roots_b)):
        for root in roots:
            for key in unknown_layers(layout, root):
                problems.append(f"unknown layer {key[0]}/{key[1]} in {label}, below {root.name}")
    if a.dbu != b.dbu:
        problems.append(f"database units differ: {a.dbu} in A, {b.dbu} in B")
    return problems


# ============================================================================
# Cells and placements
# ============================================================================

def is_wiring(layout, cell):
    """A via cell of the router, whose placements a revision may change."""
    if not cell.name.startswith("VIA_") or cell.child_cells() > 0:
        return False
    return all(layout.get_info(index).layer in METAL_LAYERS
               for index in layout.layer_indexes() if not cell.shapes(index).is_empty())


def wiring_names(a, b):
    """Cell names that are via cells in each layout that holds them."""
    wiring, fixed = set(), set()
    for layout in (a, b):
        for cell in layout.each_cell():
            (wiring if is_wiring(layout, cell) else fixed).add(cell.name)
    return wiring - fixed


def placements(layout, cell, wiring):
    """Placements of a cell's children as counters, fixed and via cells apart."""
    fixed, vias, boxes = Counter(), Counter(), {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        row = (name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
        (vias if name in wiring else fixed)[row] += 1
        boxes[row] = inst.bbox()
    return fixed, vias, boxes


def tree_names(layout, cell, wiring):
    """The cell and every cell below it, via cells left out."""
    names = {layout.cell(index).name for index in cell.called_cells()}
    return (names | {cell.name}) - wiring


def window_lines(ca, cb, keys_a, keys_b, box):
    """Flat base-layer difference in one window, layer by layer."""
    lines = []
    window = db.Region(box)
    for key in sorted(set(keys_a) | set(keys_b)):
        flat_a = db.Region(ca.begin_shapes_rec_overlapping(keys_a[key], box)) & window if key in keys_a else db.Region()
        flat_b = db.Region(cb.begin_shapes_rec_overlapping(keys_b[key], box)) & window if key in keys_b else db.Region()
        difference = flat_a ^ flat_b
        if not difference.is_empty():
            lines.append(f"\n    layer {key[0]}/{key[1]} ({layer_name(key)}): flat shapes differ "
                         f"within {difference.bbox().to_dtype(ca.layout().dbu)}")
    return "".join(lines)


# ============================================================================
# Comparison
# ============================================================================

def compare_base(a, root_a, b, root_b, problems, changes):
    """Base layers and fixed placements of every cell of a tree, by name."""
    keys_a, keys_b = layer_keys(a), layer_keys(b)
    base_a = {key: index for key, index in keys_a.items() if key[0] not in METAL_LAYERS}
    base_b = {key: index for key, index in keys_b.items() if key[0] not in METAL_LAYERS}
    metal_a = {key: index for key, index in keys_a.items() if key[0] in METAL_LAYERS}
    metal_b = {key: index for key, index in keys_b.items() if key[0] in METAL_LAYERS}
    wiring = wiring_names(a, b)

    names_a = tree_names(a, root_a, wiring)
    names_b = tree_names(b, root_b, wiring)
    for name in sorted(names_a - names_b):
        problems.append(f"cell {name} only in A")
    for name in sorted(names_b - names_a):
        problems.append(f"cell {name} only in B")

    # A change below the root is windowed by the whole root, because its
    # placements are not followed.
    local = {}
    root_box = root_a.bbox() + root_b.bbox()
    compared = 0
    for name in sorted(names_a & names_b):
        ca = root_a if name == root_a.name else a.cell(name)
        cb = root_b if name == root_b.name else b.cell(name)
        window = None if name == root_a.name else root_box
        compare_layers(name, a.dbu, ca, cb, base_a, base_b, problems)
        metal_changes(ca, cb, metal_a, metal_b, window, local)

        fixed_a, vias_a, boxes_a = placements(a, ca, wiring)
        fixed_b, vias_b, boxes_b = placements(b, cb, wiring)
        only_a = [("A", row, boxes_a[row]) for row in sorted((fixed_a - fixed_b).elements())]
        only_b = [("B", row, boxes_b[row]) for row in sorted((fixed_b - fixed_a).elements())]
        # A moved cell is one row only in A and one only in B, so the two
        # lists are interleaved to show both ends of a move together.
        rows = [entry for pair in zip_longest(only_a, only_b) for entry in pair if entry]
        for shown, (label, row, box) in enumerate(rows):
            detail = window_lines(ca, cb, base_a, base_b, box) if shown < WINDOWS else ""
            problems.append(f"cell {name}: {row[0]} at {row[1]} only in {label}, "
                            f"within {box.to_dtype(a.dbu)}{detail}")
        placement_changes(a, vias_a - vias_b, boxes_a, "vias_a", window, local)
        placement_changes(b, vias_b - vias_a, boxes_b, "vias_b", window, local)
        placement_changes(a, fixed_a - fixed_b, boxes_a, None, window, local)
        placement_changes(b, fixed_b - fixed_a, boxes_b, None, window, local)
        compared += 1

    flat_changes(a, root_a, b, root_b, metal_a, metal_b, local)
    for key, change in local.items():
        total = change_entry(changes, key)
        for field in ("vias_a", "vias_b", "area", "polygons"):
            total[field] += change[field]
    return compared


def compare_layers(name, dbu, ca, cb, keys_a, keys_b, problems):
    """Own shapes and texts of a cell on the layers given."""
    for key in sorted(set(keys_a) | set(keys_b)):
        shapes_a = ca.shapes(keys_a[key]) if key in keys_a else None
        shapes_b = cb.shapes(keys_b[key]) if key in keys_b else None
        count_a = shapes_a.size() if shapes_a is not None else 0
        count_b = shapes_b.size() if shapes_b is not None else 0
        if count_a == 0 and count_b == 0:
            continue
        region_a = db.Region(shapes_a) if count_a else db.Region()
        region_b = db.Region(shapes_b) if count_b else db.Region()
        difference = region_a ^ region_b
        if count_a != count_b or not difference.is_empty():
            within = "" if difference.is_empty() else f", within {difference.bbox().to_dtype(dbu)}"
            problems.append(f"cell {name}, layer {key[0]}/{key[1]} ({layer_name(key)}): "
                            f"{count_a} shapes in A, {count_b} in B{within}")
            continue
        texts_a = sorted(str(shape.text) for shape in shapes_a.each(db.Shapes.STexts))
        texts_b = sorted(str(shape.text) for shape in shapes_b.each(db.Shapes.STexts))
        if texts_a != texts_b:
            problems.append(f"cell {name}, layer {key[0]}/{key[1]} ({layer_name(key)}): texts differ")


# ============================================================================
# Metal and via layer changes
# ============================================================================

def change_entry(changes, key):
    return changes.setdefault(key, {"vias_a": 0, "vias_b": 0, "area": 0.0, "polygons": 0, "windows": db.Region()})


def metal_changes(ca, cb, metal_a, metal_b, window, changes):
    """Own shapes of a cell that differ, on each metal and via layer."""
    for key in sorted(set(metal_a) | set(metal_b)):
        region_a = db.Region(ca.shapes(metal_a[key])) if key in metal_a else db.Region()
        region_b = db.Region(cb.shapes(metal_b[key])) if key in metal_b else db.Region()
        difference = region_a ^ region_b
        if difference.is_empty():
            continue
        windows = change_entry(changes, key)["windows"]
        if window is None:
            windows += difference
        else:
            windows.insert(window)


def placement_changes(layout, rows, boxes, field, window, changes):
    """Placements only in one layout, as windows on their metal and via layers."""
    layers = {}
    for row, count in rows.items():
        master = row[0]
        if master not in layers:
            cell = layout.cell(master)
            layers[master] = [key for key, index in layer_keys(layout).items()
                              if key[0] in METAL_LAYERS and not cell.bbox(index).empty()]
        for key in layers[master]:
            change = change_entry(changes, key)
            if field:
                change[field] += count
            change["windows"].insert(boxes[row] if window is None else window)


def clipped(layout, cell, index, windows):
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, windows, True)) & windows


def flat_changes(a, root_a, b, root_b, metal_a, metal_b, changes):
    """Flat XOR of each layer that may have changed, inside its windows."""
    for key, change in changes.items():
        windows = change["windows"].merged()
        difference = clipped(a, root_a, metal_a.get(key), windows) ^ clipped(b, root_b, metal_b.get(key), windows)
        change["area"] = difference.area() * a.dbu * a.dbu
        change["polygons"] = difference.count()


def change_notes(changes, where=""):
    """One note per metal or via layer that differs, and the list of them."""
    if not changes:
        return [f"note: V0 and the metal and via layers above it are unchanged{where}"]
    notes, changed = [], []
    for key in sorted(changes, key=lambda key: (list(METAL_LAYERS).index(key[0]), key[1])):
        change = changes[key]
        vias = ""
        if change["vias_a"] or change["vias_b"]:
            vias = f"{change['vias_a']} vias only in A and {change['vias_b']} only in B"
        if change["polygons"]:
            changed.append(layer_name(key) + (f"/{key[1]}" if key[1] else ""))
            notes.append(f"note: {layer_name(key)} {key[0]}/{key[1]} changed{where}, flat XOR "
                         f"{change['area']:.4f} um2 in {change['polygons']} polygons" + (f", {vias}" if vias else ""))
        elif vias:
            notes.append(f"note: {layer_name(key)} {key[0]}/{key[1]} equal when flattened{where} ({vias})")
    notes.append(f"note: metal and via layers changed{where}: {' '.join(changed) or 'none'}")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    args = parser.parse_args()

    try:
        a = read(args.gds_a)
        b = read(args.gds_b)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: base layers: cannot read the layouts: {error}")
        return 1
    if len(a.top_cells()) != 1 or len(b.top_cells()) != 1:
        print("FAIL: base layers: each GDS must have exactly one top cell")
        return 1

    top_a, top_b = a.top_cell(), b.top_cell()
    problems = layer_problems(a, [top_a], b, [top_b])
    if problems:
        for line in problems[:SHOWN]:
            print(f"  {line}")
        print(f"FAIL: base layers: {len(problems)} layer problems in {args.gds_a} and {args.gds_b}")
        return 1
    if top_a.name != top_b.name:
        problems.append(f"top cells differ: {top_a.name} in A, {top_b.name} in B")
    changes = {}
    compared = compare_base(a, top_a, b, top_b, problems, changes)

    print(f"base layers: A {args.gds_a}, B {args.gds_b}")
    print(f"base layers: {compared} cells compared below {top_a.name}; "
          f"{top_a.child_instances()} instances in A's top cell, {top_b.child_instances()} in B's")
    for line in change_notes(changes):
        print(line)
    if problems:
        for line in problems[:SHOWN]:
            print(f"  {line}")
        print(f"FAIL: base layers: {len(problems)} differences between {args.gds_a} and {args.gds_b}")
        return 1
    print(f"PASS: base layers: {args.gds_b} equals {args.gds_a} on the base layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
