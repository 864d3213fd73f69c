#!/usr/bin/env python3
# ==============================================================================
# spare_listing.py : spare cells of a final layout against their record
# ==============================================================================

import argparse
import re
import sys

import layout_db
import utilization
from layout_db import ReadError

REACH_LIMIT_UM  = 200.0
FLOP_CLOCK_PIN  = 'CLK'
FLOP_HIGH_PIN   = 'RESET_B'
CLOCK_GATE_PIN  = 'GATE'
INVERTER_OUTPUT = 'Y'
TRACE_DEPTH     = 64

# The record gives orientations by the database's names
RECORD_ORIENTS = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E',
                  'MY': 'FN', 'MYR90': 'FE', 'MX': 'FS', 'MXR90': 'FW'}


# ==============================================================================
# Inputs
# ==============================================================================

class Spare:
    def __init__(self, name, group, role, master, x, y, orient, region, clock_net):
        self.name = name
        self.group = group
        self.role = role
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.region = region
        self.clock_net = clock_net


def read_record(path, dbu, prefix):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    name_pattern = re.compile(re.escape(prefix) + r'(g\d+)_(\w+)')
    spares = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#') or fields[0] == 'instance':
            continue
        match = name_pattern.fullmatch(fields[0])
        orient = RECORD_ORIENTS.get(fields[4], fields[4]) if len(fields) == 7 else ''
        if len(fields) != 7 or not match or orient not in layout_db.ORIENTS:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        try:
            x = round(float(fields[2]) * dbu)
            y = round(float(fields[3]) * dbu)
        except ValueError:
            raise ReadError(f"{path}:{number}: place is not a number in '{line}'")
        if fields[0] in spares:
            raise ReadError(f"{path}:{number}: {fields[0]} is listed twice")
        spares[fields[0]] = Spare(fields[0], match.group(1), match.group(2), fields[1], x, y,
                                  orient, fields[5], fields[6])
    if not spares:
        raise ReadError(f"{path}: lists no spare cell")
    return spares


class Design:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        component = self.layout.components.get(inst)
        if component is None:
            raise ReadError(f"a net names component {inst}, which the layout does not hold")
        master = self.library.masters.get(component.master)
        if master is None:
            raise ReadError(f"no LEF for {component.master} of {inst}")
        return master

    def direction(self, inst, pin):
        if inst == 'PIN':
            port = self.layout.pins.get(pin)
            return port.direction if port else ''
        return self.master(inst).pin_direction(pin)

    def centre(self, inst):
        component = self.layout.components[inst]
        box = layout_db.instance_box(self.layout, component, self.master(inst))
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets[net]
                if inst != 'PIN' and self.direction(inst, pin) == 'INPUT']

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.layout.nets[net]
                if (inst == 'PIN' and self.direction(inst, pin) == 'INPUT')
                or (inst != 'PIN' and self.direction(inst, pin) == 'OUTPUT')]

    # Clock port of a net, the clock gates passed and, when no port is
    # reached, where the trace stopped. Buffers and inverters are the cells
    # with one signal input.
    # Clock port of a net, the clock gates on the way and whether an odd
    # number of inverters lies between, as (port, gates, stop, inverted)
    def clock_root(self, net):
        gates = []
        inverted = False
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return '', gates, f"net {net} has {len(drivers)} drivers", inverted
            inst, pin = drivers[0]
            if inst == 'PIN':
                return pin, gates, '', inverted
            master = self.master(inst)
            if CLOCK_GATE_PIN in master.pins:
                gates.append(inst)
                follow = FLOP_CLOCK_PIN
            else:
                inputs = master.signal_pins('INPUT')
                if len(inputs) != 1:
                    return '', gates, f"{inst} ({master.name}) is not a buffer or inverter", inverted
                follow = inputs[0]
                inverted ^= pin == INVERTER_OUTPUT
            net = self.pin_net.get((inst, follow))
            if net is None:
                return '', gates, f"{inst} {follow} is open", inverted
        return '', gates, f"more than {TRACE_DEPTH} stages", inverted


