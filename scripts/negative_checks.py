#!/usr/bin/env python3
# ==============================================================================
# negative_checks.py : floorplan and utilization checks on bad inputs
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHECKS = {
    'floorplan':   'check_floorplan.py',
    'utilization': 'utilization.py',
}
LEVELS = {'slot_small': 'slot', 'cluster_small': 'cluster'}


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = shlex.split(line)
            if len(fields) < 4 or (len(fields) - 4) % 3 or fields[1] not in CHECKS \
                    or fields[2] not in LEVELS:
                sys.exit(f"ERROR {path}:{number}: cannot read the case")
            edits = [tuple(fields[index:index + 3]) for index in range(4, len(fields), 3)]
            cases.append({'name': fields[0], 'check': fields[1], 'layout': fields[2],
                          'expected': fields[3], 'edits': edits, 'line': number})
    return cases


def apply_edits(case, texts):
    for kind, old, new in case['edits']:
        if kind == 'pending':
            texts['pending'] += f"{old}  {new}\n"
            continue
        target = 'def' if kind.startswith('def') else kind
        if target not in texts:
            sys.exit(f"ERROR case {case['name']}: unknown file '{kind}'")
        if kind.endswith('-regex'):
            texts[target], count = re.subn(old, new, texts[target])
        else:
            count = texts[target].count(old)
            texts[target] = texts[target].replace(old, new)
        if count != 1:
            sys.exit(f"ERROR case {case['name']}: '{old}' occurs {count} times in the {target}")


def run_case(case, inputs, work):
    texts = {}
    for kind, suffix in (('def', '.def'), ('settings', '.settings')):
        with open(os.path.join(inputs, case['layout'] + suffix)) as handle:
            texts[kind] = handle.read()
    texts['pending'] = ''
    apply_edits(case, texts)
    paths = {}
    for kind in texts:
        paths[kind] = os.path.join(work, f"{case['name']}.{kind}")
        with open(paths[kind], 'w') as handle:
            handle.write(texts[kind])

    command = [sys.executable, os.path.join(SCRIPTS, CHECKS[case['check']]),
               '--level', LEVELS[case['layout']], '--def', paths['def'], '--settings', paths['settings']]
    if case['check'] == 'floorplan':
        command += ['--pending', paths['pending']]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{case['name']}.log"), 'w') as handle:
        handle.write(output)

    expected = case['expected']
    failed_items = [line[5:23].strip() for line in output.splitlines() if line.startswith('FAIL ')]
    if expected == 'pass':
        return result.returncode == 0, f"exit {result.returncode}"
    if expected.startswith('open:'):
        lines = [line for line in output.splitlines()
                 if line.startswith('OPEN ') and line[5:23].strip() == expected[5:]]
        return result.returncode == 0 and bool(lines), f"exit {result.returncode} {lines[:1]}"
    if expected == 'error':
        first = next((line for line in output.splitlines() if line.startswith('ERROR')), '')
        return result.returncode == 2, f"exit {result.returncode} {first}"
    lines = [line for line in output.splitlines()
             if line.startswith('FAIL ') and line[5:23].strip() == expected]
    detail = lines[0] if lines else f"items failed: {failed_items}"
    return result.returncode == 1 and bool(lines), f"exit {result.returncode} {detail}"


def main():
    parser = argparse.ArgumentParser(description='Runs the checks on bad inputs')
    parser.add_argument('--cases', required=True)
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    inputs = os.path.dirname(os.path.abspath(args.cases))

    passed = 0
    failed = 0
    for case in read_cases(args.cases):
        good, detail = run_case(case, inputs, args.work)
        print(f"{'PASS' if good else 'FAIL'} {case['name']:<18} expects {case['expected']}: {detail}")
        passed += good
        failed += not good
    print(f"negative floorplan cases: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
