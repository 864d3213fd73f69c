# ------------------------------------------------------------------------------
# test_cluster.py : bundle execution, address generators, banks and capture
# ------------------------------------------------------------------------------

import unittest

from aplite_model import encoding as enc
from aplite_model.cluster import Cluster, PointerSet
from aplite_model.encoding import Bundle, ClusterOp, SlotOp


def bundle(*slots, cluster=ClusterOp()):
    ops = list(slots) + [SlotOp()] * (enc.NUM_SLOTS - len(slots))
    return Bundle(ops, cluster)


def load(register, pointer_set=enc.SET_SAMPLE, update=enc.UPD_STEP):
    return SlotOp().with_load(register, pointer_set, update)


def show(register):
    return SlotOp(ra=register, res_kind=enc.RES_REGISTER)


def marked_banks(cluster, words=range(1024)):
    for word in words:
        cluster.banks[word] = 0xA000_0000_0000_0000 | word


# ------------------------------------------------------------------------------
# Bundle format
# ------------------------------------------------------------------------------

class BundleFormat(unittest.TestCase):

    def test_field_positions(self):
        op = SlotOp(opcode=enc.CMAC, rd=0xA, ra=0x5, rb=0xC, fn=0x2B, ld_en=1, ld_set=1,
                    ld_upd=2, ld_rd=0x9, res_kind=2, res_w8=1, res_half=1, res_shift=17)
        word = op.encode()
        self.assertEqual(word, (1 << 47) | (1 << 46) | (2 << 44) | (0x9 << 40) | (2 << 38)
                         | (1 << 37) | (1 << 36) | (17 << 31) | (0x22 << 24) | (0xA << 20)
                         | (0x5 << 16) | (0xC << 12) | 0x2B)
        self.assertEqual(SlotOp.decode(word), op)

    def test_bundle_round_trip(self):
        slots = [SlotOp(opcode=k + 1, rd=k, ra=15 - k) for k in range(4)]
        original = Bundle(slots, enc.setptr(0b1010, 1, 777))
        text = original.to_hex()
        self.assertEqual(len(text), 56)
        self.assertEqual(text[:8], "4000613a")
        self.assertEqual(Bundle.from_hex(text), original)
        self.assertEqual(int(text, 16) >> 48 & 0xFFFF_FFFF_FFFF, slots[1].encode())


# ------------------------------------------------------------------------------
# Slot execution
# ------------------------------------------------------------------------------

class SlotExecution(unittest.TestCase):

    def test_result_order_and_register_latency(self):
        cluster = Cluster()
        cluster.slots[0].registers[1] = 11
        cluster.slots[2].registers[1] = 21
        cluster.run([
            bundle(SlotOp(opcode=enc.ADD, rd=1, ra=1, rb=1, res_kind=1), SlotOp(),
                   SlotOp(ra=1, res_kind=1)),
            bundle(),
            bundle(show(1), SlotOp(), show(1)),
        ])
        self.assertEqual(cluster.results, [11, 21, 22, 21])

    def test_readout_does_not_see_its_own_mac(self):
        cluster = Cluster()
        cluster.slots[1].registers[2] = 0x0001_0001_0001_0001
        mac = SlotOp(opcode=enc.MAC16, ra=2, rb=2)
        cluster.run([
            bundle(SlotOp(), mac),
            bundle(SlotOp(), mac.with_result(enc.RES_ACCUMULATORS)),
            bundle(SlotOp(), SlotOp().with_result(enc.RES_ACCUMULATORS)),
        ])
        self.assertEqual(cluster.results, [0x0001_0001_0001_0001, 0x0002_0002_0002_0002])

    def test_shuffle_result_sends_the_even_register(self):
        cluster = Cluster()
        registers = cluster.slots[0].registers
        registers[4], registers[5] = 0x0706050403020100, 0x0F0E0D0C0B0A0908
        registers[6] = 0x0706050403020108
        cluster.run([bundle(SlotOp(opcode=enc.SHUF, rd=7, ra=5, rb=6, res_kind=1)),
                     bundle(), bundle(show(7))])
        self.assertEqual(cluster.results, [0x0706050403020100, 0x0706050403020108])

    def test_saturation_flags_are_per_slot(self):
        cluster = Cluster()
        cluster.slots[2].registers[1] = 0x7FFF
        cluster.run([bundle(SlotOp(), SlotOp(opcode=enc.ADDS, rd=3, ra=1, rb=1),
                            SlotOp(opcode=enc.ADDS, rd=3, ra=1, rb=1))])
        self.assertEqual(cluster.saturation, [False, False, True, False])
        self.assertEqual(cluster.status() & 0xF0, 0x40)


# ------------------------------------------------------------------------------
# Address generators
# ------------------------------------------------------------------------------

