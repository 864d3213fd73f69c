#!/usr/bin/env python3
# ==============================================================================
# utilization.py : placed utilization of a level's own core
# ==============================================================================

import argparse
import os
import sys

import layout_db

# Utilization targets in percent and the tolerance above them. The outline
# moves only in steps of two rows, which changes either level's figure by
# about 0.4 points, so half a point is as close as an outline can be set.
TARGETS   = {'slot': 68.0, 'cluster': 62.0}
TOLERANCE = 0.5


def read_library(settings):
    library = layout_db.Library()
    names = ['TECH_LEF', 'SC_LEF']
    paths = [layout_db.require(settings, name) for name in names]
    paths += settings.get('ADDITIONAL_LEFS', '').split()
    for path in paths:
        layout_db.read_lef(os.path.expandvars(path), library)
    return library


def core_box(settings, layout):
    values = layout_db.require(settings, 'CORE_AREA').split()
    if len(values) != 4:
        raise layout_db.ReadError(f"CORE_AREA '{' '.join(values)}' is not four numbers")
    x0, y0, x1, y1 = (round(float(value) * layout.dbu) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Fill and decap cells (the kit's spacer class) are left out, and taps count
# as placed cells.
def is_fill(master):
    return master.kind == 'CORE SPACER'


def is_counted_cell(master):
    return (master.kind.startswith('CORE') or master.kind.startswith('ENDCAP')) \
        and not is_fill(master)


def measure(layout, library, core, partitions):
    figures = {'cells': 0, 'cell_area_um2': 0.0, 'fill_cells': 0, 'fill_area_um2': 0.0,
               'macros': 0, 'macro_area_um2': 0.0, 'partitions': 0, 'partition_area_um2': 0.0}
    for component in layout.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise layout_db.ReadError(f"no LEF for {component.master} of {component.name}")
        if component.status == 'UNPLACED':
            raise layout_db.ReadError(f"{component.name} is not placed")
        area = master.width * master.height
        if master.kind.startswith('BLOCK'):
            if master.name in partitions:
                box = layout_db.instance_box(layout, component, master)
                inside = (max(box[0], core[0]), max(box[1], core[1]),
                          min(box[2], core[2]), min(box[3], core[3]))
                width = max(0, inside[2] - inside[0]) / layout.dbu
                height = max(0, inside[3] - inside[1]) / layout.dbu
                figures['partitions'] += 1
                figures['partition_area_um2'] += width * height
            else:
                figures['macros'] += 1
                figures['macro_area_um2'] += area
        elif is_counted_cell(master):
            figures['cells'] += 1
            figures['cell_area_um2'] += area
        elif is_fill(master):
            figures['fill_cells'] += 1
            figures['fill_area_um2'] += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.dbu ** 2
    figures['core_area_um2'] = core_area
    figures['own_core_area_um2'] = core_area - figures['partition_area_um2']
    if figures['own_core_area_um2'] <= 0:
        raise layout_db.ReadError("the partitions cover the whole core")
    used = figures['cell_area_um2'] + figures['macro_area_um2']
    figures['utilization_pct'] = 100.0 * used / figures['own_core_area_um2']
    return figures


def partitions_of(settings):
    return settings.get('PARTITION_MASTERS', '').split()


def print_figures(figures, output=sys.stdout):
    for name in ('cells', 'cell_area_um2', 'fill_cells', 'fill_area_um2', 'macros', 'macro_area_um2',
                 'partitions', 'partition_area_um2', 'core_area_um2', 'own_core_area_um2',
                 'utilization_pct'):
        value = figures[name]
        text = f"{value:.2f}" if isinstance(value, float) else str(value)
        print(f"{name:<22} {text}", file=output)


def main():
    parser = argparse.ArgumentParser(description='Utilization of a level by the plan\'s definition')
    parser.add_argument('--level', required=True, choices=sorted(TARGETS))
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--out')
    parser.add_argument('--pending', help='open items, one key a row')
    args = parser.parse_args()

    try:
        settings = layout_db.read_settings(args.settings)
        library = read_library(settings)
        layout = layout_db.read_def(args.def_path)
        figures = measure(layout, library, core_box(settings, layout), partitions_of(settings))
    except layout_db.ReadError as error:
        layout_db.fail_exit(str(error))

    limit = TARGETS[args.level] + TOLERANCE
    print(f"layout                 {args.def_path}")
    print_figures(figures)
    print(f"{'target_pct':<22} {TARGETS[args.level]:.1f}")
    print(f"{'limit_pct':<22} {limit:.1f}")
    if args.out:
        with open(args.out, 'w') as output:
            print_figures(figures, output)
    # A miss under a row of the open items is OPEN; a row that no longer
    # fails must go
    key = f"utilization-{args.level}"
    try:
        pending = key in layout_db.read_pending(args.pending)
    except layout_db.ReadError as error:
        layout_db.fail_exit(str(error))
    passed = figures['utilization_pct'] <= limit
    detail = f"{figures['utilization_pct']:.2f}% against {limit:.1f}%"
    if passed and pending:
        print(f"FAIL {'pending':<18} {key} no longer fails, so its row must go")
        sys.exit(1)
    verdict = 'PASS' if passed else 'OPEN' if pending else 'FAIL'
    print(f"{verdict} {'utilization':<18} {detail}{f' (pending as {key})' if verdict == 'OPEN' else ''}")
    sys.exit(0 if passed or pending else 1)



if __name__ == '__main__':
    main()
