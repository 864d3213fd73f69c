#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed level against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from collections import deque

import layout_db
import utilization
from layout_db import ReadError

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
SITE_UM           = 0.48
ROW_UM            = 3.78
ASPECT            = 3.0
ASPECT_TOLERANCE  = 0.01
CHANNEL_SITES     = 83
CHANNEL_MAX_UM    = 40.0
NORTH_SLOT_ROW    = 704
SCAN_FLOP         = 'sg13g2_sdfrbpq_1'
PIN_LAYER_NS      = 'Metal4'
SRAM_ORIENTS      = ('N', 'FS')
FORBIDDEN_LAYER   = 'TopMetal2'
SLOTS_PER_CLUSTER = 4
CHAINS_PER_SLOT   = 4

# The narrower logic column of the cluster (east, 261.01 um) on the site grid.
# The slot's pins must lie over it, so the slot check holds them to it.
LOGIC_COLUMN_UM   = 260.64

# Levels, with the outline at RTL freeze in sites and rows
LEVELS = {
    'slot': {
        'design':       'aplite_slot',
        'sites':        1234,
        'rows':         268,
        'signal_layer': 'Metal4',
        'supply_layer': 'Metal5',
        'chains':       {0: 'clk', 1: 'clk', 2: 'clk', 3: 'clk'},
    },
    'cluster': {
        'design':       'aplite_cluster',
        'sites':        2552,
        'rows':         972,
        'signal_layer': 'Metal5',
        'supply_layer': 'TopMetal1',
        'chains':       {16: 'core_clk', 17: 'core_clk', 18: 'core_clk', 19: 'core_clk',
                         20: 'ring_clk'},
    },
}

# Slot index: (north or south, west or east, orientation). In DEF, FN mirrors
# about the y axis, FS about the x axis and S turns by 180 degrees.
SLOT_PLACES = {
    0: ('north', 'west', 'N'),
    1: ('north', 'east', 'FN'),
    2: ('south', 'west', 'FS'),
    3: ('south', 'east', 'S'),
}

CLUSTER_PIN_EDGES = [
    (r'core_clk|core_rst_n|ring_clk|ring_rst_n|op_valid|op_ready|op_bundle\[\d+\]'
     r'|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]', 'west'),
    (r'res_valid|res_ready|res_data\[\d+\]', 'east'),
    (r'casc_in_valid|casc_in_data\[\d+\]|ring_in_valid|ring_in_first|ring_in_data\[\d+\]', 'north'),
    (r'casc_out_valid|casc_out_data\[\d+\]|ring_out_valid|ring_out_first|ring_out_data\[\d+\]',
     'south'),
]


# ==============================================================================
# Results
# ==============================================================================

class Results:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.failing = set()

    def add(self, item, passed, detail):
        key = f"{self.prefix}.{item.replace(' ', '-')}"
        if passed:
            print(f"PASS {item:<18} {detail}")
            self.passed += 1
            return
        self.failing.add(key)
        if key in self.pending:
            print(f"OPEN {item:<18} {detail} (pending as {key})")
            self.open += 1
        else:
            print(f"FAIL {item:<18} {detail}")
            self.failed += 1

    # A pending row of this check under which nothing fails must be removed
    def close(self):
        for key in sorted(self.pending):
            if key.startswith(self.prefix + '.') and key not in self.failing:
                print(f"FAIL {'pending':<18} {key} no longer fails, so its row must go")
                self.failed += 1



def um(layout, value):
    return value / layout.dbu


# ==============================================================================
# Outline, rows and rails
# ==============================================================================

