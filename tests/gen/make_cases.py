#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py : regenerate every case under tests/cases
# ------------------------------------------------------------------------------

import sys

import random_bundles
import workload

GENERATORS = {
    "workload": workload.generate,
    "random": random_bundles.generate,
}


def main(names):
    unknown = [name for name in names if name not in GENERATORS]
    if unknown:
        raise SystemExit("unknown case: %s (known: %s)" % (" ".join(unknown), " ".join(GENERATORS)))
    for name in names or GENERATORS:
        GENERATORS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
