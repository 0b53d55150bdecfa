# ============================================================================
# operation.py    Decoded operation format and pair packing
# ============================================================================

from dataclasses import dataclass, field, replace

NOP = 0
FFMA = 1
FMUL = 2
FADD = 3
FMOV = 4
LDW = 5
STW = 6
ILLEGAL = 7

OPCODE_NAMES = ("NOP", "FFMA", "FMUL", "FADD", "FMOV", "LDW", "STW", "ILLEGAL")
ARITHMETIC = (FFMA, FMUL, FADD)

# Modifier and reuse bits inside their fields
NEG_C = 1
NEG_P = 2
ABS_A = 1
ABS_B = 2
ABS_C = 4
REUSE_A = 1
REUSE_B = 2
REUSE_C = 4

# name, low bit, width
FIELDS = (
    ("opcode",    43, 3),
    ("neg",       41, 2),
    ("abs",       38, 3),
    ("sat",       37, 1),
    ("warp",      33, 4),
    ("dst",       27, 6),
    ("src_a",     21, 6),
    ("src_b",     15, 6),
    ("src_c",      9, 6),
    ("reuse",      6, 3),
    ("b_uniform",  5, 1),
    ("ub_hi",      4, 1),
    ("lane_mask",  0, 4),
)

OPERATION_BITS = 46
OPERATION_MASK = (1 << OPERATION_BITS) - 1


@dataclass
class Operation:
    opcode: int = NOP
    neg: int = 0
    abs: int = 0
    sat: int = 0
    warp: int = 0
    dst: int = 0
    src_a: int = 0
    src_b: int = 0
    src_c: int = 0
    reuse: int = 0
    b_uniform: int = 0
    ub_hi: int = 0
    lane_mask: int = 0xF
    # Load return of an LDW as (ld_mask, 128 data bits), kept beside the encoding
    load: tuple = field(default=None, compare=False)

    def encode(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
        return cls(**values)

    @property
    def uniform_index(self):
        return self.ub_hi << 6 | self.src_b

    def register_sources(self):
        """(operand, register) read from the warp's register file, in operand order."""
        if self.opcode == FFMA:
            operands = ("a", "c") if self.b_uniform else ("a", "b", "c")
        elif self.opcode == FMUL:
            operands = ("a",) if self.b_uniform else ("a", "b")
        elif self.opcode == FADD:
            operands = ("a", "c")
        elif self.opcode == FMOV:
            operands = ("a",)
        elif self.opcode == STW:
            operands = ("c",)
        else:
            operands = ()
        return [(name, getattr(self, "src_" + name)) for name in operands]

    def reads_uniform(self):
        return self.opcode in (FFMA, FMUL) and self.b_uniform == 1

    def destination(self):
        """Register written in some lane, or None."""
        if self.opcode in ARITHMETIC or self.opcode in (FMOV, LDW):
            return self.dst
        return None

    def with_fields(self, **changes):
        return replace(self, **changes)

    def __str__(self):
        text = f"{OPCODE_NAMES[self.opcode]} w{self.warp}"
        destination = self.destination()
        if destination is not None:
            text += f" r{destination}"
        for name, register in self.register_sources():
            text += f" {name}=r{register}"
        if self.reads_uniform():
            text += f" b=u{self.uniform_index}"
        return text


def encode_pair(slot0, slot1):
    return slot1.encode() << OPERATION_BITS | slot0.encode()


def decode_pair(word):
    return Operation.decode(word & OPERATION_MASK), Operation.decode(word >> OPERATION_BITS)
