#!/usr/bin/env python3
# ==============================================================================
# pair_gds.py : test top layout windows and their DRC markers
# ==============================================================================
"""Works on the merged GDS of the two-cluster test top.

clip     writes windows of the merged layout as GDS files of their own
judge    counts the DRC markers of a window, less those at its cut lines

Exit 0 passes, 1 fails, 2 on an input that cannot be read.
"""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


class ReadError(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise ReadError(f"{path}: no cell {name}")
    return cell


def window_box(text):
    fields = text.split(",")
    if len(fields) != 5:
        raise ReadError(f"window '{text}' is not NAME,X0,Y0,X1,Y1")
    try:
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
    except ValueError:
        raise ReadError(f"window '{text}' has a coordinate that is not a number")
    return fields[0], db.DBox(x0, y0, x1, y1)


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------
def clip(args):
    layout = read_layout(args.gds)
    top = top_cell(layout, args.top, args.gds)
    extent = top.dbbox()
    for text in args.window:
        name, box = window_box(text)
        box = box & extent
        if box.empty() or box.area() == 0:
            raise ReadError(f"window {name} misses the layout {extent}")
        index = layout.clip(top.cell_index(), box)
        layout.cell(index).name = f"{args.top}_{name}"
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        path = f"{args.out_dir}/{name}.gds"
        layout.write(path, options)
        shapes = sum(layout.cell(index).begin_shapes_rec(layer).at_end() is False
                     for layer in layout.layer_indexes())
        print(f"window {name:6s} {box.left:9.2f} {box.bottom:9.2f} {box.right:9.2f} {box.top:9.2f} um "
              f"-> {path} ({shapes} layers with shapes)")
    return 0


# ------------------------------------------------------------------------------
# DRC markers
# ------------------------------------------------------------------------------
def value_box(value, path):
    if value.is_box():
        return value.box()
    for test, shape in ((value.is_polygon, value.polygon), (value.is_edge_pair, value.edge_pair),
                        (value.is_edge, value.edge), (value.is_path, value.path)):
        if test():
            return shape().bbox()
    raise ReadError(f"{path}: marker value '{value.to_s()[:60]}' is no shape")


def top_transformations(database, cell_id, top_name, path):
    """Every placement of a report cell in the top cell."""
    cell = database.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    placements = []
    for reference in cell.each_reference():
        for outer in top_transformations(database, reference.parent_cell_id, top_name, path):
            placements.append(outer * reference.trans)
    if not placements:
        raise ReadError(f"{path}: cell {cell.name()} of a marker is not placed in {top_name}")
    return placements


def read_markers(path, top_name):
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if database.top_cell_name != top_name:
        raise ReadError(f"{path}: report of {database.top_cell_name}, not {top_name}")
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        values = list(item.each_value())
        if not values:
            raise ReadError(f"{path}: marker of {category} without a shape")
        for placement in top_transformations(database, item.cell_id(), top_name, path):
            for value in values:
                markers.append((category, placement * value_box(value, path)))
    return markers


def judge(args):
    name, box = window_box(args.window)
    markers = []
    for path in args.rdb:
        markers += read_markers(path, args.top)

    # Cut lines are window sides inside the die
    die = db.DBox(*args.die)
    cuts = []
    for side, outside in (("left", box.left <= die.left), ("right", box.right >= die.right),
                          ("bottom", box.bottom <= die.bottom), ("top", box.top >= die.top)):
        if not outside:
            cuts.append(side)
    inner = db.DBox(box.left + (args.guard if "left" in cuts else 0),
                    box.bottom + (args.guard if "bottom" in cuts else 0),
                    box.right - (args.guard if "right" in cuts else 0),
                    box.top - (args.guard if "top" in cuts else 0))

    counted = {}
    at_cut = 0
    at_edge = 0
    first = None
    for category, marker in markers:
        if not inner.contains(marker.p1) or not inner.contains(marker.p2):
            at_cut += 1
            continue
        counted[category] = counted.get(category, 0) + 1
        if args.edge_y is not None and marker.bottom - args.edge_reach <= args.edge_y <= marker.top + args.edge_reach:
            at_edge += 1
        if first is None:
            first = f"{category} at ({marker.left:.2f}, {marker.bottom:.2f})"

    total = sum(counted.values())
    print(f"window {name}: {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, "
          f"judged inside {inner.left:.2f} {inner.bottom:.2f} {inner.right:.2f} {inner.top:.2f} um")
    print(f"markers judged                     {total}")
    if args.edge_y is not None:
        print(f"markers at the edge                {at_edge} (y = {args.edge_y:.2f} um +- {args.edge_reach:.0f} um)")
    print(f"markers within {args.guard:.0f} um of a cut      {at_cut} (not judged)")
    for category, count in sorted(counted.items()):
        print(f"  {category:30s} {count}")
    verdict = "FAIL" if total else "PASS"
    print(f"{verdict} pair layout drc {name}" + (f", first {first}" if first else ""))
    return 1 if total else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("clip")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--window", action="append", required=True, help="NAME,X0,Y0,X1,Y1 in um")
    command.add_argument("--out-dir", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--rdb", action="append", required=True)
    command.add_argument("--top", required=True, help="the window's top cell")
    command.add_argument("--window", required=True, help="NAME,X0,Y0,X1,Y1 in um")
    command.add_argument("--die", type=float, nargs=4, required=True)
    command.add_argument("--guard", type=float, default=5.0)
    command.add_argument("--edge-y", type=float)
    command.add_argument("--edge-reach", type=float, default=10.0)
    args = parser.parse_args()
    try:
        return {"clip": clip, "judge": judge}[args.command](args)
    except ReadError as error:
        print(f"ERROR pair gds: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
