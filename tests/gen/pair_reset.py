# ------------------------------------------------------------------------------
# pair_reset.py : north core reset in a two-cluster column
# ------------------------------------------------------------------------------

import os
import random
import sys

from common import CASES, Case, Program, SlotOp, complex_word, enc, finish, pointer_word, ring
from aplite_model.cluster import BLOCK_WORDS, SAMPLE_WORDS, STATUS_RUNNING, Cluster

NAME = "pair_reset"
SEED = 6

# Cascade: blocks before the north cluster's capture restarts, then one block
# that both clusters capture
BLOCKS_BEFORE_RESTART = 3
BLOCKS_AFTER_RESTART = 1

# South: every sample word loaded once and sent, with a complex MAC of each
# against a per-slot coefficient, read out once a block
LOADS_PER_BLOCK = BLOCK_WORDS // enc.NUM_SLOTS
READOUT_SHIFT = 20
COEFFICIENT_REGISTER = 8

# North: register traffic before the reset, then a short restart
NORTH_TRAFFIC_BUNDLES = 160
NORTH_RESTART_LOADS = 32

# Byte of the south write that is on the north cluster's ring input when the
# north core reset asserts
ASSERT_BYTE = 5

SOUTH_SCRATCH = 960


# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------

def sample(rng):
    if rng.random() < 0.1:
        return rng.choice((32767, -32768)), rng.choice((32767, -32768))
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def cascade_words(rng, count):
    return [complex_word(sample(rng), sample(rng)) for _ in range(count)]


# ------------------------------------------------------------------------------
# South program
# ------------------------------------------------------------------------------

def cmac_fn(index):
    # even loads multiply the low sample into acc0/acc1, odd ones the high
    # sample into acc2/acc3; the first of each pair in a block replaces
    fn = 0 if index % 2 == 0 else enc.MAC_PAIR | enc.MAC_A_HIGH
    if index < 2:
        fn |= enc.MAC_REPLACE
    return fn


def south_program(coefficients, blocks):
    program = Program()
    program.append(cluster=enc.CAPTURE)

    first = [enc.movi(COEFFICIENT_REGISTER, COEFFICIENT_REGISTER, 0, real) for real, _ in coefficients]
    second = [enc.movi(COEFFICIENT_REGISTER, COEFFICIENT_REGISTER, 1, imaginary)
              for _, imaginary in coefficients]
    program.append(slots=first)
    program.append()
    program.append(slots=second)
    program.append()

    for block in range(blocks):
        for step in range(LOADS_PER_BLOCK + 2):
            op = SlotOp()
            if step >= 2:
                op = SlotOp(opcode=enc.CMAC, ra=(step - 2) % 4, rb=COEFFICIENT_REGISTER,
                            fn=cmac_fn(step - 2), res_kind=enc.RES_REGISTER)
            if step < LOADS_PER_BLOCK:
                op = op.with_load(step % 4, enc.SET_SAMPLE, enc.UPD_STEP)
            cluster = enc.wait(block + 1) if step == 0 else None
            program.append(slots=[op] * enc.NUM_SLOTS, cluster=cluster)
        program.append(slots=[SlotOp().with_result(enc.RES_ACCUMULATORS, READOUT_SHIFT)] * enc.NUM_SLOTS)
    return program


# ------------------------------------------------------------------------------
# North programs
# ------------------------------------------------------------------------------

