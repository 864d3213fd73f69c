# ------------------------------------------------------------------------------
# test_ring.py : ring packet format, forwarding and register accesses
# ------------------------------------------------------------------------------

import unittest

from aplite_model import ring
from aplite_model.cluster import Cluster, pointer_word


class PacketFormat(unittest.TestCase):

    def test_write_packet_bytes(self):
        packet = ring.write_packet(ring.SPACE_BANKS, 0x3A5, [0x0807060504030201], hop=2)
        self.assertEqual(packet.to_bytes(), [2, 0x20, 0xA5, 0x03, 1, 2, 3, 4, 5, 6, 7, 8])

    def test_read_packet_bytes(self):
        packet = ring.read_packet(ring.SPACE_REGISTERS, 0x11, count=32)
        self.assertEqual(packet.to_bytes(), [0, 0x5F, 0x11, 0x00])

    def test_parse_round_trip(self):
        packet = ring.write_packet(ring.SPACE_REGISTERS, 0x10, [1, 2**64 - 1, 0x1234])
        parsed = ring.Packet.from_bytes(packet.to_bytes())
        self.assertEqual(parsed, packet)

    def test_stream_lines_mark_first_bytes(self):
        lines = ring.stream_to_lines(ring.stream([ring.read_packet(1, 5), [2, 0x80, 0, 0]]))
        self.assertEqual(lines, ["100", "060", "005", "000", "102", "080", "000", "000"])
        self.assertEqual(ring.split(ring.lines_to_stream(lines)),
                         [[0, 0x60, 5, 0], [2, 0x80, 0, 0]])

    def test_wrong_length_is_refused(self):
        with self.assertRaises(ValueError):
            ring.Packet.from_bytes([0, 0x01, 0, 0] + [0] * 8)
        with self.assertRaises(ValueError):
            ring.Packet.from_bytes([0, 0x40, 0, 0, 0])


class Node(unittest.TestCase):

    def test_write_then_read_bank_words(self):
        cluster = Cluster()
        words = [0x1111 * (i + 1) for i in range(3)]
        responses, output = cluster.ring_input(ring.stream([
            ring.write_packet(ring.SPACE_BANKS, 1021, words),
            ring.read_packet(ring.SPACE_BANKS, 1022, count=2)]))
        self.assertEqual(cluster.banks[1021:1024], words)
        self.assertEqual([r.to_bytes() for r in responses],
                         [[255, 0xE1, 0xFE, 0x03] + [0x22, 0x22, 0, 0, 0, 0, 0, 0]
                          + [0x33, 0x33, 0, 0, 0, 0, 0, 0]])
        self.assertEqual(len(output), 4 + 24 + 4 + 4 + 16)
        self.assertEqual(output[0], (True, 255))

    def test_hop_count_addresses_the_node(self):
        cluster = Cluster()
        responses, output = cluster.ring_input(ring.stream([
            ring.write_packet(ring.SPACE_BANKS, 7, [99], hop=1),
            ring.read_packet(ring.SPACE_REGISTERS, 0, hop=3)]))
        self.assertIsNone(cluster.banks[7])
        self.assertEqual(responses, [])
        self.assertEqual([byte for first, byte in output if first], [0, 2])

    def test_response_and_none_packets_are_not_performed(self):
        cluster = Cluster()
        response = ring.Packet(0, ring.KIND_RESPONSE, ring.SPACE_BANKS, 3, 1, [5])
        none = ring.Packet(0, ring.KIND_NONE, ring.SPACE_BANKS, 3, 1)
        responses, output = cluster.ring_input(ring.stream([response, none]))
        self.assertIsNone(cluster.banks[3])
        self.assertEqual(responses, [])
        self.assertEqual(len(output), 16)
        self.assertEqual(cluster.issues, [])

    def test_generator_register_write_sets_pointer_and_origin(self):
        cluster = Cluster()
        word = pointer_word(base=5, length=600, stride=3, advance=17, pointer=123)
        word |= 456 << 51
        cluster.ring_input(ring.stream([ring.write_packet(ring.SPACE_REGISTERS,
                                                          ring.ag_register(2, 1), [word])]))
        pointers = cluster.generators[2][1]
        self.assertEqual((pointers.base, pointers.length, pointers.stride, pointers.advance,
                          pointers.pointer, pointers.origin), (5, 600, 3, 17, 123, 123))
        responses, _ = cluster.ring_input(ring.stream([
            ring.read_packet(ring.SPACE_REGISTERS, ring.ag_register(2, 1))]))
        self.assertEqual(responses[0].data, [word & ((1 << 51) - 1) | (123 << 51)])

    def test_status_is_read_only_and_clear_clears(self):
        cluster = Cluster()
        cluster.conflict = True
        cluster.saturation = [True, False, True, True]
        cluster.ring_input(ring.stream([
            ring.write_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, [0]),
            ring.write_packet(ring.SPACE_REGISTERS, ring.REG_CLEAR, [0x41])]))
        self.assertTrue(cluster.conflict)
        self.assertEqual(cluster.saturation, [True, False, False, True])
        responses, _ = cluster.ring_input(ring.stream([
            ring.read_packet(ring.SPACE_REGISTERS, ring.REG_STATUS, count=3)]))
        self.assertEqual(responses[0].data, [0x92, 0, 0])


if __name__ == "__main__":
    unittest.main()
