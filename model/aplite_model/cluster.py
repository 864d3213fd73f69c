# ------------------------------------------------------------------------------
# cluster.py : bundle-level model of the Aplite-DSP cluster
# ------------------------------------------------------------------------------

from dataclasses import dataclass

from . import arithmetic as arith
from . import encoding as enc
from . import ring
from .legality import HazardChecker, Issue, REGISTER_LATENCY, result_register

BANK_WORDS = 1024
NUM_BANKS = 4
SAMPLE_WORDS = 896
BLOCK_WORDS = 128
OVERRUN_DISTANCE = 4

# Sticky flag events closer than this before a CLEAR may land on either side
# of it, because the flags reach the top several cycles after issue.
CLEAR_GUARD = 12

STATUS_OVERRUN = 1 << 0
STATUS_CONFLICT = 1 << 1
STATUS_RUNNING = 1 << 2
STATUS_DEFINED = 0x00FFFFF7


# ------------------------------------------------------------------------------
# Address generators
# ------------------------------------------------------------------------------

@dataclass
class PointerSet:
    base: int = 0
    length: int = 1024
    stride: int = 1
    advance: int = 0
    pointer: int = 0
    origin: int = 0

    def address(self):
        return (self.base + self.pointer) % BANK_WORDS

    def update(self, mode):
        if mode == enc.UPD_STEP:
            self.pointer = (self.pointer + self.stride) % self.length
        elif mode == enc.UPD_ADVANCE:
            self.origin = (self.origin + self.advance) % self.length
            self.pointer = self.origin

    def in_range(self):
        return (1 <= self.length <= 1024 and self.stride < self.length
                and self.advance < self.length and self.pointer < self.length
                and self.origin < self.length)

    def to_word(self):
        return (self.base | ((self.length & 0x7FF) << 10) | (self.stride << 21)
                | (self.advance << 31) | (self.pointer << 41) | (self.origin << 51))

    def load_word(self, word):
        self.base = word & 0x3FF
        self.length = (word >> 10) & 0x7FF
        self.stride = (word >> 21) & 0x3FF
        self.advance = (word >> 31) & 0x3FF
        self.pointer = (word >> 41) & 0x3FF
        self.origin = self.pointer


def pointer_word(base=0, length=1024, stride=1, advance=0, pointer=0):
    return PointerSet(base, length, stride, advance, pointer, pointer).to_word()


# ------------------------------------------------------------------------------
# Slot state
# ------------------------------------------------------------------------------

class Slot:
    def __init__(self):
        self.registers = [0] * 16
        self.accumulators = [0] * 4
        self.pending = []

    def retire(self, index):
        due = [item for item in self.pending if item[0] <= index]
        self.pending = [item for item in self.pending if item[0] > index]
        for _, register, value in due:
            self.registers[register] = value

    def write_later(self, index, register, value):
        self.pending.append((index + REGISTER_LATENCY, register, value & arith.MASK64))

    def drain(self):
        self.retire(1 << 62)


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

