#!/usr/bin/env python3
# ==============================================================================
# pair_check.py : test top model agreement and abutted nets
# ==============================================================================
"""Judges the test top's timing reports and the nets that it joins by abutment.

compare   model run against flat run: slack of each port and edge path, the
          clock arrival at each cluster's registers, and ports without a path
flat      worst setup and hold slack of the flat runs over the whole netlist,
          in each mode at each corner of one grade
abutment  nets without wire in the final layout, against the sign-off run's
          counts of nets without parasitics and ports without a buffer

Exit 0 passes, 1 fails, 2 on an input that cannot be read.
"""

import argparse
import json
import re
import sys
import tomllib


class ReadError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------
HEADER = ("run", "corner", "mode", "unannotated", "setup_worst", "hold_worst", "paths")
MODES = ("func", "shift", "capture")
PATH = re.compile(r"^path (edge|port)\s+(\S+)\s+(\S+)\s+(\S+)$")
WORST = re.compile(r"^worst (setup|hold)\s+(-?[\d.]+) (\S+) (\S+)$")
UNTIMED = re.compile(r"^untimed (\S+)\s+(\S+)$")
ARRIVAL = re.compile(r"^arrival (\S+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")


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
    untimed = {}
    arrivals = []
    worst = {}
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
        if len(fields) == 2 and fields[0] == "exceptions" and "exceptions" not in report:
            report["exceptions"] = fields[1]
            continue
        match = WORST.match(line)
        if match and match.group(1) not in worst:
            side, slack, start, end = match.groups()
            worst[side] = (float(slack), start, end)
            continue
        match = PATH.match(line)
        if match:
            kind, name, setup, hold = match.groups()
            if (kind, name) in paths:
                raise ReadError(f"{path}:{number}: path {kind} {name} given twice")
            paths[(kind, name)] = (slack_value(setup, path, number), slack_value(hold, path, number))
            continue
        match = UNTIMED.match(line)
        if match:
            untimed[match.group(1)] = match.group(2)
            continue
        match = ARRIVAL.match(line)
        if match:
            cluster, clock, expected, measured, count = match.groups()
            arrivals.append((cluster, clock, float(expected), float(measured), int(count)))
            continue
        raise ReadError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run did not finish")
    missing = [name for name in HEADER if name not in report]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    if int(report["paths"]) != len(paths):
        raise ReadError(f"{path}: {len(paths)} paths listed, {report['paths']} announced")
    if report["mode"] not in MODES:
        raise ReadError(f"{path}: mode {report['mode']}, not {', '.join(MODES)}")
    report["setup_worst"] = float(report["setup_worst"])
    report["hold_worst"] = float(report["hold_worst"])
    report["unannotated"] = int(report["unannotated"])
    if report["unannotated"] != len(drivers):
        raise ReadError(f"{path}: {report['unannotated']} drivers without parasitics counted, {len(drivers)} listed")
    if "exceptions" in report:
        try:
            report["exceptions"] = int(report["exceptions"])
        except ValueError:
            raise ReadError(f"{path}: exceptions '{report['exceptions']}' is not a count")
    report["drivers"] = drivers
    report["worst"] = worst
    report["table"] = paths
    report["untimed"] = untimed
    report["arrivals"] = arrivals
    report["file"] = path
    return report


def matches(pattern, name):
    """Only * is special, as in the sign-off configuration, since pin names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def read_unread(path):
    """Input pins that the cluster's sign-off configuration lists as unread."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    names = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
             for name in entry.get("names", [])]
    if not names:
        raise ReadError(f"{path}: no unread input is listed")
    return names


# Path groups of the comparison, by the port's interface
RESETS = ("core_rst_n", "ring_rst_n")
GROUPS = (("edge", "edge", None),
          ("reset", "port", RESETS),
          ("west_east", "port", ("op_", "res_")),
          ("north_in", "port", ("casc_in_", "ring_in_")),
          ("south_out", "port", ("casc_out_", "ring_out_")),
          ("scan", "port", ("scan_",)))


def path_group(kind, name):
    for group, group_kind, prefixes in GROUPS:
        if kind == group_kind and (prefixes is None or name.startswith(prefixes)):
            return group
    raise ReadError(f"path {kind} {name} belongs to no group")


def some(names, count=3):
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def run_label(report):
    """The corner, and the mode where it is not func."""
    return report["corner"] if report["mode"] == "func" else f"{report['corner']} {report['mode']}"


def check_arrivals(flat, limit):
    """The clock at each cluster's registers, as the SDC takes it and as the flat run measures it."""
    if not flat["arrivals"]:
        raise ReadError(f"{flat['file']}: no clock arrival at the cluster registers")
    status = 0
    for cluster, clock, expected, measured, count in flat["arrivals"]:
        difference = measured - expected
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {run_label(flat):5s} arrival   {cluster} {clock:8s} SDC {expected:.4f} ns, registers {measured:.4f} ns "
              f"{difference * 1000:+6.1f} ps ({count} registers, limit {limit * 1000:.0f} ps)")
    return status


