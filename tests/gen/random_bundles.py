# ------------------------------------------------------------------------------
# random_bundles.py : random legal bundle stream case
# ------------------------------------------------------------------------------

import random
from dataclasses import replace

from common import Case, SlotOp, bank_writes, enc, finish, ring
from aplite_model.cluster import CLEAR_GUARD, Cluster, pointer_word
from aplite_model.encoding import Bundle, ClusterOp, movi

EDGE_LANES = (0x0000, 0x0001, 0xFFFF, 0x7FFF, 0x8000, 0x8001, 0x7FFE,
              0x007F, 0x0080, 0xFF80, 0xFF7F, 0x7F80, 0x8080, 0x0100)

# Preloaded words: the generators' windows stay inside these, and one window
# wraps from word 1023 to word 0.
REGIONS = ((0, 64), (448, 64), (960, 64))

ALU_CHOICES = [enc.ADD, enc.SUB, enc.ADDS, enc.SUBS, enc.CMPEQ, enc.CMPGT, enc.SLL,
               enc.SRL, enc.SRA, enc.SAT, enc.SHUF, enc.AND, enc.OR, enc.XOR,
               enc.MOVI0, enc.MOVI1, enc.MOVI2, enc.MOVI3]
MAC_CHOICES = [enc.MAC16, enc.MAC8, enc.CMAC]
UNDEFINED_CHOICES = [0x0F, 0x14, 0x1F, 0x23, 0x30, 0x3F]

FULL_SCALE_LANES = (0x8080, 0x807F, 0x7F80, 0x7F7F, 0x8000, 0x7FFF, 0x8001, 0xFF80)

QUIET_OPCODES = [enc.ADD, enc.SUB, enc.CMPEQ, enc.CMPGT, enc.SLL, enc.SRL, enc.SRA,
                 enc.SHUF, enc.AND, enc.OR, enc.XOR, enc.MOVI0, enc.MOVI3, enc.NOP]


def edge_word(rng):
    choice = rng.random()
    if choice < 0.25:
        return rng.getrandbits(64)
    if choice < 0.35:
        return rng.getrandbits(8) * 0x0101010101010101
    word = 0
    for lane in range(4):
        if rng.random() < 0.6:
            value = rng.choice(EDGE_LANES)
        else:
            value = rng.getrandbits(16) >> rng.randint(0, 12)
            if rng.random() < 0.5:
                value = -value & 0xFFFF
        word |= value << (16 * lane)
    return word


def pointer_settings(rng):
    """A window of at most 64 words inside the preloaded regions."""
    if rng.random() < 0.25:
        base = rng.randint(1000, 1023)
        length = rng.randint(1024 - base + 1, 1024 - base + 40)
    else:
        first, size = rng.choice(REGIONS)
        length = rng.choice([rng.randint(2, size), 3, 5, 6, 7, 12, 13, 24, 48])
        base = first + rng.randint(0, size - length)
    return dict(base=base, length=length, stride=rng.randrange(length),
                advance=rng.randrange(length), pointer=rng.randrange(length))


def accumulate_chain(rng):
    """Operations that drive the accumulators of one slot near full scale.

    MAC8 steps of full-scale bytes bring the 20-bit lanes, and so the 40-bit
    accumulators, to their limits within about 32 bundles, after which MAC16
    and CMAC steps accumulate at 40 bits around the limits.
    """
    ops = []
    for lane in range(4):
        ops.append(movi(14, 14, lane, rng.choice(FULL_SCALE_LANES)))
        ops.append(movi(15, 15, lane, rng.choice(FULL_SCALE_LANES)))
    ops.append(SlotOp(opcode=enc.MAC8, ra=14, rb=15, fn=enc.MAC_REPLACE))
    for _ in range(rng.randint(30, 40)):
        ops.append(SlotOp(opcode=enc.MAC8, ra=14, rb=15))
    for _ in range(rng.randint(6, 14)):
        ops.append(SlotOp(opcode=rng.choice([enc.MAC16, enc.CMAC, enc.CMAC]),
                          ra=rng.choice([14, 15]), rb=rng.choice([14, 15]),
                          fn=rng.getrandbits(6) & ~enc.MAC_REPLACE,
                          res_kind=rng.choice([0, 0, 2]),
                          res_shift=rng.choice([0, 15, 24, 25, 31])))
    ops.append(SlotOp().with_result(enc.RES_ACCUMULATORS, 31))
    ops.append(SlotOp().with_result(enc.RES_ACCUMULATORS, 5, w8=1, half=rng.randrange(2)))
    return ops


