#!/usr/bin/env python3
# ==============================================================================
# eqcheck.py : netlist copy and job file for the equivalence check
# ==============================================================================
import argparse
import fnmatch
import re
import sys


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def output_pins(liberty):
    outputs = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                outputs[cell].add(pin)
    return outputs


# Spare instances are dropped only where no other cell, port or assignment
# reads a net that one of them drives.
def spare_statements(statements, prefix, liberty):
    outputs = output_pins(liberty)
    readers = {}
    spares = {}
    for index, statement in enumerate(statements):
        words = statement.split(None, 2)
        if not words or words[0] in ('module', 'wire', 'endmodule'):
            continue
        if words[0] in ('input', 'output', 'inout', 'assign'):
            for net in re.findall(r'[\w$\\\[\]]+', statement):
                readers.setdefault(net, set()).add(words[0])
            continue
        cell, name = words[0], words[1]
        if name.startswith(prefix):
            spares[index] = (cell, name)
            continue
        for pin, net in CONNECTION.findall(statement):
            readers.setdefault(net, set()).add(name)

    faults = []
    for index, (cell, name) in spares.items():
        if cell not in outputs:
            faults.append('spare %s: cell %s is not in %s' % (name, cell, liberty))
            continue
        for pin, net in CONNECTION.findall(statements[index]):
            if pin in outputs[cell] and net and readers.get(net):
                faults.append('spare %s drives %s, which %s reads'
                              % (name, net, ' '.join(sorted(readers[net]))))
    if faults:
        sys.exit('eqcheck.py: ' + '\neqcheck.py: '.join(faults))
    return set(spares)


# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------
def copy_netlist(args):
    with open(args.input) as handle:
        text = handle.read()

    # Every statement of a written netlist ends a line with ';'.
    statements = re.split(r'(?<=;)\n', text)
    spares = set()
    if args.drop_spare:
        if not args.liberty:
            sys.exit('eqcheck.py: --drop-spare needs --liberty')
        spares = spare_statements(statements, args.drop_spare, args.liberty)
    kept = []
    dropped = {}
    for index, statement in enumerate(statements):
        words = statement.split(None, 1)
        cell = words[0] if words else ''
        if index in spares:
            dropped['spare ' + cell] = dropped.get('spare ' + cell, 0) + 1
            continue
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
netlist.add_argument('--drop-spare', default='')
netlist.add_argument('--liberty', default='')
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