def check_untimed(model, untimed, unread):
    """Each port without a timed path ends at a cluster input that the cluster reads nowhere."""
    unnamed = sorted(set(untimed) - set(model["untimed"]))
    if unnamed:
        print(f"FAIL {run_label(model):5s} untimed   {len(unnamed)} ports without a path and without their cluster pin: "
              f"{some(unnamed)}")
        return 1
    read = sorted(port for port in untimed
                  if not any(matches(name, model["untimed"][port].split("/", 1)[-1]) for name in unread))
    if read:
        places = [f"{port} at {model['untimed'][port]}" for port in read]
        print(f"FAIL {run_label(model):5s} untimed   {len(read)} ports without a path end at a cluster input that is "
              f"not listed as unread: {some(places)}")
        return 1
    if untimed:
        print(f"PASS {run_label(model):5s} untimed   {len(untimed)} ports without a path, each at an unread cluster "
              f"input: {some(sorted(untimed), 2)}")
    return 0


def check_compare(args):
    if len(args.reports) % 2:
        raise ReadError("compare takes model and flat reports in pairs")
    unread = read_unread(args.unread)
    status = 0
    for model_path, flat_path in zip(args.reports[0::2], args.reports[1::2]):
        model = read_timing(model_path)
        flat = read_timing(flat_path)
        if model["run"] != "model" or flat["run"] != "flat":
            raise ReadError(f"{model_path} and {flat_path} are not a model and a flat run")
        if model["corner"] != flat["corner"] or model["mode"] != flat["mode"]:
            raise ReadError(f"{model_path} and {flat_path} are of different corners or modes")
        corner = run_label(model)
        if model["unannotated"] or flat["unannotated"]:
            first = (model["drivers"] + flat["drivers"])[0]
            print(f"FAIL {corner}: drivers without parasitics, {model['unannotated']} in the model run "
                  f"and {flat['unannotated']} in the flat run, first {first}")
            status = 1
        absent = [pin for pin in RESETS if ("port", pin) not in model["table"] or ("port", pin) not in flat["table"]]
        if absent:
            print(f"FAIL {corner}: reset pins not compared: {', '.join(absent)}")
            status = 1
        if set(model["table"]) != set(flat["table"]):
            only = sorted(set(model["table"]) ^ set(flat["table"]))
            print(f"FAIL {corner}: {len(only)} paths in one run only, first {only[0][0]} {only[0][1]}")
            status = 1
            continue

        worst = {}
        counts = {}
        mismatched = []
        untimed = []
        for key in sorted(model["table"]):
            group = path_group(*key)
            if key[0] == "port" and model["table"][key] == (None, None) and flat["table"][key] == (None, None):
                untimed.append(key[1])
            for side, model_slack, flat_slack in zip(("setup", "hold"), model["table"][key], flat["table"][key]):
                if group == "reset" and side == "hold" and model_slack is None and flat_slack is not None:
                    print(f"SKIP {corner:5s} reset     hold  at {key[1]}: the views carry no removal arc, "
                          f"flat {flat_slack:+.4f} ns")
                    continue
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
        status |= check_arrivals(flat, args.limit)
        status |= check_untimed(model, untimed, unread)
    return status


def check_flat(args):
    """Worst slack of each flat run, which must cover every mode and corner once."""
    runs = {}
    for path in args.reports:
        report = read_timing(path)
        key = (report["mode"], report["corner"])
        if report["run"] != "flat":
            raise ReadError(f"{path} is a {report['run']} run, not a flat one")
        if key in runs:
            raise ReadError(f"{path}: {key[0]} at {key[1]} given twice")
        if not report.get("exceptions"):
            raise ReadError(f"{path}: no cluster exception was applied")
        if sorted(report["worst"]) != ["hold", "setup"]:
            raise ReadError(f"{path}: no worst setup and hold path")
        for side in ("setup", "hold"):
            if abs(report["worst"][side][0] - report[f"{side}_worst"]) > 0.0005:
                raise ReadError(f"{path}: worst {side} path {report['worst'][side][0]:.4f} ns, "
                                f"worst slack {report[f'{side}_worst']:.4f} ns")
        runs[key] = report
    expected = [(mode, corner) for mode in args.modes for corner in args.corners]
    missing = [f"{mode} at {corner}" for mode, corner in expected if (mode, corner) not in runs]
    extra = [f"{mode} at {corner}" for mode, corner in runs if (mode, corner) not in expected]
    if missing or extra:
        raise ReadError(f"flat runs missing: {', '.join(missing) or 'none'}; not asked for: {', '.join(extra) or 'none'}")

    status = 0
    for mode, corner in expected:
        report = runs[(mode, corner)]
        if report["unannotated"]:
            print(f"FAIL {args.grade} {mode:7s} {corner:5s} {report['unannotated']} drivers without parasitics, "
                  f"first {report['drivers'][0]}")
            status = 1
        for side in ("setup", "hold"):
            slack, start, end = report["worst"][side]
            verdict = "PASS" if slack >= 0.0 else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} {args.grade} {mode:7s} {corner:5s} {side:5s} {slack:+8.3f} ns  from {start} to {end} "
                  f"({report['exceptions']} cluster exceptions)")
    return status


