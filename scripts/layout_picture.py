#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py : coloured picture of a routed layout
# ==============================================================================
"""Draws a routed GDS as a small PNG with a legend.

Exit 0 on a written picture, 2 on an input that cannot be used.
"""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np


class PictureError(Exception):
    pass


# ------------------------------------------------------------------------------
# Drawing settings
# ------------------------------------------------------------------------------
STANDARD_CELL     = re.compile(r'^sg13g2_')
FILLER_CELL       = re.compile(r'^sg13g2_(fill|decap)_')
KIT_SRAM          = re.compile(r'^RM_IHPSG13_(\d)P_(\d+x\d+)_')
SUPPLY_NETS       = ('VDD', 'VSS')
GRID_LAYERS       = ('Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2')
PIN_LAYERS        = ('Metal1',) + GRID_LAYERS

# A supply stripe is a wire of the level itself at least this wide (um) and
# long. Signal wires are 0.2 to 0.5 um wide; the narrowest stripe, the
# slot's Metal4 strap, is 1.0 um.
GRID_MIN_WIDTH    = 0.9
GRID_MIN_LENGTH   = 20.0

# Sizes in pixels
MARGIN_PX         = 12
PIN_TICK_PX       = 8
LEGEND_MAX_PX     = 400
ROW_PX            = 18

# Colours
WHITE             = (255, 255, 255)
CORE_COLOUR       = (236, 236, 236)
DIE_COLOUR        = (90, 90, 90)
FILLER_COLOUR     = (232, 226, 210)
LOGIC_COLOUR      = (0, 125, 85)
SRAM_COLOUR       = (230, 159, 0)
OUTLINE_COLOUR    = (220, 0, 120)
PIN_COLOUR        = (0, 0, 0)
TEXT_COLOUR       = (20, 20, 20)
PARTITION_COLOURS = [(86, 150, 220), (40, 80, 160)]
GRID_COLOURS      = {
    'Metal2':    (120, 120, 120),
    'Metal3':    (140, 100, 50),
    'Metal4':    (250, 215, 0),
    'Metal5':    (190, 20, 40),
    'TopMetal1': (110, 40, 190),
    'TopMetal2': (70, 70, 70),
}
GRID_ALPHA        = 0.55

# Cell coverage is averaged over about this span (um) and rounded to a few
# steps, so that the colour gives the local density rather than single cells
# and the file stays small.
DENSITY_SPAN      = 8.0
DENSITY_STEPS     = 8


# ==============================================================================
# Layer map
# ==============================================================================

def read_layer_map(path):
    """Drawing, pin and label layers of each metal, and the boundary layer."""
    layers = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith('#'):
            continue
        name, purposes, number, datatype = fields
        if not (number.isdigit() and datatype.isdigit()):
            continue
        info = (int(number), int(datatype))
        purposes = purposes.split(',')
        if name == 'NAME':
            layers[(purposes[0].split('/')[0], 'label')] = info
        elif name == 'DIEAREA':
            layers[('boundary', 'drawing')] = info
        elif 'NET' in purposes:
            layers[(name, 'drawing')] = info
        elif purposes == ['PIN', 'LEFPIN']:
            layers[(name, 'pin')] = info
    needed = [('boundary', 'drawing')]
    needed += [(name, purpose) for name in PIN_LAYERS for purpose in ('drawing', 'pin', 'label')]
    missing = [f"{name} {purpose}" for name, purpose in needed if (name, purpose) not in layers]
    if missing:
        raise PictureError(f"{path}: no layer for {', '.join(missing)}")
    return layers


# ==============================================================================
# Layout contents
# ==============================================================================

class Contents:
    def __init__(self):
        self.logic = db.Region()
        self.filler = db.Region()
        self.partitions = {}
        self.outlines = {}
        self.memories = {}
        self.grid = {}
        self.pins = []


def instance_transforms(instance):
    base = instance.cplx_trans
    if not instance.is_regular_array():
        yield base
        return
    for step_a in range(instance.na):
        for step_b in range(instance.nb):
            offset = instance.a * step_a + instance.b * step_b
            yield db.ICplxTrans(offset) * base


