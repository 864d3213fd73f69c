# ------------------------------------------------------------------------------
# casefiles.py : reading, running and writing test-vector folders
# ------------------------------------------------------------------------------

import os
from dataclasses import dataclass, field

from . import ring
from .cluster import Cluster
from .encoding import Bundle


@dataclass
class Case:
    name: str
    bundles: list
    ring_stream: list = field(default_factory=list)
    cascade: list = field(default_factory=list)
    meta: dict = field(default_factory=dict)


@dataclass
class Outcome:
    results: list
    status: int
    status_mask: int
    responses: list
    ring_output: list
    issues: list
    cluster: Cluster


def parse_pace(text):
    """'b1,c512,b2' to [("bundles", 1), ("cascade", 512), ("bundles", 2)]."""
    steps = []
    for item in (text or "").split(","):
        item = item.strip()
        if not item:
            continue
        if item[0] not in "bc" or not item[1:].isdigit():
            raise ValueError("pace step '%s' is not b<bundles> or c<words>" % item)
        steps.append(("bundles" if item[0] == "b" else "cascade", int(item[1:])))
    return steps


def run_case(case):
    cluster = Cluster(cascade=case.cascade, pace=parse_pace(case.meta.get("pace")))
    responses, output = cluster.ring_input(case.ring_stream) if case.ring_stream else ([], [])
    results = cluster.run(case.bundles)
    return Outcome(results, cluster.status(), cluster.status_mask(), responses, output,
                   list(cluster.issues), cluster)


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def _lines(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle
                if line.split("//")[0].strip()]


def _write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_case(folder):
    name = os.path.basename(os.path.normpath(folder))
    bundles = [Bundle.from_hex(line) for line in _lines(os.path.join(folder, "program.hex"))]
    case = Case(name, bundles)
    path = os.path.join(folder, "meta.txt")
    if os.path.exists(path):
        for line in _lines(path):
            key, _, value = line.partition(" ")
            case.meta[key] = value.strip()
    path = os.path.join(folder, "ring.hex")
    if os.path.exists(path):
        case.ring_stream = ring.lines_to_stream(_lines(path))
    path = os.path.join(folder, "casc.hex")
    if os.path.exists(path):
        case.cascade = [int(line, 16) for line in _lines(path)]
    return case


def read_expected(folder):
    expected = {"results": [int(line, 16) for line in _lines(os.path.join(folder, "expect.hex"))]}
    path = os.path.join(folder, "status.hex")
    if os.path.exists(path):
        value, mask = (int(line, 16) for line in _lines(path))
        expected["status"] = (value, mask)
    path = os.path.join(folder, "ring_expect.hex")
    if os.path.exists(path):
        expected["ring"] = ring.lines_to_stream(_lines(path))
    return expected


def write_case(folder, case, outcome, generator):
    os.makedirs(folder, exist_ok=True)
    _write(os.path.join(folder, "program.hex"), [bundle.to_hex() for bundle in case.bundles])
    _write(os.path.join(folder, "expect.hex"), ["%016x" % word for word in outcome.results])
    _write(os.path.join(folder, "status.hex"),
           ["%016x" % outcome.status, "%016x" % outcome.status_mask])
    for name in ("ring.hex", "casc.hex", "ring_expect.hex", "ring_out.hex"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
    if case.ring_stream:
        _write(os.path.join(folder, "ring.hex"), ring.stream_to_lines(case.ring_stream))
    if case.cascade:
        _write(os.path.join(folder, "casc.hex"), ["%016x" % word for word in case.cascade])
    if outcome.responses:
        _write(os.path.join(folder, "ring_expect.hex"),
               ring.stream_to_lines(ring.stream(outcome.responses)))
        _write(os.path.join(folder, "ring_out.hex"), ring.stream_to_lines(outcome.ring_output))
    meta = {"generator": generator, "bundles": len(case.bundles),
            "results": len(outcome.results)}
    meta.update(case.meta)
    _write(os.path.join(folder, "meta.txt"), ["%s %s" % item for item in meta.items()])


def compare(folder):
    """Run a case folder through the model; returns a list of differences."""
    case = read_case(folder)
    outcome = run_case(case)
    expected = read_expected(folder)
    problems = ["model: %s" % issue for issue in outcome.issues]
    if outcome.results != expected["results"]:
        if len(outcome.results) != len(expected["results"]):
            problems.append("result count %d, expected %d"
                            % (len(outcome.results), len(expected["results"])))
        for number, (got, want) in enumerate(zip(outcome.results, expected["results"])):
            if got != want:
                problems.append("result %d: %016x, expected %016x" % (number, got, want))
                break
    if "status" in expected:
        value, mask = expected["status"]
        if (outcome.status ^ value) & mask:
            problems.append("status %016x, expected %016x under %016x"
                            % (outcome.status, value, mask))
    if "ring" in expected:
        if ring.stream(outcome.responses) != expected["ring"]:
            problems.append("ring responses differ")
    return problems