# ------------------------------------------------------------------------------
# Nets joined by abutment
# ------------------------------------------------------------------------------
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PARASITICS = re.compile(r"^(\d+) of \d+ loaded nets have no or partial parasitics")
BUFFERS = re.compile(r"^(\d+) ports meet logic with no buffer or pad")


def read_def(path, macro):
    """The instances of the macro, and each net's connections and whether it has wire."""
    instances = set()
    nets = {}
    section = None
    statement = []
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match and match.group(2) == macro:
                instances.add(match.group(1))
        elif section == "NETS":
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                head = text.split(" + ", 1)[0]
                nets[name] = (CONNECTION.findall(head[head.index(name) + len(name):]), bool(WIRING.search(text)))
    if not nets:
        raise ReadError(f"{path}: no nets")
    if not instances:
        raise ReadError(f"{path}: no instance of {macro}")
    return instances, nets


def sign_off_count(report, check, pattern, item=None):
    """The counts of one check's items in the sign-off run's report."""
    if check not in report.get("checks", {}):
        raise ReadError(f"the sign-off run has no check {check}")
    counts = {}
    for entry in report["checks"][check].get("items", []):
        if item is not None and entry["name"] != item:
            continue
        match = pattern.match(entry.get("text", ""))
        if not match:
            raise ReadError(f"sign-off item {check}:{entry['name']} gives no count: '{entry.get('text', '')}'")
        counts[entry["name"]] = int(match.group(1))
    if not counts:
        raise ReadError(f"the sign-off check {check} has no item{' ' + item if item else ''}")
    return counts


def check_abutment(args):
    instances, nets = read_def(args.def_file, args.macro)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReadError(f"cannot read {args.report}: {error}")

    on_port, on_macro, other = [], [], []
    for name, (connections, wired) in sorted(nets.items()):
        if wired or len(connections) < 2:
            continue
        owners = sorted(owner for owner, _ in connections)
        if len(connections) == 2 and owners[0] == "PIN" and owners[1] in instances:
            on_port.append(name)
        elif len(connections) == 2 and owners[0] != owners[1] and set(owners) <= instances:
            on_macro.append(name)
        else:
            other.append(name)
    bare = len(on_port) + len(on_macro) + len(other)
    print(f"nets without wire                  {bare}")
    print(f"  a port on a cluster pin          {len(on_port)}")
    print(f"  a cluster pin on a cluster pin   {len(on_macro)}")
    print(f"  other                            {len(other)}")

    status = 0
    if other:
        print(f"FAIL pair abutment: {len(other)} nets without wire join more than two pins or a cell: {some(other)}")
        status = 1
    unannotated = sign_off_count(report, "parasitics", PARASITICS)
    for corner, count in sorted(unannotated.items()):
        print(f"sign-off nets without parasitics   {count} at {corner}")
        if count != bare:
            print(f"FAIL pair abutment: sign-off finds {count} nets without parasitics at {corner}, "
                  f"the layout has {bare} nets without wire")
            status = 1
    unbuffered = sign_off_count(report, "electrical", BUFFERS, "port_buffers")["port_buffers"]
    print(f"sign-off ports with no buffer      {unbuffered}")
    if unbuffered != len(on_port):
        print(f"FAIL pair abutment: sign-off finds {unbuffered} ports with no buffer, "
              f"{len(on_port)} ports lie on a cluster pin")
        status = 1
    if not status:
        print("PASS pair abutment")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--limit", type=float, required=True)
    compare.add_argument("--unread", required=True, help="the cluster's sign-off configuration")
    compare.add_argument("reports", nargs="+")
    flat = commands.add_parser("flat")
    flat.add_argument("--grade", required=True)
    flat.add_argument("--modes", type=lambda text: text.split(","), required=True, help="func,shift,capture")
    flat.add_argument("--corners", type=lambda text: text.split(","), required=True, help="slow,fast")
    flat.add_argument("reports", nargs="+")
    abutment = commands.add_parser("abutment")
    abutment.add_argument("--def", dest="def_file", required=True)
    abutment.add_argument("--report", required=True, help="report.json of the test top's sign-off run")
    abutment.add_argument("--macro", required=True)
    args = parser.parse_args()
    try:
        return {"compare": check_compare, "flat": check_flat, "abutment": check_abutment}[args.command](args)
    except ReadError as error:
        print(f"ERROR pair check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
