# ==============================================================================
# metal_report.py : metal change compared with its released layout
# ==============================================================================

import argparse
import sys

import metal_def

SECTIONS = ('COMPONENTS', 'PINS', 'SPECIALNETS')


def read_figures(path):
    figures = {}
    for line in metal_def.read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


SLACK_KEYS = ('setup_worst_slack_ns', 'hold_worst_slack_ns', 'touched_setup_slack_ns', 'touched_hold_slack_ns')


def slack_figures(path):
    figures = read_figures(path)
    try:
        return tuple(float(figures[key]) for key in SLACK_KEYS)
    except (KeyError, ValueError):
        raise metal_def.DefError(f"{path}: no setup and hold slack")


def main():
    parser = argparse.ArgumentParser(description='Report of a metal change against its released layout')
    parser.add_argument('--base', required=True, help='released final DEF')
    parser.add_argument('--variant', required=True, help="the change's final DEF")
    parser.add_argument('--nets', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--route', required=True)
    parser.add_argument('--slack', nargs='*', default=[],
                        help='GRADE:CORNER:BEFORE:AFTER slack reports of the released and changed layout')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        touched = metal_def.read_nets_file(args.nets)
        base_text = metal_def.read_text(args.base)
        variant_text = metal_def.read_text(args.variant)
        route = read_figures(args.route)
        edits = metal_def.read_text(args.edits).rstrip('\n')

        # Cells, pins and supply wiring
        for section in SECTIONS:
            base = metal_def.statements(base_text, section, args.base)
            variant = metal_def.statements(variant_text, section, args.variant)
            if base != variant:
                names = dict(variant)
                changed = [name for name, text in base if names.get(name) != text]
                failures.append(f"{section}: {len(changed)} statements differ, {len(base)} -> {len(variant)}"
                                f" ({', '.join(changed[:5])})")
        base_head = base_text[:metal_def.section_span(base_text, 'COMPONENTS', args.base)[0]]
        variant_head = variant_text[:metal_def.section_span(variant_text, 'COMPONENTS', args.variant)[0]]
        if base_head != variant_head:
            failures.append("rows, tracks, vias or rules before COMPONENTS differ")
        cells = len(metal_def.statements(base_text, 'COMPONENTS', args.base))

        # Signal nets
        base_nets = dict(metal_def.statements(base_text, 'NETS', args.base))
        variant_nets = dict(metal_def.statements(variant_text, 'NETS', args.variant))
        unchanged = 0
        moved = []
        for name, text in base_nets.items():
            if name in touched:
                continue
            if variant_nets.get(name) == text:
                unchanged += 1
            else:
                moved.append(name)
        rerouted = [name for name, kind in touched.items() if kind != 'removed' and name in variant_nets]
        lost = [name for name, kind in touched.items() if kind != 'removed' and name not in variant_nets]
        left = [name for name, kind in touched.items() if kind == 'removed' and name in variant_nets]
        stray = [name for name in variant_nets if name not in base_nets and name not in touched]
        unwired = [name for name in rerouted if '+ ROUTED' not in variant_nets[name]
                   and len(metal_def.connections(variant_nets[name])) > 1]
        for label, names in (('untouched nets with other wiring', moved),
                             ('touched nets missing', lost), ('removed nets still present', left),
                             ('nets not in the change', stray), ('touched nets without wiring', unwired)):
            if names:
                failures.append(f"{len(names)} {label}: {', '.join(names[:5])}")

        for key, limit in (('route_drc', 0), ('layout_drc', 0), ('antenna_nets', 0), ('unrouted_nets', 0)):
            if key not in route:
                raise metal_def.DefError(f"{args.route}: no {key}")
            if int(route[key]) > limit:
                failures.append(f"{key} is {route[key]}")

        slacks = []
        for entry in args.slack:
            parts = entry.split(':')
            if len(parts) != 4:
                raise metal_def.DefError(f"slack entry '{entry}' is not GRADE:CORNER:BEFORE:AFTER")
            grade, corner, before, after = parts
            slacks.append((grade, corner, slack_figures(before), slack_figures(after)))
    except metal_def.DefError as error:
        metal_def.fail(str(error))

    lines.append(f"released layout   {args.base}")
    lines.append(f"changed layout    {args.variant}")
    lines.append("")
    lines.append("Pin changes of the list and of the scan stitching:")
    lines.append(edits)
    lines.append("")
    lines.append("Layout figures:")
    lines.append(f"  {'cells keeping master, place and orientation':48s} {cells if not any(f.startswith('COMPONENTS') for f in failures) else 'FAIL'}")
    lines.append(f"  {'touched nets rerouted or cut':48s} {len(rerouted)}")
    lines.append(f"  {'touched nets removed':48s} {sum(1 for kind in touched.values() if kind == 'removed')}")
    lines.append(f"  {'untouched nets with identical wiring':48s} {unchanged} of {unchanged + len(moved)}")
    lines.append(f"  {'nets held as special wiring in the route':48s} {route.get('held_nets', '-')}")
    lines.append(f"  {'router violations, touched nets':48s} {route['route_drc']}")
    lines.append(f"  {'router violations, check with held wiring':48s} {route['layout_drc']}")
    lines.append(f"  {'touched nets over the antenna rules':48s} {route['antenna_nets']}")
    lines.append(f"  {'spare diodes connected':48s} {route.get('antenna_diodes', '-')}")
    lines.append("")
    lines.append("Touched nets:")
    for name in sorted(touched):
        lines.append(f"  {name:48s} {touched[name]}")
    if slacks:
        lines.append("")
        lines.append("Worst slack in func (ns) of the level and at the touched nets' pins, released and")
        lines.append("changed layout, flow extraction:")
        lines.append(f"  {'grade':6s} {'corner':6s} {'setup':>7s} {'setup':>7s} {'hold':>7s} {'hold':>7s}"
                     f"   {'touched setup':>14s} {'touched hold':>13s}")
        lines.append(f"  {'':6s} {'':6s} {'before':>7s} {'after':>7s} {'before':>7s} {'after':>7s}"
                     f"   {'before':>6s} {'after':>7s} {'before':>6s} {'after':>6s}")
        for grade, corner, before, after in slacks:
            lines.append(f"  {grade:6s} {corner:6s} {before[0]:7.3f} {after[0]:7.3f} {before[1]:7.3f} {after[1]:7.3f}"
                         f"   {before[2]:6.3f} {after[2]:7.3f} {before[3]:6.3f} {after[3]:6.3f}")
            if min(after) < 0:
                failures.append(f"grade {grade} {corner}: negative slack after the change")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"metal change: {'FAIL' if failures else 'PASS'}, {len(rerouted)} nets rerouted, "
                 f"{unchanged} unchanged, {len(moved)} moved")
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