# ==============================================================================
# Checks
# ==============================================================================

class Faults:
    def __init__(self):
        self.lines = []
        self.keys = []

    def add(self, item, detail, key=''):
        self.lines.append(f"FAIL {item:<12} {detail}")
        self.keys.append(key or item.replace(' ', '-'))

    # Faults under a row of the open items print as OPEN; a row under which
    # nothing fails must go
    def settle(self, prefix, pending):
        lines = []
        failing = set()
        for line, key in zip(self.lines, self.keys):
            key = f"{prefix}.{key}"
            failing.add(key)
            lines.append(line.replace('FAIL', 'OPEN', 1) + f" (pending as {key})" if key in pending else line)
        for key in sorted(pending):
            if key.startswith(prefix + '.') and key not in failing:
                lines.append(f"FAIL {'pending':<12} {key} no longer fails, so its row must go")
        return lines



def check_places(design, spares, prefix, faults):
    layout = design.layout
    for spare in spares.values():
        component = layout.components.get(spare.name)
        if component is None:
            faults.add('missing', f"{spare.name} ({spare.master}) is not in the layout")
            continue
        if component.master != spare.master:
            faults.add('resized', f"{spare.name} is {component.master}, recorded as {spare.master}")
        if (component.x, component.y, component.orient) != (spare.x, spare.y, spare.orient):
            faults.add('moved', f"{spare.name} at ({layout_um(layout, component.x)}, "
                       f"{layout_um(layout, component.y)}) {component.orient}, recorded at "
                       f"({layout_um(layout, spare.x)}, {layout_um(layout, spare.y)}) {spare.orient}")
    for name, component in layout.components.items():
        if name.startswith(prefix) and name not in spares:
            faults.add('unrecorded', f"{name} ({component.master}) is in the layout, not in the record")


def layout_um(layout, value):
    return f"{value / layout.dbu:.3f}"


def pins(count):
    return f"{count} other pin" + ('s' if count > 1 else '')


def group_of(inst, prefix):
    match = re.fullmatch(re.escape(prefix) + r'(g\d+)_\w+', inst)
    return match.group(1) if match else None


def tie_group(net, prefix):
    match = re.fullmatch(re.escape(prefix) + r'(g\d+)_tie_(high|low_\d+)', net or '')
    return (match.group(1), match.group(2)) if match else (None, None)


def check_connections(design, spares, present, used, settings, prefix, faults):
    tie_masters = (settings['SPARE_TIE_HIGH'], settings['SPARE_TIE_LOW'])
    for spare in present:
        if spare.name in used:
            continue
        master = design.master(spare.name)
        is_flop = spare.role == settings['SPARE_FLOP_ROLE']
        is_tie = master.name in tie_masters
        for pin in master.signal_pins('OUTPUT'):
            net = design.pin_net.get((spare.name, pin))
            if net is None:
                continue
            group, _ = tie_group(net, prefix)
            if is_tie and group == spare.group:
                continue
            others = len(design.layout.nets[net]) - 1
            if others:
                faults.add('connected', f"{spare.name} {pin} is on net {net} with {pins(others)}")
        for pin in master.signal_pins('INPUT'):
            net = design.pin_net.get((spare.name, pin))
            if is_flop and pin == FLOP_CLOCK_PIN:
                continue
            if master.name == settings['SPARE_DIODE']:
                if net is not None and len(design.layout.nets[net]) > 1:
                    faults.add('connected', f"{spare.name} {pin} is on net {net} with "
                               f"{pins(len(design.layout.nets[net]) - 1)}")
                continue
            group, level = tie_group(net, prefix)
            wanted = 'high' if is_flop and pin == FLOP_HIGH_PIN else 'low'
            if group != spare.group or not level.startswith(wanted):
                faults.add('input', f"{spare.name} {pin} is on net {net or '(none)'}, "
                           f"not a tie-{wanted} net of {spare.group}")

    fanout = int(settings['SPARE_TIE_FANOUT'])
    for net in sorted(design.layout.nets):
        group, _ = tie_group(net, prefix)
        if group is None:
            continue
        connections = design.layout.nets[net]
        if any(inst in used for inst, _ in connections
               if inst != 'PIN' and design.master(inst).name in tie_masters):
            continue
        loads = 0
        for inst, pin in connections:
            own = group_of(inst, prefix) == group
            if own and design.direction(inst, pin) == 'OUTPUT' and design.master(inst).name in tie_masters:
                continue
            if not own or design.direction(inst, pin) != 'INPUT':
                faults.add('tie net', f"{net} has load {inst} {pin}, not an input of a spare of {group}")
            loads += 1
        if loads > fanout:
            faults.add('tie net', f"{net} has {loads} loads, more than {fanout}")


