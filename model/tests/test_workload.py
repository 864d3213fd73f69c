# ------------------------------------------------------------------------------
# test_workload.py : FIR schedule against a direct convolution
# ------------------------------------------------------------------------------

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "gen"))

import workload  # noqa: E402
from aplite_model import ring  # noqa: E402
from aplite_model.casefiles import Case, run_case  # noqa: E402
from aplite_model.cluster import pointer_word  # noqa: E402


class FirSchedule(unittest.TestCase):

    def test_two_groups_match_the_convolution(self):
        rng = random.Random(7)
        first_output, groups = 300, 2
        coefficients = workload.make_coefficients(rng)
        samples = workload.make_samples(rng, 512, 100, 10)
        cascade = [workload.complex_word(samples[2 * w], samples[2 * w + 1]) for w in range(256)]
        words = [workload.complex_word(coefficients[2 * v], coefficients[2 * v + 1])
                 for v in range(128)]
        packets = workload.bank_writes(896, words)
        generators = []
        for slot in range(4):
            generators.append(pointer_word(0, 896, 1, 4, (first_output + 2 * slot) // 2 - 128))
            generators.append(pointer_word(896, 128, 127, 0, 127))
        packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, generators))
        program, start = workload.build_program(groups, {0: 2})

        outcome = run_case(Case("fir", program.bundles, ring.stream(packets), cascade))
        self.assertEqual(outcome.issues, [])
        self.assertEqual(len(program.bundles) - start, 512 * groups + 1)

        expected = []
        for group in range(groups):
            for slot in range(4):
                n = first_output + 8 * group + 2 * slot
                lanes = [value for m in (n, n + 1)
                         for value, _ in workload.fir_output(coefficients, samples, m)]
                expected.append(sum((v & 0xFFFF) << (16 * i) for i, v in enumerate(lanes)))
        self.assertEqual(outcome.results, expected)


if __name__ == "__main__":
    unittest.main()
