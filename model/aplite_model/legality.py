# ------------------------------------------------------------------------------
# legality.py : register hazard checker for bundle programs
# ------------------------------------------------------------------------------

from dataclasses import dataclass

from . import encoding as enc

REGISTER_LATENCY = 2


@dataclass(frozen=True)
class Issue:
    bundle: int
    slot: int
    kind: str
    register: int = -1
    producer: int = -1
    text: str = ""

    def __str__(self):
        where = "bundle %d" % self.bundle
        if self.slot >= 0:
            where += " slot %d" % self.slot
        if self.register >= 0:
            where += " r%d" % self.register
        if self.producer >= 0:
            where += " (written by bundle %d)" % self.producer
        return "%s: %s%s" % (where, self.kind, (": " + self.text) if self.text else "")


def register_reads(op):
    reads = set()
    if op.opcode in enc.TWO_SOURCE_OPCODES:
        reads.update((op.ra, op.rb))
    elif op.opcode in enc.ONE_SOURCE_OPCODES:
        reads.add(op.ra)
    elif op.opcode == enc.SHUF:
        even = op.ra & ~1
        reads.update((even, even + 1, op.rb))
    if op.res_kind == enc.RES_REGISTER:
        reads.add(result_register(op))
    return reads


def result_register(op):
    return op.ra & ~1 if op.opcode == enc.SHUF else op.ra


def register_writes(op):
    """(register, source) pairs written by one slot operation."""
    writes = []
    if op.opcode in enc.ALU_OPCODES:
        writes.append((op.rd, "rd"))
    if op.ld_en:
        writes.append((op.ld_rd, "ld_rd"))
    return writes


class HazardChecker:
    """Tracks the last write of every register of every slot."""

    def __init__(self, num_slots=enc.NUM_SLOTS):
        self.last_write = [[None] * 16 for _ in range(num_slots)]
        self.index = 0

    def issues_for(self, slot, op, index=None):
        index = self.index if index is None else index
        found = []
        last = self.last_write[slot]
        for register in sorted(register_reads(op)):
            producer = last[register]
            if producer is not None and index - producer < REGISTER_LATENCY:
                found.append(Issue(index, slot, "illegal read", register, producer))
        writes = register_writes(op)
        for register, source in writes:
            producer = last[register]
            if producer is not None and index - producer < REGISTER_LATENCY:
                found.append(Issue(index, slot, "illegal write", register, producer,
                                   "through " + source))
        if len(writes) == 2 and writes[0][0] == writes[1][0]:
            found.append(Issue(index, slot, "double write", writes[0][0], index,
                               "rd and ld_rd name one register"))
        return found

    def bundle_issues(self, bundle):
        found = []
        for slot, op in enumerate(bundle.slots):
            found.extend(self.issues_for(slot, op))
        return found

    def commit(self, bundle):
        for slot, op in enumerate(bundle.slots):
            for register, _ in register_writes(op):
                self.last_write[slot][register] = self.index
        self.index += 1

    def check(self, bundle):
        found = self.bundle_issues(bundle)
        self.commit(bundle)
        return found


def check_program(bundles):
    checker = HazardChecker()
    found = []
    for bundle in bundles:
        found.extend(checker.check(bundle))
    return found