def registers_of(design, prefix):
    registers = []
    for name, component in design.layout.components.items():
        if component.status == 'UNPLACED' or name.startswith(prefix):
            continue
        master = design.master(name)
        if master.kind.startswith('CORE') and master.pin_direction(FLOP_CLOCK_PIN) == 'INPUT' \
                and CLOCK_GATE_PIN not in master.pins:
            registers.append((design.centre(name), name))
    return registers


def flop_clocks(design, flops, registers, used, limit, faults):
    rows = []
    roots = {}
    for spare in flops:
        net = design.pin_net.get((spare.name, FLOP_CLOCK_PIN))
        x, y = design.centre(spare.name)
        nearest = min(registers, key=lambda entry: abs(entry[0][0] - x) + abs(entry[0][1] - y),
                      default=None)
        row = {'flop': spare.name, 'net': net or '(none)', 'driver': '-', 'sinks': 0, 'port': '-',
               'gates': [], 'register': '-', 'register_port': '-',
               'record': 'same' if spare.clock_net == net else spare.clock_net}
        rows.append(row)
        checked = spare.name not in used
        if net is None:
            if checked:
                faults.add('clock root', f"{spare.name} {FLOP_CLOCK_PIN} is open")
            continue
        drivers = design.drivers(net)
        row['driver'] = ' '.join(f"{inst}/{pin}" for inst, pin in drivers) or '(none)'
        row['sinks'] = len(design.sinks(net))
        port, gates, stop, inverted = design.clock_root(net)
        row['port'] = port or '(none)'
        row['gates'] = gates
        if nearest is not None:
            register = nearest[1]
            row['register'] = register
            register_net = design.pin_net.get((register, FLOP_CLOCK_PIN))
            if register_net not in roots:
                roots[register_net] = design.clock_root(register_net)[0] if register_net else ''
            row['register_port'] = roots[register_net] or '(none)'
        if not checked:
            continue
        if row['sinks'] > limit:
            faults.add('clock sinks', f"{spare.name} clock net {net} has {row['sinks']} sinks, "
                       f"more than {limit}")
        if not port:
            faults.add('clock root', f"{spare.name} clock net {net} traces to no input clock port: {stop}")
        if gates:
            faults.add('clock gate', f"{spare.name} clock net {net} passes clock gate {', '.join(gates)}")
        if port and inverted:
            faults.add('clock edge', f"{spare.name} clock net {net} is the inverse of {port}")
        if nearest is None:
            faults.add('clock port', f"{spare.name} has no functional register to take its clock from")
        elif row['register_port'] == '(none)':
            faults.add('clock port', f"{spare.name}: the nearest register {row['register']} "
                       f"traces to no clock port")
        elif port and port != row['register_port']:
            faults.add('clock port', f"{spare.name} is clocked from {port}, its nearest register "
                       f"{row['register']} from {row['register_port']}")
    return rows


def logic_cells(design, prefix, diode):
    cells = []
    for name, component in design.layout.components.items():
        if component.status == 'UNPLACED' or name.startswith(prefix):
            continue
        master = design.master(name)
        if not master.kind.startswith('CORE') or utilization.is_fill(master) \
                or master.kind == 'CORE ANTENNACELL' or master.name == diode:
            continue
        x, y = design.centre(name)
        cells.append((x, y, name))
    if not cells:
        raise ReadError("the layout holds no logic cell")
    return cells


