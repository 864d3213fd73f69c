#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py : chain lengths from the floorplan check as plusargs
# ==============================================================================

import argparse
import sys


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"ERROR {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != 6 or not fields[0].isdigit() or fields[3] not in ('0', '1'):
            sys.exit(f"ERROR {path}:{number}: cannot read '{line}'")
        chains[int(fields[0])] = (fields[2], int(fields[3]))
    if not chains:
        sys.exit(f"ERROR {path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description='Scan chain lengths as simulator plusargs')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--slot-chains')
    args = parser.parse_args()

    chains = read_chains(args.chains)
    slot_chains = read_chains(args.slot_chains) if args.slot_chains else {}
    words = []
    for index, (length, inverted) in sorted(chains.items()):
        # A chain through a slot takes the slot's own chain length
        if length.startswith('slot:'):
            chain = int(length.split(':')[1])
            if chain not in slot_chains:
                sys.exit(f"ERROR chain {index} runs through slot chain {chain}, which has no length")
            length, slot_inverted = slot_chains[chain]
            inverted ^= slot_inverted
        if not length.isdigit() or int(length) < 1:
            sys.exit(f"ERROR chain {index} has length '{length}'")
        words.append(f"+length{index}={length} +invert{index}={inverted}")
    print(' '.join(words))


if __name__ == '__main__':
    main()
