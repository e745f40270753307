#!/usr/bin/env python3
"""Reads a hand-off GDS back in KLayout and compares it with the level's abstract."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--children", nargs="*", default=[], help="cells placed in it, as NAME=COUNT")
    args = parser.parse_args()

    faults = []
    with open(args.lef) as handle:
        macro = re.search(rf"^MACRO {re.escape(args.cell)}\s*$(.*?)^END {re.escape(args.cell)}\s*$", handle.read(), re.S | re.M)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        print(f"FAIL {args.cell} gds: no SIZE of MACRO {args.cell} in {args.lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    # The abstract's obstructions may reach past its outline, where the level's own supply straps do
    extent = [0.0, 0.0, width, height]
    for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", macro.group(1)):
        x0, y0, x1, y1 = (float(value) for value in rect)
        extent = [min(extent[0], x0), min(extent[1], y0), max(extent[2], x1), max(extent[3], y1)]

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        faults.append(f"top cells {tops}")
    top = layout.cell(args.cell)
    if top is None:
        print(f"FAIL {args.cell} gds: no cell {args.cell} in {args.gds}")
        return 1

    box = top.dbbox()
    if (box.left < extent[0] - 1e-3 or box.bottom < extent[1] - 1e-3
            or box.right > extent[2] + 1e-3 or box.top > extent[3] + 1e-3):
        faults.append(f"shapes reach ({box.left}, {box.bottom}) to ({box.right}, {box.top}), past the abstract's "
                      f"({extent[0]}, {extent[1]}) to ({extent[2]}, {extent[3]})")
    past = []
    for index in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty():
            continue
        reach = max(-layer_box.left, -layer_box.bottom, layer_box.right - width, layer_box.top - height)
        if reach > 1e-3:
            info = layout.get_info(index)
            past.append(f"{info.layer}/{info.datatype} by {reach * 1000:.0f} nm")
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for child in args.children:
        name, count = child.split("=")
        if counts.get(name, 0) != int(count):
            faults.append(f"{counts.get(name, 0)} instances of {name}, {count} expected")
    layers = sorted({f"{info.layer}/{info.datatype}" for info in layout.layer_infos()},
                    key=lambda text: tuple(int(value) for value in text.split("/")))
    status = "FAIL" if faults else "PASS"
    detail = "; ".join(faults) if faults else (
        f"top cell {args.cell}, outline {width} x {height} um, shapes from ({box.left:.3f}, {box.bottom:.3f}) "
        f"to ({box.right:.3f}, {box.top:.3f}), within the abstract's obstructions, {layout.cells()} cells, "
        f"{sum(counts.values())} instances in the top, "
        + ", ".join(f"{name} {counts.get(name.split('=')[0], 0)}" for name in
                    (child.split("=")[0] for child in args.children))
        + f", {len(layers)} layers" + (f"; past the outline: {', '.join(past)}" if past else ""))
    print(f"{status} {args.cell} gds: {detail}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