# Largest distance from a logic cell to the nearest unused spare of each
# master, between cell centres
def reach(design, masters, present, used, cells, limit_um, faults):
    rows = []
    for master in masters:
        points = [(design.centre(spare.name), spare.name) for spare in present
                  if design.layout.components[spare.name].master == master and spare.name not in used]
        row = {'master': master, 'spares': len(points), 'distance': None, 'cell': '-',
               'place': '-', 'spare': '-'}
        rows.append(row)
        if not points:
            faults.add('reach', f"{master}: no unused spare in the layout")
            continue
        coordinates = [point for point, _ in points]
        worst = -1.0
        worst_cell = None
        for x, y, name in cells:
            distance = min(abs(x - px) + abs(y - py) for px, py in coordinates)
            if distance > worst:
                worst = distance
                worst_cell = (x, y, name)
        x, y, name = worst_cell
        nearest = min(points, key=lambda entry: abs(x - entry[0][0]) + abs(y - entry[0][1]))[1]
        row.update(distance=worst / design.layout.dbu, cell=name, spare=nearest,
                   place=f"({x / design.layout.dbu:.1f}, {y / design.layout.dbu:.1f})")
        if row['distance'] > limit_um:
            faults.add('reach', f"{master}: {name} at {row['place']} is {row['distance']:.1f} um "
                       f"from the nearest spare {nearest}, more than {limit_um:.0f}", f"reach-{master}")
    return rows


# ==============================================================================
# Listing
# ==============================================================================

def title(text):
    rule = '-' * 78
    print(f"\n{rule}\n{text}\n{rule}")


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        cells = []
        for value, width in zip(row, widths):
            text = str(value)
            cells.append(text.rjust(width) if isinstance(value, (int, float)) else text.ljust(width))
        print('  '.join(cells).rstrip())


