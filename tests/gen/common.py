# ------------------------------------------------------------------------------
# common.py : shared helpers of the test-vector generators
# ------------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

from aplite_model import encoding as enc  # noqa: E402
from aplite_model import ring  # noqa: E402
from aplite_model.casefiles import Case, run_case, write_case  # noqa: E402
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


def finish(name, case, generator, allow=()):
    """Run a case through the model, refuse it on any report, and write it."""
    outcome = run_case(case)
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