class RandomProgram:
    def __init__(self, rng):
        self.rng = rng
        self.model = Cluster()
        self.bundles = []
        self.chains = {}

    # --------------------------------------------------------------------------
    # Slot operations
    # --------------------------------------------------------------------------

    def random_op(self, quiet):
        rng = self.rng
        fields = dict(
            rd=rng.randrange(16), ra=rng.randrange(16), rb=rng.randrange(16),
            fn=rng.getrandbits(12),
            res_shift=rng.randrange(32), res_w8=rng.randrange(2), res_half=rng.randrange(2),
            ld_set=rng.randrange(2), ld_upd=rng.randrange(4), ld_rd=rng.randrange(16))

        roll = rng.random()
        if quiet:
            fields["opcode"] = rng.choice(QUIET_OPCODES)
        elif roll < 0.45:
            fields["opcode"] = rng.choice(ALU_CHOICES)
        elif roll < 0.80:
            fields["opcode"] = rng.choice(MAC_CHOICES)
        elif roll < 0.83:
            fields["opcode"] = rng.choice(UNDEFINED_CHOICES)
        else:
            fields["opcode"] = enc.NOP

        if fields["opcode"] in enc.MAC_OPCODES and rng.random() < 0.6:
            fields["fn"] &= ~(enc.MAC_REPLACE | enc.MAC_NEGATE)
        if fields["opcode"] in (enc.SAT, enc.SLL, enc.SRL, enc.SRA) and rng.random() < 0.3:
            width = 8 if fields["fn"] & 1 else 16
            amount = rng.choice([width - 1, width, 0, 15])
            fields["fn"] = (fields["fn"] & ~0xF0) | (amount << 4)

        fields["ld_en"] = 0 if quiet else int(rng.random() < 0.4)
        result = rng.random()
        if quiet:
            fields["res_kind"] = enc.RES_REGISTER if result < 0.3 else enc.RES_NONE
        elif result < 0.2:
            fields["res_kind"] = enc.RES_REGISTER
        elif result < 0.4:
            fields["res_kind"] = enc.RES_ACCUMULATORS
            if rng.random() < 0.6:
                fields["res_shift"] = rng.choice([0, 1, 8, 15, 16, 23, 24, 25, 31])
        elif result < 0.45:
            fields["res_kind"] = 3
        else:
            fields["res_kind"] = enc.RES_NONE
        return SlotOp(**fields)

    def legal_op(self, slot, quiet):
        for _ in range(50):
            op = self.random_op(quiet)
            if not self.model.checker.issues_for(slot, op):
                return op
        return SlotOp()

    # --------------------------------------------------------------------------
    # Cluster operations
    # --------------------------------------------------------------------------

    def setptr(self):
        rng = self.rng
        pointer_set = rng.randrange(2)
        mask = rng.choice([3, 3, 7, rng.randint(1, 15)])
        lengths = [self.model.generators[k][pointer_set].length
                   for k in range(enc.NUM_SLOTS) if mask & (1 << k)]
        return enc.setptr(mask, pointer_set, rng.randrange(min(lengths)))

    def emit(self, bundle):
        before = len(self.model.issues)
        self.model.execute(bundle)
        if len(self.model.issues) != before:
            raise SystemExit("random: %s" % self.model.issues[before])
        self.bundles.append(bundle)

    def quiet_since(self):
        events = self.model.flag_events
        return self.model.index - (events[-1] if events else -CLEAR_GUARD)

    def step(self, cluster=ClusterOp(), quiet=False, quiet_slots=()):
        slots = []
        for slot in range(enc.NUM_SLOTS):
            still = quiet or slot in quiet_slots
            if not still and slot not in self.chains and self.rng.random() < 0.006:
                self.chains[slot] = accumulate_chain(self.rng)
            if not still and slot in self.chains:
                op = self.chains[slot][0]
                if self.model.checker.issues_for(slot, op):
                    op = SlotOp()
                else:
                    self.chains[slot].pop(0)
                    if not self.chains[slot]:
                        del self.chains[slot]
                slots.append(op)
                continue
            slots.append(self.legal_op(slot, still))

        # Slots 0 and 1 share one sample window, and slot 1 loads from it only
        # alongside slot 0 so that the two pointers stay in step.
        if slots[1].ld_en and slots[1].ld_set == enc.SET_SAMPLE:
            slots[1] = replace(slots[1], ld_set=enc.SET_COEFFICIENT)
        if slots[0].ld_en and slots[0].ld_set == enc.SET_SAMPLE and 1 not in quiet_slots \
                and not quiet:
            follower = replace(slots[1], ld_en=1, ld_set=enc.SET_SAMPLE, ld_upd=slots[0].ld_upd)
            if not self.model.checker.issues_for(1, follower):
                slots[1] = follower
        self.emit(Bundle(slots, cluster))

    def clear(self):
        while self.quiet_since() <= CLEAR_GUARD:
            self.step(quiet=True)
        self.step(enc.CLEAR, quiet=True)

    def random_cluster(self):
        rng = self.rng
        roll = rng.random()
        if roll < 0.05:
            return self.setptr()
        if roll < 0.07:
            return enc.wait(rng.choice([0, 0x81, 0xC3, 0xFF]))
        if roll < 0.075:
            return enc.HALT
        if roll < 0.08:
            return enc.CAPTURE
        if roll < 0.09:
            return ClusterOp(rng.choice([6, 9, 15]), rng.getrandbits(28))
        return ClusterOp()


