#!/usr/bin/env python3
# ==============================================================================
# pair_check.py : test top routing, slack and model agreement
# ==============================================================================
"""Judges the router, slack and model reports of the two-cluster test top.

Exit 0 passes, 1 fails, 2 on an input that cannot be read.
"""

import argparse
import re
import sys


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Router report
# ------------------------------------------------------------------------------
VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: .*$")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
COUNT = re.compile(r"Number of violations = (\d+)\.")

# A violation is counted at the shared edge when its box lies this close to it
EDGE_REACH = 10.0


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


def check_drc(args):
    violations = []
    for number, line in enumerate(read_lines(args.report), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = VIOLATION.match(line)
        if match:
            violations.append([match.group(1), None])
            continue
        if SOURCES.match(line) and violations:
            continue
        match = BOX.match(line)
        if match and violations:
            violations[-1][1] = (float(match.group(2)), float(match.group(4)))
            continue
        raise ReadError(f"{args.report}:{number}: unparsed line '{line.strip()}'")
    if any(box is None for _, box in violations):
        raise ReadError(f"{args.report}: a violation without its box")

    counts = [int(match.group(1)) for line in read_lines(args.log) for match in [COUNT.search(line)] if match]
    if not counts:
        raise ReadError(f"{args.log}: no count of violations from the detailed router")

    at_edge = sum(1 for _, (low, high) in violations
                  if low - EDGE_REACH <= args.edge_y <= high + EDGE_REACH)
    print(f"router violations in the report    {len(violations)}")
    print(f"router violations at the edge      {at_edge} (y = {args.edge_y:.2f} um +- {EDGE_REACH:.0f} um)")
    print(f"router's last count in the log     {counts[-1]}")
    failed = len(violations) or at_edge or counts[-1]
    print("FAIL pair drc" if failed else "PASS pair drc")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------
HEADER = ("run", "corner", "mode", "unannotated", "setup_worst", "hold_worst", "paths")
PATH = re.compile(r"^path (edge|port)\s+(\S+)\s+(\S+)\s+(\S+)$")


def slack_value(text, path, number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}:{number}: slack '{text}' is not a number")


def read_timing(path):
    lines = read_lines(path)
    report = {}
    paths = {}
    drivers = []
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if ended:
            raise ReadError(f"{path}:{number}: text after the end")
        if line == "end":
            ended = True
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] in HEADER and fields[0] not in report:
            report[fields[0]] = fields[1]
            continue
        if len(fields) == 2 and fields[0] == "driver":
            drivers.append(fields[1])
            continue
        match = PATH.match(line)
        if match:
            kind, name, setup, hold = match.groups()
            if (kind, name) in paths:
                raise ReadError(f"{path}:{number}: path {kind} {name} given twice")
            paths[(kind, name)] = (slack_value(setup, path, number), slack_value(hold, path, number))
            continue
        raise ReadError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run did not finish")
    missing = [name for name in HEADER if name not in report]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    if int(report["paths"]) != len(paths):
        raise ReadError(f"{path}: {len(paths)} paths listed, {report['paths']} announced")
    if report["mode"] not in ("func", "shift"):
        raise ReadError(f"{path}: mode {report['mode']}, not func or shift")
    report["setup_worst"] = float(report["setup_worst"])
    report["hold_worst"] = float(report["hold_worst"])
    report["unannotated"] = int(report["unannotated"])
    if report["unannotated"] != len(drivers):
        raise ReadError(f"{path}: {report['unannotated']} drivers without parasitics counted, {len(drivers)} listed")
    report["drivers"] = drivers
    report["table"] = paths
    report["file"] = path
    return report


def check_slack(args):
    status = 0
    for path in args.reports:
        report = read_timing(path)
        if report["run"] != "model":
            raise ReadError(f"{path}: run {report['run']}, not model")
        table = report["table"]
        timed = {kind: sum(1 for (k, _), (setup, hold) in table.items()
                           if k == kind and setup is not None and hold is not None)
                 for kind in ("edge", "port")}
        if not timed["edge"] or not timed["port"]:
            raise ReadError(f"{path}: no timed edge or port path")
        setups = [setup for setup, _ in table.values() if setup is not None]
        holds = [hold for _, hold in table.values() if hold is not None]
        worst_setup = min([report["setup_worst"]] + setups)
        worst_hold = min([report["hold_worst"]] + holds)
        verdict = "PASS" if worst_setup >= 0 and worst_hold >= 0 and not report["unannotated"] else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {report['mode']:5s} {report['corner']:5s} setup {worst_setup:8.3f} ns  hold {worst_hold:8.3f} ns  "
              f"edge paths {timed['edge']}  port paths {timed['port']}  "
              f"untimed {len(table) - timed['edge'] - timed['port']}  unannotated {report['unannotated']}")
    return status


