# ============================================================================
# program.py    Test program builder and vector file writer
# ============================================================================

import os
from collections import deque

from flufftail import CONTROL, COUNT_ENABLE, UNIFORMS, Flufftail
from operation import ARITHMETIC, LDW, STW, Operation, encode_pair

STORE_LAG = 16
RESULT_BASE = 32


def load(warp, register, values, mask=0xF):
    data = sum(value << 32 * lane for lane, value in enumerate(values))
    return Operation(opcode=LDW, warp=warp, dst=register, load=(mask, data))


def store(warp, register, lane_mask=0xF):
    return Operation(opcode=STW, warp=warp, src_c=register, lane_mask=lane_mask)


class Program:
    """Pairs in program order, with the registers written since their last store."""

    def __init__(self):
        self.pairs = []
        self.dirty = {}
        self.clean = set()

    def pair(self, slot0, slot1=None):
        slot1 = slot1 if slot1 is not None else Operation()
        for operation in (slot0, slot1):
            if operation.opcode == STW:
                self.dirty.pop((operation.warp, operation.src_c), None)
            destination = operation.destination()
            if destination is not None and id(operation) not in self.clean:
                self.dirty[(operation.warp, destination)] = True
        self.pairs.append((slot0, slot1))

    def stream(self, operations):
        """Pack operations two to a pair in the given order."""
        operations = list(operations)
        for index in range(0, len(operations), 2):
            self.pair(*operations[index:index + 2])

    def operand_load(self, warp, register, values):
        """LDW of known operand values, which need no store afterwards."""
        operation = load(warp, register, values)
        self.clean.add(id(operation))
        return operation

    def preload(self, warp, registers, values_of):
        self.stream(self.operand_load(warp, register, values_of(register)) for register in registers)

    def store_dirty(self, warps=None):
        """Store the registers written since their last store, one STW a pair."""
        for warp, register in list(self.dirty):
            if warps is None or warp in warps:
                self.pair(store(warp, register))

    def returns(self):
        return [operation.load for pair in self.pairs for operation in pair if operation.opcode == LDW]


class StorePipeline:
    """Issues each result with the store of the result made STORE_LAG operations earlier.

    Results alternate between slot 0 and slot 1, so that both pipes see every case.
    """

    def __init__(self, program):
        self.program = program
        self.pending = deque()
        self.count = 0

    def push(self, operation):
        operation.dst = RESULT_BASE + self.count % (2 * STORE_LAG)
        self.count += 1
        stored = None
        if len(self.pending) == STORE_LAG:
            stored = store(*self.pending.popleft())
        if self.count % 2:
            self.program.pair(operation, stored)
        else:
            self.program.pair(stored if stored is not None else Operation(), operation)
        self.pending.append((operation.warp, operation.dst))

    def drain(self, operations=()):
        """Store what is pending, sharing pairs with the given operations first."""
        operations = deque(operations)
        while self.pending:
            slot0 = operations.popleft() if operations else store(*self.pending.popleft())
            slot1 = store(*self.pending.popleft()) if self.pending else None
            self.program.pair(slot0, slot1)
        self.program.stream(operations)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def write_case(directory, name, program, uniforms):
    if len(uniforms) != UNIFORMS:
        raise ValueError(f"{name}: {len(uniforms)} uniform values")
    if program.dirty:
        raise ValueError(f"{name}: registers written but never stored: {list(program.dirty)[:8]}")

    model = Flufftail()
    for index, value in enumerate(uniforms):
        model.port_write(index, value)
    model.port_write(CONTROL, COUNT_ENABLE)
    words = [encode_pair(*pair) for pair in program.pairs]
    returns = program.returns()

    # Raises on a read of a register that no load or result has written
    stores = model.run(words, returns)

    operations = [operation for pair in program.pairs for operation in pair]
    counts = (len(words),
              sum(1 for operation in operations if operation.opcode == LDW),
              sum(1 for operation in operations if operation.opcode == STW),
              sum(bin(operation.lane_mask).count("1") for operation in operations
                  if operation.opcode in ARITHMETIC))
    if (counts[2], counts[3]) != (len(stores), model.fma_count):
        raise ValueError(f"{name}: model and program disagree on stores or lane-FMAs")

    header = f"// Generated by model/generate_vectors.py (case {name}), do not edit"
    files = {
        "prog": [f"{word:023x}" for word in words],
        "load": [f"{mask:x}{data:032x}" for mask, data in returns],
        "store": [f"{word:032x}" for word in stores],
        "uniform": [f"{value:08x}" for value in uniforms],
        "count": [" ".join(f"{count:08x}" for count in counts)],
    }
    for kind, lines in files.items():
        with open(os.path.join(directory, f"{name}.{kind}.hex"), "w") as handle:
            handle.write("\n".join([header] + lines) + "\n")
    return counts, model
