# ------------------------------------------------------------------------------
# test_arithmetic.py : accumulator, narrowing and lane arithmetic limits
# ------------------------------------------------------------------------------

import unittest

from aplite_model import arithmetic as arith
from aplite_model import encoding as enc
from aplite_model.encoding import SlotOp

ACC_MAX = (1 << 39) - 1
ACC_MIN = -(1 << 39)
LANE_MAX = (1 << 19) - 1
LANE_MIN = -(1 << 19)


def word16(*values):
    return sum((value & 0xFFFF) << (16 * i) for i, value in enumerate(values))


def word8(*values):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))


def forty(low, high):
    """40-bit accumulator from its two 20-bit halves."""
    pattern = ((high & 0xFFFFF) << 20) | (low & 0xFFFFF)
    return pattern - (1 << 40) if pattern >> 39 else pattern


def mac16(fn=0):
    return SlotOp(opcode=enc.MAC16, fn=fn)


# ------------------------------------------------------------------------------
# 40-bit accumulators
# ------------------------------------------------------------------------------

class AccumulatorLimits(unittest.TestCase):

    def test_maximum_plus_zero_does_not_saturate(self):
        acc, saturated = arith.mac(mac16(), word16(0, 0, 0, 0), word16(0, 0, 0, 0), [ACC_MAX] * 4)
        self.assertEqual(acc, [ACC_MAX] * 4)
        self.assertFalse(saturated)

    def test_maximum_with_one_and_minus_one(self):
        acc, saturated = arith.mac(mac16(), word16(1, 1, 0, 0), word16(1, -1, 0, 0), [ACC_MAX] * 4)
        self.assertEqual(acc, [ACC_MAX, ACC_MAX - 1, ACC_MAX, ACC_MAX])
        self.assertTrue(saturated)

    def test_maximum_minus_one_does_not_saturate(self):
        acc, saturated = arith.mac(mac16(), word16(1, 0, 0, 0), word16(-1, 0, 0, 0), [ACC_MAX] * 4)
        self.assertEqual(acc[0], ACC_MAX - 1)
        self.assertFalse(saturated)

    def test_minimum_plus_zero_does_not_saturate(self):
        acc, saturated = arith.mac(mac16(), 0, 0, [ACC_MIN] * 4)
        self.assertEqual(acc, [ACC_MIN] * 4)
        self.assertFalse(saturated)

    def test_minimum_with_one_and_minus_one(self):
        acc, saturated = arith.mac(mac16(), word16(1, 1, 0, 0), word16(1, -1, 0, 0), [ACC_MIN] * 4)
        self.assertEqual(acc, [ACC_MIN + 1, ACC_MIN, ACC_MIN, ACC_MIN])
        self.assertTrue(saturated)

    def test_negate_at_the_limits(self):
        acc, saturated = arith.mac(mac16(enc.MAC_NEGATE), word16(1, 1, 1, 1),
                                   word16(-1, 1, 1, -1), [ACC_MAX, ACC_MAX, ACC_MIN, ACC_MIN])
        self.assertEqual(acc, [ACC_MAX, ACC_MAX - 1, ACC_MIN, ACC_MIN + 1])
        self.assertTrue(saturated)

    def test_replace_drops_the_old_value(self):
        acc, saturated = arith.mac(mac16(enc.MAC_REPLACE | enc.MAC_NEGATE),
                                   word16(-32768, 3, 0, 1), word16(-32768, 5, 7, -1),
                                   [ACC_MAX, ACC_MIN, 12345, ACC_MAX])
        self.assertEqual(acc, [-(1 << 30), -15, 0, 1])
        self.assertFalse(saturated)

    def test_saturating_chain_holds_at_the_limit(self):
        acc = [ACC_MAX - (1 << 30)] * 4
        for _ in range(3):
            acc, _ = arith.mac(mac16(), word16(-32768, 0, 0, 0), word16(-32768, 0, 0, 0), acc)
        self.assertEqual(acc[0], ACC_MAX)
        acc, saturated = arith.mac(mac16(enc.MAC_NEGATE), word16(1, 0, 0, 0), word16(1, 0, 0, 0), acc)
        self.assertEqual(acc[0], ACC_MAX - 1)
        self.assertFalse(saturated)


# ------------------------------------------------------------------------------
# 20-bit lanes
# ------------------------------------------------------------------------------

