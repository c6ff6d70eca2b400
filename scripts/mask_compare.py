#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one top cell, for the masks
that a metal-only ECO revises.

The routing of the top cells, their own shapes and their via cells (VIA_*),
is compared layer by layer (XOR); their other instances (standard cells,
SRAMs, tiles) by cell and placement, and every cell below them by its shapes
on each layer. A layer that differs anywhere is a revised mask. The check
fails when a revised layer is not among the --revisable names, or when an
instance other than a via differs.
"""
import argparse
import sys

import klayout.db as db


def read_map(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or line.lstrip().startswith("#"):
            continue
        try:
            key = (int(fields[-2]), int(fields[-1]))
        except ValueError:
            continue
        names.setdefault(key, fields[0])
    if not names:
        raise SystemExit(f"mask_compare: no layer in {path}")
    return names


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def top_of(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_compare: {path} has {len(tops)} top cells")
    return tops[0]


def cell_signature(layout, cell, index):
    shapes = cell.shapes(index)
    return shapes.size(), cell.bbox_per_layer(index).to_s() if shapes.size() else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--map", required=True, help="the kit's layer map (name, purposes, layer, datatype)")
    parser.add_argument("--revisable", nargs="+", required=True, help="layer names that the ECO may revise")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    names = read_map(args.map)
    old, new = db.Layout(), db.Layout()
    old.read(args.old)
    new.read(args.new)
    old_top, new_top = top_of(old, args.old), top_of(new, args.new)
    if old_top.name != new_top.name:
        raise SystemExit(f"mask_compare: top cells {old_top.name} and {new_top.name} differ")
    old_layers, new_layers = layers_of(old), layers_of(new)
    failures = []

    # Instances of the top cell other than vias
    def instances(layout, top):
        return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()
                      if not layout.cell(inst.cell_index).name.startswith("VIA_"))

    old_instances, new_instances = instances(old, old_top), instances(new, new_top)
    if old_instances != new_instances:
        failures.append(f"the top cell's instances differ ({len(old_instances)} and {len(new_instances)})")

    # Cells below the top
    changed_below = set()
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    for cell in old.each_cell():
        if cell.cell_index() == old_top.cell_index() or cell.name.startswith("VIA_"):
            continue
        other = new_cells.get(cell.name)
        if other is None:
            failures.append(f"cell {cell.name} is missing from {args.new}")
            continue
        for key in set(old_layers) | set(new_layers):
            a = cell_signature(old, cell, old_layers[key]) if key in old_layers else (0, "")
            b = cell_signature(new, other, new_layers[key]) if key in new_layers else (0, "")
            if a != b:
                changed_below.add(key)

    # The top cell's routing: its own shapes and its vias
    def routing(layout, top, layers, key):
        if key not in layers:
            return db.Region(), 0
        shapes = db.RecursiveShapeIterator(layout, top, layers[key])
        shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                               if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")])
        region = db.Region(shapes)
        return region, region.count()

    rows = []
    for key in sorted(set(old_layers) | set(new_layers)):
        before, texts_before = routing(old, old_top, old_layers, key)
        after, texts_after = routing(new, new_top, new_layers, key)
        difference = before ^ after
        area = difference.area() * new.dbu * new.dbu
        revised = not difference.is_empty() or texts_before != texts_after or key in changed_below
        name = f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"
        rows.append((name, key, texts_before, texts_after, area, revised))
        if revised and name.split()[0] not in args.revisable:
            failures.append(f"{name} is revised")

    lines = [f"{'layer':24} {'shapes before':>14} {'shapes after':>13} {'xor area um2':>13}  mask"]
    for name, key, before, after, area, revised in rows:
        lines.append(f"{name:24} {before:14d} {after:13d} {area:13.3f}  " + ("revised" if revised else "unchanged"))
    revised_names = sorted({row[0] for row in rows if row[5]})
    lines.append(f"revised: {', '.join(revised_names) if revised_names else 'none'}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print("masks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
