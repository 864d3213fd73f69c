# ------------------------------------------------------------------------------
# arithmetic.py : lane arithmetic, accumulate and narrowing rules
# ------------------------------------------------------------------------------

from . import encoding as enc

MASK64 = (1 << 64) - 1
ACC_BITS = 40
LANE_ACC_BITS = 20


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def lanes(word, width):
    mask = (1 << width) - 1
    return [(word >> (width * i)) & mask for i in range(64 // width)]


def signed_lanes(word, width):
    return [signed(lane, width) for lane in lanes(word, width)]


def pack(values, width):
    mask = (1 << width) - 1
    word = 0
    for i, value in enumerate(values):
        word |= (value & mask) << (width * i)
    return word


def clamp(value, width):
    """Clamp to the signed range of width bits; returns (value, clamped)."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def narrow(value, shift):
    """Divide by 2**shift, round half to even, clamp to 16 bits."""
    if shift == 0:
        quotient = value
    else:
        quotient, remainder = divmod(value, 1 << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return clamp(quotient, 16)


# ------------------------------------------------------------------------------
# ALU
# ------------------------------------------------------------------------------

def shuffle(low, high, control):
    pair = low | (high << 64)
    result = 0
    for i in range(8):
        select = (control >> (8 * i)) & 0xFF
        if select & 0x80:
            continue
        byte = (pair >> (8 * (select & 15))) & 0xFF
        result |= byte << (8 * i)
    return result


def alu(op, a, b, pair_high=0):
    """Result of an ALU operation and whether a lane clamped.

    For SHUF, a is the even register of the pair and pair_high the odd one.
    Returns None for opcodes that write nothing.
    """
    opcode = op.opcode
    width = 8 if op.fn & enc.ALU_W8 else 16
    amount = (op.fn >> 4) & 0xF
    clamped = False

    if opcode in (enc.ADD, enc.SUB, enc.ADDS, enc.SUBS, enc.CMPEQ, enc.CMPGT):
        out = []
        for x, y in zip(signed_lanes(a, width), signed_lanes(b, width)):
            if opcode == enc.ADD:
                out.append(x + y)
            elif opcode == enc.SUB:
                out.append(x - y)
            elif opcode in (enc.ADDS, enc.SUBS):
                value, hit = clamp(x + y if opcode == enc.ADDS else x - y, width)
                clamped |= hit
                out.append(value)
            elif opcode == enc.CMPEQ:
                out.append(-1 if x == y else 0)
            else:
                out.append(-1 if x > y else 0)
        return pack(out, width), clamped

    if opcode in (enc.SLL, enc.SRL, enc.SRA):
        out = []
        for lane in lanes(a, width):
            if opcode == enc.SLL:
                out.append(0 if amount >= width else lane << amount)
            elif opcode == enc.SRL:
                out.append(0 if amount >= width else lane >> amount)
            else:
                out.append(signed(lane, width) >> min(amount, width - 1))
        return pack(out, width), False

    if opcode == enc.SAT:
        if amount >= width:
            return a, False
        low = -(1 << amount)
        high = (1 << amount) - 1
        out = []
        for x in signed_lanes(a, width):
            if x > high:
                x, clamped = high, True
            elif x < low:
                x, clamped = low, True
            out.append(x)
        return pack(out, width), clamped

    if opcode == enc.SHUF:
        return shuffle(a, pair_high, b), False
    if opcode == enc.AND:
        return a & b, False
    if opcode == enc.OR:
        return a | b, False
    if opcode == enc.XOR:
        return a ^ b, False
    if enc.MOVI0 <= opcode <= enc.MOVI3:
        lane = opcode - enc.MOVI0
        return (a & ~(0xFFFF << (16 * lane)) & MASK64) | (op.immediate << (16 * lane)), False
    return None


# ------------------------------------------------------------------------------
# Multiply-accumulate
# ------------------------------------------------------------------------------

def accumulate(old, product, fn, width):
    """One saturating accumulator update; returns (value, saturated)."""
    if fn & enc.MAC_REPLACE:
        total = -product if fn & enc.MAC_NEGATE else product
    elif fn & enc.MAC_NEGATE:
        total = old - product
    else:
        total = old + product
    return clamp(total, width)


def split_accumulator(value):
    return signed(value, LANE_ACC_BITS), signed(value >> LANE_ACC_BITS, LANE_ACC_BITS)


def join_accumulator(low, high):
    mask = (1 << LANE_ACC_BITS) - 1
    return signed(((high & mask) << LANE_ACC_BITS) | (low & mask), ACC_BITS)


def lane_accumulators(accumulators):
    """The eight 20-bit accumulators acc20[0..7]."""
    out = []
    for value in accumulators:
        out.extend(split_accumulator(value))
    return out


def complex_products(op, a, b):
    half_a = (a >> 32) if op.fn & enc.MAC_A_HIGH else a
    half_c = (b >> 32) if op.fn & enc.MAC_B_HIGH else b
    ar, ai = signed(half_a, 16), signed(half_a >> 16, 16)
    cr, ci = signed(half_c, 16), signed(half_c >> 16, 16)
    if op.fn & enc.MAC_CONJ:
        return ar * cr + ai * ci, ai * cr - ar * ci
    return ar * cr - ai * ci, ar * ci + ai * cr


def mac(op, a, b, accumulators):
    """New accumulators and whether any update saturated."""
    acc = list(accumulators)
    saturated = False

    if op.opcode == enc.MAC16:
        for i, (x, y) in enumerate(zip(signed_lanes(a, 16), signed_lanes(b, 16))):
            acc[i], hit = accumulate(acc[i], x * y, op.fn, ACC_BITS)
            saturated |= hit

    elif op.opcode == enc.MAC8:
        parts = lane_accumulators(acc)
        for m, (x, y) in enumerate(zip(signed_lanes(a, 8), signed_lanes(b, 8))):
            parts[m], hit = accumulate(parts[m], x * y, op.fn, LANE_ACC_BITS)
            saturated |= hit
        acc = [join_accumulator(parts[2 * i], parts[2 * i + 1]) for i in range(4)]

    elif op.opcode == enc.CMAC:
        real, imaginary = complex_products(op, a, b)
        base = 2 if op.fn & enc.MAC_PAIR else 0
        acc[base], hit_real = accumulate(acc[base], real, op.fn, ACC_BITS)
        acc[base + 1], hit_imaginary = accumulate(acc[base + 1], imaginary, op.fn, ACC_BITS)
        saturated = hit_real or hit_imaginary

    return acc, saturated


def readout(op, accumulators):
    """Accumulator result word of res_kind 2; returns (word, clamped)."""
    if op.res_w8:
        values = lane_accumulators(accumulators)[4 * op.res_half:4 * op.res_half + 4]
    else:
        values = list(accumulators)
    out = []
    clamped = False
    for value in values:
        narrowed, hit = narrow(value, op.res_shift)
        clamped |= hit
        out.append(narrowed)
    return pack(out, 16), clamped
