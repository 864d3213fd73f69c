#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py : regenerate every case under tests/cases
# ------------------------------------------------------------------------------

import sys

import address_generators
import arithmetic_limits
import overrun
import pair_reset
import random_bundles
import ring_access
import workload

GENERATORS = {
    "workload": workload.generate,
    "random": random_bundles.generate,
    "arith": arithmetic_limits.generate,
    "agu": address_generators.generate,
    "ring": ring_access.generate,
    "pair_reset": pair_reset.generate,
    "overrun": overrun.generate,
}


def main(names):
    unknown = [name for name in names if name not in GENERATORS]
    if unknown:
        raise SystemExit("unknown case: %s (known: %s)" % (" ".join(unknown), " ".join(GENERATORS)))
    for name in names or GENERATORS:
        GENERATORS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
