# ------------------------------------------------------------------------------
# ring_access.py : register and bank accesses over the configuration ring
# ------------------------------------------------------------------------------

import random

from common import Case, Program, SlotOp, enc, finish, pointer_word, ring


def bank_data(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def generate(seed=25, name="ring"):
    rng = random.Random(seed)
    packets = []

    # registers: every generator, with origin bits that a write ignores
    settings = [
        (10, 11, 3, 7, 9), (1020, 9, 2, 4, 8), (512, 5, 1, 3, 4), (0, 1024, 1023, 1000, 1023),
        (980, 96, 95, 17, 50), (896, 128, 127, 0, 127), (3, 2, 1, 1, 1), (990, 333, 332, 1, 5),
    ]
    generator_words = []
    for base, length, stride, advance, pointer in settings:
        word = pointer_word(base, length, stride, advance, pointer)
        generator_words.append(word | (rng.getrandbits(10) << 51) | (rng.getrandbits(3) << 61))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_RING))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, 8))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, generator_words[:3]))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST + 3, generator_words[3:]))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, 8))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.ag_register(2, 1)))

    # STATUS is read-only, CLEAR only clears
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, [2**64 - 1]))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_CLEAR, [2**64 - 1]))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS))

    # banks: counts 1 to 32 at both ends of the space
    first = bank_data(rng, 32)
    packets.append(ring.write_packet(ring.SPACE_BANKS, 992, first))
    packets.append(ring.write_packet(ring.SPACE_BANKS, 0, bank_data(rng, 31)))
    packets.append(ring.write_packet(ring.SPACE_BANKS, 31, bank_data(rng, 1)))
    packets.append(ring.write_packet(ring.SPACE_BANKS, 512, bank_data(rng, 17)))
    packets.append(ring.write_packet(ring.SPACE_BANKS, 10, bank_data(rng, 2)))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 992, 32))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 1023))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 0, 32))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 513, 3))

    # packets for other nodes, and kinds that no node performs
    packets.append(ring.write_packet(ring.SPACE_BANKS, 5, [0xDEAD_0000_0000_0001], hop=1))
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, [0], hop=255))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 5, hop=2))
    packets.append(ring.Packet(0, ring.KIND_RESPONSE, ring.SPACE_BANKS, 6, 1, [0xDEAD_0000_0000_0002]))
    packets.append(ring.Packet(0, ring.KIND_NONE, ring.SPACE_BANKS, 7, 1))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 4, 4))
    packets.append(ring.read_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST, 1))

    # a second write of one word wins, and the program sees it
    packets.append(ring.write_packet(ring.SPACE_BANKS, 1000, [0x0123_4567_89AB_CDEF]))
    packets.append(ring.read_packet(ring.SPACE_BANKS, 999, 3))

    # program: loads through the ring-written generators and banks
    program = Program()
    for step in range(6):
        program.append([SlotOp().with_load(1 + step, step % 2, enc.UPD_STEP)] * 4)
    program.append()
    for step in range(6):
        program.append([SlotOp(ra=1 + step, res_kind=enc.RES_REGISTER)] * 4)

    case = Case(name, program.bundles, ring.stream(packets))
    outcome = finish(name, case, "tests/gen/ring_access.py seed %d" % seed)
    return outcome


if __name__ == "__main__":
    generate()