class Walker:
    """Sorts the instances below the top cell into cells and macros."""

    def __init__(self, layout, boundary_layer, contents):
        self.layout = layout
        self.boundary_layer = boundary_layer
        self.contents = contents
        self.footprints = {}
        self.kinds = {}

    def footprint(self, cell):
        index = cell.cell_index()
        if index not in self.footprints:
            self.footprints[index] = cell.bbox_per_layer(self.boundary_layer)
        return self.footprints[index]

    def kind(self, cell):
        index = cell.cell_index()
        if index in self.kinds:
            return self.kinds[index]
        if self.footprint(cell).empty():
            kind = 'routing'
        elif FILLER_CELL.match(cell.name):
            kind = 'filler'
        elif STANDARD_CELL.match(cell.name):
            kind = 'logic'
        else:
            children = [self.layout.cell(child) for child in cell.each_child_cell()]
            child_kinds = {self.kind(child) for child in children}
            if child_kinds & {'logic', 'filler'}:
                opened = child_kinds & {'memory', 'partition', 'opened'}
                kind = 'opened' if opened else 'partition'
            else:
                kind = 'memory'
        self.kinds[index] = kind
        return kind

    def walk(self, cell, transform):
        for instance in cell.each_inst():
            child = instance.cell
            kind = self.kind(child)
            if kind == 'routing':
                continue
            for local in instance_transforms(instance):
                placed = transform * local
                box = self.footprint(child).transformed(placed)
                if kind == 'logic':
                    self.contents.logic.insert(box)
                elif kind == 'filler':
                    self.contents.filler.insert(box)
                elif kind == 'memory':
                    self.contents.memories.setdefault(child.name, []).append(box)
                elif kind == 'partition':
                    self.contents.partitions.setdefault(child.name, []).append(box)
                else:
                    self.contents.outlines.setdefault(child.name, []).append(box)
                    self.walk(child, placed)


def read_grid(layout, top, layers, contents):
    dbu = layout.dbu
    for name in GRID_LAYERS:
        index = layout.find_layer(*layers[(name, 'drawing')])
        if index is None:
            continue
        stripes = db.Region()
        widths = []
        for shape in top.shapes(index).each():
            box = shape.bbox()
            narrow = min(box.width(), box.height())
            long = max(box.width(), box.height())
            if narrow * dbu >= GRID_MIN_WIDTH and long * dbu >= GRID_MIN_LENGTH:
                stripes.insert(shape.polygon)
                widths.append(narrow)
        if widths:
            contents.grid[name] = (stripes, min(widths))


def read_pins(layout, top, layers, contents):
    for name in PIN_LAYERS:
        pin_index = layout.find_layer(*layers[(name, 'pin')])
        label_index = layout.find_layer(*layers[(name, 'label')])
        if pin_index is None or label_index is None:
            continue
        labels = [shape.text for shape in top.shapes(label_index).each() if shape.is_text()]
        signal_points = [db.Point(text.x, text.y) for text in labels
                         if text.string not in SUPPLY_NETS]
        if not signal_points:
            continue
        for shape in top.shapes(pin_index).each():
            box = shape.bbox()
            if any(box.contains(point) for point in signal_points):
                contents.pins.append(box)


