#!/usr/bin/env python3
"""List the timing path families within a margin of failing, from the
endpoint slacks that a sign-off run writes (timing/MODE/CORNER/sta.tsv).

Each endpoint row gives the check, the slack, the endpoint pin and the
startpoint. A family joins the endpoints whose start and end names agree
once bus indices and instance numbers are taken out (u_slot3 -> u_slot*,
value[48] -> value[*]). For each mode, corner and check the listing gives
every family with an endpoint under the margin: its count of such
endpoints, its worst slack and that path's start and end.

Each endpoint row is the endpoint's worst path, so a family counts only the
endpoints whose worst path it holds.

A folder without timing results, a mode or corner without its sta.tsv, or a
slack row that does not parse stops the listing with an error.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INDEX = re.compile(r"\[\d+\]")
NUMBERED = re.compile(r"(u_[A-Za-z_]*?[A-Za-z_])\d+")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_")
CHECKS = {("max", "setup"): "setup", ("max", "recovery"): "recovery", ("max", "output setup"): "output setup",
          ("min", "hold"): "hold", ("min", "removal"): "removal", ("min", "output hold"): "output hold"}


class ListingError(Exception):
    pass


def family_name(name):
    """A pin or port name without indices, numbers and pin."""
    name = CELL_SUFFIX.sub("", name)
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    name = CELL_SUFFIX.sub("", name)
    name = INDEX.sub("[*]", name)
    return NUMBERED.sub(r"\1*", name)


def read_endpoints(tsv):
    """Rows of (check, slack, end, start) from one sta.tsv."""
    rows = []
    with open(tsv) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or (fields[1], fields[2]) not in CHECKS:
                raise ListingError(f"{tsv}:{number}: unparsed slack row: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ListingError(f"{tsv}:{number}: slack is not a number: {fields[4]}")
            rows.append((CHECKS[(fields[1], fields[2])], slack, fields[5], fields[6]))
    if not rows:
        raise ListingError(f"{tsv}: no slack rows")
    return rows


def families(rows, margin):
    """Families with an endpoint under the margin, worst first."""
    found = defaultdict(lambda: [0, None])
    for check, slack, end, start in rows:
        if slack >= margin:
            continue
        key = (check, family_name(start), family_name(end))
        entry = found[key]
        entry[0] += 1
        if entry[1] is None or slack < entry[1][0]:
            entry[1] = (slack, start, end)
    return sorted(found.items(), key=lambda item: item[1][1][0])


def worst_by_family(rows):
    """The worst slack of every family, margin or not."""
    worst = {}
    for check, slack, end, start in rows:
        key = (check, family_name(start), family_name(end))
        worst[key] = min(worst.get(key, slack), slack)
    return worst


def compare(before, after, args):
    """Each family under the margin in the earlier run, with its worst slack
    in both runs and its endpoints under the margin in each."""
    print(f"# Families under {args.margin:+.3f} ns in {before}, and the same families in {after}")
    print("# A run keeps only each endpoint's worst path: '(no worst)' means that no endpoint's worst")
    print("# path belongs to the family there, so each of its paths is at least as good as that worst.")
    print("# check         before  count   after  count  family (start -> end)")
    for mode in args.modes:
        for corner in args.corners:
            tsvs = [run / "timing" / mode / corner / "sta.tsv" for run in (before, after)]
            for tsv in tsvs:
                if not tsv.is_file():
                    raise ListingError(f"{tsv}: missing")
            old_rows, new_rows = (read_endpoints(tsv) for tsv in tsvs)
            listed = families(old_rows, args.margin)
            new_listed = dict(families(new_rows, args.margin))
            new_worst = worst_by_family(new_rows)
            print(f"\n{mode} {corner}")
            if not listed:
                print("  (no family under the margin)")
            for key, (count, (slack, _, _)) in listed:
                check, start, end = key
                if key not in new_worst:
                    after_text = " (no worst)    -"
                else:
                    after_count = new_listed[key][0] if key in new_listed else 0
                    after_text = f"{new_worst[key]:+8.3f} {after_count:5d}"
                print(f"  {check:13s} {slack:+8.3f} {count:5d} {after_text}  {start} -> {end}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="output folder of a sign-off run with the slack check")
    parser.add_argument("--margin", type=float, default=0.1, help="list endpoints with slack below this (ns)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--before", help="an earlier run: list its families under the margin with their "
                        "worst slack there and in this run")
    args = parser.parse_args()
    try:
        timing = Path(args.run) / "timing"
        if not timing.is_dir():
            raise ListingError(f"{timing}: no timing results")
        if args.before:
            return compare(Path(args.before), Path(args.run), args)
        print(f"# Path families with an endpoint under {args.margin:+.3f} ns, from {args.run}")
        print("# check         count  worst (ns)  family (start -> end); worst path")
        for mode in args.modes:
            for corner in args.corners:
                tsv = timing / mode / corner / "sta.tsv"
                if not tsv.is_file():
                    raise ListingError(f"{tsv}: missing")
                rows = read_endpoints(tsv)
                listed = families(rows, args.margin)
                worst = {}
                for check, slack, _, _ in rows:
                    worst[check] = min(worst.get(check, slack), slack)
                print(f"\n{mode} {corner}: {len(rows)} endpoint checks, worst "
                      + ", ".join(f"{check} {value:+.3f}" for check, value in sorted(worst.items())))
                if not listed:
                    print("  (no family under the margin)")
                for (check, start, end), (count, (slack, wstart, wend)) in listed:
                    print(f"  {check:13s} {count:5d}  {slack:+9.3f}  {start} -> {end}; {wstart} -> {wend}")
    except (OSError, ListingError) as error:
        print(f"ERROR path families: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
