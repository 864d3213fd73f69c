#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : workload power by group, unit and register
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

VOLTAGE = 1.20
GROUPS = ['clock tree cells', 'clock tree wire and cell inputs', 'register clock pins',
          'clock gates', 'registers', 'combinational logic', 'repair and hold buffers',
          'port buffers', 'macros', 'other cells']
REPAIR_PREFIXES = ('rebuffer', 'split', 'wire', 'fanout', 'hold', 'max_length', 'load_slew',
                   'place', 'gate_', 'remap')
CLOCK_TREE_CELLS = re.compile(r'sg13g2_(buf|inv|clkbuf|clkinv)_')
CLOCK_GATE_CELLS = re.compile(r'sg13g2_s?lgcp_')
REGISTER_CELLS = re.compile(r'sg13g2_s?dfr|sg13g2_dl')
INDEX = re.compile(r'\[\d+\]')


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_liberty(path):
    """Pin direction, capacitance and clock flag of every cell."""
    cells = {}
    stack = []
    current = None
    text = re.sub(r'/\*.*?\*/', '', path.read_text(), flags=re.S)
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;', text):
        if match.group(1):
            group_name = match.group(2).strip().strip('"')
            stack.append((match.group(1), group_name))
            if match.group(1) == 'cell':
                current = cells.setdefault(group_name, {})
            elif match.group(1) in ('pin', 'bus') and current is not None and len(stack) == 3:
                current[group_name] = {'direction': None, 'capacitance': 0.0, 'clock': False}
        elif match.group(0) == '}':
            if not stack:
                raise BreakdownError(f'{path}: unbalanced braces')
            stack.pop()
        elif stack and stack[-1][0] in ('pin', 'bus') and len(stack) == 3 and current is not None:
            pin = current[stack[-1][1]]
            key, value = match.group(3), match.group(4).strip()
            if key == 'direction':
                pin['direction'] = value
            elif key == 'capacitance':
                pin['capacitance'] = float(value)
            elif key == 'clock':
                pin['clock'] = value == 'true'
    if not cells:
        raise BreakdownError(f'{path}: no cell found')
    return cells


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif character == ',' and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


def net_bits(expression):
    """The bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise BreakdownError(f'connection does not parse: {expression[:60]}')
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(net_bits(part))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
        width = int(expression.split("'")[0])
        return [None] * width
    return [expression.lstrip('\\').strip()]


def read_netlist(path, liberty):
    """Instances with their pins, bit by bit, and each net's driver."""
    text = path.read_text()
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'wire', 'inout'):
            continue
        match = re.fullmatch(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)', statement, re.S)
        if not match:
            raise BreakdownError(f'{path}: statement does not parse: {statement[:80]}')
        cell, name, connections = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        if cell not in liberty:
            raise BreakdownError(f'{path}: cell {cell} of {name} is in no Liberty file')
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            pins[pin_match.group(1)] = net_bits(pin_match.group(2))
        instances[name] = {'cell': cell, 'pins': pins}
        for pin, bits in pins.items():
            view = liberty[cell].get(pin)
            if view is None:
                raise BreakdownError(f'{path}: {cell} has no pin {pin} ({name})')
            for bit, net in enumerate(bits):
                if net is None:
                    continue
                if view['direction'] == 'output':
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin, bit))
    if not instances:
        raise BreakdownError(f'{path}: no instance found')
    return instances, drivers, loads


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            raise BreakdownError(f'{path}:{number}: activity line does not parse')
        activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f'{path}: no activity found')
    return activity


