#!/usr/bin/env python3
# ==============================================================================
# pair_gds.py : test top layout windows, DRC markers, edge connectivity
# ==============================================================================
"""Works on the merged GDS of the two-cluster test top.

clip     writes windows of the merged layout as GDS files of their own
judge    counts the DRC markers of a window, less those at its cut lines
connect  extracts the metal of the edge window and probes the edge nets

Exit 0 passes, 1 fails, 2 on an input that cannot be read.
"""

import argparse
import re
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


# ------------------------------------------------------------------------------
# Edge connectivity
# ------------------------------------------------------------------------------
# Metal and via layers of the kit's layout, bottom up, and the text layer of
# each metal
METALS = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
          ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
          ("TopVia2", 133), ("TopMetal2", 134)]
DRAWING = 0
PIN_TEXT = 25


def read_lef_pins(path, names):
    """Rectangles of the named pins in a LEF macro, by pin and layer."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name = match.group(1)
        if not any(re.fullmatch(pattern, name) for pattern in names):
            continue
        layer = None
        for line in match.group(2).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                pins.setdefault(name, []).append((layer, db.DBox(x0, y0, x1, y1)))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ReadError(f"{path}: no SIZE")
    return pins, float(size.group(1)), float(size.group(2))


def connect(args):
    layout = read_layout(args.gds)
    top = top_cell(layout, args.top, args.gds)

    # Clusters, north and south, from the placements in the merged layout
    full = read_layout(args.pair_gds) if args.pair_gds else layout
    full_top = top_cell(full, args.pair_top, args.pair_gds or args.gds)
    origins = []
    for instance in full_top.each_inst():
        if instance.cell.name == args.cluster:
            transformation = instance.dcplx_trans
            if transformation.is_mirror() or transformation.angle != 0:
                raise ReadError(f"cluster at {transformation} is not in orientation R0")
            origins.append(transformation.disp)
    if len(origins) != 2:
        raise ReadError(f"{len(origins)} instances of {args.cluster} in {args.pair_top}, not 2")
    south, north = sorted(origins, key=lambda point: point.y)

    pins, width, height = read_lef_pins(args.lef, [r"(casc|ring)_(in|out)_.*"])
    edge_y = north.y
    if abs(south.y + height - edge_y) > 1e-3:
        raise ReadError(f"clusters at y = {south.y:.3f} and {north.y:.3f} um do not abut ({height:.3f} um tall)")

    # Metal, vias and labels of the window, flat, so that every net is one
    # net of the window however the cells divide it, connected bottom up
    layout.flatten(top.cell_index(), -1, True)
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {}
    previous = None
    for name, number in METALS:
        region = extractor.make_layer(layout.layer(number, DRAWING), name)
        regions[name] = region
        extractor.connect(region)
        if previous is not None:
            extractor.connect(previous, region)
        if not name.startswith(("Via", "TopVia")):
            labels = extractor.make_text_layer(layout.layer(number, PIN_TEXT), name + "_text")
            extractor.connect(region, labels)
        previous = region
    extractor.extract_netlist()

    def probe(layer, x, y):
        net = extractor.probe_net(regions[layer], db.DPoint(x, y))
        return net

    def net_name(net):
        return net.expanded_name() if net is not None else "none"

    status = 0

    # Cascade and ring: each output of the north cluster meets the input of
    # the same offset on the south cluster, and no other edge net
    pairs = []
    for name, shapes in sorted(pins.items()):
        if "_out_" not in name:
            continue
        partner = name.replace("_out_", "_in_")
        if partner not in pins:
            raise ReadError(f"{args.lef}: {name} has no {partner}")
        (layer, box), = [(layer, box) for layer, box in shapes if box.bottom == 0]
        (partner_layer, partner_box), = [(layer, box) for layer, box in pins[partner] if box.top == height]
        if partner_layer != layer or abs(partner_box.center().x - box.center().x) > 1e-3:
            raise ReadError(f"{name} and {partner} are not at the same offset and layer")
        north_point = (north.x + box.center().x, north.y + box.bottom + min(0.05, box.height() / 2))
        south_point = (south.x + partner_box.center().x, south.y + partner_box.top - min(0.05, partner_box.height() / 2))
        pairs.append((name, partner, layer, probe(layer, *north_point), probe(layer, *south_point)))

    joined = 0
    owners = {}
    for name, partner, layer, north_net, south_net in pairs:
        if north_net is None or south_net is None:
            print(f"FAIL north {name} or south {partner}: no {layer} shape at the pin")
            status = 1
            continue
        if north_net.cluster_id != south_net.cluster_id:
            print(f"FAIL north {name} and south {partner} are on different nets "
                  f"({net_name(north_net)}, {net_name(south_net)})")
            status = 1
            continue
        if north_net.cluster_id in owners:
            print(f"FAIL {name} and {owners[north_net.cluster_id]} are on one net")
            status = 1
            continue
        owners[north_net.cluster_id] = name
        joined += 1
    print(f"cascade and ring nets joined across the edge  {joined} of {len(pairs)}")

    # Edge rails: the Metal1 rail on the shared edge, probed on each side of
    # it wherever both clusters have one, and the first rail inward on each
    # side, a row height away
    rail_nets = set()
    inner_nets = set()
    points = 0
    apart = 0
    x = 0.0
    while x <= width:
        above = probe("Metal1", north.x + x, edge_y + 0.05)
        below = probe("Metal1", south.x + x, edge_y - 0.05)
        inner_above = probe("Metal1", north.x + x, edge_y + args.row_height)
        inner_below = probe("Metal1", south.x + x, edge_y - args.row_height)
        x += args.rail_step
        if above is None or below is None:
            continue
        points += 1
        if above.cluster_id != below.cluster_id:
            apart += 1
            continue
        rail_nets.add((above.cluster_id, net_name(above)))
        for net in (inner_above, inner_below):
            if net is not None:
                inner_nets.add((net.cluster_id, net_name(net)))
    print(f"edge rail probes with Metal1 on both sides    {points}, {apart} of them on two nets")
    print(f"edge rail nets                                {', '.join(sorted(name for _, name in rail_nets)) or 'none'}")
    print(f"first rail inward, nets                       {', '.join(sorted(name for _, name in inner_nets)) or 'none'}")
    if points < args.min_rail_points or apart:
        print("FAIL the edge rails of the two clusters do not meet on one net")
        status = 1
    if len(rail_nets) != 1 or not re.search(args.ground, next(iter(rail_nets))[1]):
        print(f"FAIL the edge rail is not one net named {args.ground}")
        status = 1
    if {cluster for cluster, _ in rail_nets} & {cluster for cluster, _ in inner_nets}:
        print("FAIL the edge rail is shorted to the first rail inward")
        status = 1
    if any(not re.search(args.power, name) for _, name in inner_nets):
        print(f"FAIL a first rail inward is not named {args.power}")
        status = 1
    rail_ids = {cluster for cluster, _ in rail_nets | inner_nets}
    if rail_ids & set(owners):
        print("FAIL a cascade or ring net is shorted to a rail")
        status = 1

    print(("FAIL" if status else "PASS") + " pair edge connectivity")
    return status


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
    command = commands.add_parser("connect")
    command.add_argument("--gds", required=True, help="the edge window")
    command.add_argument("--top", required=True)
    command.add_argument("--pair-gds", help="the merged layout, when the window holds no cluster instance")
    command.add_argument("--pair-top", required=True)
    command.add_argument("--cluster", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--row-height", type=float, default=3.78)
    command.add_argument("--rail-step", type=float, default=20.0)
    command.add_argument("--min-rail-points", type=int, default=10)
    command.add_argument("--ground", default=r"^VSS$")
    command.add_argument("--power", default=r"^VDD$")
    args = parser.parse_args()
    try:
        return {"clip": clip, "judge": judge, "connect": connect}[args.command](args)
    except ReadError as error:
        print(f"ERROR pair gds: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