# Path groups of the comparison, by the port's interface
GROUPS = (("edge", "edge", None),
          ("west_east", "port", ("op_", "res_")),
          ("north_in", "port", ("casc_in_", "ring_in_")),
          ("south_out", "port", ("casc_out_", "ring_out_")),
          ("scan", "port", ("scan_",)))


def path_group(kind, name):
    for group, group_kind, prefixes in GROUPS:
        if kind == group_kind and (prefixes is None or name.startswith(prefixes)):
            return group
    raise ReadError(f"path {kind} {name} belongs to no group")


def check_compare(args):
    if len(args.reports) % 2:
        raise ReadError("compare takes model and flat reports in pairs")
    status = 0
    for model_path, flat_path in zip(args.reports[0::2], args.reports[1::2]):
        model = read_timing(model_path)
        flat = read_timing(flat_path)
        if model["run"] != "model" or flat["run"] != "flat":
            raise ReadError(f"{model_path} and {flat_path} are not a model and a flat run")
        if model["corner"] != flat["corner"] or model["mode"] != flat["mode"]:
            raise ReadError(f"{model_path} and {flat_path} are of different corners or modes")
        corner = model["corner"]
        if model["unannotated"] or flat["unannotated"]:
            first = (model["drivers"] + flat["drivers"])[0]
            print(f"FAIL {corner}: drivers without parasitics, {model['unannotated']} in the model run "
                  f"and {flat['unannotated']} in the flat run, first {first}")
            status = 1
        if set(model["table"]) != set(flat["table"]):
            only = sorted(set(model["table"]) ^ set(flat["table"]))
            print(f"FAIL {corner}: {len(only)} paths in one run only, first {only[0][0]} {only[0][1]}")
            status = 1
            continue

        worst = {}
        counts = {}
        mismatched = []
        for key in sorted(model["table"]):
            group = path_group(*key)
            for side, model_slack, flat_slack in zip(("setup", "hold"), model["table"][key], flat["table"][key]):
                if (model_slack is None) != (flat_slack is None):
                    mismatched.append(f"{key[0]} {key[1]} {side}")
                    continue
                if model_slack is None:
                    continue
                difference = model_slack - flat_slack
                counts[(group, side)] = counts.get((group, side), 0) + 1
                if (group, side) not in worst or abs(difference) > abs(worst[(group, side)][0]):
                    worst[(group, side)] = (difference, key[1])
        if mismatched:
            print(f"FAIL {corner}: timed in one run only: {mismatched[0]} and {len(mismatched) - 1} more")
            status = 1
            continue
        if not worst:
            raise ReadError(f"{model_path}: no path timed in both runs")
        order = [group for group, _, _ in GROUPS]
        sides = ["setup", "hold"]
        for (group, side), (difference, name) in sorted(
                worst.items(), key=lambda item: (order.index(item[0][0]), sides.index(item[0][1]))):
            verdict = "PASS" if abs(difference) <= args.limit else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} {corner:5s} {group:9s} {side:5s} worst model - flat {difference * 1000:+8.1f} ps "
                  f"at {name} ({counts[(group, side)]} paths, limit {args.limit * 1000:.0f} ps)")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    drc = commands.add_parser("drc")
    drc.add_argument("--report", required=True)
    drc.add_argument("--log", required=True)
    drc.add_argument("--edge-y", type=float, required=True)
    slack = commands.add_parser("slack")
    slack.add_argument("reports", nargs="+")
    compare = commands.add_parser("compare")
    compare.add_argument("--limit", type=float, required=True)
    compare.add_argument("reports", nargs="+")
    args = parser.parse_args()
    try:
        return {"drc": check_drc, "slack": check_slack, "compare": check_compare}[args.command](args)
    except ReadError as error:
        print(f"ERROR pair check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
