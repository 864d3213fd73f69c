#!/usr/bin/env python3
# ==============================================================================
# pair_summary.py : test top sign-off summary against the pending list
# ==============================================================================
"""Writes the summary of the test top's checks and judges it.

Each step gives its log and exit status. A failed step passes the summary
only where signoff/pending lists its row; a listed row whose step passed is
reported, since the row must then go.

Exit 0 when every failed step is listed, 1 otherwise, 2 on a missing input.
"""

import argparse
import hashlib
import os
import re
import sys

# Row of the pending list for each step. The sign-off run has none: its
# misses are listed under the command's own keys (aplite_pair:CHECK:ITEM),
# which its exit status already takes into account.
ROWS = {
    "pair-layout-drc": "pair_layout_drc",
    "pair-compare": "pair_model_timing",
    "pair-flat": "pair_flat_timing",
    "handoff": "pair_handoff",
    "pair-signoff-run": None,
    "pair-abutment": "pair_abutment",
}
VERDICT = re.compile(r"^(PASS|FAIL|ERROR|OPEN|N/A)\b|^SIGNOFF |^handoff: ")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="STEP.log and STEP.status of each step")
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "ODB"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.pending) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        steps = []
        for step in args.steps:
            if step not in ROWS:
                raise OSError(f"step {step} has no row name")
            with open(f"{args.folder}/{step}.status") as handle:
                status = int(handle.read().strip())
            with open(f"{args.folder}/{step}.log") as handle:
                verdicts = [line.rstrip().replace(os.getcwd() + "/", "") for line in handle if VERDICT.match(line)]
            steps.append((step, status, verdicts))
        layouts = [(level, checksum(path)) for level, path in args.layout]
    except (OSError, ValueError) as error:
        print(f"ERROR pair summary: {error}")
        return 2

    lines = ["# Test top sign-off, written by make pair-signoff (scripts/pair_summary.py)",
             f"commit            {args.commit}"]
    lines += [f"layout {level:10s} sha256 {digest}" for level, digest in layouts]
    lines.append("")
    unlisted = []
    for step, status, verdicts in steps:
        row = ROWS[step]
        if status == 0:
            state = "pass"
            if row in listed:
                state = f"pass, pending row {row} can go"
        elif row is not None and row in listed:
            state = f"fail, listed as {row}"
        else:
            state = "FAIL, not listed"
            unlisted.append(step)
        lines.append(f"{step:18s} exit {status}  {state}")
        lines += [f"    {verdict}" for verdict in verdicts]
    lines.append("")
    lines.append(("FAIL" if unlisted else "PASS") + " pair sign-off" +
                 (f": {', '.join(unlisted)} failed and not listed" if unlisted else ""))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