class LaneAccumulatorLimits(unittest.TestCase):

    def test_lane_limits_with_zero_one_and_minus_one(self):
        start = [forty(LANE_MAX, LANE_MAX), forty(LANE_MIN, LANE_MIN),
                 forty(LANE_MAX, LANE_MIN), forty(LANE_MAX, LANE_MIN)]
        a = word8(1, 1, 1, 1, 0, 1, 1, 1)
        b = word8(1, -1, 1, -1, 0, -1, 1, 1)
        acc, saturated = arith.mac(SlotOp(opcode=enc.MAC8), a, b, start)
        self.assertEqual(acc, [forty(LANE_MAX, LANE_MAX - 1), forty(LANE_MIN + 1, LANE_MIN),
                               forty(LANE_MAX, LANE_MIN), forty(LANE_MAX, LANE_MIN + 1)])
        self.assertTrue(saturated)

    def test_lane_limits_with_zero_do_not_saturate(self):
        start = [forty(LANE_MAX, LANE_MIN)] * 4
        acc, saturated = arith.mac(SlotOp(opcode=enc.MAC8), 0, 0, start)
        self.assertEqual(acc, start)
        self.assertFalse(saturated)

    def test_lanes_are_independent(self):
        # lane 0 overflows, lane 2 borrows, neighbours see nothing of it
        start = [forty(LANE_MAX, 5), forty(0, -7), 0, forty(100, 200)]
        a = word8(1, 0, 1, 2, 3, -4, 127, -128)
        b = word8(1, 0, -1, 3, 5, 6, 127, -128)
        acc, saturated = arith.mac(SlotOp(opcode=enc.MAC8), a, b, start)
        self.assertEqual(acc, [forty(LANE_MAX, 5), forty(-1, -1), forty(15, -24),
                               forty(100 + 16129, 200 + 16384)])
        self.assertTrue(saturated)

    def test_lane_view_of_accumulators(self):
        value = forty(-2, 3)
        self.assertEqual(arith.lane_accumulators([value, 0, 0, 0])[:2], [-2, 3])


# ------------------------------------------------------------------------------
# Complex multiply-accumulate
# ------------------------------------------------------------------------------

class ComplexMac(unittest.TestCase):

    def cmac(self, fn, a, b, acc=(0, 0, 0, 0)):
        return arith.mac(SlotOp(opcode=enc.CMAC, fn=fn), a, b, list(acc))

    def test_plain_product(self):
        # (3 + 4j)(2 - 5j) = 26 - 7j
        acc, _ = self.cmac(0, word16(3, 4), word16(2, -5), (10, 20, 30, 40))
        self.assertEqual(acc, [36, 13, 30, 40])

    def test_conjugate(self):
        # (3 + 4j)(2 + 5j) = -14 + 23j
        acc, _ = self.cmac(enc.MAC_CONJ | enc.MAC_PAIR, word16(3, 4), word16(2, -5))
        self.assertEqual(acc, [0, 0, -14, 23])

    def test_halves_and_negate(self):
        a = word16(9, 9, 1, -2)
        b = word16(9, 9, -3, 7)
        fn = enc.MAC_A_HIGH | enc.MAC_B_HIGH | enc.MAC_NEGATE | enc.MAC_PAIR
        acc, _ = self.cmac(fn, a, b, (1, 2, 3, 4))
        # (1 - 2j)(-3 + 7j) = 11 + 13j, subtracted
        self.assertEqual(acc, [1, 2, 3 - 11, 4 - 13])

    def test_full_scale_product(self):
        a = word16(-32768, -32768)
        b = word16(-32768, 32767)
        acc, saturated = self.cmac(enc.MAC_REPLACE, a, b)
        self.assertEqual(acc[:2], [(1 << 30) + 32768 * 32767, -32768 * 32767 + (1 << 30)])
        self.assertFalse(saturated)

    def test_complex_saturation_near_the_limit(self):
        acc, saturated = self.cmac(0, word16(-32768, -32768), word16(-32768, 32767),
                                   (ACC_MAX - 5, ACC_MIN + 5, 0, 0))
        self.assertEqual(acc[:2], [ACC_MAX, ACC_MIN + 5 + (1 << 30) - 32768 * 32767])
        self.assertTrue(saturated)


# ------------------------------------------------------------------------------
# Narrowing
# ------------------------------------------------------------------------------