class Cluster:
    def __init__(self, cascade=None, num_slots=enc.NUM_SLOTS, pace=None):
        self.num_slots = num_slots
        self.banks = [None] * BANK_WORDS
        self.generators = [[PointerSet(), PointerSet()] for _ in range(num_slots)]
        self.slots = [Slot() for _ in range(num_slots)]
        self.checker = HazardChecker(num_slots)
        self.index = 0
        self.results = []
        self.issues = []
        self.notes = []

        # sticky flags
        self.overrun = False
        self.conflict = False
        self.saturation = [False] * num_slots
        self.flag_events = []

        # capture
        self.cascade = list(cascade or [])
        self.running = False
        self.captured = False
        self.halted_at = None
        self.known_blocks = 0
        self.mark = 0
        self.mark_history = []

        # A paced run alternates the two streams (see run), so every cascade
        # word has a known place between two bundles
        self.pace = list(pace or [])
        self.written = 0

        self.dropped = 0
        self.discarded = 0

    # --------------------------------------------------------------------------
    # Reports
    # --------------------------------------------------------------------------

    def report(self, kind, slot=-1, text="", register=-1, producer=-1):
        self.issues.append(Issue(self.index, slot, kind, register, producer, text))

    # --------------------------------------------------------------------------
    # Capture
    # --------------------------------------------------------------------------

    def total_blocks(self):
        if self.pace:
            return self.written // BLOCK_WORDS if self.captured else 0
        return len(self.cascade) // BLOCK_WORDS if self.captured else 0

    def write_cascade(self, count):
        """Paced runs: cascade words up to count written before the next bundle."""
        if not self.captured or not self.running:
            self.report("cascade before capture",
                        text="cascade words %d to %d sent with capture idle" % (self.written, count - 1))
        count = min(count, len(self.cascade))
        for index in range(self.written, count):
            if (index + 1) % BLOCK_WORDS == 0:
                blocks = (index + 1) // BLOCK_WORDS
                if ((blocks - self.mark) & 0xFF) >= OVERRUN_DISTANCE:
                    self.overrun = True
                    self.flag_event()
        self.written = max(self.written, count)

    def start_capture(self):
        if self.cascade and (self.index != 0 or self.captured):
            self.report("capture restart",
                        text="CAPTURE other than in the first bundle of a cascade run")
        self.running = True
        self.captured = True
        self.known_blocks = 0
        self.mark = 0
        self.mark_history = [(0, 0)]

    def wait(self, operand):
        total = self.total_blocks()
        reached = None
        # paced: the block count is known, and nothing more arrives until the
        # WAIT has issued
        first = total if self.pace else self.known_blocks
        for blocks in range(first, total + 1):
            if ((blocks - operand) & 0xFF) < 0x80:
                reached = blocks
                break
        if reached is None:
            self.report("wait never issues",
                        text="WAIT %d with %d blocks in the cascade" % (operand, total))
            reached = self.known_blocks
        self.known_blocks = reached
        self.mark = operand
        self.mark_history.append((operand, reached))

    def halt(self):
        if self.captured and self.known_blocks * BLOCK_WORDS < len(self.cascade):
            self.report("halt during capture",
                        text="HALT before the cascade words are known to be written")
        self.running = False

    def sample_value(self, word, slot):
        """Bank word as a load sees it, with a report when it is not determined."""
        if not (self.captured and self.cascade and word < SAMPLE_WORDS):
            return self.bank_word(word, slot)
        if self.pace:
            return self.captured_word(word, self.written, slot)
        writes = range(word, len(self.cascade), SAMPLE_WORDS)
        complete = self.known_blocks * BLOCK_WORDS
        if any(index >= complete for index in writes):
            self.report("load before capture", slot,
                        "word %d, cascade word %d, %d blocks known complete"
                        % (word, max(writes), self.known_blocks))
        return self.captured_word(word, len(self.cascade), slot)

    def captured_word(self, word, end, slot):
        """Last cascade word below 'end' written to a sample word, else the bank word."""
        writes = range(word, end, SAMPLE_WORDS)
        if writes:
            return self.cascade[writes[-1]]
        return self.bank_word(word, slot)

    def bank_word(self, word, slot):
        value = self.banks[word]
        if value is None:
            self.report("load of unwritten word", slot, "word %d" % word)
            return 0
        return value

    def overrun_possible(self):
        if self.pace:
            return False
        total = self.total_blocks()
        for mark, reached in self.mark_history:
            for blocks in range(reached + 1, total + 1):
                if ((blocks - mark) & 0xFF) >= OVERRUN_DISTANCE:
                    return True
        return False

    def blocks(self):
        return self.total_blocks() & 0xFF

    # --------------------------------------------------------------------------
    # Flags and status
    # --------------------------------------------------------------------------

    def flag_event(self):
        self.flag_events.append(self.index)

    def clear_flags(self, mask=0xF3):
        recent = [event for event in self.flag_events if self.index - CLEAR_GUARD < event < self.index]
        if recent:
            self.report("flag near clear",
                        text="flag raised in bundle %d, within %d bundles of the clear"
                        % (recent[-1], CLEAR_GUARD))
        if mask & STATUS_OVERRUN:
            self.overrun = False
        if mask & STATUS_CONFLICT:
            self.conflict = False
        for slot in range(self.num_slots):
            if mask & (1 << (4 + slot)):
                self.saturation[slot] = False

    def status(self):
        word = 0
        word |= STATUS_OVERRUN if self.overrun else 0
        word |= STATUS_CONFLICT if self.conflict else 0
        word |= STATUS_RUNNING if self.running else 0
        for slot in range(self.num_slots):
            word |= (1 << (4 + slot)) if self.saturation[slot] else 0
        word |= self.blocks() << 8
        word |= (self.mark & 0xFF) << 16
        return word

    def status_mask(self):
        mask = STATUS_DEFINED
        if self.overrun_possible():
            mask &= ~STATUS_OVERRUN
        return mask

    # --------------------------------------------------------------------------
    # Bundles
    # --------------------------------------------------------------------------

    def execute(self, bundle):
        index = self.index
        for slot in self.slots:
            slot.retire(index)
        for issue in self.checker.check(bundle):
            self.issues.append(issue)

        cluster = bundle.cluster
        for op in bundle.slots:
            if op.reserved:
                self.report("reserved bit set")

        # cluster operation, ahead of the bundle's own loads and flags
        if cluster.kind == enc.C_WAIT:
            self.wait(cluster.wait_operand)
        elif cluster.kind == enc.C_CAPTURE:
            self.start_capture()
        elif cluster.kind == enc.C_HALT:
            self.halt()
        elif cluster.kind == enc.C_CLEAR:
            self.clear_flags()

        # slot operations
        for number, (slot, op) in enumerate(zip(self.slots, bundle.slots)):
            self.execute_slot(number, slot, op)

        self.execute_loads(bundle)

        if cluster.kind == enc.C_SETPTR:
            self.set_pointers(cluster)

        self.index += 1

    def execute_slot(self, number, slot, op):
        registers = slot.registers
        saturated = False

        if op.res_kind == enc.RES_REGISTER:
            self.results.append(registers[result_register(op)])
        elif op.res_kind == enc.RES_ACCUMULATORS:
            word, clamped = arith.readout(op, slot.accumulators)
            self.results.append(word)
            saturated |= clamped

        a = registers[op.ra]
        b = registers[op.rb]
        if op.opcode in enc.MAC_OPCODES:
            slot.accumulators, hit = arith.mac(op, a, b, slot.accumulators)
            saturated |= hit
        elif op.opcode in enc.ALU_OPCODES:
            even = op.ra & ~1
            if op.opcode == enc.SHUF:
                outcome = arith.alu(op, registers[even], b, registers[even + 1])
            else:
                outcome = arith.alu(op, a, b)
            value, clamped = outcome
            slot.write_later(self.index, op.rd, value)
            saturated |= clamped

        if saturated:
            self.saturation[number] = True
            self.flag_event()

    def execute_loads(self, bundle):
        requests = {}
        for number, op in enumerate(bundle.slots):
            if not op.ld_en:
                continue
            pointers = self.generators[number][op.ld_set]
            if not pointers.in_range():
                self.report("pointer out of range", number,
                            "generator %d set %d %s" % (number, op.ld_set, pointers))
            requests[number] = pointers.address()
            pointers.update(op.ld_upd)

        served = {}
        for bank in range(NUM_BANKS):
            users = sorted(n for n, word in requests.items() if word % NUM_BANKS == bank)
            if not users:
                continue
            rows = {requests[n] // NUM_BANKS for n in users}
            winner = requests[users[0]]
            if len(rows) > 1:
                self.conflict = True
                self.flag_event()
            for n in users:
                served[n] = winner

        for number in sorted(served):
            op = bundle.slots[number]
            value = self.sample_value(served[number], number)
            self.slots[number].write_later(self.index, op.ld_rd, value)

    def run_paced(self, bundles):
        """Bundles and cascade words in the order of the pace steps.

        A step ("bundles", N) issues every bundle before bundle N while the
        cascade is held, and ("cascade", N) writes every word before word N
        while the bundles are held. The last step must send the whole cascade;
        the bundles after it follow on their own.
        """
        for kind, count in self.pace:
            if kind == "bundles":
                while self.index < min(count, len(bundles)):
                    self.execute(bundles[self.index])
            else:
                self.write_cascade(count)
        if self.written < len(self.cascade):
            self.report("pace leaves the cascade open",
                        text="%d of %d cascade words paced" % (self.written, len(self.cascade)))
        while self.index < len(bundles):
            self.execute(bundles[self.index])
        for slot in self.slots:
            slot.drain()
        return self.results

    def set_pointers(self, cluster):
        for number in range(self.num_slots):
            if cluster.setptr_mask & (1 << number):
                pointers = self.generators[number][cluster.setptr_set]
                pointers.pointer = cluster.setptr_value
                pointers.origin = cluster.setptr_value
                if not pointers.in_range():
                    self.report("pointer out of range", number,
                                "SETPTR %d beyond length %d" % (cluster.setptr_value, pointers.length))

    def run(self, bundles):
        if self.pace:
            return self.run_paced(bundles)
        for bundle in bundles:
            self.execute(bundle)
        for slot in self.slots:
            slot.drain()
        return self.results

    # --------------------------------------------------------------------------
    # Ring
    # --------------------------------------------------------------------------

    def read_register(self, address):
        if address == ring.REG_STATUS:
            return self.status()
        if address == ring.REG_RING:
            return (min(self.dropped, 0xFFFF)) | (min(self.discarded, 0xFFFF) << 16)
        offset = address - ring.REG_AG_FIRST
        if 0 <= offset < 2 * self.num_slots:
            return self.generators[offset // 2][offset % 2].to_word()
        if address != ring.REG_CLEAR:
            self.report("unlisted register", text="read of register 0x%02x" % address)
        return 0

    def write_register(self, address, word):
        if address == ring.REG_CLEAR:
            self.clear_flags(word & 0xF3)
            return
        offset = address - ring.REG_AG_FIRST
        if 0 <= offset < 2 * self.num_slots:
            pointers = self.generators[offset // 2][offset % 2]
            pointers.load_word(word)
            if not pointers.in_range():
                self.report("pointer out of range", offset // 2,
                            "register 0x%02x written with %s" % (address, pointers))
            return
        if address not in (ring.REG_STATUS, ring.REG_RING):
            self.report("unlisted register", text="write of register 0x%02x" % address)

    def perform(self, packet):
        """Perform one packet addressed to this node; returns the response or None."""
        words = []
        for offset in range(packet.count):
            address = packet.address + offset
            if packet.space == ring.SPACE_BANKS and address >= BANK_WORDS:
                self.report("bank address out of range", text="word %d" % address)
                continue
            if packet.kind == ring.KIND_WRITE:
                word = packet.data[offset]
                if packet.space == ring.SPACE_BANKS:
                    self.banks[address] = word
                else:
                    self.write_register(address, word)
            else:
                if packet.space == ring.SPACE_BANKS:
                    value = self.banks[address]
                    if value is None:
                        self.report("ring read of unwritten word", text="word %d" % address)
                        value = 0
                    words.append(value)
                else:
                    words.append(self.read_register(address))
        if packet.kind != ring.KIND_READ:
            return None
        return ring.Packet(0xFF, ring.KIND_RESPONSE, packet.space, packet.address,
                           packet.count, words)

    def ring_input(self, byte_stream):
        """Apply a ring byte stream; returns (responses, output stream)."""
        responses = []
        output = []
        for raw in ring.split(byte_stream):
            try:
                packet = ring.Packet.from_bytes(raw)
            except ValueError as error:
                self.report("malformed packet", text=str(error))
                continue
            forwarded = [(raw[0] - 1) & 0xFF] + raw[1:]
            output.extend(ring.stream([forwarded]))
            if packet.hop != 0 or packet.kind not in (ring.KIND_WRITE, ring.KIND_READ):
                continue
            response = self.perform(packet)
            if response is not None:
                responses.append(response)
                output.extend(ring.stream([response]))
        return responses, output
