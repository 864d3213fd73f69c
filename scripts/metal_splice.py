# ==============================================================================
# metal_splice.py : routed touched nets spliced into the patched DEF
# ==============================================================================

import argparse

import metal_def


def main():
    parser = argparse.ArgumentParser(description='Splice the touched nets of a metal change')
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--spare-prefix', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        touched = metal_def.read_nets_file(args.nets)
        patched_text = metal_def.read_text(args.patched)
        routed_text = metal_def.read_text(args.routed)
        patched = metal_def.statements(patched_text, 'NETS', args.patched)
        routed = dict(metal_def.statements(routed_text, 'NETS', args.routed))
    except metal_def.DefError as error:
        metal_def.fail(str(error))

    # Touched nets come from the route, all others stay as patched. A net
    # may gain a spare diode in the route, and nothing else.
    names = {name for name, _ in patched}
    pieces = []
    spliced = 0
    for name, statement in patched:
        if touched.get(name) in ('changed', 'new'):
            if name not in routed:
                metal_def.fail(f"touched net {name} is not in {args.routed}")
            before = metal_def.connections(statement)
            after = metal_def.connections(routed[name])
            extra = [pin for pin in after if pin not in before]
            if any(pin not in after for pin in before) or \
                    any(not instance.startswith(args.spare_prefix) for instance, _ in extra):
                metal_def.fail(f"net {name} changed its pins in the route: {before} -> {after}")
            if '+ ROUTED' not in routed[name] and len(after) > 1:
                metal_def.fail(f"touched net {name} has no wiring in {args.routed}")
            statement = routed[name]
            if not statement.endswith('\n'):
                statement += '\n'
            spliced += 1
        elif touched.get(name) == 'removed':
            metal_def.fail(f"removed net {name} is still in {args.patched}")
        pieces.append(statement)
    missing = [name for name, kind in touched.items() if kind != 'removed' and name not in names]
    if missing:
        metal_def.fail(f"touched nets missing from {args.patched}: {missing[:5]}")

    start, end = metal_def.section_span(patched_text, 'NETS', args.patched)
    with open(args.out, 'w') as handle:
        handle.write(patched_text[:start] + ''.join(pieces) + patched_text[end:])
    print(f"spliced {spliced} touched nets into {len(patched)} nets: {args.out}")


if __name__ == '__main__':
    main()