def read_layout(path, layers):
    if not os.path.isfile(path):
        raise PictureError(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise PictureError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PictureError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boundary_layer = layout.find_layer(*layers[('boundary', 'drawing')])
    if boundary_layer is None or top.bbox_per_layer(boundary_layer).empty():
        raise PictureError(f"{path}: no outline on the boundary layer")
    die = top.bbox_per_layer(boundary_layer)

    contents = Contents()
    Walker(layout, boundary_layer, contents).walk(top, db.ICplxTrans())
    read_grid(layout, top, layers, contents)
    read_pins(layout, top, layers, contents)

    if contents.logic.is_empty() and not contents.partitions:
        raise PictureError(f"{path}: no standard cells and no macros below {top.name}")
    if not contents.grid:
        raise PictureError(f"{path}: no supply stripes in {top.name}")
    if not contents.pins:
        raise PictureError(f"{path}: no signal pins in {top.name}")
    return layout, top, die, contents


# ==============================================================================
# Raster
# ==============================================================================

class Raster:
    """Pixel grid over the outline; row 0 is the north edge."""

    def __init__(self, die, pixel, margin):
        self.pixel = pixel
        self.left = die.left - margin * pixel
        self.bottom = die.bottom - margin * pixel
        self.width = int(np.ceil(die.width() / pixel)) + 2 * margin
        self.height = int(np.ceil(die.height() / pixel)) + 2 * margin

    def coverage(self, region):
        if region.is_empty():
            return np.zeros((self.height, self.width))
        step = db.Vector(self.pixel, self.pixel)
        areas = region.rasterize(db.Point(self.left, self.bottom), step, step,
                                 self.width, self.height)
        fraction = np.array(areas, dtype=float) / float(self.pixel * self.pixel)
        return np.clip(fraction[::-1], 0.0, 1.0)

    def column(self, x):
        return int((x - self.left) / self.pixel)

    def row(self, y):
        return self.height - 1 - int((y - self.bottom) / self.pixel)


def smooth(fraction, span):
    if span <= 1:
        return fraction
    padded = np.pad(fraction, span // 2, mode='edge')
    total = np.zeros_like(fraction)
    for row in range(span):
        for column in range(span):
            total += padded[row:row + fraction.shape[0], column:column + fraction.shape[1]]
    return total / (span * span)


def blend(image, fraction, colour, alpha=1.0):
    weight = (fraction * alpha)[:, :, None]
    image *= 1.0 - weight
    image += weight * np.array(colour, dtype=float)


def box_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def frame_region(boxes, width):
    frames = db.Region()
    for box in boxes:
        frames += db.Region(box) - db.Region(box.enlarged(-width, -width))
    return frames


def darker(colour, factor=0.6):
    return tuple(int(channel * factor) for channel in colour)


def draw_pins(image, raster, die, pins):
    """Draws each signal pin as a tick outside the edge that it sits on."""
    tick = PIN_TICK_PX
    for box in pins:
        centre = box.center()
        distances = {
            'west':  centre.x - die.left,
            'east':  die.right - centre.x,
            'south': centre.y - die.bottom,
            'north': die.top - centre.y,
        }
        side = min(distances, key=distances.get)
        if side in ('north', 'south'):
            first = raster.column(box.left)
            last = max(first, raster.column(box.right))
            if side == 'north':
                rows = slice(raster.row(die.top) - tick, raster.row(die.top))
            else:
                rows = slice(raster.row(die.bottom) + 1, raster.row(die.bottom) + 1 + tick)
            image[rows, first:last + 1] = PIN_COLOUR
        else:
            first = raster.row(box.top)
            last = max(first, raster.row(box.bottom))
            if side == 'west':
                columns = slice(raster.column(die.left) - tick, raster.column(die.left))
            else:
                columns = slice(raster.column(die.right) + 1, raster.column(die.right) + 1 + tick)
            image[first:last + 1, columns] = PIN_COLOUR


# ==============================================================================
# Text
# ==============================================================================

def text_coverage(width, height, items):
    """Coverage of legend lines, drawn in the layout viewer's fixed font.

    Each item is a string and the column and row of its top left corner.
    """
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('legend')
    layer = layout.layer(1, 0)
    for string, column, row in items:
        text = db.DText(string, db.DTrans(db.DPoint(column, height - row + 2)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignTop
        cell.shapes(layer).insert(text)
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('text-color', '#000000')
    view.set_config('text-font', '0')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, True)
    view.add_missing_layers()
    view.max_hier()
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(0, 0, width, height))
    coverage = np.empty((height, width))
    for row in range(height):
        for column in range(width):
            coverage[row, column] = 1.0 - (pixels.pixel(column, row) & 0xff) / 255.0
    if not coverage.any():
        raise PictureError("the legend text did not draw")
    return coverage


# ==============================================================================
# Picture
# ==============================================================================

def macro_label(name, count):
    match = KIT_SRAM.match(name)
    if match:
        return f"SRAM {match.group(2)} {match.group(1)}P ({count})"
    return f"{name} ({count})"


def scale_length(pixel_um):
    for length in (1000, 500, 200, 100, 50, 20, 10):
        if length / pixel_um <= 100:
            return length
    return 10


def draw(layout, top, die, contents, long_side, stage):
    dbu = layout.dbu
    pixel = int(np.ceil(max(die.width(), die.height()) / long_side))
    raster = Raster(die, pixel, MARGIN_PX)
    image = np.empty((raster.height, raster.width, 3))
    image[:] = WHITE
    legend = []

    # Core and standard cells
    # Filler and logic never overlap, so their colours mix by coverage.
    core = raster.coverage(db.Region(die))
    blend(image, core, CORE_COLOUR)
    span = 2 * int(round(DENSITY_SPAN / (pixel * dbu) / 2)) + 1
    inside = core > 0.999
    logic = smooth(raster.coverage(contents.logic), span) * inside
    cells = smooth(raster.coverage(contents.logic + contents.filler), span) * inside
    logic = np.rint(logic * DENSITY_STEPS) / DENSITY_STEPS
    cells = np.maximum(np.rint(cells * DENSITY_STEPS) / DENSITY_STEPS, logic)
    blend(image, cells, FILLER_COLOUR)
    blend(image, logic, LOGIC_COLOUR)
    if not contents.logic.is_empty():
        legend.append(('swatch', LOGIC_COLOUR, 'logic cells, by density'))
    if not contents.filler.is_empty():
        legend.append(('swatch', FILLER_COLOUR, 'filler cells'))

    # Macros
    edge = pixel
    if not (cells.any() or contents.partitions or contents.memories):
        raise PictureError("no cells or macros drawn")
    for number, (name, boxes) in enumerate(sorted(contents.partitions.items())):
        colour = PARTITION_COLOURS[number % len(PARTITION_COLOURS)]
        blend(image, raster.coverage(box_region(boxes)), colour)
        blend(image, raster.coverage(frame_region(boxes, edge)), darker(colour))
        legend.append(('swatch', colour, f"{name} partition ({len(boxes)})"))
    for name, boxes in sorted(contents.memories.items()):
        blend(image, raster.coverage(box_region(boxes)), SRAM_COLOUR)
        blend(image, raster.coverage(frame_region(boxes, edge)), darker(SRAM_COLOUR))
        legend.append(('swatch', SRAM_COLOUR, macro_label(name, len(boxes))))
    for name, boxes in sorted(contents.outlines.items()):
        legend.append(('frame', OUTLINE_COLOUR, f"{name} outline ({len(boxes)})"))

    # Supply stripes
    for name in GRID_LAYERS:
        if name not in contents.grid:
            continue
        # A stripe narrower than a pixel is drawn about as dark as a full one.
        colour = GRID_COLOURS[name]
        stripes, narrowest = contents.grid[name]
        fraction = raster.coverage(stripes) * min(2.0, max(1.0, pixel / narrowest))
        blend(image, np.clip(fraction, 0.0, 1.0), colour, GRID_ALPHA)
        legend.append(('stripe', colour, f"{name} supply stripes"))

    # Outlines and pins
    for name, boxes in sorted(contents.outlines.items()):
        blend(image, raster.coverage(frame_region(boxes, 2 * edge)), OUTLINE_COLOUR)
    blend(image, raster.coverage(frame_region([die], edge)), DIE_COLOUR)
    draw_pins(image, raster, die, contents.pins)
    legend.append(('tick', PIN_COLOUR, f"signal pins ({len(contents.pins)})"))

    # Legend panel
    left = 6
    row = MARGIN_PX
    texts = [(top.name, left, row),
             (f"{stage} layout, north up", left, row + ROW_PX),
             (f"{die.width() * dbu:.2f} x {die.height() * dbu:.2f} um", left, row + 2 * ROW_PX)]
    row += 3 * ROW_PX + ROW_PX // 2
    height = max(raster.height, row + (len(legend) + 2) * ROW_PX)
    panel = np.empty((height, LEGEND_MAX_PX, 3))
    panel[:] = WHITE
    for style, colour, label in legend:
        draw_swatch(panel[row + 1:row + 13, left:left + 22], style, colour)
        texts.append((label, left + 30, row))
        row += ROW_PX

    # Scale bar
    row += ROW_PX // 2
    length = scale_length(pixel * dbu)
    bar = int(round(length / (pixel * dbu)))
    panel[row + 5:row + 8, left:left + bar] = TEXT_COLOUR
    panel[row + 1:row + 12, [left, left + bar - 1]] = TEXT_COLOUR
    texts.append((f"{length} um", left + bar + 8, row))

    text = text_coverage(LEGEND_MAX_PX, height, texts)
    blend(panel, text, TEXT_COLOUR)
    used = np.nonzero(text.any(axis=0))[0].max() + 1 + MARGIN_PX
    canvas = np.empty((height, raster.width + used, 3))
    canvas[:] = WHITE
    canvas[:raster.height, :raster.width] = image
    canvas[:, raster.width:] = panel[:, :used]
    return np.clip(np.rint(canvas), 0, 255).astype(np.uint8)


def draw_swatch(swatch, style, colour):
    if style == 'swatch':
        swatch[:] = colour
        swatch[[0, -1], :] = darker(colour)
        swatch[:, [0, -1]] = darker(colour)
    elif style == 'frame':
        swatch[:] = CORE_COLOUR
        swatch[:2, :] = colour
        swatch[-2:, :] = colour
        swatch[:, :2] = colour
        swatch[:, -2:] = colour
    elif style == 'stripe':
        swatch[:] = CORE_COLOUR
        swatch[4:8, :] = colour
    else:
        swatch[:] = WHITE
        swatch[:, 4:6] = colour
        swatch[:, 10:12] = colour
        swatch[:, 16:18] = colour


# ==============================================================================
# PNG
# ==============================================================================

def png_chunk(kind, data):
    body = kind + data
    return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)


def write_png(path, pixels, description):
    height, width, _ = pixels.shape
    rows = b''.join(b'\x00' + pixels[row].tobytes() for row in range(height))
    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    text = b'Description\x00' + description.encode('latin-1', 'replace')
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(png_chunk(b'IHDR', header))
        handle.write(png_chunk(b'tEXt', text))
        handle.write(png_chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(png_chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gds', required=True, help='routed layout')
    parser.add_argument('--out', required=True, help='PNG to write')
    parser.add_argument('--size', type=int, default=760, help='long side of the layout, pixels')
    parser.add_argument('--stage', default='routed', help='stage named in the legend')
    parser.add_argument('--layer-map', default=None,
                        help="kit's GDS layer map (default: the SG13G2 map under PDK_ROOT)")
    options = parser.parse_args()

    layer_map = options.layer_map
    if layer_map is None:
        if not os.environ.get('PDK_ROOT'):
            print("layout_picture: PDK_ROOT is not set", file=sys.stderr)
            return 2
        layer_map = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.tech', 'klayout',
                                 'tech', 'sg13g2.map')
    try:
        layers = read_layer_map(layer_map)
        layout, top, die, contents = read_layout(options.gds, layers)
        pixels = draw(layout, top, die, contents, options.size, options.stage)
    except PictureError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 2

    description = (f"{top.name} {options.stage}, drawn by scripts/layout_picture.py "
                   f"from {os.path.basename(options.gds)}")
    try:
        write_png(options.out, pixels, description)
    except OSError as error:
        print(f"layout_picture: {options.out}: {error.strerror}", file=sys.stderr)
        return 2
    counts = ', '.join(f"{len(boxes)} {name}" for name, boxes in
                       sorted({**contents.partitions, **contents.memories}.items()))
    print(f"layout_picture: {options.out}, {pixels.shape[1]} x {pixels.shape[0]} px, "
          f"{top.name}: {counts or 'no macros'}, {len(contents.pins)} signal pins, "
          f"stripes on {' '.join(contents.grid)}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
