#!/usr/bin/env python3
# ============================================================================
# top_frozen.py : stepping B's top layout against stepping A's, in the GDS
# ============================================================================
#
# Stepping B changes the partition alone. This check reads both steppings'
# streamed top layouts and compares, cell by cell, everything that the top
# cell reaches outside the partition: the top's own wires, pins, outline
# and supply shapes on every layer, and every instance with its master,
# place, orientation and array. The partition cell itself may differ, but
# its bounding box (the outline that the top sees) must not. It prints
# PASS only when nothing differs, and FAIL with the first differences
# otherwise.
#
#   top_frozen.py A.gds B.gds --free cne_subcarrier
# ============================================================================

import argparse
import sys

import klayout.db as db


def reached(layout, top, free):
    """Indices of the cells that the top reaches without entering a free cell."""
    seen = set()
    stack = [top.cell_index()]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        cell = layout.cell(index)
        if cell.name in free and index != top.cell_index():
            continue
        for child in cell.each_child_cell():
            stack.append(child)
    return seen


def instances(layout, cell):
    """Each instance of a cell as master, transformation and array, sorted."""
    rows = []
    for inst in cell.each_inst():
        rows.append((layout.cell(inst.cell_index).name, str(inst.dcplx_trans),
                     inst.na, inst.nb, str(inst.da), str(inst.db)))
    return sorted(rows)


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def compare_cell(name, a, ca, b, cb, keys_a, keys_b, problems):
    """Shapes on every layer, texts and instances of one cell in both layouts."""
    for key in sorted(set(keys_a) | set(keys_b)):
        shapes_a = ca.shapes(keys_a[key]) if key in keys_a else None
        shapes_b = cb.shapes(keys_b[key]) if key in keys_b else None
        count_a = shapes_a.size() if shapes_a is not None else 0
        count_b = shapes_b.size() if shapes_b is not None else 0
        if count_a == 0 and count_b == 0:
            continue
        if count_a != count_b:
            problems.append(f"cell {name}, layer {key[0]}/{key[1]}: {count_a} shapes in A, {count_b} in B")
            continue
        region_a = db.Region(shapes_a)
        region_b = db.Region(shapes_b)
        if not (region_a ^ region_b).is_empty():
            box = (region_a ^ region_b).bbox()
            problems.append(f"cell {name}, layer {key[0]}/{key[1]}: shapes differ within {box}")
        texts_a = sorted(str(s.text) for s in shapes_a.each(db.Shapes.STexts))
        texts_b = sorted(str(s.text) for s in shapes_b.each(db.Shapes.STexts))
        if texts_a != texts_b:
            problems.append(f"cell {name}, layer {key[0]}/{key[1]}: pin or label texts differ")
    rows_a = instances(a, ca)
    rows_b = instances(b, cb)
    if rows_a != rows_b:
        only_a = sorted(set(rows_a) - set(rows_b))
        only_b = sorted(set(rows_b) - set(rows_a))
        problems.append(f"cell {name}: instances differ, {len(only_a)} only in A, {len(only_b)} only in B"
                        + (f"; first only in A: {only_a[0]}" if only_a else "")
                        + (f"; first only in B: {only_b[0]}" if only_b else ""))


def compare_outside(a, b, free):
    """Differences outside the free cells, and the number of cells compared."""
    top_a, top_b = a.top_cell(), b.top_cell()
    problems = []
    if top_a.name != top_b.name:
        problems.append(f"top cells differ: {top_a.name} in A, {top_b.name} in B")
    if a.dbu != b.dbu:
        problems.append(f"database units differ: {a.dbu} in A, {b.dbu} in B")

    keys_a, keys_b = layer_keys(a), layer_keys(b)
    cells_a = {a.cell(i).name for i in reached(a, top_a, free)}
    cells_b = {b.cell(i).name for i in reached(b, top_b, free)}
    if cells_a != cells_b:
        problems.append(f"cells reached from the top differ: only in A {sorted(cells_a - cells_b)[:5]}, "
                        f"only in B {sorted(cells_b - cells_a)[:5]}")
    for name in free:
        if name not in cells_a:
            problems.append(f"free cell {name} is not in A's top")
            continue
        if name in cells_b and a.cell(name).dbbox() != b.cell(name).dbbox():
            problems.append(f"free cell {name}: bounding box {a.cell(name).dbbox()} in A, "
                            f"{b.cell(name).dbbox()} in B")
    compared = 0
    for name in sorted(cells_a & cells_b):
        if name in free:
            continue
        compare_cell(name, a, a.cell(name), b, b.cell(name), keys_a, keys_b, problems)
        compared += 1
    return problems, compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--free", action="append", default=[],
                        help="cell whose content may differ (its bounding box may not)")
    args = parser.parse_args()

    a = db.Layout()
    a.read(args.gds_a)
    b = db.Layout()
    b.read(args.gds_b)
    if len(a.top_cells()) != 1 or len(b.top_cells()) != 1:
        print("FAIL: top frozen: each GDS must have exactly one top cell")
        return 1
    free = set(args.free)
    problems, compared = compare_outside(a, b, free)

    print(f"top frozen: {compared} cells compared outside {', '.join(sorted(free)) or 'no free cell'}; "
          f"{a.top_cell().child_instances()} instances in the top cell")
    if problems:
        for line in problems[:20]:
            print(f"  {line}")
        print(f"FAIL: top frozen: {len(problems)} differences between {args.gds_a} and {args.gds_b}")
        return 1
    print(f"PASS: top frozen: {args.gds_b} equals {args.gds_a} outside the free cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
