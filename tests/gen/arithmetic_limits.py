# ------------------------------------------------------------------------------
# arithmetic_limits.py : directed accumulator, narrowing and ALU edge case
# ------------------------------------------------------------------------------

from common import Case, SlotOp, SlotScript, combine, enc, finish, ring, word16, word8
from aplite_model.encoding import movi

LANE_MAX = (1 << 19) - 1
LANE_MIN = -(1 << 19)
SQUARE = 1 << 30

# Slots 0 and 2 reach every limit exactly and must never saturate, so their
# STATUS bits stay clear. Slots 1 and 3 saturate.
CLEAN_SLOTS = (0, 2)


def movi_all(script, register, lanes):
    """Four MOVI operations building one register from its 16-bit lanes."""
    for lane, value in enumerate(lanes):
        script.emit(movi(register, register, lane, value))


# ------------------------------------------------------------------------------
# 20-bit lane chains
# ------------------------------------------------------------------------------

def lane_products(target):
    """8 x 8 products whose exact sum is target, largest first."""
    products = []
    remaining = target
    while remaining:
        size = abs(remaining)
        if remaining > 0:
            if size >= 16384:
                products.append((-128, -128))
            elif size >= 127 * 127:
                products.append((127, 127))
            else:
                a = min(127, size)
                products.append((a, size // a))
        else:
            if size >= 128:
                products.append((-128, min(127, size // 128)))
            else:
                products.append((-size, 1))
        a, b = products[-1]
        remaining -= a * b
    return products


def lane_chain(targets):
    """Operand word pairs of MAC8 steps that move eight lanes by targets."""
    per_lane = [lane_products(target) for target in targets]
    steps = max(len(items) for items in per_lane)
    pairs = []
    for step in range(steps):
        a = [items[step][0] if step < len(items) else 0 for items in per_lane]
        b = [items[step][1] if step < len(items) else 0 for items in per_lane]
        pairs.append((word8(*a), word8(*b)))
    return pairs


class Chain:
    """A MAC8 chain held in registers, run forward or backward."""

    def __init__(self, script, targets, registers):
        self.script = script
        self.pairs = lane_chain(targets)
        self.registers = {}
        pool = list(registers)
        for pair in self.pairs:
            if pair not in self.registers:
                first, second = pool.pop(0), pool.pop(0)
                script.load(first, pair[0])
                script.load(second, pair[1])
                self.registers[pair] = (first, second)

    def run(self, negate=False, replace_first=False):
        for index, pair in enumerate(self.pairs):
            fn = enc.MAC_NEGATE if negate else 0
            if replace_first and index == 0:
                fn |= enc.MAC_REPLACE
            ra, rb = self.registers[pair]
            self.script.emit(SlotOp(opcode=enc.MAC8, ra=ra, rb=rb, fn=fn))


def forty_bit_limits(script):
    """acc0 and acc2 to 2^39-1, acc1 and acc3 to -2^39, without saturation."""
    targets = [-1, LANE_MAX, 0, LANE_MIN, -1, LANE_MAX, 0, LANE_MIN]
    chain = Chain(script, targets, range(8, 16))
    chain.run(replace_first=True)
    return chain


def mac16(script, a_register, b_register, fn=0):
    script.emit(SlotOp(opcode=enc.MAC16, ra=a_register, rb=b_register, fn=fn))


def square_chain(script, counts, negate=False):
    """acc_i = (+ or -) counts[i] * 2^30 with MAC16 steps of (-32768)^2."""
    steps = max(counts)
    for step in range(steps):
        lanes = [-32768 if step < count else 0 for count in counts]
        script.load(2, word16(*lanes))
        fn = (enc.MAC_REPLACE if step == 0 else 0) | (enc.MAC_NEGATE if negate else 0)
        mac16(script, 2, 3, fn)


def replace_products(script, a_lanes, b_lanes):
    script.load(4, word16(*a_lanes))
    script.load(5, word16(*b_lanes))
    mac16(script, 4, 5, enc.MAC_REPLACE)


# ------------------------------------------------------------------------------
# Slot 0: 40-bit limits and ties, no saturation
# ------------------------------------------------------------------------------

def slot_forty_clean(script):
    chain = forty_bit_limits(script)
    script.readout(25)
    script.readout(31)
    script.readout(5, w8=1, half=0)
    script.readout(5, w8=1, half=1)

    # products 0 at 2^39-1 and -2^39 must not saturate
    script.load(1, 0x7FFF_8000_0001_FFFF)
    mac16(script, 0, 1)
    script.emit(SlotOp(opcode=enc.MAC8, ra=0, rb=1))
    script.emit(SlotOp(opcode=enc.CMAC, ra=0, rb=1))
    script.emit(SlotOp(opcode=enc.CMAC, ra=1, rb=0, fn=enc.MAC_PAIR | enc.MAC_CONJ))
    script.readout(31)

    # one step inward at both limits
    script.load(4, word16(1, 1, 0, 0))
    script.load(5, word16(-1, 1, 0, 0))
    mac16(script, 4, 5)
    script.readout(31)

    # back down: the low halves show the exact values
    chain.run(negate=True)
    script.readout(0, w8=1, half=0)
    script.readout(0, w8=1, half=1)

    # a 40-bit add carries across bit 20, a MAC8 lane does not
    script.load(4, word8(1, 5, 1, 7, 0, 0, 0, 0))
    script.load(5, word8(-1, 1, -1, 1, 0, 0, 0, 0))
    script.emit(SlotOp(opcode=enc.MAC8, ra=4, rb=5, fn=enc.MAC_REPLACE))
    script.load(6, word16(1, 0, 0, 0))
    script.load(7, word8(0, 0, 1, 0, 0, 0, 0, 0))
    mac16(script, 6, 6)
    script.emit(SlotOp(opcode=enc.MAC8, ra=7, rb=7))
    script.readout(0, w8=1, half=0)

    # round half to even at shifts 15, 16 and 1
    replace_products(script, (128, 192, 320, -192), (128, 256, 256, 256))
    script.readout(15)
    replace_products(script, (-128, -320, 448, 16385), (128, 256, 256, 1))
    script.readout(15)
    replace_products(script, (128, 384, -128, 32767), (256, 256, 256, 1))
    script.readout(16)
    replace_products(script, (1, 3, -1, -3), (1, 1, 1, 1))
    script.readout(1)
    script.readout(0)

    # ties at shift 31 from sums of 2^30
    script.load(3, word16(-32768, -32768, -32768, -32768))
    square_chain(script, [3, 1, 5, 7])
    script.readout(31)
    square_chain(script, [3, 1, 5, 7], negate=True)
    script.readout(31)
    script.readout(30)


# ------------------------------------------------------------------------------
# Slot 1: 40-bit saturation and narrowing clamps
# ------------------------------------------------------------------------------

def slot_forty_saturating(script):
    chain = forty_bit_limits(script)

    # 2^39-1 narrows to +32767 at every shift up to 24
    for shift in (0, 1, 15, 23, 24, 25, 31):
        script.readout(shift)

    # one step outward saturates, and holds exactly at the limit
    script.load(4, word16(1, 1, 0, 0))
    script.load(5, word16(1, -1, 0, 0))
    mac16(script, 4, 5)
    mac16(script, 4, 5, enc.MAC_NEGATE)
    script.readout(31)
    script.load(6, word16(1, 1, 1, 1))
    script.load(7, word16(-1, 1, -1, 1))
    mac16(script, 6, 7, enc.MAC_NEGATE)
    chain.run(negate=True)
    script.readout(0, w8=1, half=0)
    script.readout(0, w8=1, half=1)

    # a complex product into a saturated pair
    chain.run()
    script.load(4, word16(-32768, -32768, 0, 0))
    script.load(5, word16(-32768, 32767, 0, 0))
    script.emit(SlotOp(opcode=enc.CMAC, ra=4, rb=5))
    script.emit(SlotOp(opcode=enc.CMAC, ra=4, rb=5, fn=enc.MAC_PAIR | enc.MAC_NEGATE))
    script.readout(24)
    chain.run(negate=True)
    script.readout(0, w8=1, half=0)
    script.readout(0, w8=1, half=1)

    # ties at the clamp
    replace_products(script, (255, 255, -256, 1), (257, 257, 256, 1))
    script.load(6, word16(0, -1, -1, 0))
    script.load(7, word16(0, 1, 1, 0))
    mac16(script, 6, 7)
    script.readout(1)
    replace_products(script, (255, -255, 0, 0), (257, 257, 0, 0))
    script.load(6, word16(-2, 2, 0, 0))
    script.load(7, word16(1, 1, 0, 0))
    mac16(script, 6, 7)
    script.readout(1)


# ------------------------------------------------------------------------------
# Slot 2: 20-bit lanes at their limits and complex products, no saturation
# ------------------------------------------------------------------------------

def slot_lanes_clean(script):
    targets = [LANE_MAX, LANE_MIN, LANE_MIN, LANE_MAX, 3, -3, 5, -1]
    chain = Chain(script, targets, range(8, 16))
    chain.run(replace_first=True)
    script.readout(5, w8=1, half=0)
    script.readout(1, w8=1, half=1)
    script.readout(2, w8=1, half=1)

    # products 0 at +-2^19, then one step inward
    script.load(1, word8(0, 0, 0, 0, 0, 0, 0, 0))
    script.load(2, word8(1, 1, -1, 1, 0, 0, 0, 0))
    script.load(3, word8(-1, 1, -1, -1, 0, 0, 0, 0))
    script.emit(SlotOp(opcode=enc.MAC8, ra=1, rb=2))
    script.emit(SlotOp(opcode=enc.MAC8, ra=2, rb=3))
    chain.run(negate=True)
    script.readout(0, w8=1, half=0)
    script.readout(0, w8=1, half=1)

    # complex modifiers at full scale
    script.load(4, word16(-32768, -32768, 12345, -23456))
    script.load(5, word16(-32768, 32767, -32768, -32768))
    cases = [enc.MAC_REPLACE,
             enc.MAC_REPLACE | enc.MAC_PAIR | enc.MAC_CONJ,
             enc.MAC_A_HIGH,
             enc.MAC_PAIR | enc.MAC_B_HIGH | enc.MAC_NEGATE,
             enc.MAC_A_HIGH | enc.MAC_B_HIGH | enc.MAC_CONJ,
             enc.MAC_PAIR | enc.MAC_A_HIGH | enc.MAC_CONJ | enc.MAC_NEGATE]
    for fn in cases:
        script.emit(SlotOp(opcode=enc.CMAC, ra=4, rb=5, fn=fn))
        script.readout(18)
    script.emit(SlotOp(opcode=enc.CMAC, ra=5, rb=4, fn=enc.MAC_REPLACE | enc.MAC_NEGATE | enc.MAC_CONJ))
    script.readout(17)
    script.readout(20, w8=1, half=1)


# ------------------------------------------------------------------------------
# Slot 3: 20-bit saturation and lane independence
# ------------------------------------------------------------------------------

def slot_lanes_saturating(script):
    # 33 steps of 2^14 saturate exactly at 2^19-1, and at -2^19 below
    script.load(1, word8(-128, -128, 0, 0, -128, 127, -128, -128))
    script.load(2, word8(-128, -128, 0, 0, 127, -128, -128, 1))
    script.emit(SlotOp(opcode=enc.MAC8, ra=1, rb=2, fn=enc.MAC_REPLACE))
    for _ in range(32):
        script.emit(SlotOp(opcode=enc.MAC8, ra=1, rb=2))
    script.readout(5, w8=1, half=0)
    script.readout(5, w8=1, half=1)
    script.readout(0, w8=1, half=1)

    # a saturating lane leaves its neighbours exact
    script.load(3, word8(1, -1, 7, 9, 1, -1, 0, 0))
    script.load(4, word8(1, 1, 3, -5, -1, 1, 0, 0))
    script.emit(SlotOp(opcode=enc.MAC8, ra=3, rb=4))
    script.readout(5, w8=1, half=0)
    script.readout(0, w8=1, half=0)
    script.emit(SlotOp(opcode=enc.MAC8, ra=3, rb=4, fn=enc.MAC_NEGATE))
    script.readout(5, w8=1, half=1)

    # 40-bit readout of lanes that carry a pattern
    script.readout(0)
    script.readout(20)
    script.readout(31)


# ------------------------------------------------------------------------------
# ALU edges
# ------------------------------------------------------------------------------

def alu_op(script, opcode, rd, ra, rb=0, w8=False, amount=0, show=True):
    script.emit(SlotOp(opcode=opcode, rd=rd, ra=ra, rb=rb, fn=enc.alu_fn(w8, amount)))
    if show:
        script.show(rd)


def alu_clean(script):
    script.load(8, word16(0x7FFF, 0xFFFF, 0x8000, 0x1234))
    script.load(9, word16(0x0001, 0x0001, 0x8000, 0x4321))
    script.load(10, word16(0x7FFE, 0x8001, 0xFFFF, 0xFFFF))
    script.load(11, word16(0x0001, 0xFFFF, 0x0000, 0x0001))
    for w8 in (False, True):
        alu_op(script, enc.ADD, 12, 8, 9, w8)
        alu_op(script, enc.SUB, 12, 8, 9, w8)
        alu_op(script, enc.CMPEQ, 12, 8, 9, w8)
        alu_op(script, enc.CMPGT, 12, 8, 9, w8)
        alu_op(script, enc.CMPGT, 12, 9, 8, w8)
    alu_op(script, enc.ADDS, 12, 10, 11)
    alu_op(script, enc.SUBS, 13, 10, 11, show=False)
    alu_op(script, enc.SUBS, 12, 10, 9)
    script.show(13)
    for amount in (0, 1, 7, 8, 15):
        alu_op(script, enc.SLL, 12, 8, amount=amount)
        alu_op(script, enc.SRL, 12, 8, amount=amount, w8=True)
        alu_op(script, enc.SRA, 12, 10, amount=amount)
        alu_op(script, enc.SRA, 12, 10, amount=amount, w8=True)
    alu_op(script, enc.SAT, 12, 8, amount=15)
    alu_op(script, enc.SAT, 12, 10, amount=8, w8=True)
    alu_op(script, enc.SAT, 12, 10, amount=12, w8=True)
    script.load(6, word16(127, -128, 0, 5))
    alu_op(script, enc.SAT, 12, 6, amount=7)
    alu_op(script, enc.AND, 12, 8, 10, w8=True)
    alu_op(script, enc.OR, 12, 8, 10)
    alu_op(script, enc.XOR, 12, 8, 10, w8=True)
    for lane in range(4):
        script.emit(movi(12, 8, lane, 0xA5C3 + lane))
        script.show(12)

    # shuffle across the pair 4 and 5, named by its odd register
    script.load(4, 0x0706050403020100)
    script.load(5, 0x8F8E8D8C8B8A8988)
    script.load(6, word8(0x0F, 0x00, 0x80, 0x18, 0x09, 0xFF, 0x7A, 0x03))
    script.emit(SlotOp(opcode=enc.SHUF, rd=7, ra=5, rb=6, res_kind=enc.RES_REGISTER))
    script.show(7)

    # undefined opcodes write nothing
    script.emit(SlotOp(opcode=0x0F, rd=8, ra=9, rb=9))
    script.emit(SlotOp(opcode=0x3F, rd=8, ra=9, rb=9, fn=0xFFF))
    script.show(8)


def alu_saturating(script):
    script.load(8, word16(0x7FFF, 0x8000, 0x7000, 0x9000))
    script.load(9, word16(0x0001, 0xFFFF, 0x1000, 0xF000))
    script.load(10, word8(0x7F, 0x80, 0x40, 0xC0, 0x7F, 0x80, 0x01, 0xFF))
    script.load(11, word8(0x01, 0xFF, 0x40, 0xC0, 0x80, 0x7F, 0x7F, 0x80))
    alu_op(script, enc.ADDS, 12, 8, 9)
    alu_op(script, enc.SUBS, 12, 8, 9)
    alu_op(script, enc.SUBS, 12, 9, 8)
    alu_op(script, enc.ADDS, 12, 10, 11, w8=True)
    alu_op(script, enc.SUBS, 12, 10, 11, w8=True)
    alu_op(script, enc.SUBS, 12, 11, 10, w8=True)
    for amount in (0, 3, 7, 14):
        alu_op(script, enc.SAT, 12, 8, amount=amount)
    for amount in (0, 3, 6, 7):
        alu_op(script, enc.SAT, 12, 10, amount=amount, w8=True)


# ------------------------------------------------------------------------------
# Round decision at every shift
# ------------------------------------------------------------------------------

def square_factors(value):
    """Factors f, each times -32768, and a 16-bit rest that sum to value."""
    factors = []
    while not -32768 <= value <= 32767:
        factor = max(-32768, min(32767, -(value // 32768)))
        factors.append(factor)
        value -= factor * -32768
    return factors, value


def build_accumulators(script, values):
    """acc0 to acc3 set to values; r6 holds -32768 and r7 holds 1 in every lane."""
    split = [square_factors(value) for value in values]
    steps = max(len(factors) for factors, _ in split)
    for step in range(steps):
        lanes = [factors[step] if step < len(factors) else 0 for factors, _ in split]
        script.load(4 + step % 2, word16(*lanes))
        mac16(script, 4 + step % 2, 6, enc.MAC_REPLACE if step == 0 else 0)
    rest = [value for _, value in split]
    if any(rest) or not steps:
        script.load(4 + steps % 2, word16(*rest))
        mac16(script, 4 + steps % 2, 7, 0 if steps else enc.MAC_REPLACE)


def round_decisions(script, shifts):
    """Readouts that show every bit of the sticky mask at every shift.

    -3 * 2^(s-1) is an exact tie with an even quotient and every bit above
    bit s set, so an upper bit taken into the sticky sum rounds it away from
    even. 3 * 2^(s-2) has bit s-2 alone below the round bit and rounds up.
    """
    script.load(6, word16(-32768, -32768, -32768, -32768))
    script.load(7, word16(1, 1, 1, 1))
    for shift in shifts:
        half = 1 << (shift - 1)
        values = [-3 * half,
                  3 * half // 2 if shift >= 2 else 0,
                  5 * half,
                  half + 1 if shift >= 2 else half]
        build_accumulators(script, values)
        script.readout(shift)


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

def generate(name="arith"):
    scripts = [SlotScript(slot) for slot in range(enc.NUM_SLOTS)]
    slot_forty_clean(scripts[0])
    alu_clean(scripts[0])
    slot_forty_saturating(scripts[1])
    alu_saturating(scripts[1])
    slot_lanes_clean(scripts[2])
    alu_clean(scripts[2])
    slot_lanes_saturating(scripts[3])
    alu_saturating(scripts[3])
    for script in scripts:
        round_decisions(script, range(1, 32))

    program, packets = combine(scripts)
    case = Case(name, program.bundles, ring.stream(packets))
    outcome = finish(name, case, "tests/gen/arithmetic_limits.py")
    saturation = outcome.cluster.saturation
    if [saturation[slot] for slot in range(4)] != [slot not in CLEAN_SLOTS for slot in range(4)]:
        raise SystemExit("arith: saturation bits %s" % saturation)
    return outcome


if __name__ == "__main__":
    generate()