def read_power(path):
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        for row in reader:
            try:
                rows[row['instance']] = {'cell': row['cell'],
                                         'internal': float(row['internal_w']),
                                         'switching': float(row['switching_w']),
                                         'leakage': float(row['leakage_w'])}
            except (KeyError, TypeError, ValueError):
                raise BreakdownError(f'{path}: row does not parse: {row}')
    if not rows:
        raise BreakdownError(f'{path}: no instance rows')
    return rows


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
def clock_network(instances, drivers, loads, liberty):
    """Clock tree cells, clock gates and the nets between them, traced back
    from every clock pin of a register, gate or macro."""
    tree_cells, gates, nets = set(), set(), set()
    sinks = []
    for name, instance in instances.items():
        view = liberty[instance['cell']]
        for pin, bits in instance['pins'].items():
            if view[pin]['clock'] and view[pin]['direction'] == 'input' and bits and bits[0]:
                sinks.append(bits[0])
    pending = list(sinks)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        cell = instances[name]['cell']
        if CLOCK_GATE_CELLS.match(cell):
            gates.add(name)
            pending.append(instances[name]['pins']['CLK'][0])
        elif CLOCK_TREE_CELLS.match(cell):
            tree_cells.add(name)
            pending.append(instances[name]['pins']['A'][0])
    if not tree_cells:
        raise BreakdownError('no clock tree cell found behind the clock pins')
    return tree_cells, gates, nets


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def unit_of(name, depth):
    parts = name.split('.')
    if len(parts) == 1:
        return None
    base = '.'.join(parts[:min(depth, len(parts) - 1)])
    return re.sub(r'\d+', '#', INDEX.sub('', base))


def register_group(name):
    name = re.sub(r'\$_.*', '', name)
    return re.sub(r'\d+', '#', INDEX.sub('', name))


def assign_units(instances, drivers, loads, liberty, depth):
    """A named cell keeps its module's unit. A flat cell takes the unit of the
    nearest register or macro that it feeds, found backwards from their inputs."""
    units = {}
    frontier = collections.deque()
    for name, instance in instances.items():
        unit = unit_of(name, depth)
        cell = instance['cell']
        sequential = REGISTER_CELLS.match(cell) or not cell.startswith('sg13g2_')
        if sequential:
            units[name] = unit or register_group(name)
            for pin, bits in instance['pins'].items():
                if liberty[cell][pin]['direction'] != 'input':
                    continue
                for net in bits:
                    if net:
                        frontier.append((net, units[name]))
        elif unit:
            units[name] = unit
    while frontier:
        net, unit = frontier.popleft()
        driver = drivers.get(net)
        if driver is None or driver[0] in units:
            continue
        name = driver[0]
        units[name] = unit
        instance = instances[name]
        for pin, bits in instance['pins'].items():
            if liberty[instance['cell']][pin]['direction'] == 'input':
                for bit_net in bits:
                    if bit_net:
                        frontier.append((bit_net, unit))
    return units


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------
def breakdown(run, depth):
    power_dir = run / 'power'
    script = (power_dir / 'power.tcl').read_text()
    match = re.search(r'set ::so::libs \[list (.*?)\]\n', script)
    if not match:
        raise BreakdownError(f'{power_dir}/power.tcl: no Liberty list')
    liberty = {}
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        liberty.update(read_liberty(Path(path)))
    instances, drivers, loads = read_netlist(run / 'layout' / 'final.v', liberty)
    activity = read_activity(run / 'activity' / 'activity.tcl')
    power = read_power(power_dir / 'instances.tsv')
    missing = set(instances) - set(power)
    if missing:
        raise BreakdownError(f'{len(missing)} netlist instances have no power row, e.g. {sorted(missing)[0]}')
    report = json.loads((run / 'report.json').read_text())
    figures = report['figures']

    clock_name = 'core_clk' if 'core_clk' in activity else 'clk'
    frequency = activity[clock_name][0] / 2
    tree_cells, gates, clock_nets = clock_network(instances, drivers, loads, liberty)
    units = assign_units(instances, drivers, loads, liberty, depth)

    groups = collections.defaultdict(lambda: [0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0])
    by_register = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = []

    # clock pins of registers, gates and macros on the clock nets
    pin_power = 0.0
    for net in clock_nets:
        rate = None
        driver = drivers.get(net)
        if driver is not None:
            rate = activity.get(f'{driver[0]}.{driver[1]}')
        if rate is None:
            rate = activity.get(net)
        if rate is None:
            raise BreakdownError(f'clock net {net} has no activity')
        for name, pin, bit in loads[net]:
            if name in tree_cells or name in gates:
                continue
            capacitance = liberty[instances[name]['cell']][pin]['capacitance']
            pin_power += 0.5 * capacitance * 1e-12 * VOLTAGE ** 2 * rate[0]
    clock_switching = sum(power[name]['switching'] for name in tree_cells | gates)

    for name, instance in instances.items():
        row = power[name]
        cell = instance['cell']
        internal, switching = row['internal'], row['switching'] + row['leakage']
        if name in tree_cells:
            group = 'clock tree cells'
            groups['clock tree cells'][0] += internal
            groups['clock tree wire and cell inputs'][1] += switching
        elif name in gates:
            groups['clock gates'][0] += internal
            groups['clock tree wire and cell inputs'][1] += switching
            group = 'clock gates'
        else:
            if REGISTER_CELLS.match(cell):
                group = 'registers'
            elif not cell.startswith('sg13g2_'):
                group = 'macros'
                macros.append((name, cell, internal + switching))
            elif re.match(r'(input|output)\d+$', name):
                group = 'port buffers'
            elif name.startswith(REPAIR_PREFIXES) or 'dlygate' in cell:
                group = 'repair and hold buffers'
            elif re.match(r'sg13g2_(fill|decap|antenna|tie)', cell):
                group = 'other cells'
            else:
                group = 'combinational logic'
            groups[group][0] += internal
            groups[group][1] += switching
        if name in tree_cells or name in gates:
            unit = 'clock tree and gates'
        else:
            unit = units.get(name, 'unattributed')
        entry = by_unit[unit]
        entry[0] += internal
        entry[1] += switching
        entry[2] += 1
        if group == 'registers':
            register = by_register[register_group(name)]
            register[0] += 1
            register[1] += internal + switching
            register[2] += activity.get(f'{name}.CLK', (0.0, 0.0))[0] / 2 / frequency
            register[3] += activity.get(f'{name}.Q', (0.0, 0.0))[0] / frequency
    groups['clock tree wire and cell inputs'][1] -= pin_power
    groups['register clock pins'][1] += pin_power

    total = sum(sum(value) for value in groups.values())
    measured = (figures['internal_power_mw'] + figures['switching_power_mw']
                + figures['leakage_power_mw']) / 1e3
    if abs(total - measured) > 1e-3 * measured:
        raise BreakdownError(f'groups add to {total * 1e3:.3f} mW, the run gives {measured * 1e3:.3f} mW')
    return {'run': run, 'figures': figures, 'frequency': frequency, 'groups': groups,
            'units': by_unit, 'registers': by_register, 'macros': macros, 'total': total,
            'activity': activity, 'instances': instances, 'clock_switching': clock_switching}