def check_outline(layout, level, results):
    site = round(SITE_UM * layout.dbu)
    row = round(ROW_UM * layout.dbu)
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    on_grid = x0 % site == 0 and y0 % row == 0 and width % site == 0 and height % row == 0
    results.add('outline grid', on_grid,
                f"die {um(layout, width):.2f} x {um(layout, height):.2f} um at "
                f"({um(layout, x0):.2f}, {um(layout, y0):.2f}), "
                f"{width / site:g} sites by {height / row:g} rows")
    rows = height // row
    results.add('row count', on_grid and rows % 2 == 0, f"{height / row:g} rows, must be even")
    target = LEVELS[level]
    results.add('outline size', on_grid and (width // site, rows) == (target['sites'], target['rows']),
                f"{width / site:g} sites by {height / row:g} rows, the frozen outline is "
                f"{target['sites']} by {target['rows']} "
                f"({target['sites'] * SITE_UM:.2f} x {target['rows'] * ROW_UM:.2f} um)")

    off_grid = [entry['name'] for entry in layout.rows
                if (entry['x'] - x0) % site or (entry['y'] - y0) % row
                or (entry['nx'] > 1 and entry['step_x'] != site)]
    results.add('row placement', bool(layout.rows) and not off_grid,
                f"{len(layout.rows)} rows, off the site or row grid: {off_grid[:5] or 'none'}")

    if level == 'cluster':
        aspect = height / width
        low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
        results.add('aspect', low <= aspect <= high,
                    f"height / width = {aspect:.4f}, allowed {low:.2f} to {high:.2f}")
    return rows


# Rails alternate from one row boundary to the next, so every boundary's net
# follows from its parity, and the edges are boundaries 0 and rows.
def check_rails(layout, library, rows, results):
    row = round(ROW_UM * layout.dbu)
    bottom_layer = library.layers[0]
    nets_by_parity = {0: set(), 1: set()}
    off_row = 0
    count = 0
    for wire in layout.special_wires:
        if wire['shape'] != 'FOLLOWPIN' or wire['layer'] != bottom_layer:
            continue
        ys = {point[1] for point in wire['points']}
        if len(ys) != 1:
            continue
        offset = ys.pop() - layout.die[1]
        count += 1
        if offset % row:
            off_row += 1
            continue
        nets_by_parity[(offset // row) % 2].add(wire['net'])
    consistent = count > 0 and off_row == 0 and all(len(nets) == 1 for nets in nets_by_parity.values()) \
        and nets_by_parity[0] != nets_by_parity[1]
    if not consistent:
        results.add('edge rails', False,
                    f"{count} rails on {bottom_layer}, {off_row} off the row grid, nets on even "
                    f"boundaries {sorted(nets_by_parity[0])}, on odd {sorted(nets_by_parity[1])}")
        return
    south = next(iter(nets_by_parity[0]))
    north = next(iter(nets_by_parity[rows % 2]))
    results.add('edge rails', south == north,
                f"south edge {south}, north edge {north} (from {count} rails on {bottom_layer})")


# ==============================================================================
# Settings and layers
# ==============================================================================

def check_layers(layout, library, settings, level, results):
    target = LEVELS[level]
    lowest = layout_db.require(settings, 'MIN_ROUTING_LAYER')
    highest = layout_db.require(settings, 'MAX_ROUTING_LAYER')
    low_index = library.layer_index(lowest)
    high_index = library.layer_index(highest)
    results.add('routing layers', low_index <= high_index and highest == target['signal_layer'],
                f"settings route {lowest} to {highest}, the level routes to {target['signal_layer']}")

    supply_top = library.layer_index(target['supply_layer'])
    used = {}
    for wire in layout.special_wires:
        used.setdefault(wire['layer'], 0)
        used[wire['layer']] += 1
    unknown_vias = set()
    for via in layout.special_vias:
        layers = layout.vias.get(via['via']) or library.vias.get(via['via'])
        if not layers:
            unknown_vias.add(via['via'])
            continue
        for layer in layers:
            if layer in library.layers:
                used.setdefault(layer, 0)
                used[layer] += 1
    if unknown_vias:
        raise ReadError(f"supply vias without a definition: {sorted(unknown_vias)[:5]}")
    above = sorted(layer for layer in used if layer in library.layers
                   and library.layer_index(layer) > supply_top)
    results.add('supply layers', not above,
                f"grid on {', '.join(sorted(used, key=layer_order(library)))}, "
                f"above {target['supply_layer']}: {above or 'none'}")

    pin_layers = {}
    for port in layout.pins.values():
        for shape in layout_db.port_shapes(port):
            pin_layers.setdefault(shape[0], set()).add(port.use)
    signal_high = library.layer_index(target['signal_layer'])
    bad = [layer for layer, uses in pin_layers.items()
           if layer == FORBIDDEN_LAYER
           or (uses - {'POWER', 'GROUND'} and library.layer_index(layer) > signal_high)]
    results.add('pin layers', not bad,
                f"pins on {', '.join(sorted(pin_layers, key=layer_order(library)))}, "
                f"none may be on {FORBIDDEN_LAYER} or carry a signal above "
                f"{target['signal_layer']}: {bad or 'none'}")


def layer_order(library):
    return lambda layer: library.layers.index(layer) if layer in library.layers else -1


# ==============================================================================
# Pins
# ==============================================================================

def signal_ports(layout):
    return [port for port in layout.pins.values()
            if not port.special and port.use not in ('POWER', 'GROUND')]


def touched_edge(layout, shape):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if y0 <= layout.die[1]:
        edges.append('south')
    if y1 >= layout.die[3]:
        edges.append('north')
    if x0 <= layout.die[0]:
        edges.append('west')
    if x1 >= layout.die[2]:
        edges.append('east')
    return edges


def port_shape(port):
    shapes = layout_db.port_shapes(port)
    if len(shapes) != 1:
        raise ReadError(f"pin {port.name} has {len(shapes)} placed shapes")
    return shapes[0]


def check_slot_pins(layout, results):
    limit = layout.die[0] + round(LOGIC_COLUMN_UM * layout.dbu)
    ports = signal_ports(layout)
    shapes = {port.name: port_shape(port) for port in ports}
    wrong = [name for name, shape in shapes.items()
             if touched_edge(layout, shape) != ['south'] or shape[3] > limit]
    low = min((shape[1] for shape in shapes.values()), default=0)
    high = max((shape[3] for shape in shapes.values()), default=0)
    results.add('pin sides', bool(ports) and not wrong,
                f"{len(ports)} pins from x = {um(layout, low):.2f} to {um(layout, high):.2f} um, "
                f"on the south edge within {LOGIC_COLUMN_UM} um of the west corner; "
                f"elsewhere: {wrong[:5] or 'none'}")


def check_cluster_pins(layout, band, channel, results):
    by_edge = {'west': {}, 'east': {}, 'north': {}, 'south': {}}
    unknown = []
    for port in signal_ports(layout):
        for pattern, edge in CLUSTER_PIN_EDGES:
            if re.fullmatch(pattern, port.name):
                by_edge[edge][port.name] = port_shape(port)
                break
        else:
            unknown.append(port.name)
    results.add('pin names', not unknown, f"pins outside the interface: {unknown[:5] or 'none'}")

    for edge in ('west', 'east'):
        wrong = [name for name, shape in by_edge[edge].items()
                 if edge not in touched_edge(layout, shape) or shape[2] < band[0] or shape[4] > band[1]]
        results.add(f"pins {edge}", bool(by_edge[edge]) and not wrong,
                    f"{len(by_edge[edge])} pins on the {edge} edge within the band "
                    f"(y = {um(layout, band[0]):.2f} to {um(layout, band[1]):.2f} um); "
                    f"elsewhere: {wrong[:5] or 'none'}")

    for edge in ('north', 'south'):
        wrong = [name for name, shape in by_edge[edge].items()
                 if edge not in touched_edge(layout, shape)
                 or shape[1] < channel[0] or shape[3] > channel[1]]
        results.add(f"pins {edge}", bool(by_edge[edge]) and not wrong,
                    f"{len(by_edge[edge])} pins on the {edge} edge within the centre channel "
                    f"(x = {um(layout, channel[0]):.2f} to {um(layout, channel[1]):.2f} um); "
                    f"elsewhere: {wrong[:5] or 'none'}")

    unmatched = []
    for name, shape in by_edge['north'].items():
        partner = by_edge['south'].get(name.replace('_in_', '_out_'))
        if partner is None or partner[0] != shape[0] or shape[0] != PIN_LAYER_NS \
                or partner[1] != shape[1] or partner[3] != shape[3]:
            unmatched.append(name)
    paired = len(by_edge['north']) == len(by_edge['south'])
    results.add('pins abutment', bool(by_edge['north']) and paired and not unmatched,
                f"{len(by_edge['north'])} north and {len(by_edge['south'])} south pins, "
                f"each pair at one x on {PIN_LAYER_NS}; unmatched: {unmatched[:5] or 'none'}")


# ==============================================================================
# Partitions, SRAMs and keep-outs
# ==============================================================================

def blocks(layout, library):
    found = []
    for component in layout.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise ReadError(f"no LEF for {component.master} of {component.name}")
        if master.kind.startswith('BLOCK'):
            found.append((component, master, layout_db.instance_box(layout, component, master)))
    return found


def pin_sides(layout, component, master, box):
    sides = set()
    for name in master.signal_pins('INPUT') + master.signal_pins('OUTPUT') + master.signal_pins('INOUT'):
        for shape in master.pins[name].shapes:
            rect = layout_db.instance_rect(layout, component, master, shape[1:])
            touched = {side for side, hit in (('south', rect[1] <= box[1]), ('north', rect[3] >= box[3]),
                                              ('west', rect[0] <= box[0]), ('east', rect[2] >= box[2])) if hit}
            sides.add(frozenset(touched))
    return sides


def pin_span(layout, component, master):
    rects = [layout_db.instance_rect(layout, component, master, shape[1:])
             for name in master.pins for shape in master.pins[name].shapes
             if master.pins[name].use not in ('POWER', 'GROUND')]
    if not rects:
        raise ReadError(f"{master.name} has no signal pin shapes")
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


def sram_column(layout, library, partitions):
    srams = [item for item in blocks(layout, library) if item[1].name not in partitions]
    masters = {master.name: master for component, master, box in srams}
    if len(masters) != 1:
        raise ReadError(f"the SRAM column needs one SRAM master, found {sorted(masters) or 'none'}")
    width = round(next(iter(masters.values())).width * layout.dbu)
    site = round(SITE_UM * layout.dbu)
    die = layout.die
    west = die[0] + (die[2] - die[0] - width + site) // (2 * site) * site
    return srams, (west, west + width)


def check_slots(layout, library, partitions, column, results):
    die = layout.die
    row = round(ROW_UM * layout.dbu)
    site = round(SITE_UM * layout.dbu)
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    slot_sites = LEVELS['slot']['sites']
    slot_rows = LEVELS['slot']['rows']

    slots = {}
    for component, master, box in blocks(layout, library):
        if master.name not in partitions:
            continue
        match = re.search(r'slot(\d+)$', component.name)
        if not match:
            raise ReadError(f"partition instance {component.name} has no slot index")
        slots[int(match.group(1))] = (component, master, box)
    results.add('slot count', sorted(slots) == list(range(SLOTS_PER_CLUSTER)),
                f"slots {sorted(slots)}, the plan places {SLOTS_PER_CLUSTER}")
    if sorted(slots) != list(range(SLOTS_PER_CLUSTER)):
        raise ReadError("cannot place the band without the four slots")

    for index, (component, master, box) in sorted(slots.items()):
        side, column_side, orient = SLOT_PLACES[index]
        is_north = box[1] > centre_y
        is_west = box[2] < centre_x
        placed = ('north' if is_north else 'south', 'west' if is_west else 'east', component.orient)
        size = ((box[2] - box[0]) / site, (box[3] - box[1]) / row)
        start = ((box[0] - die[0]) / site, (box[1] - die[1]) / row)
        plan_start = (0 if column_side == 'west' else slot_sites + CHANNEL_SITES,
                      NORTH_SLOT_ROW if side == 'north' else 0)
        span = pin_span(layout, component, master)
        facing = span[1] <= box[1] if is_north else span[3] >= box[3]
        over_column = span[2] <= column[0] if is_west else span[0] >= column[1]
        results.add(f"slot {index}", placed == (side, column_side, orient)
                    and size == (slot_sites, slot_rows) and start == plan_start and facing and over_column,
                    f"{component.name} {' '.join(placed)} at site {start[0]:g}, row {start[1]:g}, "
                    f"{size[0]:g} sites by {size[1]:g} rows (plan {side} {column_side} {orient} at site "
                    f"{plan_start[0]}, row {plan_start[1]}, {slot_sites} by {slot_rows}), pins "
                    f"{'face' if facing else 'do not face'} the band "
                    f"{'over' if over_column else 'outside'} the logic column")

    quadrants = {}
    for index, (component, master, box) in slots.items():
        key = ('north' if box[1] > centre_y else 'south', 'west' if box[2] < centre_x else 'east')
        quadrants[key] = box
    if len(quadrants) != SLOTS_PER_CLUSTER:
        raise ReadError(f"the slots take the quadrants {sorted(quadrants)} only")
    channels = [quadrants[(side, 'east')][0] - quadrants[(side, 'west')][2] for side in ('north', 'south')]
    results.add('slot channel', all(width == CHANNEL_SITES * site and width <= round(CHANNEL_MAX_UM * layout.dbu)
                                    for width in channels),
                f"channels {', '.join(f'{um(layout, width):.2f}' for width in channels)} um "
                f"between the slot columns, plan {CHANNEL_SITES} sites "
                f"({CHANNEL_SITES * SITE_UM:.2f} um, at most {CHANNEL_MAX_UM})")

    band = (max(quadrants[('south', side)][3] for side in ('west', 'east')),
            min(quadrants[('north', side)][1] for side in ('west', 'east')))
    channel = (max(quadrants[(side, 'west')][2] for side in ('north', 'south')),
               min(quadrants[(side, 'east')][0] for side in ('north', 'south')))
    return band, channel


# The SRAM column is one macro wide and centred on the die, on the site grid,
# so the logic columns are what it leaves on either side.
def check_srams(layout, srams, band, column, results):
    die = layout.die
    outside = [component.name for component, master, box in srams
               if box[0] != column[0] or box[2] != column[1] or box[1] < band[0] or box[3] > band[1]]
    results.add('sram column', len(srams) == 2 * SLOTS_PER_CLUSTER and not outside,
                f"{len(srams)} SRAMs, column x = {um(layout, column[0]):.2f} to "
                f"{um(layout, column[1]):.2f} um within the band; off the column: {outside[:4] or 'none'}")

    widths = (column[0] - die[0], die[2] - column[1])
    results.add('logic columns', min(widths) >= round(LOGIC_COLUMN_UM * layout.dbu),
                f"west {um(layout, widths[0]):.2f} um, east {um(layout, widths[1]):.2f} um, "
                f"at least {LOGIC_COLUMN_UM}")

    srams = sorted(srams, key=lambda item: -item[2][1])
    for bank in range(len(srams) // 2):
        upper, lower = srams[2 * bank], srams[2 * bank + 1]
        upper_sides = pin_sides(layout, *upper)
        lower_sides = pin_sides(layout, *lower)
        names = [re.search(r'bank(\d+)', item[0].name) for item in (upper, lower)]
        same_bank = all(names) and names[0].group(1) == names[1].group(1) == str(bank)
        facing = upper_sides == {frozenset({'south'})} and lower_sides == {frozenset({'north'})}
        orients = (upper[0].orient, lower[0].orient)
        gap = upper[2][1] - lower[2][3]
        results.add(f"bank {bank}", same_bank and facing and orients == SRAM_ORIENTS and gap > 0,
                    f"{upper[0].name} {orients[0]} over {lower[0].name} {orients[1]} "
                    f"(plan {' over '.join(SRAM_ORIENTS)}), pins "
                    f"{'face' if facing else 'do not face'} a {um(layout, gap):.2f} um channel"
                    f"{'' if same_bank else ', not one bank in north to south order'}")


def check_keepouts(layout, library, settings, results):
    found = blocks(layout, library)
    if not found:
        results.add('keep-outs', True, "no macros or partitions in this level")
        return
    halo = [float(value) for value in layout_db.require(settings, 'MACRO_PLACE_HALO').split()]
    if len(halo) != 2:
        raise ReadError("MACRO_PLACE_HALO is not two numbers")
    halo_x, halo_y = (round(value * layout.dbu) for value in halo)
    row = round(ROW_UM * layout.dbu)
    site = round(SITE_UM * layout.dbu)
    die = layout.die

    cells = []
    for component in layout.components.values():
        master = library.masters[component.master]
        if not master.kind.startswith('BLOCK'):
            cells.append((component.name, layout_db.instance_box(layout, component, master)))
    row_boxes = [(entry['x'], entry['y'], entry['x'] + max(1, entry['nx']) * site, entry['y'] + row)
                 for entry in layout.rows]

    missing = []
    intruders = []
    rows_under = []
    for component, master, box in found:
        keep = (max(die[0], box[0] - halo_x), max(die[1], box[1] - halo_y),
                min(die[2], box[2] + halo_x), min(die[3], box[3] + halo_y))
        covered = component.halo is not None and min(component.halo) >= min(halo_x, halo_y)
        for blockage in layout.blockages:
            if blockage['kind'] == 'PLACEMENT' and blockage['component'] == component.name:
                covered = covered or any(layout_db.contains(rect, keep) for rect in blockage['rects'])
        if not covered:
            missing.append(component.name)
        inner = (keep[0] + 1, keep[1] + 1, keep[2] - 1, keep[3] - 1)
        intruders += [name for name, cell in cells if layout_db.overlap(cell, inner)]
        rows_under += [component.name for row_box in row_boxes if layout_db.overlap(row_box, inner)]
    results.add('keep-outs', halo_x > 0 and halo_y > 0 and not missing and not intruders
                and not rows_under,
                f"halo {halo[0]} x {halo[1]} um around {len(found)} blocks; without a keep-out: "
                f"{missing[:4] or 'none'}; rows inside: {sorted(set(rows_under))[:4] or 'none'}; "
                f"cells inside: {len(intruders)} {intruders[:3]}")


# ==============================================================================
# Scan
# ==============================================================================

class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.net_of = {}
        self.port_direction = {name: port.direction for name, port in layout.pins.items()}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.masters = {}
        for name, component in layout.components.items():
            master = library.masters.get(component.master)
            if master is None:
                raise ReadError(f"no LEF for {component.master} of {name}")
            self.masters[name] = master

    def direction(self, connection):
        inst, pin = connection
        if inst == 'PIN':
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(self.port_direction.get(pin, ''), 'INOUT')
        if inst == '*':
            return 'INOUT'
        return self.masters[inst].pin_direction(pin)

    def driver(self, net):
        drivers = [connection for connection in self.layout.nets.get(net, [])
                   if self.direction(connection) == 'OUTPUT']
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [connection for connection in self.layout.nets.get(net, [])
                if self.direction(connection) == 'INPUT']

    def net(self, inst, pin):
        return self.net_of.get((inst, pin))

    def master(self, inst):
        return self.masters[inst]


def is_storage(master):
    pins = master.pins
    return master.kind.startswith('CORE') and 'GCLK' not in pins \
        and ('CLK' in pins or 'GATE' in pins or 'GATE_N' in pins)


def is_clock_gate(master):
    return 'GCLK' in master.pins and 'CLK' in master.pins


def buffer_pins(master):
    if not master.kind.startswith('CORE') or is_storage(master):
        return None
    inputs = master.signal_pins('INPUT')
    outputs = master.signal_pins('OUTPUT')
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if not any(word in master.name for word in ('buf', 'inv', 'dly')):
        return None
    return inputs[0], outputs[0], 'inv' in master.name


# Source port of a net through buffers, inverters and clock gates, with the
# number of inversions modulo 2
def trace_back(netlist, net, cache):
    path = []
    flips = []
    from_cache = False
    root = ''
    for _ in range(256):
        if net is None:
            break
        if net in cache:
            root, parity = cache[net]
            from_cache = True
            break
        path.append(net)
        driver = netlist.driver(net)
        if driver is None:
            break
        inst, pin = driver
        if inst == 'PIN':
            root = pin
            break
        master = netlist.master(inst)
        through = buffer_pins(master)
        if through:
            flips.append(int(through[2]))
            net = netlist.net(inst, through[0])
        elif is_clock_gate(master) and pin == 'GCLK':
            flips.append(0)
            net = netlist.net(inst, 'CLK')
        else:
            root = f"<{master.name} {inst}>"
            break
    if not path:
        return (root, parity) if from_cache else ('', 0)
    if from_cache:
        for position in range(len(path) - 1, -1, -1):
            parity ^= flips[position]
            cache[path[position]] = (root, parity)
    else:
        parity = 0
        cache[path[-1]] = (root, 0)
        for position in range(len(path) - 2, -1, -1):
            parity ^= flips[position]
            cache[path[position]] = (root, parity)
    return cache[path[0]]


# Scan loads reached from a net through buffers and inverters
def trace_forward(netlist, net, is_terminal):
    terminals = []
    queue = deque([(net, 0)])
    seen = set()
    while queue:
        current, parity = queue.popleft()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads(current):
            if is_terminal(inst, pin):
                terminals.append(((inst, pin), parity))
                continue
            if inst in ('PIN', '*'):
                continue
            through = buffer_pins(netlist.master(inst))
            if through and pin == through[0]:
                queue.append((netlist.net(inst, through[1]), parity ^ through[2]))
    return terminals


def parse_chains(settings):
    chains = {}
    for entry in layout_db.require(settings, 'SCAN_CHAINS').split():
        if ':' not in entry:
            raise ReadError(f"SCAN_CHAINS entry '{entry}' is not CLOCK:INDEXES")
        clock, indexes = entry.split(':', 1)
        for index in indexes.split(','):
            chains[int(index)] = clock
    return chains


def check_scan(layout, library, settings, level, partitions, results, chains_out, spare_prefix=''):
    netlist = Netlist(layout, library)
    planned = LEVELS[level]['chains']

    scan_flop = layout_db.require(settings, 'SCAN_FLOP')
    storage = {name: master.name for name, master in netlist.masters.items() if is_storage(master)}

    # Unused spare flops stay off the chains by design: their Q drives nothing.
    # A spare that a metal-only change uses is a register like any other.
    unused = sorted(name for name in storage if spare_prefix and name.startswith(spare_prefix)
                    and not netlist.loads(netlist.net(name, 'Q')))
    for name in unused:
        del storage[name]
    if spare_prefix:
        print(f"unused spare flops left out of the scan items: {len(unused)}")
    other = sorted({master for master in storage.values() if master != SCAN_FLOP})
    results.add('scan flops', scan_flop == SCAN_FLOP and not other and bool(storage),
                f"{len(storage)} storage cells, settings swap to {scan_flop}, "
                f"others: {', '.join(f'{name} x{list(storage.values()).count(name)}' for name in other) or 'none'}")

    settings_chains = parse_chains(settings)
    results.add('scan settings', settings_chains == planned,
                f"settings {settings_chains}, plan {planned}")

    enable_cache = {}
    bad_enable = []
    for name in storage:
        if 'SCE' not in netlist.master(name).pins:
            continue
        root, parity = trace_back(netlist, netlist.net(name, 'SCE'), enable_cache)
        if root != 'scan_en' or parity:
            bad_enable.append(name)
    results.add('scan enable', not bad_enable,
                f"scan enables not driven by scan_en: {len(bad_enable)} {bad_enable[:3]}")

    def is_terminal(inst, pin):
        if inst == 'PIN':
            return pin.startswith('scan_out[')
        return (pin == 'SCD' and inst in storage) or \
            (netlist.master(inst).name in partitions and pin.startswith('scan_in['))

    clock_cache = {}
    on_chain = {}
    rows = []
    for index, clock in sorted(planned.items()):
        port = f"scan_in[{index}]"
        end_port = f"scan_out[{index}]"
        members = []
        roots = set()
        problem = ''
        parity_total = 0
        net = netlist.net('PIN', port)
        while not problem:
            terminals = trace_forward(netlist, net, is_terminal)
            if len(terminals) != 1:
                problem = f"{len(terminals)} scan loads after {members[-1] if members else port}"
                break
            (inst, pin), parity = terminals[0]
            parity_total ^= parity
            if inst == 'PIN':
                if pin != end_port:
                    problem = f"ends at {pin}"
                break
            if inst not in storage:
                problem = f"enters partition {inst}"
                break
            if inst in on_chain:
                problem = f"{inst} is already on chain {on_chain[inst]}"
                break
            on_chain[inst] = index
            members.append(inst)
            root, clock_parity = trace_back(netlist, netlist.net(inst, 'CLK'), clock_cache)
            roots.add((root, clock_parity))
            net = netlist.net(inst, 'Q')
        clean = not problem and roots == {(clock, 0)}
        results.add(f"chain {index}", clean and bool(members),
                    f"{len(members)} flops from {port} to {end_port}, clocks {sorted(roots)} "
                    f"(plan {clock}){', inverted' if parity_total else ''}"
                    f"{'; ' + problem if problem else ''}")
        rows.append((index, clock, len(members) if clean else 0, parity_total,
                     members[0] if members else '', members[-1] if members else ''))

    loose = [name for name in storage if name not in on_chain]
    results.add('scan coverage', not loose,
                f"{len(on_chain)} of {len(storage)} storage cells on the chains; off: {loose[:3]}")

    if level == 'cluster':
        rows += check_slot_chains(netlist, partitions, results)

    if chains_out:
        with open(chains_out, 'w') as output:
            output.write("# chain clock length inverted first last\n")
            for row in rows:
                output.write('\t'.join(str(value) for value in row) + '\n')


def check_slot_chains(netlist, partitions, results):
    rows = []
    slots = {}
    for name, master in netlist.masters.items():
        match = re.search(r'slot(\d+)$', name)
        if master.name in partitions and match:
            slots[int(match.group(1))] = name
    cache = {}
    for index, inst in sorted(slots.items()):
        problems = []
        for pin, port in (('clk', 'core_clk'), ('scan_en', 'scan_en'), ('test_mode', 'test_mode')):
            root, parity = trace_back(netlist, netlist.net(inst, pin), cache)
            if root != port or parity:
                problems.append(f"{pin} from {root or 'nothing'}")
        for chain in range(CHAINS_PER_SLOT):
            bit = CHAINS_PER_SLOT * index + chain
            entry = trace_forward(netlist, netlist.net('PIN', f"scan_in[{bit}]"),
                                  lambda i, p: i == inst and p.startswith('scan_in['))
            if entry != [((inst, f"scan_in[{chain}]"), 0)]:
                problems.append(f"scan_in[{bit}] reaches {entry}")
            exit_ = trace_forward(netlist, netlist.net(inst, f"scan_out[{chain}]"),
                                  lambda i, p: i == 'PIN' and p.startswith('scan_out['))
            if exit_ != [(('PIN', f"scan_out[{bit}]"), 0)]:
                problems.append(f"{inst} scan_out[{chain}] reaches {exit_}")
            rows.append((bit, 'core_clk', f"slot:{chain}", 0, inst, inst))
        results.add(f"slot {index} chains", not problems,
                    f"{inst}: scan_in[{CHAINS_PER_SLOT * index}..{CHAINS_PER_SLOT * index + 3}] and "
                    f"scan_out through buffers, clk from core_clk; {problems[:3] or 'no fault'}")
    return rows


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description='Floorplan and scan targets of a placed level')
    parser.add_argument('--level', required=True, choices=sorted(LEVELS))
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--chains-out')
    parser.add_argument('--pending', help='open items, one key a row')
    parser.add_argument('--spare-prefix', default='',
                        help='name prefix of spare cells, whose unused flops the scan items leave out')
    args = parser.parse_args()

    try:
        results = Results(f"floorplan-{args.level}", layout_db.read_pending(args.pending))
        settings = layout_db.read_settings(args.settings)
        library = utilization.read_library(settings)
        layout = layout_db.read_def(args.def_path)
        for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            if section not in layout.sections:
                raise ReadError(f"{args.def_path}: no {section} section")
        design = LEVELS[args.level]['design']
        if layout.design != design or layout_db.require(settings, 'DESIGN_NAME') != design:
            raise ReadError(f"layout {layout.design} and settings "
                            f"{settings.get('DESIGN_NAME')} are not {design}")
        partitions = utilization.partitions_of(settings)
        print(f"layout {args.def_path}")

        rows = check_outline(layout, args.level, results)
        check_rails(layout, library, rows, results)

        figures = utilization.measure(layout, library, utilization.core_box(settings, layout), partitions)
        limit = utilization.TARGETS[args.level] + utilization.TOLERANCE
        results.add('utilization', figures['utilization_pct'] <= limit,
                    f"{figures['utilization_pct']:.2f}% ({figures['cell_area_um2']:.0f} um2 of cells, "
                    f"{figures['macro_area_um2']:.0f} of macros over {figures['own_core_area_um2']:.0f}), "
                    f"target {utilization.TARGETS[args.level]:.0f}% + {utilization.TOLERANCE}")

        if args.level == 'cluster':
            srams, column = sram_column(layout, library, partitions)
            band, channel = check_slots(layout, library, partitions, column, results)
            check_srams(layout, srams, band, column, results)
            check_cluster_pins(layout, band, channel, results)
        else:
            check_slot_pins(layout, results)
        check_keepouts(layout, library, settings, results)
        check_layers(layout, library, settings, args.level, results)
        check_scan(layout, library, settings, args.level, partitions, results, args.chains_out,
                   args.spare_prefix)
    except ReadError as error:
        layout_db.fail_exit(str(error))

    results.close()
    print(f"floorplan {args.level}: {results.passed} passed, {results.failed} failed, "
          f"{results.open} open")
    sys.exit(1 if results.failed else 0)


if __name__ == '__main__':
    main()
