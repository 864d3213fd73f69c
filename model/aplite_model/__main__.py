# ------------------------------------------------------------------------------
# __main__.py : check case folders against the model
# ------------------------------------------------------------------------------

import argparse
import sys

from .casefiles import compare


def main():
    parser = argparse.ArgumentParser(prog="python3 -m aplite_model")
    parser.add_argument("folders", nargs="+", help="case folders under tests/cases")
    arguments = parser.parse_args()

    failed = 0
    for folder in arguments.folders:
        problems = compare(folder)
        print("%-40s %s" % (folder, "agrees" if not problems else "DIFFERS"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    return 1 if failed else 0


sys.exit(main())
