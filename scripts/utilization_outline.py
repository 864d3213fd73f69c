#!/usr/bin/env python3
# ==============================================================================
# utilization_outline.py : outline at the utilization targets from measured areas
# ==============================================================================

import argparse
import math
import sys

import layout_db

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------
SITE_UM        = 0.48
ROW_UM         = 3.78
ASPECT         = 3.0
SLOT_TARGET    = 0.68
TOP_TARGET     = 0.62
SLOTS          = 4
CHANNEL_SITES  = 83
SPARE_SITES    = 1
EDGE_STRIP_UM  = 30.24
SRAM_COLUMN_UM = 4 * (2 * 136.97 + 60.0)
SEARCH_SITES   = 400


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise layout_db.ReadError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            raise layout_db.ReadError(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise layout_db.ReadError(f"{path}:{number}: '{fields[1]}' is not a number")
    for name in ('cell_area_um2', 'macro_area_um2', 'own_core_area_um2', 'utilization_pct'):
        if name not in figures:
            raise layout_db.ReadError(f"{path}: no {name}")
    return figures


def even_rows_at_least(height):
    rows = math.ceil(height / ROW_UM - 1e-9)
    return rows + rows % 2


def even_rows_at_most(height):
    rows = math.floor(height / ROW_UM + 1e-9)
    return rows - rows % 2


# Slot width sets the die width (two slot columns, the channel and a spare
# site) and the die height (3:1, even rows). The slot height follows from its
# area. The smallest die that keeps the top at or under its target and leaves
# the band room for the SRAM column wins.
def candidate(slot_sites, slot_area, top_area):
    slot_width = slot_sites * SITE_UM
    slot_rows = even_rows_at_least(slot_area / SLOT_TARGET / slot_width)
    slot_height = slot_rows * ROW_UM
    die_sites = 2 * slot_sites + CHANNEL_SITES + SPARE_SITES
    die_width = die_sites * SITE_UM
    die_rows = even_rows_at_most(ASPECT * die_width)
    die_height = die_rows * ROW_UM
    top_core = die_width * die_height - SLOTS * slot_width * slot_height
    return {
        'slot_sites': slot_sites, 'slot_rows': slot_rows,
        'slot_width': slot_width, 'slot_height': slot_height,
        'slot_utilization': 100.0 * slot_area / (slot_width * slot_height),
        'die_sites': die_sites, 'die_rows': die_rows,
        'die_width': die_width, 'die_height': die_height,
        'top_core': top_core,
        'top_utilization': 100.0 * top_area / top_core if top_core > 0 else math.inf,
        'band': die_height - 2 * slot_height,
    }


def outline(slot_area, top_area):
    band_needed = SRAM_COLUMN_UM + 2 * EDGE_STRIP_UM
    die_area = SLOTS * slot_area / SLOT_TARGET + top_area / TOP_TARGET
    die_width = math.sqrt(die_area / ASPECT)
    start = max(1, math.floor((die_width - (CHANNEL_SITES + SPARE_SITES) * SITE_UM) / 2 / SITE_UM) - 20)
    for slot_sites in range(start, start + SEARCH_SITES):
        plan = candidate(slot_sites, slot_area, top_area)
        if plan['top_utilization'] <= 100.0 * TOP_TARGET and plan['band'] >= band_needed:
            plan['band_needed'] = band_needed
            return plan
    raise layout_db.ReadError(f"no outline within {SEARCH_SITES} slot widths of {start} sites")


def main():
    parser = argparse.ArgumentParser(description='Outline at the utilization targets')
    parser.add_argument('--slot', required=True, help='figures of utilization.py --out for the slot')
    parser.add_argument('--cluster', required=True, help='figures of utilization.py --out for the cluster')
    args = parser.parse_args()

    try:
        slot = read_figures(args.slot)
        cluster = read_figures(args.cluster)
        slot_area = slot['cell_area_um2'] + slot['macro_area_um2']
        top_area = cluster['cell_area_um2'] + cluster['macro_area_um2']
        plan = outline(slot_area, top_area)
    except layout_db.ReadError as error:
        layout_db.fail_exit(str(error))

    print(f"{'slot figures':<22} {args.slot}")
    print(f"{'cluster figures':<22} {args.cluster}")
    print(f"{'slot area':<22} {slot_area:12.2f} um2 of cells, now {slot['utilization_pct']:.2f}% "
          f"of {slot['own_core_area_um2']:.2f} um2")
    print(f"{'top area':<22} {top_area:12.2f} um2 of cells and macros, now {cluster['utilization_pct']:.2f}% "
          f"of {cluster['own_core_area_um2']:.2f} um2")
    print()
    print(f"{'region':<10} {'sites':>6} {'rows':>6} {'width_um':>10} {'height_um':>10} "
          f"{'area_mm2':>9} {'utilization':>12}")
    print(f"{'slot':<10} {plan['slot_sites']:6d} {plan['slot_rows']:6d} {plan['slot_width']:10.2f} "
          f"{plan['slot_height']:10.2f} {plan['slot_width'] * plan['slot_height'] / 1e6:9.3f} "
          f"{plan['slot_utilization']:11.2f}%")
    print(f"{'die':<10} {plan['die_sites']:6d} {plan['die_rows']:6d} {plan['die_width']:10.2f} "
          f"{plan['die_height']:10.2f} {plan['die_width'] * plan['die_height'] / 1e6:9.3f} {'':>12}")
    print(f"{'top':<10} {'':>6} {'':>6} {'':>10} {'':>10} {plan['top_core'] / 1e6:9.3f} "
          f"{plan['top_utilization']:11.2f}%")
    print()
    print(f"{'aspect':<22} {plan['die_height'] / plan['die_width']:.3f}")
    print(f"{'channel':<22} {CHANNEL_SITES} sites, {CHANNEL_SITES * SITE_UM:.2f} um")
    print(f"{'band':<22} {plan['band']:.2f} um, at least {plan['band_needed']:.2f} um")
    print(f"{'north slots from row':<22} {plan['die_rows'] - plan['slot_rows']}")
    sys.exit(0)


if __name__ == '__main__':
    main()