def generate(seed=4000, bundles=400, name="random"):
    rng = random.Random(seed)

    # ring: preload, then the generators
    packets = []
    preload = {}
    for first, size in REGIONS:
        words = [edge_word(rng) for _ in range(size)]
        preload.update({first + i: word for i, word in enumerate(words)})
        packets.extend(bank_writes(first, words))
    settings = [pointer_settings(rng) for _ in range(2 * enc.NUM_SLOTS)]
    # Generators 0 and 1 share one sample window and generator 2 walks it
    # with another stride, so that broadcasts and conflicts occur.
    settings[2] = dict(settings[0])
    settings[4] = dict(settings[0], stride=(settings[0]["stride"] + 1) % settings[0]["length"])
    packets.append(ring.write_packet(ring.SPACE_REGISTERS, ring.REG_AG_FIRST,
                                     [pointer_word(**item) for item in settings]))

    program = RandomProgram(rng)
    program.model.ring_input(ring.stream(packets))

    clears = {bundles // 4, bundles // 2, 3 * bundles // 4}
    while len(program.bundles) < bundles - 60:
        if len(program.bundles) in clears:
            program.clear()
        program.step(program.random_cluster())
    program.clear()
    while len(program.bundles) < bundles:
        program.step(quiet_slots=(1, 3))

    case = Case(name, program.bundles, ring.stream(packets))
    outcome = finish(name, case, "tests/gen/random_bundles.py seed %d" % seed)
    model = outcome.cluster
    print("%-10s %d conflict flag, saturation %s, bank words %d"
          % (name, model.conflict, "".join(str(int(s)) for s in model.saturation),
             len(preload)))
    return outcome


if __name__ == "__main__":
    generate()