class Narrowing(unittest.TestCase):

    def test_largest_accumulator_narrows_to_maximum(self):
        for shift in (0, 1, 15, 23, 24):
            self.assertEqual(arith.narrow(ACC_MAX, shift), (32767, True), shift)
        self.assertEqual(arith.narrow(ACC_MAX, 25), (16384, False))
        self.assertEqual(arith.narrow(ACC_MAX, 31), (256, False))

    def test_smallest_accumulator(self):
        self.assertEqual(arith.narrow(ACC_MIN, 0), (-32768, True))
        self.assertEqual(arith.narrow(ACC_MIN, 24), (-32768, False))
        self.assertEqual(arith.narrow(ACC_MIN, 31), (-256, False))

    def test_ties_go_to_even(self):
        half = 1 << 14
        cases = {1 * half: 0, 3 * half: 2, 5 * half: 2, 7 * half: 4,
                 -1 * half: 0, -3 * half: -2, -5 * half: -2, half + 1: 1, half - 1: 0}
        for value, expected in cases.items():
            self.assertEqual(arith.narrow(value, 15), (expected, False), value)
        self.assertEqual(arith.narrow(1, 1), (0, False))
        self.assertEqual(arith.narrow(3, 1), (2, False))
        self.assertEqual(arith.narrow(-1, 1), (0, False))

    def test_ties_at_the_clamp(self):
        self.assertEqual(arith.narrow(2 * 32767 + 1, 1), (32767, True))
        self.assertEqual(arith.narrow(2 * 32766 + 1, 1), (32766, False))
        self.assertEqual(arith.narrow(-2 * 32768 - 1, 1), (-32768, False))
        self.assertEqual(arith.narrow(-2 * 32769 - 1, 1), (-32768, True))

    def test_readout_lanes(self):
        acc = [forty(-3, 40000), -7, 65536, -65536]
        word, clamped = arith.readout(SlotOp(res_kind=2, res_shift=1), acc)
        self.assertEqual(word, word16(32767, -4, 32767, -32768))
        self.assertTrue(clamped)
        word, clamped = arith.readout(SlotOp(res_kind=2, res_w8=1, res_half=0), acc)
        self.assertEqual(word, word16(-3, 32767, -7, -1))
        self.assertTrue(clamped)
        word, clamped = arith.readout(SlotOp(res_kind=2, res_w8=1, res_half=1, res_shift=2), acc)
        self.assertEqual(word, word16(16384, 0, -16384, 0))
        self.assertFalse(clamped)


# ------------------------------------------------------------------------------
# ALU
# ------------------------------------------------------------------------------

def alu(opcode, a, b=0, w8=False, amount=0, high=0):
    op = SlotOp(opcode=opcode, fn=enc.alu_fn(w8, amount))
    return arith.alu(op, a, b, high)