class AddressGenerators(unittest.TestCase):

    def test_step_wraps_at_a_non_power_of_two_length(self):
        pointers = PointerSet(base=1020, length=7, stride=3)
        addresses = []
        for _ in range(8):
            addresses.append(pointers.address())
            pointers.update(enc.UPD_STEP)
        self.assertEqual(addresses, [1020, 1023, 2, 1022, 1, 1021, 0, 1020])

    def test_advance_restarts_at_the_new_origin(self):
        pointers = PointerSet(base=100, length=13, stride=1, advance=5, pointer=11, origin=11)
        pointers.update(enc.UPD_STEP)
        self.assertEqual(pointers.pointer, 12)
        pointers.update(enc.UPD_ADVANCE)
        self.assertEqual((pointers.origin, pointers.pointer), (3, 3))
        pointers.update(3)
        pointers.update(enc.UPD_NONE)
        self.assertEqual(pointers.address(), 103)

    def test_two_sets_interleave(self):
        cluster = Cluster()
        marked_banks(cluster)
        cluster.generators[1][0] = PointerSet(base=40, length=6, stride=1, advance=2)
        cluster.generators[1][1] = PointerSet(base=900, length=5, stride=4)
        program = []
        for index in range(8):
            pointer_set = index % 2
            update = enc.UPD_ADVANCE if index == 4 else enc.UPD_STEP
            program.append(bundle(SlotOp(), load(index % 8, pointer_set, update)))
        program += [bundle(), bundle()]
        program += [bundle(SlotOp(), show(r)) for r in range(8)]
        cluster.run(program)
        words = [value & 0x3FF for value in cluster.results]
        self.assertEqual(words, [40, 900, 41, 904, 42, 903, 42, 902])

    def test_setptr_wins_over_the_own_update(self):
        cluster = Cluster()
        marked_banks(cluster)
        cluster.generators[0][1] = PointerSet(base=512, length=100, stride=7)
        cluster.generators[3][1] = PointerSet(base=1, length=50, stride=1)
        cluster.run([
            bundle(load(1, 1), SlotOp(), SlotOp(), load(1, 1), cluster=enc.setptr(0b1001, 1, 42)),
            bundle(load(2, 1), SlotOp(), SlotOp(), load(2, 1)),
            bundle(), bundle(show(1), SlotOp(), SlotOp(), show(1)),
            bundle(show(2), SlotOp(), SlotOp(), show(2)),
        ])
        self.assertEqual([value & 0x3FF for value in cluster.results], [512, 1, 554, 43])

    def test_register_word_layout(self):
        pointers = PointerSet(base=0x3FF, length=1024, stride=0x155, advance=0x2AA,
                              pointer=0x123, origin=0x321)
        word = pointers.to_word()
        self.assertEqual(word & 0x3FF, 0x3FF)
        self.assertEqual((word >> 10) & 0x7FF, 1024)
        self.assertEqual((word >> 21) & 0x3FF, 0x155)
        self.assertEqual((word >> 31) & 0x3FF, 0x2AA)
        self.assertEqual((word >> 41) & 0x3FF, 0x123)
        self.assertEqual((word >> 51) & 0x3FF, 0x321)
        copy = PointerSet()
        copy.load_word(word)
        self.assertEqual((copy.pointer, copy.origin), (0x123, 0x123))


# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

class BankConflicts(unittest.TestCase):

    def run_loads(self, words, present=(0, 1, 2, 3)):
        cluster = Cluster()
        marked_banks(cluster)
        for slot, word in enumerate(words):
            cluster.generators[slot][0] = PointerSet(base=word, length=1, stride=0)
        ops = [load(5) if slot in present else SlotOp() for slot in range(4)]
        shows = [show(5) if slot in present else SlotOp() for slot in range(4)]
        cluster.run([bundle(*ops), bundle(), bundle(*shows)])
        return [value & 0x3FF for value in cluster.results], cluster

    def test_four_banks_no_conflict(self):
        words, cluster = self.run_loads([100, 101, 102, 103])
        self.assertEqual(words, [100, 101, 102, 103])
        self.assertFalse(cluster.conflict)

    def test_broadcast(self):
        words, cluster = self.run_loads([1000, 1000, 1000, 1000])
        self.assertEqual(words, [1000] * 4)
        self.assertFalse(cluster.conflict)

    def test_different_rows_take_the_lowest_slot(self):
        words, cluster = self.run_loads([8, 12, 16, 9])
        self.assertEqual(words, [8, 8, 8, 9])
        self.assertTrue(cluster.conflict)
        self.assertEqual(cluster.status() & 3, 2)

    def test_lowest_loading_slot_wins(self):
        words, cluster = self.run_loads([4, 5, 6, 13], present=(1, 3))
        self.assertEqual(words, [5, 5])
        self.assertTrue(cluster.conflict)

    def test_partial_broadcast_with_conflict(self):
        words, cluster = self.run_loads([20, 20, 24, 21])
        self.assertEqual(words, [20, 20, 20, 21])
        self.assertTrue(cluster.conflict)

    def test_conflict_is_sticky_until_clear(self):
        cluster = Cluster()
        marked_banks(cluster)
        cluster.generators[0][0] = PointerSet(base=0, length=1, stride=0)
        cluster.generators[1][0] = PointerSet(base=4, length=1, stride=0)
        program = [bundle(load(1), load(1))] + [bundle() for _ in range(20)]
        cluster.run(program)
        self.assertTrue(cluster.conflict)
        cluster.run([bundle(cluster=enc.CLEAR)])
        self.assertFalse(cluster.conflict)
        self.assertEqual(cluster.issues, [])


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

