# ------------------------------------------------------------------------------
# address_generators.py : pointer wraps, SETPTR, bank conflicts and broadcasts
# ------------------------------------------------------------------------------

import random
from dataclasses import replace

from common import Case, Program, SlotOp, bank_writes, enc, finish, pointer_word, ring

# base, length, stride, advance of every generator and set; lengths are not
# powers of two and several windows wrap from word 1023 to word 0
SETTINGS = {
    (0, 0): (1000, 37, 5, 9),
    (1, 0): (100, 13, 4, 6),
    (2, 0): (200, 7, 3, 5),
    (3, 0): (300, 24, 23, 11),
    (0, 1): (896, 96, 7, 17),
    (1, 1): (960, 100, 9, 33),
    (2, 1): (900, 70, 3, 1),
    (3, 1): (950, 74, 73, 20),
}
PRELOAD = ((0, 64), (100, 13), (200, 7), (300, 24), (896, 128))

# Conflict scenarios on the coefficient sets: word loaded by each slot, or
# None where the slot does not load.
SCENARIOS = [
    (964, 964, 964, 964),
    (964, 965, 966, 967),
    (960, 965, 904, 1022),
    (961, 970, 906, 958),
    (968, 968, 901, 1016),
    (None, None, 911, 955),
    (972, 972, None, 972),
]


def marker(word):
    return 0x5A00_0000_0000_0000 | (word << 32) | ((~word & 0x3FF) << 16) | word


def load(register, pointer_set, update):
    return SlotOp().with_load(register, pointer_set, update)


def walk(program, rng, steps):
    """Loads of one slot per bundle, each shown at that slot's next load."""
    start = len(program)
    pending = [None] * enc.NUM_SLOTS
    for step in range(steps + 1):
        for slot in range(enc.NUM_SLOTS):
            index = start + enc.NUM_SLOTS * step + slot
            op = SlotOp()
            register = 1 + step % 4
            if step < steps:
                pointer_set = rng.randrange(2)
                update = rng.choice([1, 1, 1, 1, 2, 2, 0, 3])
                op = load(register, pointer_set, update)
            if pending[slot] is not None:
                op = replace(op, ra=pending[slot], res_kind=enc.RES_REGISTER)
            pending[slot] = register if step < steps else None
            program.put(index, slot, op)


def place(program, scenario, register):
    """SETPTR bundles that put each slot's coefficient pointer on its word."""
    values = {}
    for slot, word in enumerate(scenario):
        if word is None:
            continue
        base, length = SETTINGS[(slot, 1)][:2]
        value = (word - base) % 1024
        if value >= length:
            raise ValueError("word %d is outside the window of slot %d" % (word, slot))
        values.setdefault(value, []).append(slot)
    for value, slots in sorted(values.items()):
        mask = sum(1 << slot for slot in slots)
        program.append(cluster=enc.setptr(mask, enc.SET_COEFFICIENT, value))
    ops = [load(register, enc.SET_COEFFICIENT, enc.UPD_STEP) if word is not None else SlotOp()
           for word in scenario]
    program.append(ops)
    program.append()
    program.append([SlotOp(ra=register, res_kind=enc.RES_REGISTER) if word is not None
                    else SlotOp() for word in scenario])


def generate(seed=37, name="agu"):
    rng = random.Random(seed)

    packets = []
    for first, size in PRELOAD:
        packets.extend(bank_writes(first, [marker(first + i) for i in range(size)]))
    words = []
    for slot in range(enc.NUM_SLOTS):
        for pointer_set in range(2):
            base, length, stride, advance = SETTINGS[(slot, pointer_set)]
            words.append(pointer_word(base, length, stride, advance, pointer=rng.randrange(length)))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, words))

    program = Program()

    # wraps, steps, restarts and no-update loads of both sets
    walk(program, rng, 30)

    # SETPTR against the own update, and a SETPTR of one set only
    program.append([load(5, 0, 1), load(5, 1, 2), load(5, 0, 2), load(5, 1, 1)],
                   enc.setptr(0b0101, 0, 3))
    program.append([load(6, 0, 1), load(6, 1, 1), load(6, 0, 1), load(6, 1, 1)],
                   enc.setptr(0b1010, 1, 2))
    shown = [SlotOp(ra=register, res_kind=enc.RES_REGISTER) for register in range(16)]
    program.append([shown[5].with_load(7, 0, 1), shown[5].with_load(7, 1, 1), shown[5], shown[5]])
    program.append([shown[6]] * 4)
    program.append([shown[7]] * 2 + [SlotOp()] * 2)

    # broadcasts and conflicts
    for index, scenario in enumerate(SCENARIOS):
        place(program, scenario, 8 + index % 4)

    # more loads far from any conflict, so the flag is seen as sticky
    walk(program, rng, 10)

    case = Case(name, program.bundles, ring.stream(packets))
    outcome = finish(name, case, "tests/gen/address_generators.py seed %d" % seed)
    if not outcome.cluster.conflict:
        raise SystemExit("agu: conflict flag not set")
    return outcome


if __name__ == "__main__":
    generate()