def group_rows(design, spares):
    groups = {}
    for spare in spares.values():
        groups.setdefault(spare.group, []).append(spare)
    rows = []
    dbu = design.layout.dbu
    for group in sorted(groups):
        members = groups[group]
        boxes = []
        for spare in members:
            component = design.layout.components.get(spare.name)
            if component is not None:
                boxes.append(layout_db.instance_box(design.layout, component, design.master(spare.name)))
        regions = sorted({spare.region for spare in members})
        if boxes:
            x0 = min(box[0] for box in boxes) / dbu
            y0 = min(box[1] for box in boxes) / dbu
            x1 = max(box[2] for box in boxes) / dbu
            y1 = max(box[3] for box in boxes) / dbu
            place = [f"{(x0 + x1) / 2:.1f}", f"{(y0 + y1) / 2:.1f}", f"{x1 - x0:.1f} x {y1 - y0:.1f}"]
        else:
            place = ['-', '-', '-']
        rows.append([group, ','.join(regions), len(members), len(boxes)] + place)
    return rows


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a final layout against their record')
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--used', action='append', default=[],
                        help='a spare instance that a metal-only change uses, once for each')
    parser.add_argument('--reach', type=float, default=REACH_LIMIT_UM,
                        help='largest distance in um from a logic cell to a spare of each master')
    parser.add_argument('--pending', help='open items, one key a row')
    args = parser.parse_args()

    faults = Faults()
    try:
        settings = layout_db.read_settings(args.settings)
        for name in ('DESIGN_NAME', 'SPARE_PREFIX', 'SPARE_GROUP_CELLS', 'SPARE_FLOP_ROLE', 'SPARE_DIODE',
                     'SPARE_TIE_HIGH', 'SPARE_TIE_LOW', 'SPARE_TIE_FANOUT', 'SPARE_LEAF_SINKS'):
            layout_db.require(settings, name, args.settings)
        prefix = settings['SPARE_PREFIX']
        library = utilization.read_library(settings)
        layout = layout_db.read_def(args.def_path)
        for section in ('COMPONENTS', 'NETS'):
            if section not in layout.sections:
                raise ReadError(f"{args.def_path}: no {section} section")
        if layout.design != settings['DESIGN_NAME']:
            raise ReadError(f"layout {layout.design} is not {settings['DESIGN_NAME']} of the settings")
        spares = read_record(args.record, layout.dbu, prefix)
        used = set(args.used)
        unknown = sorted(used - set(spares))
        if unknown:
            raise ReadError(f"used spares not in the record: {' '.join(unknown)}")

        design = Design(layout, library)
        present = [spare for spare in spares.values() if spare.name in layout.components]
        check_places(design, spares, prefix, faults)
        check_connections(design, spares, present, used, settings, prefix, faults)
        flops = [spare for spare in present if spare.role == settings['SPARE_FLOP_ROLE']]
        clock_rows = flop_clocks(design, flops, registers_of(design, prefix), used,
                                 int(settings['SPARE_LEAF_SINKS']), faults)
        group_masters = settings['SPARE_GROUP_CELLS'].split()[1::2]
        masters = list(dict.fromkeys(group_masters + [spare.master for spare in spares.values()]))
        cells = logic_cells(design, prefix, settings['SPARE_DIODE'])
        reach_rows = reach(design, masters, present, used, cells, args.reach, faults)
        pending = layout_db.read_pending(args.pending)
    except ReadError as error:
        layout_db.fail_exit(str(error))

    print(f"spare cells of {args.level} ({layout.design})")
    print(f"layout  {args.def_path}")
    print(f"record  {args.record}")
    print(f"limits  reach {args.reach:.0f} um, tie net {settings['SPARE_TIE_FANOUT']} loads, "
          f"spare flop clock net {settings['SPARE_LEAF_SINKS']} sinks")

    title('Spare cells by master')
    rows = []
    for master in masters:
        recorded = [spare for spare in spares.values() if spare.master == master]
        placed = [name for name, component in layout.components.items()
                  if name.startswith(prefix) and component.master == master]
        rows.append([master, len(recorded), len(placed), sum(spare.name in used for spare in recorded)])
    rows.append(['total', len(spares), sum(row[2] for row in rows), len(used)])
    table(['master', 'recorded', 'in layout', 'used'], rows)

    title('Groups (place is the centre and size of the cells\' box, um)')
    table(['group', 'region', 'recorded', 'in layout', 'x', 'y', 'size'], group_rows(design, spares))

    title('Clock nets of the spare flip-flops')
    rows = [[row['flop'], row['net'], row['driver'], row['sinks'], row['port'],
             ','.join(row['gates']) or '-', row['register'], row['register_port'], row['record']]
            for row in clock_rows]
    table(['flop', 'clock net', 'driver', 'sinks', 'port', 'gates', 'nearest register', 'its port',
           'recorded net'], rows)

    title(f"Reach: largest distance from a logic cell to an unused spare ({len(cells)} logic cells)")
    rows = [[row['master'], row['spares'],
             f"{row['distance']:.1f}" if row['distance'] is not None else '-',
             row['cell'], row['place'], row['spare']] for row in reach_rows]
    table(['master', 'spares', 'largest um', 'logic cell', 'cell place', 'nearest spare'], rows)

    if used:
        title('Spares used by a metal-only change')
        rows = []
        for name in sorted(used):
            nets = sorted({net for (inst, _), net in design.pin_net.items() if inst == name})
            rows.append([name, spares[name].master, ' '.join(nets) or '-'])
        table(['instance', 'master', 'nets'], rows)

    title('Result')
    lines = faults.settle(f"spares-{args.level}", pending)
    for line in lines:
        print(line)
    failed = [line for line in lines if line.startswith('FAIL')]
    opened = len(lines) - len(failed)
    verdict = 'FAIL' if failed else 'OPEN' if opened else 'PASS'
    print(f"{verdict} spares {args.level}: {len(spares)} recorded, {len(present)} in the layout, "
          f"{len(used)} used, {len(failed)} {'fault' if len(failed) == 1 else 'faults'}, {opened} open")
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
