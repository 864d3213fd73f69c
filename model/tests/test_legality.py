# ------------------------------------------------------------------------------
# test_legality.py : register hazards between bundles
# ------------------------------------------------------------------------------

import unittest

from aplite_model import encoding as enc
from aplite_model.cluster import Cluster
from aplite_model.encoding import Bundle, SlotOp
from aplite_model.legality import check_program


def bundle(slot, op):
    ops = [SlotOp()] * enc.NUM_SLOTS
    ops[slot] = op
    return Bundle(list(ops))


def add(rd, ra, rb):
    return SlotOp(opcode=enc.ADD, rd=rd, ra=ra, rb=rb)


def summary(issues):
    return [(i.bundle, i.slot, i.kind, i.register, i.producer) for i in issues]


class Hazards(unittest.TestCase):

    def test_read_at_distance_one_is_illegal(self):
        issues = check_program([bundle(2, add(3, 1, 1)), bundle(2, add(4, 3, 0))])
        self.assertEqual(summary(issues), [(1, 2, "illegal read", 3, 0)])

    def test_read_at_distance_two_is_legal(self):
        issues = check_program([bundle(2, add(3, 1, 1)), bundle(0, add(3, 3, 3)),
                                bundle(2, add(4, 3, 0))])
        self.assertEqual(issues, [])

    def test_rewrite_at_distance_one_is_illegal(self):
        issues = check_program([bundle(1, add(5, 0, 0)), bundle(1, add(5, 0, 0))])
        self.assertEqual(summary(issues), [(1, 1, "illegal write", 5, 0)])

    def test_load_then_early_read(self):
        load = SlotOp().with_load(7, enc.SET_SAMPLE)
        mac = SlotOp(opcode=enc.MAC16, ra=2, rb=7)
        issues = check_program([bundle(3, load), bundle(3, mac)])
        self.assertEqual(summary(issues), [(1, 3, "illegal read", 7, 0)])

    def test_load_then_early_rewrite_by_alu(self):
        load = SlotOp().with_load(7, enc.SET_SAMPLE)
        issues = check_program([bundle(0, load), bundle(0, enc.movi(7, 1, 0, 5))])
        self.assertEqual(summary(issues), [(1, 0, "illegal write", 7, 0)])

    def test_same_register_through_rd_and_ld_rd(self):
        op = add(6, 1, 2).with_load(6, enc.SET_COEFFICIENT)
        self.assertEqual([i.kind for i in check_program([bundle(0, op)])], ["double write"])

    def test_read_in_the_producing_bundle_is_legal(self):
        self.assertEqual(check_program([bundle(0, add(1, 1, 1))]), [])

    def test_other_slots_are_independent(self):
        self.assertEqual(check_program([bundle(0, add(1, 0, 0)), bundle(1, add(2, 1, 1))]), [])

    def test_result_and_shuffle_pair_reads(self):
        show = SlotOp(ra=4, res_kind=enc.RES_REGISTER)
        shuffle = SlotOp(opcode=enc.SHUF, rd=0, ra=8, rb=1)
        issues = check_program([bundle(0, add(4, 0, 0)), bundle(0, show),
                                bundle(0, add(9, 0, 0)), bundle(0, shuffle)])
        self.assertEqual(summary(issues), [(1, 0, "illegal read", 4, 0),
                                           (3, 0, "illegal read", 9, 2)])

    def test_unused_fields_are_not_reads(self):
        shift = SlotOp(opcode=enc.SLL, rd=2, ra=0, rb=5, fn=enc.alu_fn(amount=3))
        mac = SlotOp(opcode=enc.CMAC, rd=5, ra=0, rb=1)
        issues = check_program([bundle(0, add(5, 0, 0)), bundle(0, shift),
                                bundle(0, add(6, 0, 0)), bundle(0, mac.with_result(0, 0))])
        self.assertEqual(issues, [])

    def test_model_reports_with_bundle_slot_and_producer(self):
        cluster = Cluster()
        cluster.run([bundle(1, add(3, 1, 1)), bundle(1, add(4, 3, 0))])
        self.assertEqual(len(cluster.issues), 1)
        self.assertEqual(str(cluster.issues[0]),
                         "bundle 1 slot 1 r3 (written by bundle 0): illegal read")


if __name__ == "__main__":
    unittest.main()
