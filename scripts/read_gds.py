#!/usr/bin/env python3
"""Reads a hand-off GDS back in KLayout and compares it with the level's abstract and outline."""

import argparse
import re
import sys

import klayout.db as db

EDGES = ("west", "south", "east", "north")
RECT = r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)"


def reach_past(box, outline):
    """How far a box reaches past each edge of the outline, as {edge: distance}, for the edges it crosses."""
    reach = dict(zip(EDGES, (outline[0] - box[0], outline[1] - box[1], box[2] - outline[2], box[3] - outline[3])))
    return {edge: value for edge, value in reach.items() if value > 0}


def describe(past, unit):
    """'NAME by N nm (edges)' for each shape group that reaches past the outline, farthest first."""
    items = sorted(past.items(), key=lambda item: -max(item[1].values()))
    return ", ".join(f"{name} by {max(reach.values()) * unit:.0f} nm ({' '.join(edge for edge in EDGES if edge in reach)})"
                     for name, reach in items)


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

    # The outline is read as (0, 0) to the SIZE, which holds only with no offset of the origin or of
    # the foreign cell
    for keyword in ("ORIGIN", rf"FOREIGN\s+{re.escape(args.cell)}"):
        offset = re.search(rf"{keyword}\s+(-?[\d.]+)\s+(-?[\d.]+)", macro.group(1))
        if offset and (float(offset.group(1)) or float(offset.group(2))):
            print(f"FAIL {args.cell} gds: the abstract's {offset.group(0)} moves the outline, which this check "
                  f"does not handle")
            return 1

    # Abstract: pins and obstructions inside the outline
    abstract_past = {}
    layer = None
    for line in macro.group(1).splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        rect = re.search(RECT, line)
        if rect and layer:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            for edge, value in reach_past((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                                          (0.0, 0.0, width, height)).items():
                if value > 1e-6:
                    reach = abstract_past.setdefault(layer, {})
                    reach[edge] = max(reach.get(edge, 0), value)
    if abstract_past:
        faults.append(f"abstract past the outline: {describe(abstract_past, 1000)}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        faults.append(f"top cells {tops}")
    top = layout.cell(args.cell)
    if top is None:
        print(f"FAIL {args.cell} gds: no cell {args.cell} in {args.gds}")
        return 1

    # Every shape inside the outline, compared in database units so that no reach is too small to count
    outline = (0, 0, round(width / layout.dbu), round(height / layout.dbu))
    past = {}
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        reach = reach_past((box.left, box.bottom, box.right, box.top), outline)
        if reach:
            info = layout.get_info(index)
            past[f"{info.layer}/{info.datatype}"] = reach
    if past:
        faults.append(f"past the outline: {describe(past, layout.dbu * 1000)}")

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
    box = top.dbbox()
    status = "FAIL" if faults else "PASS"
    detail = "; ".join(faults) if faults else (
        f"top cell {args.cell}, outline {width} x {height} um, shapes from ({box.left:.3f}, {box.bottom:.3f}) "
        f"to ({box.right:.3f}, {box.top:.3f}), none past the outline, nor the abstract's pins and obstructions, "
        f"{layout.cells()} cells, {sum(counts.values())} instances in the top, "
        + ", ".join(f"{name} {counts.get(name.split('=')[0], 0)}" for name in
                    (child.split("=")[0] for child in args.children))
        + f", {len(layers)} layers")
    print(f"{status} {args.cell} gds: {detail}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
