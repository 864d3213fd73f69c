# ------------------------------------------------------------------------------
# workload.py : 256-tap complex FIR case, output-parallel
# ------------------------------------------------------------------------------

import random

from common import (Case, Program, SlotOp, bank_writes, complex_word, enc, finish, ring)
from aplite_model.arithmetic import narrow
from aplite_model.cluster import BLOCK_WORDS, SAMPLE_WORDS, pointer_word

TAPS = 256
COEFFICIENT_BASE = 896
COEFFICIENT_WORDS = TAPS // 2
STEPS = COEFFICIENT_WORDS
BUNDLES_PER_GROUP = 4 * STEPS
SHIFT = 15

SAMPLE_REGISTERS = (0, 1)
COEFFICIENT_REGISTERS = (2, 3)


# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------

def make_coefficients(rng):
    return [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(TAPS)]


def make_samples(rng, count, burst_start, burst_length):
    samples = []
    for index in range(count):
        if burst_start <= index < burst_start + burst_length:
            samples.append((rng.choice((32767, -32768, 32700, -32700)),
                            rng.choice((32767, -32768, 32700, -32700))))
        elif rng.random() < 0.03:
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        else:
            samples.append((rng.randint(-3000, 3000), rng.randint(-3000, 3000)))
    return samples


def fir_output(coefficients, samples, n):
    real = imaginary = 0
    for t, (hr, hi) in enumerate(coefficients):
        xr, xi = samples[n - t]
        real += hr * xr - hi * xi
        imaginary += hr * xi + hi * xr
    return narrow(real, SHIFT), narrow(imaginary, SHIFT)


# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

def cmac_fn(step, phase):
    # phase 0: A += h[2v+1] x S_i.hi    phase 1: B += h[2v+1] x S_i+1.lo
    # phase 2: A += h[2v]   x S_i+1.lo  phase 3: B += h[2v]   x S_i+1.hi
    fn = {0: enc.MAC_A_HIGH | enc.MAC_B_HIGH,
          1: enc.MAC_PAIR | enc.MAC_B_HIGH,
          2: 0,
          3: enc.MAC_PAIR | enc.MAC_A_HIGH}[phase]
    if step == 0 and phase < 2:
        fn |= enc.MAC_REPLACE
    return fn


def sample_register(group, index):
    return SAMPLE_REGISTERS[(129 * group + index) % 2]


def wait_bundle(start, group, early):
    """Bundle of the WAIT for a group: its first bundle, or with early the
    bundle before the first load of its samples (last step of the group before)."""
    if early:
        return start + BUNDLES_PER_GROUP * (group - 1) + 4 * (STEPS - 1)
    return start + BUNDLES_PER_GROUP * group


def build_program(groups, wait_plan, early_waits=False):
    """wait_plan maps a group to the WAIT operand placed for it."""
    program = Program()
    program.append(cluster=enc.CAPTURE)
    program.append(cluster=enc.wait(wait_plan[0]))

    prologue = len(program)
    start = prologue + 3
    sample_load = lambda register, update=enc.UPD_STEP: SlotOp().with_load(
        register, enc.SET_SAMPLE, update)
    coefficient_load = lambda register: SlotOp().with_load(
        register, enc.SET_COEFFICIENT, enc.UPD_STEP)

    program.append(slots=[sample_load(sample_register(0, 0))] * 4)
    program.append(slots=[coefficient_load(COEFFICIENT_REGISTERS[0])] * 4)
    program.append(slots=[sample_load(sample_register(0, 1))] * 4)

    for group in range(groups):
        last_group = group == groups - 1
        for step in range(STEPS):
            coefficient = COEFFICIENT_REGISTERS[step % 2]
            for phase in range(4):
                index = start + BUNDLES_PER_GROUP * group + 4 * step + phase
                sample = step if phase == 0 else step + 1
                op = SlotOp(opcode=enc.CMAC, ra=sample_register(group, sample),
                            rb=coefficient, fn=cmac_fn(step, phase))

                if phase == 0 and step == 0 and group > 0:
                    op = op.with_result(enc.RES_ACCUMULATORS, shift=SHIFT)
                if phase == 2 and not (last_group and step == STEPS - 1):
                    op = op.with_load(COEFFICIENT_REGISTERS[(step + 1) % 2],
                                      enc.SET_COEFFICIENT, enc.UPD_STEP)
                if phase == 3 and step < STEPS - 1:
                    update = enc.UPD_ADVANCE if step == STEPS - 2 else enc.UPD_STEP
                    op = op.with_load(sample_register(group, step + 2), enc.SET_SAMPLE, update)
                if phase == 1 and step == STEPS - 1 and not last_group:
                    op = op.with_load(sample_register(group + 1, 0), enc.SET_SAMPLE, enc.UPD_STEP)
                if phase == 3 and step == STEPS - 1 and not last_group:
                    op = op.with_load(sample_register(group + 1, 1), enc.SET_SAMPLE, enc.UPD_STEP)
                program.put_all(index, op)

        if group + 1 in wait_plan:
            program.cluster(wait_bundle(start, group + 1, early_waits), enc.wait(wait_plan[group + 1]))

    program.put_all(start + BUNDLES_PER_GROUP * groups,
                    SlotOp().with_result(enc.RES_ACCUMULATORS, shift=SHIFT))
    return program, start


