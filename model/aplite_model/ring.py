# ------------------------------------------------------------------------------
# ring.py : configuration ring packets and byte streams
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

KIND_WRITE = 0
KIND_READ = 1
KIND_NONE = 2
KIND_RESPONSE = 3

SPACE_REGISTERS = 0
SPACE_BANKS = 1

MAX_WORDS = 32

# Register map
REG_STATUS = 0x00
REG_CLEAR = 0x01
REG_RING = 0x02
REG_AG_FIRST = 0x10


def ag_register(generator, pointer_set):
    return REG_AG_FIRST + 2 * generator + pointer_set


@dataclass
class Packet:
    hop: int
    kind: int
    space: int
    address: int
    count: int = 1
    data: list = field(default_factory=list)

    def to_bytes(self):
        command = (self.kind << 6) | (self.space << 5) | ((self.count - 1) & 0x1F)
        out = [self.hop & 0xFF, command, self.address & 0xFF, (self.address >> 8) & 0xFF]
        for word in self.data:
            out.extend((word >> (8 * i)) & 0xFF for i in range(8))
        return out

    def expected_length(self):
        if self.kind in (KIND_WRITE, KIND_RESPONSE):
            return 4 + 8 * self.count
        return 4

    @staticmethod
    def from_bytes(raw):
        if len(raw) < 4:
            raise ValueError("packet of %d bytes" % len(raw))
        command = raw[1]
        packet = Packet(hop=raw[0], kind=command >> 6, space=(command >> 5) & 1,
                        address=raw[2] | (raw[3] << 8), count=(command & 0x1F) + 1)
        body = raw[4:]
        if len(raw) != packet.expected_length():
            raise ValueError("packet of %d bytes, kind %d count %d"
                             % (len(raw), packet.kind, packet.count))
        packet.data = [sum(body[8 * w + i] << (8 * i) for i in range(8))
                       for w in range(len(body) // 8)]
        return packet


def write_packet(space, address, words, hop=0):
    return Packet(hop, KIND_WRITE, space, address, len(words), list(words))


def read_packet(space, address, count=1, hop=0):
    return Packet(hop, KIND_READ, space, address, count)


def stream(packets):
    """Byte stream of (first, byte) pairs for a list of packets."""
    out = []
    for packet in packets:
        raw = packet.to_bytes() if isinstance(packet, Packet) else list(packet)
        out.extend((index == 0, byte) for index, byte in enumerate(raw))
    return out


def split(byte_stream):
    """Group a (first, byte) stream into raw packets."""
    packets = []
    for first, byte in byte_stream:
        if first:
            packets.append([])
        if not packets:
            raise ValueError("ring stream does not start with a first byte")
        packets[-1].append(byte)
    return packets


def stream_to_lines(byte_stream):
    return ["%03x" % ((0x100 if first else 0) | byte) for first, byte in byte_stream]


def lines_to_stream(lines):
    out = []
    for line in lines:
        value = int(line, 16)
        out.append((bool(value & 0x100), value & 0xFF))
    return out
