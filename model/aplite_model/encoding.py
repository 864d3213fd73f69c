# ------------------------------------------------------------------------------
# encoding.py : slot operation, cluster operation and bundle fields
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

NUM_SLOTS = 4
SLOT_BITS = 48
CLUSTER_BITS = 32
BUNDLE_BITS = SLOT_BITS * NUM_SLOTS + CLUSTER_BITS
BUNDLE_DIGITS = BUNDLE_BITS // 4

# Opcodes
NOP = 0x00
ADD = 0x01
SUB = 0x02
ADDS = 0x03
SUBS = 0x04
CMPEQ = 0x05
CMPGT = 0x06
SLL = 0x07
SRL = 0x08
SRA = 0x09
SAT = 0x0A
SHUF = 0x0B
AND = 0x0C
OR = 0x0D
XOR = 0x0E
MOVI0 = 0x10
MOVI1 = 0x11
MOVI2 = 0x12
MOVI3 = 0x13
MAC16 = 0x20
MAC8 = 0x21
CMAC = 0x22

ALU_OPCODES = frozenset(list(range(0x01, 0x0F)) + list(range(0x10, 0x14)))
MAC_OPCODES = frozenset([MAC16, MAC8, CMAC])
TWO_SOURCE_OPCODES = frozenset([ADD, SUB, ADDS, SUBS, CMPEQ, CMPGT, AND, OR, XOR,
                                MAC16, MAC8, CMAC])
ONE_SOURCE_OPCODES = frozenset([SLL, SRL, SRA, SAT, MOVI0, MOVI1, MOVI2, MOVI3])

OPCODE_NAMES = {
    NOP: "NOP", ADD: "ADD", SUB: "SUB", ADDS: "ADDS", SUBS: "SUBS",
    CMPEQ: "CMPEQ", CMPGT: "CMPGT", SLL: "SLL", SRL: "SRL", SRA: "SRA",
    SAT: "SAT", SHUF: "SHUF", AND: "AND", OR: "OR", XOR: "XOR",
    MOVI0: "MOVI0", MOVI1: "MOVI1", MOVI2: "MOVI2", MOVI3: "MOVI3",
    MAC16: "MAC16", MAC8: "MAC8", CMAC: "CMAC",
}

# MAC modifier bits
MAC_REPLACE = 1 << 0
MAC_NEGATE = 1 << 1
MAC_PAIR = 1 << 2
MAC_A_HIGH = 1 << 3
MAC_B_HIGH = 1 << 4
MAC_CONJ = 1 << 5

# ALU modifier bits
ALU_W8 = 1 << 0

# Result kinds
RES_NONE = 0
RES_REGISTER = 1
RES_ACCUMULATORS = 2

# Pointer updates
UPD_NONE = 0
UPD_STEP = 1
UPD_ADVANCE = 2

# Pointer sets
SET_SAMPLE = 0
SET_COEFFICIENT = 1

# Cluster operations
C_NOP = 0
C_WAIT = 1
C_CAPTURE = 2
C_HALT = 3
C_SETPTR = 4
C_CLEAR = 5


def alu_fn(w8=False, amount=0):
    return (1 if w8 else 0) | ((amount & 0xF) << 4)


