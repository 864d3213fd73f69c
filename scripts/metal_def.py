# ==============================================================================
# metal_def.py : DEF sections split into named statements
# ==============================================================================

import re
import sys

STATEMENT = re.compile(r'^\s*- (\S+)', re.MULTILINE)


class DefError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")


def section_span(text, name, path):
    """Start and end offsets of the statements of a section."""
    head = re.search(rf'^{name} \d+ ;\n', text, re.MULTILINE)
    end = re.search(rf'^END {name}\s*$', text, re.MULTILINE)
    if not head or not end or end.start() < head.end():
        raise DefError(f"{path}: no {name} section")
    return head.end(), end.start()


def statements(text, name, path):
    """Ordered (name, text) pairs of a section's statements."""
    start, end = section_span(text, name, path)
    body = text[start:end]
    marks = list(STATEMENT.finditer(body))
    pairs = []
    for index, mark in enumerate(marks):
        stop = marks[index + 1].start() if index + 1 < len(marks) else len(body)
        pairs.append((mark.group(1), body[mark.start():stop]))
    return pairs


def connections(statement):
    """Pins of a net statement, as a sorted list of (instance, pin)."""
    head = statement.split(' + ', 1)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def read_nets_file(path):
    """Touched nets as name -> changed, new or removed."""
    touched = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in ('changed', 'new', 'removed'):
            raise DefError(f"{path} line {number} does not parse: {line}")
        touched[words[0]] = words[1]
    if not touched:
        raise DefError(f"{path}: no touched net")
    return touched


def fail(message):
    print(f"ERROR metal change: {message}")
    sys.exit(2)