def north_traffic(rng):
    """CAPTURE, then moves and sends of r8 to r11 with a MAC every fourth bundle."""
    program = Program()
    program.append(cluster=enc.CAPTURE)
    for index in range(NORTH_TRAFFIC_BUNDLES):
        register = 8 + index % 4
        slots = []
        for _ in range(enc.NUM_SLOTS):
            if index % 4 == 3:
                op = SlotOp(opcode=enc.MAC16, ra=8, rb=9, fn=enc.MAC_REPLACE if index == 3 else 0,
                            res_kind=enc.RES_REGISTER)
            else:
                op = enc.movi(register, register, (index // 4) % 4, rng.getrandbits(16))
                op = op.with_result(enc.RES_REGISTER)
            slots.append(op)
        program.append(slots=slots)
    return program


def north_restart(rng):
    """Offered from the first cycle after the release, then a capture restart.

    Returns the program, the index of its first SETPTR and that of CAPTURE.
    """
    program = Program()
    values = [rng.getrandbits(16) for _ in range(enc.NUM_SLOTS)]
    program.append(slots=[enc.movi(3, 3, 0, value).with_result(enc.RES_REGISTER) for value in values])
    program.append(slots=[SlotOp().with_result(enc.RES_ACCUMULATORS, 0)] * enc.NUM_SLOTS)
    program.append(slots=[SlotOp(ra=3, res_kind=enc.RES_REGISTER)] * enc.NUM_SLOTS)
    for register in range(8, 12):
        program.append(slots=[SlotOp(ra=register, res_kind=enc.RES_REGISTER)] * enc.NUM_SLOTS)

    # slot k loads words k, k+1, ..., so the four loads of a bundle fall in
    # four banks
    restart = len(program)
    for slot in range(1, enc.NUM_SLOTS):
        program.append(cluster=enc.setptr(1 << slot, enc.SET_SAMPLE, slot))
    capture = program.append(cluster=enc.CAPTURE)
    for step in range(NORTH_RESTART_LOADS + 2):
        op = SlotOp()
        if step >= 2:
            op = SlotOp(ra=(step - 2) % 4, res_kind=enc.RES_REGISTER)
        if step < NORTH_RESTART_LOADS:
            op = op.with_load(step % 4, enc.SET_SAMPLE, enc.UPD_STEP)
        program.append(slots=[op] * enc.NUM_SLOTS, cluster=enc.wait(1) if step == 0 else None)
    return program, restart, capture


# ------------------------------------------------------------------------------
# Model reports and files
# ------------------------------------------------------------------------------

def checked_model(cluster, what):
    if cluster.issues:
        for issue in cluster.issues[:20]:
            print("  %s" % issue, file=sys.stderr)
        raise SystemExit("%s: %s has %d model reports, case not written"
                         % (NAME, what, len(cluster.issues)))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

def generate(seed=SEED, name=NAME):
    rng = random.Random(seed)
    before = cascade_words(rng, BLOCKS_BEFORE_RESTART * BLOCK_WORDS)
    after = cascade_words(rng, BLOCKS_AFTER_RESTART * BLOCK_WORDS)
    cascade = before + after
    blocks = len(cascade) // BLOCK_WORDS
    coefficients = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
                    for _ in range(enc.NUM_SLOTS)]

    # North before the reset. Only its results up to the reset are compared.
    traffic = north_traffic(rng)
    north_before = Cluster(cascade=before)
    traffic_results = north_before.run(traffic.bundles)
    checked_model(north_before, "the north traffic")

    # STATUS once CAPTURE has issued and before the first cascade word
    capture_only = Cluster()
    capture_only.execute(traffic.bundles[0])
    capture_read = ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS)
    capture_response = capture_only.perform(capture_read)

    # North after the reset: the reset state, a first program, the registers
    # read while capture is idle, then CAPTURE and the words that follow it.
    # The testbench sends those words only after CAPTURE has issued, so the
    # model's report of a CAPTURE after the first bundle does not apply.
    restart, restart_index, capture_index = north_restart(rng)
    north_after = Cluster(cascade=after)
    for bundle in restart.bundles[:restart_index]:
        north_after.execute(bundle)
    idle_read = ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, 3)
    idle_response = north_after.perform(idle_read)
    north_after.run(restart.bundles[restart_index:])
    north_after.issues = [issue for issue in north_after.issues if issue.kind != "capture restart"]
    checked_model(north_after, "the north restart")
    final_read = ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS)
    final_response = north_after.perform(final_read)

    # Ring as the south cluster receives it: its own packets with hop count
    # 0, the north cluster's with 255 and the north cluster's responses. The
    # testbench sends each packet but the responses at the column's ring
    # input with the hop count one higher. South accesses during the program
    # touch only words and registers that the program neither loads nor
    # changes, so their order against the bundles is free.
    generators = []
    for slot in range(enc.NUM_SLOTS):
        generators.append(pointer_word(base=0, length=SAMPLE_WORDS, stride=enc.NUM_SLOTS,
                                       advance=0, pointer=slot))
        generators.append(pointer_word())
    scratch = [rng.getrandbits(64) for _ in range(4)]
    north_hop = 255
    plan = [
        ("setup", ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, generators)),
        ("capture", ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, hop=north_hop)),
        ("north", capture_response),
        ("traffic", ring.write_packet(ring.SPACE_BANKS, SOUTH_SCRATCH, scratch[0:2])),
        ("traffic", ring.read_packet(ring.SPACE_BANKS, SOUTH_SCRATCH, 2)),
        ("assert", ring.write_packet(ring.SPACE_BANKS, SOUTH_SCRATCH + 2, scratch[2:3])),
        ("release", ring.write_packet(ring.SPACE_BANKS, SOUTH_SCRATCH + 3, scratch[3:4])),
        ("after", ring.read_packet(ring.SPACE_BANKS, SOUTH_SCRATCH, 4)),
        ("after", ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, 3, hop=north_hop)),
        ("north", idle_response),
        ("end", ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, hop=north_hop)),
        ("north", final_response),
        ("end", ring.read_packet(ring.SPACE_REGISTERS, ring.REG_RING)),
    ]
    if not capture_response.data[0] & STATUS_RUNNING or idle_response.data[0] != 0:
        raise SystemExit("%s: north STATUS %s before the cascade and %s after the reset"
                         % (name, capture_response.data, idle_response.data))

    program = south_program(coefficients, blocks)
    case = Case(name, program.bundles, ring.stream([packet for _, packet in plan]), cascade)

    # South pace, given to the model only. The testbench
    # (tb/aplite_pair_reset_tb.sv) queues the whole south program when it
    # lets words 0 to casc_restart - 1 go, and raises the cascade limit for
    # the fourth block only after all of them have left the south cluster and
    # the north CAPTURE has been taken. The bundles ahead of the first WAIT
    # give no results, so that WAIT issues once block 1 is in and the mark is
    # 1 before block 4 starts. The pace holds the WAIT back to block 3, the
    # latest that order allows, and overrun must then stay clear. The north
    # cluster gets at most three blocks before its reset and one after its
    # restart, so it needs no pace.
    first_wait = next(index for index, bundle in enumerate(program.bundles)
                      if bundle.cluster.kind == enc.C_WAIT)
    pace = "b%d,c%d,b%d,c%d" % (first_wait, len(before), first_wait + 1, len(cascade))
    case.meta.update({
        "ring_phases": ",".join(phase for phase, _ in plan),
        "assert_byte": ASSERT_BYTE,
        "casc_restart": len(before),
        "north_before_results": len(traffic_results),
        "north_restart": restart_index,
        "north_capture": capture_index,
        "north_after_results": len(north_after.results),
    })
    outcome = finish(name, case, "tests/gen/pair_reset.py seed %d" % seed, pace=pace)

    # independent check: the south cluster sends every cascade word in order
    # and the north cluster, after its restart, words 0 to 34 of the last block
    per_block = BLOCK_WORDS + enc.NUM_SLOTS
    sent = [word for block in range(blocks)
            for word in outcome.results[per_block * block:per_block * block + BLOCK_WORDS]]
    loaded = north_after.results[-enc.NUM_SLOTS * NORTH_RESTART_LOADS:]
    restarted = [after[slot + step] for step in range(NORTH_RESTART_LOADS) for slot in range(enc.NUM_SLOTS)]
    if sent != cascade or loaded != restarted:
        raise SystemExit("%s: the model's sample words differ from the cascade list" % name)

    folder = os.path.join(CASES, name)
    write_lines(os.path.join(folder, "north_before.hex"), [bundle.to_hex() for bundle in traffic.bundles])
    write_lines(os.path.join(folder, "north_before_expect.hex"), ["%016x" % word for word in traffic_results])
    write_lines(os.path.join(folder, "north_after.hex"), [bundle.to_hex() for bundle in restart.bundles])
    write_lines(os.path.join(folder, "north_after_expect.hex"),
                ["%016x" % word for word in north_after.results])
    print("%-10s north %d + %d bundles, %d + %d results, cascade %d words"
          % (name, len(traffic.bundles), len(restart.bundles), len(traffic_results),
             len(north_after.results), len(cascade)))
    return outcome


if __name__ == "__main__":
    generate()