@dataclass(frozen=True)
class SlotOp:
    opcode: int = NOP
    rd: int = 0
    ra: int = 0
    rb: int = 0
    fn: int = 0
    ld_en: int = 0
    ld_set: int = 0
    ld_upd: int = 0
    ld_rd: int = 0
    res_kind: int = RES_NONE
    res_w8: int = 0
    res_half: int = 0
    res_shift: int = 0
    reserved: int = 0

    @property
    def immediate(self):
        return ((self.rb & 0xF) << 12) | (self.fn & 0xFFF)

    def encode(self):
        word = 0
        word |= (self.ld_en & 1) << 47
        word |= (self.ld_set & 1) << 46
        word |= (self.ld_upd & 3) << 44
        word |= (self.ld_rd & 0xF) << 40
        word |= (self.res_kind & 3) << 38
        word |= (self.res_w8 & 1) << 37
        word |= (self.res_half & 1) << 36
        word |= (self.res_shift & 0x1F) << 31
        word |= (self.reserved & 1) << 30
        word |= (self.opcode & 0x3F) << 24
        word |= (self.rd & 0xF) << 20
        word |= (self.ra & 0xF) << 16
        word |= (self.rb & 0xF) << 12
        word |= self.fn & 0xFFF
        return word

    @staticmethod
    def decode(word):
        return SlotOp(
            ld_en=(word >> 47) & 1,
            ld_set=(word >> 46) & 1,
            ld_upd=(word >> 44) & 3,
            ld_rd=(word >> 40) & 0xF,
            res_kind=(word >> 38) & 3,
            res_w8=(word >> 37) & 1,
            res_half=(word >> 36) & 1,
            res_shift=(word >> 31) & 0x1F,
            reserved=(word >> 30) & 1,
            opcode=(word >> 24) & 0x3F,
            rd=(word >> 20) & 0xF,
            ra=(word >> 16) & 0xF,
            rb=(word >> 12) & 0xF,
            fn=word & 0xFFF,
        )

    def with_load(self, register, pointer_set, update=UPD_STEP):
        return replace(self, ld_en=1, ld_rd=register, ld_set=pointer_set, ld_upd=update)

    def with_result(self, kind, shift=0, w8=0, half=0):
        return replace(self, res_kind=kind, res_shift=shift, res_w8=w8, res_half=half)

    def describe(self):
        name = OPCODE_NAMES.get(self.opcode, "op%02x" % self.opcode)
        text = "%s rd=%d ra=%d rb=%d fn=%03x" % (name, self.rd, self.ra, self.rb, self.fn)
        if self.ld_en:
            text += " ld r%d set%d upd%d" % (self.ld_rd, self.ld_set, self.ld_upd)
        if self.res_kind:
            text += " res%d w8=%d half=%d shift=%d" % (
                self.res_kind, self.res_w8, self.res_half, self.res_shift)
        return text


def movi(rd, ra, lane, value):
    value &= 0xFFFF
    return SlotOp(opcode=MOVI0 + lane, rd=rd, ra=ra, rb=value >> 12, fn=value & 0xFFF)


@dataclass(frozen=True)
class ClusterOp:
    kind: int = C_NOP
    operand: int = 0

    def encode(self):
        return ((self.kind & 0xF) << 28) | (self.operand & 0x0FFFFFFF)

    @staticmethod
    def decode(word):
        return ClusterOp(kind=(word >> 28) & 0xF, operand=word & 0x0FFFFFFF)

    @property
    def wait_operand(self):
        return self.operand & 0xFF

    @property
    def setptr_mask(self):
        return self.operand & 0xF

    @property
    def setptr_set(self):
        return (self.operand >> 4) & 1

    @property
    def setptr_value(self):
        return (self.operand >> 5) & 0x3FF


def wait(mark):
    return ClusterOp(C_WAIT, mark & 0xFF)


def setptr(mask, pointer_set, value):
    return ClusterOp(C_SETPTR, (mask & 0xF) | ((pointer_set & 1) << 4) | ((value & 0x3FF) << 5))


CAPTURE = ClusterOp(C_CAPTURE)
HALT = ClusterOp(C_HALT)
CLEAR = ClusterOp(C_CLEAR)


@dataclass
class Bundle:
    slots: list = field(default_factory=lambda: [SlotOp() for _ in range(NUM_SLOTS)])
    cluster: ClusterOp = field(default_factory=ClusterOp)

    def encode(self):
        word = 0
        for index, op in enumerate(self.slots):
            word |= op.encode() << (SLOT_BITS * index)
        word |= self.cluster.encode() << (SLOT_BITS * NUM_SLOTS)
        return word

    @staticmethod
    def decode(word):
        slots = [SlotOp.decode((word >> (SLOT_BITS * k)) & ((1 << SLOT_BITS) - 1))
                 for k in range(NUM_SLOTS)]
        cluster = ClusterOp.decode((word >> (SLOT_BITS * NUM_SLOTS)) & 0xFFFFFFFF)
        return Bundle(slots, cluster)

    def to_hex(self):
        return "%0*x" % (BUNDLE_DIGITS, self.encode())

    @staticmethod
    def from_hex(text):
        return Bundle.decode(int(text, 16))