def make_wait_plan(first_output, groups):
    """WAIT operand for each group whose newest sample word opens a new block."""
    outputs_per_group = 2 * enc.NUM_SLOTS

    def needed_blocks(group):
        return (first_output + outputs_per_group * group + outputs_per_group - 1) // 2 \
            // BLOCK_WORDS + 1
    wait_plan = {0: needed_blocks(0)}
    for group in range(1, groups):
        if needed_blocks(group) > needed_blocks(group - 1):
            wait_plan[group] = needed_blocks(group)
    return wait_plan


def setup_packets(coefficients, first_output):
    """Ring packets: coefficients, then the address generators."""
    slots = enc.NUM_SLOTS
    coefficient_words = [complex_word(coefficients[2 * v], coefficients[2 * v + 1])
                         for v in range(COEFFICIENT_WORDS)]
    packets = bank_writes(COEFFICIENT_BASE, coefficient_words)
    generator_words = []
    for slot in range(slots):
        window_start = (first_output + 2 * slot) // 2 - STEPS
        generator_words.append(pointer_word(base=0, length=SAMPLE_WORDS, stride=1,
                                            advance=slots, pointer=window_start))
        generator_words.append(pointer_word(base=COEFFICIENT_BASE, length=COEFFICIENT_WORDS,
                                            stride=COEFFICIENT_WORDS - 1, advance=0,
                                            pointer=COEFFICIENT_WORDS - 1))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, generator_words))
    return packets


def direct_outputs(coefficients, samples, first_output, groups):
    """Result words of the direct convolution, and the count of clamped lanes."""
    expected = []
    clamped = 0
    for group in range(groups):
        for slot in range(enc.NUM_SLOTS):
            n = first_output + 2 * enc.NUM_SLOTS * group + 2 * slot
            lanes = []
            for m in (n, n + 1):
                for value, hit in fir_output(coefficients, samples, m):
                    lanes.append(value & 0xFFFF)
                    clamped += hit
            expected.append(lanes[0] | lanes[1] << 16 | lanes[2] << 32 | lanes[3] << 48)
    return expected, clamped


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

def generate(seed=496, first_output=496, groups=4, name="workload"):
    rng = random.Random(seed)
    slots = enc.NUM_SLOTS
    outputs_per_group = 2 * slots
    last_output = first_output + outputs_per_group * groups - 1

    # The last window ends in the block after the one holding the first
    # window's end, so the run crosses three blocks.
    last_word = last_output // 2
    blocks = last_word // BLOCK_WORDS + 1
    sample_count = blocks * BLOCK_WORDS * 2
    coefficients = make_coefficients(rng)
    samples = make_samples(rng, sample_count, first_output - 250, 24)
    cascade = [complex_word(samples[2 * w], samples[2 * w + 1]) for w in range(sample_count // 2)]

    wait_plan = make_wait_plan(first_output, groups)
    packets = setup_packets(coefficients, first_output)
    program, start = build_program(groups, wait_plan)
    outputs = outputs_per_group * groups
    case = Case(name, program.bundles, ring.stream(packets), cascade)
    case.meta.update({
        "outputs": outputs,
        "first_output": first_output,
        "groups": groups,
        "outputs_per_group": outputs_per_group,
        "outputs_per_word": 2,
        "taps": TAPS,
        "blocks": blocks,
        "bundles_per_group": BUNDLES_PER_GROUP,
        "cycles_per_output": BUNDLES_PER_GROUP // outputs_per_group,
        "first_accumulate_bundle": start,
    })

    outcome = finish(name, case, "tests/gen/workload.py seed %d" % seed)

    # independent check against the direct convolution
    expected, clamped = direct_outputs(coefficients, samples, first_output, groups)
    if expected != outcome.results:
        raise SystemExit("workload: model disagrees with the direct convolution")
    if not 0 < clamped < outputs:
        raise SystemExit("workload: %d clamped lanes, want some but not most" % clamped)
    print("%-10s %d outputs, %d clamped lanes, %d cycles per output"
          % (name, outputs, clamped, case.meta["cycles_per_output"]))
    return outcome


if __name__ == "__main__":
    generate()