def buses(result, names):
    """Mean toggles per bit and cycle of the nets that a register group drives."""
    activity, frequency = result['activity'], result['frequency']
    rows = []
    for pattern in names:
        regex = re.compile(pattern)
        rates = [value[0] / frequency for key, value in activity.items()
                 if key.endswith('.Q') and regex.search(key)]
        if not rates:
            raise BreakdownError(f'bus {pattern}: no register output matches')
        rows.append((pattern, len(rates), sum(rates) / len(rates)))
    return rows


def write(result, handle, limit):
    figures = result['figures']
    macro_total = figures['macro_power_mw']
    print(f"Sign-off run {result['run']}: power {figures['power_mw']:.2f} mW at "
          f"{result['frequency'] / 1e6:.1f} MHz, of which {result['total'] * 1e3:.2f} mW in this level's "
          f"own cells and SRAMs and {macro_total - sum(m[2] for m in result['macros'] if m[1].startswith('RM_')) * 1e3:.2f} mW "
          f"in partitions at their own runs' figures.", file=handle)
    print('', file=handle)
    print(f"{'group':34s} {'internal':>9s} {'switching':>9s} {'total':>9s} {'share':>6s}", file=handle)
    for group in GROUPS:
        internal, switching = result['groups'].get(group, (0.0, 0.0))
        print(f"{group:34s} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {(internal + switching) * 1e3:9.3f} "
              f"{(internal + switching) / result['total'] * 100:5.1f}%", file=handle)
    print(f"{'level total (mW)':34s} {'':9s} {'':9s} {result['total'] * 1e3:9.3f}", file=handle)
    print('', file=handle)
    print(f"{'unit':40s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'total':>9s}", file=handle)
    for unit, (internal, switching, count) in sorted(result['units'].items(), key=lambda item: -sum(item[1][:2])):
        if internal + switching < 1e-6:
            continue
        print(f"{unit:40s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {(internal + switching) * 1e3:9.3f}",
              file=handle)
    print('', file=handle)
    print(f"{'register group':44s} {'bits':>5s} {'power':>7s} {'clocked':>7s} {'toggles':>7s}", file=handle)
    rows = sorted(result['registers'].items(), key=lambda item: -item[1][1])
    for name, (count, total, clocked, toggles) in rows[:limit]:
        print(f"{name:44s} {count:5d} {total * 1e3:7.3f} {clocked / count:7.3f} {toggles / count:7.4f}", file=handle)
    print(f"(power in mW; clocked: clock edges per cycle; toggles: output changes per bit and cycle; "
          f"{len(rows) - min(limit, len(rows))} smaller groups not listed)", file=handle)
    idle = [(name, values) for name, values in rows if values[3] / values[0] < 0.001 and values[2] / values[0] > 0.5]
    print('', file=handle)
    print(f"Idle in the window and clocked every cycle: {sum(v[0] for _, v in idle)} registers in "
          f"{len(idle)} groups, {sum(v[1] for _, v in idle) * 1e3:.3f} mW.", file=handle)
    memories = [macro for macro in result['macros'] if macro[1].startswith('RM_')]
    if memories:
        figures = result['figures']
        cycles = (figures['bench_fir_end_ns'] - figures['bench_fir_start_ns']) * 1e-9 * result['frequency']
        activity = result['activity']
        print('', file=handle)
        print(f"SRAM accesses over the window of {cycles:.0f} cycles, from the duty of each port's "
              f"memory enable:", file=handle)
        print(f"{'macro':28s} {'power':>7s} {'A_MEN':>7s} {'B_MEN':>7s} {'accesses':>8s} {'pJ each':>8s}",
              file=handle)
        for name, cell, value in sorted(memories):
            duties = []
            for port in ('A_MEN', 'B_MEN'):
                entry = activity.get(f'{name}.{port}')
                if entry is None:
                    raise BreakdownError(f'{name}.{port} has no activity')
                duties.append(entry[1])
            accesses = sum(duties) * cycles
            energy = value * cycles / result['frequency'] / accesses * 1e12 if accesses else float('nan')
            print(f"{name:28s} {value * 1e3:7.3f} {duties[0]:7.4f} {duties[1]:7.4f} {accesses:8.0f} {energy:8.1f}",
                  file=handle)
        total = sum(macro[2] for macro in memories)
        print(f"SRAMs together: {total * 1e3:.3f} mW, {total / (result['total']) * 100:.1f}% of this level's "
              f"own figure and {total * 1e3 / figures['power_mw'] * 100:.1f}% of the run's.", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', type=Path, help='a whole sign-off run folder')
    parser.add_argument('--depth', type=int, default=1, help='name levels that make a unit')
    parser.add_argument('--registers', type=int, default=30, help='register groups listed')
    parser.add_argument('--bus', action='append', default=[], help='register output pattern to list')
    arguments = parser.parse_args()
    try:
        result = breakdown(arguments.run, arguments.depth)
        write(result, sys.stdout, arguments.registers)
        if arguments.bus:
            print('')
            print(f"{'bus':44s} {'bits':>5s} {'toggles':>8s}")
            for pattern, count, rate in buses(result, arguments.bus):
                print(f"{pattern:44s} {count:5d} {rate:8.4f}")
    except (BreakdownError, OSError, KeyError) as error:
        sys.exit(f'ERROR power breakdown: {error}')


if __name__ == '__main__':
    main()
