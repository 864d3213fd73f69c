#!/usr/bin/env python3
# ==============================================================================
# pair_spef_names.py : SPEF net names escaped as the netlist reads them
# ==============================================================================
"""Copies a SPEF, escaping brackets inside names the way a netlist reads them.

A net created with brackets in its name (scan_out[0]_scan) is written to the
netlist as an escaped identifier, which the timer reads as scan_out\\[0\\]_scan,
while the SPEF writer leaves the brackets bare. A bare pair of brackets
that ends a name is a bus subscript and stays as it is.

Exit 0 on success, 2 on an input that cannot be read.
"""

import argparse
import re
import sys

# A bracket pair not escaped and followed by more of the name
INNER_BRACKETS = re.compile(r"(?<!\\)\[([^\[\]\\]*)(?<!\\)\](?=\S)")
MAPPED_NAME = re.compile(r"^(\*\d+\s+)(\S+)(\s*)$")
NET_NAME = re.compile(r"^(\*D_NET\s+)([^*\s]\S*)(\s.*)$")


def escape(name):
    return INNER_BRACKETS.sub(r"\\[\1\\]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.spef) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print(f"ERROR pair spef names: cannot read {args.spef}: {error.strerror}")
        return 2
    if not lines or not lines[0].startswith("*SPEF"):
        print(f"ERROR pair spef names: {args.spef} does not begin with *SPEF")
        return 2

    section = None
    changed = []
    for index, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            section = None
        pattern = MAPPED_NAME if section == "map" else NET_NAME
        match = pattern.match(line)
        if not match:
            continue
        name = escape(match.group(2))
        if name != match.group(2):
            changed.append((match.group(2), name))
            lines[index] = match.group(1) + name + match.group(3)

    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        print(f"ERROR pair spef names: cannot write {args.out}: {error.strerror}")
        return 2
    print(f"pair spef names: {len(changed)} names escaped in {args.out}")
    for old, new in changed[:8]:
        print(f"  {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
