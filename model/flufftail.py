# ============================================================================
# flufftail.py    Operation-level reference model of the lane block
# ============================================================================

import fp32
from operation import (ARITHMETIC, FADD, FMOV, FMUL, ILLEGAL, LDW, STW,
                       ABS_A, ABS_B, ABS_C, NEG_C, NEG_P, decode_pair)

LANES = 4
WARPS = 16
REGISTERS = 64
UNIFORMS = 128
WORD = 0xFFFFFFFF

# Register port map
CONTROL = 128
STATUS = 129
CYCLE_COUNT = 130
FMA_COUNT = 131
COUNT_ENABLE = 1
CLEAR_COUNTS = 2
STATUS_ILLEGAL = 1


class UninitializedRead(Exception):
    pass


class MissingLoadReturn(Exception):
    pass


def lane_word(data, lane):
    return (data >> 32 * lane) & WORD


def arithmetic_result(operation, a, b, c):
    """One lane's result of FFMA, FMUL or FADD from the raw 32-bit operands."""
    negate_product = bool(operation.neg & NEG_P)
    negate_addend = bool(operation.neg & NEG_C)
    abs_a = bool(operation.abs & ABS_A)
    abs_b = bool(operation.abs & ABS_B)
    abs_c = bool(operation.abs & ABS_C)

    if operation.opcode == FMUL:
        c = fp32.NEGATIVE_ZERO
        negate_addend = False
        abs_c = False
    elif operation.opcode == FADD:
        b = fp32.ONE
        abs_b = False

    return fp32.fma(a, b, c, negate_product, negate_addend, abs_a, abs_b, abs_c,
                    bool(operation.sat))


class Flufftail:
    def __init__(self):
        # None marks a register never written since reset
        self.registers = [[[None] * REGISTERS for _ in range(WARPS)] for _ in range(LANES)]
        self.uniform = [None] * UNIFORMS
        self.control = 0
        self.status = 0
        self.fma_count = 0

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def port_write(self, address, data):
        data &= WORD
        if address < UNIFORMS:
            self.uniform[address] = data
        elif address == CONTROL:
            self.control = data & COUNT_ENABLE
            if data & CLEAR_COUNTS:
                self.fma_count = 0
        elif address == STATUS:
            self.status &= ~data

    def port_read(self, address):
        """Register value, or None for the cycle counter, which only the RTL knows.
        The model is idle between runs, so the status busy bit reads 0."""
        if address < UNIFORMS:
            if self.uniform[address] is None:
                raise UninitializedRead(f"uniform register {address}")
            return self.uniform[address]
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status
        if address == CYCLE_COUNT:
            return None
        if address == FMA_COUNT:
            return self.fma_count
        return 0

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def read(self, lane, warp, register, operation):
        value = self.registers[lane][warp][register]
        if value is None:
            raise UninitializedRead(f"lane {lane} warp {warp} r{register} by {operation}")
        return value

    def uniform_operand(self, operation):
        value = self.uniform[operation.uniform_index]
        if value is None:
            raise UninitializedRead(f"uniform register {operation.uniform_index} by {operation}")
        return value

    def execute(self, operation, load_returns, stores):
        opcode = operation.opcode
        warp = operation.warp

        if opcode == ILLEGAL:
            self.status |= STATUS_ILLEGAL
            return

        if opcode == LDW:
            try:
                mask, data = next(load_returns)
            except StopIteration:
                raise MissingLoadReturn(f"no load return left for {operation}") from None
            for lane in range(LANES):
                if mask >> lane & 1:
                    self.registers[lane][warp][operation.dst] = lane_word(data, lane)
            return

        # Every lane reads its operands whatever the lane mask
        operands = {name: [self.read(lane, warp, register, operation) for lane in range(LANES)]
                    for name, register in operation.register_sources()}

        if opcode == STW:
            stores.append(sum(value << 32 * lane for lane, value in enumerate(operands["c"])))
            return

        if opcode == FMOV:
            results = operands["a"]
        elif opcode in ARITHMETIC:
            if operation.reads_uniform():
                operands["b"] = [self.uniform_operand(operation)] * LANES
            unused = [None] * LANES
            results = [arithmetic_result(operation, operands["a"][lane],
                                         operands.get("b", unused)[lane],
                                         operands.get("c", unused)[lane])
                       for lane in range(LANES)]
            if self.control & COUNT_ENABLE:
                self.fma_count = (self.fma_count + bin(operation.lane_mask).count("1")) & WORD
        else:
            return

        for lane in range(LANES):
            if operation.lane_mask >> lane & 1:
                self.registers[lane][warp][operation.dst] = results[lane]

    def run(self, pairs, load_returns):
        """Execute encoded pairs in program order and return the store words."""
        returns = iter(load_returns)
        stores = []
        for word in pairs:
            for operation in decode_pair(word):
                self.execute(operation, returns, stores)
        leftover = sum(1 for _ in returns)
        if leftover:
            raise ValueError(f"{leftover} load returns left over after the program")
        return stores