class AluLanes(unittest.TestCase):

    def test_wrapping_add_and_subtract(self):
        self.assertEqual(alu(enc.ADD, word16(0x7FFF, 0xFFFF, 1, 0x8000), word16(1, 1, 1, 0x8000)),
                         (word16(0x8000, 0, 2, 0), False))
        self.assertEqual(alu(enc.SUB, word8(0, 0x80, 5, 0, 0, 0, 0, 0),
                             word8(1, 1, 5, 0, 0, 0, 0, 0), w8=True),
                         (word8(0xFF, 0x7F, 0, 0, 0, 0, 0, 0), False))

    def test_saturating_add_and_subtract(self):
        self.assertEqual(alu(enc.ADDS, word16(0x7FFF, 0x8000, 100, -5), word16(1, -1, 200, 5)),
                         (word16(0x7FFF, 0x8000, 300, 0), True))
        self.assertEqual(alu(enc.SUBS, word16(0x8000, 0x7FFF, 0, 0), word16(1, -1, 0x8000, 0x7FFF)),
                         (word16(0x8000, 0x7FFF, 0x7FFF, -0x7FFF), True))
        self.assertEqual(alu(enc.ADDS, word8(0x7F, 0x80, 3, 0, 0, 0, 0, 0),
                             word8(1, 0xFF, 4, 0, 0, 0, 0, 0), w8=True),
                         (word8(0x7F, 0x80, 7, 0, 0, 0, 0, 0), True))
        self.assertEqual(alu(enc.ADDS, word16(0x7FFE, 0, 0, 0), word16(1, 0, 0, 0)),
                         (word16(0x7FFF, 0, 0, 0), False))

    def test_compares_are_signed(self):
        self.assertEqual(alu(enc.CMPGT, word16(0x7FFF, 0x8000, 0, 0xFFFF), word16(0x8000, 0x7FFF, 0, 0xFFFE)),
                         (word16(0xFFFF, 0, 0, 0xFFFF), False))
        self.assertEqual(alu(enc.CMPGT, word8(0x7F, 0x80, 1, 0, 0, 0, 0, 0),
                             word8(0x80, 0x7F, 0, 0, 0, 0, 0, 0), w8=True),
                         (word8(0xFF, 0, 0xFF, 0, 0, 0, 0, 0), False))
        self.assertEqual(alu(enc.CMPEQ, word16(5, 6, 0, 0x8000), word16(5, 7, 0, 0x8000)),
                         (word16(0xFFFF, 0, 0xFFFF, 0xFFFF), False))

    def test_shifts(self):
        a = word16(0x8001, 0x7FFF, 0x00F0, 0xFFFF)
        self.assertEqual(alu(enc.SLL, a, amount=4)[0], word16(0x0010, 0xFFF0, 0x0F00, 0xFFF0))
        self.assertEqual(alu(enc.SRL, a, amount=15)[0], word16(1, 0, 0, 1))
        self.assertEqual(alu(enc.SRA, a, amount=15)[0], word16(0xFFFF, 0, 0, 0xFFFF))
        b = word8(0x81, 0x7F, 0xF0, 0x01, 0, 0, 0, 0)
        self.assertEqual(alu(enc.SLL, b, w8=True, amount=8)[0], 0)
        self.assertEqual(alu(enc.SRL, b, w8=True, amount=12)[0], 0)
        self.assertEqual(alu(enc.SRA, b, w8=True, amount=9)[0], word8(0xFF, 0, 0xFF, 0, 0, 0, 0, 0))
        self.assertEqual(alu(enc.SRA, b, w8=True, amount=1)[0], word8(0xC0, 0x3F, 0xF8, 0, 0, 0, 0, 0))

    def test_saturate(self):
        a = word16(200, -200, 127, -128)
        self.assertEqual(alu(enc.SAT, a, amount=7), (word16(127, -128, 127, -128), True))
        self.assertEqual(alu(enc.SAT, a, amount=8), (a, False))
        self.assertEqual(alu(enc.SAT, word16(0x7FFF, 0x8000, 0, 0), amount=15),
                         (word16(0x7FFF, 0x8000, 0, 0), False))
        self.assertEqual(alu(enc.SAT, word16(1, -1, 2, -2), amount=0),
                         (word16(0, -1, 0, -1), True))
        b = word8(0x7F, 0x80, 0x10, 0xF0, 0, 0, 0, 0)
        self.assertEqual(alu(enc.SAT, b, w8=True, amount=8), (b, False))
        self.assertEqual(alu(enc.SAT, b, w8=True, amount=3),
                         (word8(7, 0xF8, 7, 0xF8, 0, 0, 0, 0), True))

    def test_logic_ignores_lane_width(self):
        a, b = 0xF0F0_1234_0000_FFFF, 0x0FF0_FFFF_8000_00FF
        self.assertEqual(alu(enc.AND, a, b, w8=True)[0], a & b)
        self.assertEqual(alu(enc.OR, a, b)[0], a | b)
        self.assertEqual(alu(enc.XOR, a, b, w8=True)[0], a ^ b)

    def test_move_immediate(self):
        op = enc.movi(rd=1, ra=2, lane=2, value=0xBEEF)
        self.assertEqual(op.immediate, 0xBEEF)
        self.assertEqual(arith.alu(op, 0x1111_2222_3333_4444, 0)[0], 0x1111_BEEF_3333_4444)

    def test_shuffle(self):
        low = 0x0706050403020100
        high = 0x0F0E0D0C0B0A0908
        control = word8(0x0F, 0x00, 0x80, 0x18, 0x09, 0xFF, 0x7A, 0x03)
        result, _ = alu(enc.SHUF, low, control, high=high)
        self.assertEqual(result, word8(0x0F, 0x00, 0x00, 0x08, 0x09, 0x00, 0x0A, 0x03))

    def test_undefined_opcode_writes_nothing(self):
        self.assertIsNone(alu(0x0F, 1, 2))
        self.assertIsNone(alu(0x23, 1, 2))


if __name__ == "__main__":
    unittest.main()
