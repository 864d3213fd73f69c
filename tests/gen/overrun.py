# ------------------------------------------------------------------------------
# overrun.py : FIR with the cascade four blocks ahead
# ------------------------------------------------------------------------------

import random

from common import Case, finish, ring
from aplite_model.cluster import BLOCK_WORDS
from workload import (build_program, complex_word, direct_outputs, make_coefficients,
                      make_samples, make_wait_plan, setup_packets, wait_bundle)

NAME = "overrun"
SEED = 258
FIRST_OUTPUT = 258
GROUPS = 64
CASCADE_WORDS = 8 * BLOCK_WORDS


# ------------------------------------------------------------------------------
# Pace
# ------------------------------------------------------------------------------

# Each WAIT sits one bundle before the first sample load of its group, and
# the cascade is held so that every block completes four blocks ahead of the
# mark: blocks 0 to 3 before the first WAIT, blocks 4 and 5 after it, block 6
# and the words that land on sample words 0 to 126 after the WAIT for group
# 31, and the last word after the WAIT for group 63. Group 31 then loads
# sample words 125 and 126 (slots 0 and 1) after words 1021 and 1022 have
# replaced them.
def make_pace(start, wait_plan):
    groups = sorted(group for group in wait_plan if group > 0)
    second, third = (wait_bundle(start, group, True) for group in groups[:2])
    steps = [("b", 1), ("c", 4 * BLOCK_WORDS), ("b", 2), ("c", 6 * BLOCK_WORDS),
             ("b", second + 1), ("c", CASCADE_WORDS - 1),
             ("b", third + 1), ("c", CASCADE_WORDS)]
    return ",".join("%s%d" % step for step in steps)


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

def generate(seed=SEED, name=NAME):
    rng = random.Random(seed)
    coefficients = make_coefficients(rng)
    samples = make_samples(rng, 2 * CASCADE_WORDS, FIRST_OUTPUT - 250, 24)
    cascade = [complex_word(samples[2 * w], samples[2 * w + 1]) for w in range(CASCADE_WORDS)]

    wait_plan = make_wait_plan(FIRST_OUTPUT, GROUPS)
    if sorted(wait_plan.items()) != [(0, 2), (31, 3), (63, 4)]:
        raise SystemExit("%s: WAIT plan %s, expected operands 2, 3 and 4 at groups 0, 31 and 63"
                         % (name, wait_plan))
    program, start = build_program(GROUPS, wait_plan, early_waits=True)
    pace = make_pace(start, wait_plan)

    case = Case(name, program.bundles, ring.stream(setup_packets(coefficients, FIRST_OUTPUT)),
                cascade)
    case.meta.update({
        "outputs": 2 * 4 * GROUPS,
        "first_output": FIRST_OUTPUT,
        "groups": GROUPS,
        "pace": pace,
    })
    outcome = finish(name, case, "tests/gen/overrun.py seed %d" % seed)

    # The direct convolution differs exactly in the words of group 31's slots
    # 0 and 1, which read the replaced samples
    expected, _ = direct_outputs(coefficients, samples, FIRST_OUTPUT, GROUPS)
    differ = [index for index, (got, want) in enumerate(zip(outcome.results, expected)) if got != want]
    if len(outcome.results) != len(expected) or differ != [4 * 31, 4 * 31 + 1]:
        raise SystemExit("%s: model differs from the direct convolution in words %s" % (name, differ))
    if not outcome.status & 1 or outcome.status_mask & 1 == 0:
        raise SystemExit("%s: STATUS %06x under mask %06x, overrun not expected set"
                         % (name, outcome.status, outcome.status_mask))
    if (outcome.status >> 8) & 0xFFFF != 0x0408:
        raise SystemExit("%s: STATUS %06x, expected blocks 8 and mark 4" % (name, outcome.status))
    print("%-10s pace %s" % (name, pace))
    return outcome


if __name__ == "__main__":
    generate()
