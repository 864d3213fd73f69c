#!/usr/bin/env python3
# ==============================================================================
# eqcheck.py : netlist copy and job file for the equivalence check
# ==============================================================================
import argparse
import fnmatch
import re
import sys


# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
def copy_netlist(args):
    with open(args.input) as handle:
        text = handle.read()

    # Every statement of a written netlist ends a line with ';'.
    kept = []
    dropped = {}
    for statement in re.split(r'(?<=;)\n', text):
        words = statement.split(None, 1)
        cell = words[0] if words else ''
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cell):
            dropped[cell] = dropped.get(cell, 0) + 1
            continue
        kept.append(statement)
    text = '\n'.join(kept)

    # A removed output stays as a wire, so that the cells driving it still
    # have a net to drive.
    for port in args.remove_port:
        name = re.escape(port)
        text, declared = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)' % name,
                                 r'\1wire\2', text, count=1, flags=re.M)
        text, listed = re.subn(r'(\bmodule\s+\w+\s*\([^;]*?)(?:,\s*%s\b(?!\[)|\b%s\s*,)' % (name, name),
                               r'\1', text, count=1, flags=re.S)
        if declared != 1 or listed != 1:
            sys.exit('eqcheck.py: output %s not found in %s' % (port, args.input))

    if re.search(r'^\s*module\b', text, flags=re.M) is None:
        sys.exit('eqcheck.py: no module in %s' % args.input)
    with open(args.output, 'w') as handle:
        handle.write(text)
    for cell in sorted(dropped):
        print('dropped %6d %s' % (dropped[cell], cell))
    print('removed ports: %s' % ' '.join(args.remove_port))


# ------------------------------------------------------------------------------
# Job file
# ------------------------------------------------------------------------------
def quoted(items):
    return '[' + ', '.join("'%s'" % item for item in items) + ']'


def write_job(args):
    constants = ', '.join(args.constant)
    lines = [
        'input_paths:',
        '  - ' + quoted([args.golden, args.boxes]),
        '  - ' + quoted([args.candidate, args.boxes]),
        'verilog_design1_top: %s' % args.top,
        'verilog_design2_top: %s' % args.top,
        'liberty_files: ' + quoted(args.library),
        'coarse_cells: true',
        'golden_x: free',
        'registers: %s' % args.registers,
    ]
    if args.mode:
        lines.append('mode: %s' % args.mode)
    lines += [
        'clock: ' + quoted(args.clock),
        'constants: {%s}' % constants.replace('=', ': '),
        'control_rule: off',
        'report_json: %s' % args.report,
        'log_file: %s' % args.log,
        'threads: %d' % args.threads,
        'budget_wall_s: %d' % args.budget,
        'budget_rss_gb: %d' % args.memory,
    ]
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog='eqcheck.py')
commands = parser.add_subparsers(dest='command', required=True)

netlist = commands.add_parser('netlist')
netlist.add_argument('input')
netlist.add_argument('output')
netlist.add_argument('--drop-cell', nargs='*', default=[])
netlist.add_argument('--remove-port', nargs='*', default=[])
netlist.set_defaults(run=copy_netlist)

job = commands.add_parser('job')
job.add_argument('output')
job.add_argument('--golden', required=True)
job.add_argument('--candidate', required=True)
job.add_argument('--boxes', required=True)
job.add_argument('--top', required=True)
job.add_argument('--library', nargs='+', required=True)
job.add_argument('--clock', nargs='+', required=True)
job.add_argument('--constant', nargs='*', default=[])
job.add_argument('--registers', choices=['paired', 'free'], default='paired')
job.add_argument('--mode', default='')
job.add_argument('--report', required=True)
job.add_argument('--log', required=True)
job.add_argument('--threads', type=int, default=4)
job.add_argument('--budget', type=int, default=600)
job.add_argument('--memory', type=int, default=8)
job.set_defaults(run=write_job)

arguments = parser.parse_args()
arguments.run(arguments)