class Capture(unittest.TestCase):

    def setUp(self):
        self.cascade = [0xC000_0000_0000_0000 | index for index in range(3 * 128)]

    def test_load_after_wait(self):
        cluster = Cluster(cascade=self.cascade)
        cluster.generators[0][0] = PointerSet(base=255, length=1, stride=0)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(2)),
                     bundle(load(3)), bundle(), bundle(show(3))])
        self.assertEqual(cluster.results, [0xC000_0000_0000_0000 | 255])
        self.assertEqual(cluster.issues, [])
        self.assertEqual(cluster.status(), 0x02_03_04)

    def test_load_before_its_block_is_reported(self):
        cluster = Cluster(cascade=self.cascade)
        cluster.generators[0][0] = PointerSet(base=256, length=1, stride=0)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(2)),
                     bundle(load(3))])
        self.assertEqual([issue.kind for issue in cluster.issues], ["load before capture"])
        self.assertEqual(cluster.issues[0].bundle, 2)

    def test_wait_compares_as_a_signed_difference(self):
        cluster = Cluster()
        cluster.run([bundle(cluster=enc.wait(0x81)), bundle(cluster=enc.wait(0xFF))])
        self.assertEqual(cluster.issues, [])
        self.assertEqual(cluster.status() >> 16, 0xFF)
        cluster.run([bundle(cluster=enc.wait(0x80))])
        self.assertEqual([issue.kind for issue in cluster.issues], ["wait never issues"])

    def test_wait_beyond_the_cascade_is_reported(self):
        cluster = Cluster(cascade=self.cascade)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(4))])
        self.assertEqual([issue.kind for issue in cluster.issues], ["wait never issues"])

    def test_overrun_is_masked_when_the_cascade_can_run_ahead(self):
        cluster = Cluster(cascade=self.cascade)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(1))])
        self.assertEqual(cluster.status_mask() & 1, 1)
        long_cascade = [0] * (4 * 128)
        cluster = Cluster(cascade=long_cascade)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(4))])
        self.assertEqual(cluster.status_mask() & 1, 0)

    # Paced runs: the cascade waits for the bundles and the bundles for the
    # cascade, so loads and the overrun flag are exact

    def paced(self, pace, blocks=6):
        cascade = [0xC000_0000_0000_0000 | index for index in range(blocks * 128)]
        cluster = Cluster(cascade=cascade, pace=pace)
        cluster.generators[0][0] = PointerSet(base=5, length=1, stride=0)
        cluster.run([bundle(cluster=enc.CAPTURE), bundle(cluster=enc.wait(1)),
                     bundle(cluster=enc.wait(2)), bundle(load(3)), bundle(), bundle(show(3))])
        return cluster

    def test_paced_overrun_at_four_blocks_ahead(self):
        cluster = self.paced([("bundles", 1), ("cascade", 4 * 128), ("bundles", 6)], blocks=4)
        self.assertEqual(cluster.issues, [])
        self.assertEqual(cluster.status() & 0xFF_FF_07, 0x02_04_05)
        self.assertEqual(cluster.status_mask() & 1, 1)

    def test_paced_three_blocks_ahead_is_no_overrun(self):
        cluster = self.paced([("bundles", 1), ("cascade", 3 * 128), ("bundles", 3),
                              ("cascade", 5 * 128)], blocks=5)
        self.assertEqual(cluster.issues, [])
        self.assertEqual(cluster.status() & 0xFF_FF_07, 0x02_05_04)

    def test_paced_load_sees_the_word_written_last(self):
        cluster = self.paced([("bundles", 1), ("cascade", 256), ("bundles", 3),
                              ("cascade", 902), ("bundles", 6), ("cascade", 8 * 128)], blocks=8)
        self.assertEqual([issue.kind for issue in cluster.issues], [])
        self.assertEqual(cluster.results, [0xC000_0000_0000_0000 | 901])
        self.assertEqual(cluster.status() & 1, 1)

    def test_paced_wait_without_its_block_is_reported(self):
        cluster = self.paced([("bundles", 1), ("cascade", 128), ("bundles", 6)], blocks=2)
        self.assertIn("wait never issues", [issue.kind for issue in cluster.issues])

    def test_paced_cascade_left_open_is_reported(self):
        cluster = self.paced([("bundles", 1), ("cascade", 256), ("bundles", 6)], blocks=3)
        self.assertEqual([issue.kind for issue in cluster.issues], ["pace leaves the cascade open"])

    def test_clear_close_after_a_flag_is_reported(self):
        cluster = Cluster()
        cluster.slots[0].registers[1] = 0x7FFF
        cluster.run([bundle(SlotOp(opcode=enc.ADDS, rd=2, ra=1, rb=1)), bundle(),
                     bundle(cluster=enc.CLEAR)])
        self.assertEqual([issue.kind for issue in cluster.issues], ["flag near clear"])


if __name__ == "__main__":
    unittest.main()
