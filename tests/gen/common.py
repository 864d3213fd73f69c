# ------------------------------------------------------------------------------
# common.py : shared helpers of the test-vector generators
# ------------------------------------------------------------------------------

import os
import sys
from dataclasses import replace

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

from aplite_model import encoding as enc  # noqa: E402
from aplite_model import ring  # noqa: E402
from aplite_model.casefiles import Case, run_case, write_case  # noqa: E402
from aplite_model.cluster import pointer_word  # noqa: E402
from aplite_model.legality import register_reads, register_writes  # noqa: E402
from aplite_model.encoding import Bundle, ClusterOp, SlotOp  # noqa: E402


class Program:
    """Bundle list with per-slot placement."""

    def __init__(self):
        self.bundles = []

    def __len__(self):
        return len(self.bundles)

    def bundle(self, index):
        while len(self.bundles) <= index:
            self.bundles.append(Bundle())
        return self.bundles[index]

    def put(self, index, slot, op):
        bundle = self.bundle(index)
        if bundle.slots[slot] != SlotOp():
            raise ValueError("bundle %d slot %d is taken" % (index, slot))
        bundle.slots[slot] = op

    def put_all(self, index, op):
        for slot in range(enc.NUM_SLOTS):
            self.put(index, slot, op)

    def cluster(self, index, op):
        bundle = self.bundle(index)
        if bundle.cluster != ClusterOp():
            raise ValueError("bundle %d cluster operation is taken" % index)
        bundle.cluster = op

    def append(self, slots=None, cluster=None):
        bundle = Bundle(list(slots) if slots else [SlotOp()] * enc.NUM_SLOTS,
                        cluster or ClusterOp())
        self.bundles.append(bundle)
        return len(self.bundles) - 1


def bank_writes(first, words, hop=0):
    """Write packets of at most 32 words each for consecutive bank words."""
    packets = []
    for offset in range(0, len(words), ring.MAX_WORDS):
        chunk = words[offset:offset + ring.MAX_WORDS]
        packets.append(ring.write_packet(ring.SPACE_BANKS, first + offset, chunk, hop))
    return packets


def complex_word(first, second):
    """Two complex samples (I, Q) packed as the cascade and banks hold them."""
    def pack(sample):
        return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)
    return pack(first) | (pack(second) << 32)


def finish(name, case, generator, allow=(), pace=None):
    """Run a case through the model, refuse it on any report, and write it.

    A pace given here orders the model's run only and is not written to
    meta.txt, for a case whose testbench fixes that order itself.
    """
    outcome = run_case(replace(case, meta=dict(case.meta, pace=pace)) if pace else case)
    issues = [issue for issue in outcome.issues if issue.kind not in allow]
    if issues:
        for issue in issues[:20]:
            print("  %s" % issue, file=sys.stderr)
        raise SystemExit("%s: %d model reports, case not written" % (name, len(issues)))
    folder = os.path.join(CASES, name)
    write_case(folder, case, outcome, generator)
    print("%-10s %5d bundles %5d results  status %06x mask %06x"
          % (name, len(case.bundles), len(outcome.results), outcome.status, outcome.status_mask))
    return outcome


# ------------------------------------------------------------------------------
# Per-slot scripts
# ------------------------------------------------------------------------------

def word16(*values):
    return sum((value & 0xFFFF) << (16 * i) for i, value in enumerate(values))


def word8(*values):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))


class SlotScript:
    """In-order operations of one slot, each placed at the first legal bundle.

    Constants come from a table in the slot's own bank (words TABLE_BASE + slot
    + 4i), read through the coefficient pointer set with stride 4, so that the
    loads of different slots never meet in one bank.
    """

    TABLE_BASE = 512

    def __init__(self, slot):
        self.slot = slot
        self.ops = {}
        self.cursor = 0
        self.ready = [0] * 16
        self.table = []

    def emit(self, op):
        writes = [register for register, _ in register_writes(op)]
        start = max([self.cursor] + [self.ready[r] for r in set(register_reads(op)) | set(writes)])
        self.ops[start] = op
        self.cursor = start + 1
        for register in writes:
            self.ready[register] = start + 2
        return start

    def idle(self, count=1):
        self.cursor += count

    def load(self, register, value):
        self.table.append(value & ((1 << 64) - 1))
        return self.emit(SlotOp().with_load(register, enc.SET_COEFFICIENT, enc.UPD_STEP))

    def show(self, register):
        return self.emit(SlotOp(ra=register, res_kind=enc.RES_REGISTER))

    def readout(self, shift, w8=0, half=0):
        return self.emit(SlotOp().with_result(enc.RES_ACCUMULATORS, shift, w8, half))

    def table_words(self):
        return max(len(self.table), 2)

    def generator_word(self):
        return pointer_word(base=self.TABLE_BASE + self.slot, length=4 * self.table_words(),
                            stride=4, advance=0, pointer=0)


def combine(scripts, cluster_ops=None):
    """Bundles from per-slot scripts, and the ring packets for their tables."""
    length = max([max(script.ops) + 1 for script in scripts if script.ops] + [0])
    program = Program()
    for index in range(length):
        slots = [script.ops.get(index, SlotOp()) for script in scripts]
        program.append(slots, (cluster_ops or {}).get(index))
    rows = max(script.table_words() for script in scripts)
    words = [0] * (4 * rows)
    for script in scripts:
        for row, value in enumerate(script.table):
            words[4 * row + script.slot] = value
    packets = bank_writes(SlotScript.TABLE_BASE, words)
    generators = []
    for script in scripts:
        generators.append(pointer_word())
        generators.append(script.generator_word())
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, generators))
    return program, packets
