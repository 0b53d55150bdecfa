#!/usr/bin/env python3
# ============================================================================
# issue_rate.py    Cycle estimate of the sustained workload issue rate
# ============================================================================

import argparse

import workload
from operation import ARITHMETIC, FMOV, ILLEGAL, NOP

UNIFORM_BANK = 4
OPERANDS = ("a", "b", "c")

# Cycles from a producer's issue cycle T to its consumer's first collection cycle
FULL_MASK_DISTANCE = 6
PARTIAL_MASK_DISTANCE = 8
BYPASS_DISTANCES = (6, 7)
WRITE_DISTANCE = 8


class ReuseCache:
    """Tags of one operand slot, most recently used last."""

    def __init__(self, entries):
        self.entries = entries
        self.tags = []

    def hit(self, tag):
        if tag not in self.tags:
            return False
        self.tags.remove(tag)
        self.tags.append(tag)
        return True

    def enter(self, tag):
        if self.entries == 0:
            return
        if len(self.tags) == self.entries:
            self.tags.pop(0)
        self.tags.append(tag)

    def invalidate(self, tag):
        if tag in self.tags:
            self.tags.remove(tag)


def bank_word(warp, register):
    return (register >> 1) & 3, (warp, register >> 3)


def tags(operation, registers):
    return {(operation.warp, register) for register in registers if register is not None}


def splits(slot0, slot1):
    """Whether the issue stage would split the pair, which this estimate does not model."""
    written = [tags(operation, [operation.destination()]) for operation in (slot0, slot1)]
    read = [tags(operation, [r for _, r in operation.register_sources()]) for operation in (slot0, slot1)]
    if written[0] & (read[1] | written[1]) or written[1] & read[0]:
        return True
    words = [bank_word(*tag) for tag in written[0] | written[1]]
    return len(words) == 2 and words[0][0] == words[1][0] and words[0][1] != words[1][1]


def estimate(pairs, entries):
    """Lane-FMAs and cycles of a window of pairs that hold only arithmetic and FMOV."""
    caches = [[ReuseCache(entries) for _ in OPERANDS] for _ in range(2)]
    producers = {}
    writes = set()
    blocked_reads = 0
    cycle = 0
    first = None
    fmas = 0

    for slot0, slot1 in pairs:
        assert not splits(slot0, slot1), f"pair splits: {slot0} / {slot1}"
        slots = (slot0, slot1)
        for operation in slots:
            assert operation.opcode in ARITHMETIC + (FMOV, NOP, ILLEGAL), f"not estimated: {operation}"

        # Scoreboard
        start = cycle
        for operation in slots:
            registers = [r for _, r in operation.register_sources()]
            if operation.destination() is not None:
                registers.append(operation.destination())
            for register in registers:
                if (operation.warp, register) in producers:
                    issue, mask = producers[(operation.warp, register)]
                    distance = FULL_MASK_DISTANCE if mask == 0xF else PARTIAL_MASK_DISTANCE
                    start = max(start, issue + distance)
        if first is None:
            first = start

        # Operand sources
        destinations = {(op.warp, op.destination()) for op in slots if op.destination() is not None}
        wanted = {}
        entering = []
        for slot, operation in enumerate(slots):
            if operation.reads_uniform():
                wanted.setdefault(UNIFORM_BANK, []).append(operation.uniform_index >> 1)
            for name, register in operation.register_sources():
                tag = (operation.warp, register)
                cache = caches[slot][OPERANDS.index(name)]
                if cache.hit(tag):
                    continue
                if operation.reuse >> OPERANDS.index(name) & 1 and tag not in destinations:
                    entering.append((cache, tag))

                # Taken from R or W of the producing pipe
                if tag in producers and start - producers[tag][0] in BYPASS_DISTANCES:
                    continue
                bank, word = bank_word(*tag)
                wanted.setdefault(bank, []).append(word)

        # Collection, one word per bank and cycle, skipping a word written at the next edge
        queues = {bank: list(dict.fromkeys(words)) for bank, words in wanted.items()}
        issue = start
        while any(queues.values()):
            for bank, queue in queues.items():
                if not queue:
                    continue
                if (issue + 1, bank, queue[0]) in writes:
                    blocked_reads += 1
                    continue
                queue.pop(0)
            if any(queues.values()):
                issue += 1

        # Tags, scoreboard and writes
        for cache, tag in entering:
            cache.enter(tag)
        for slot_caches in caches:
            for cache in slot_caches:
                for tag in destinations:
                    cache.invalidate(tag)
        for operation in slots:
            if operation.destination() is None:
                continue
            producers[(operation.warp, operation.destination())] = (issue, operation.lane_mask)
            bank, word = bank_word(operation.warp, operation.destination())
            writes.add((issue + WRITE_DISTANCE, bank, word))
            if operation.opcode in ARITHMETIC:
                fmas += bin(operation.lane_mask).count("1")

        cycle = issue + 1

    return fmas, cycle - first, blocked_reads


def rate(pairs, entries):
    fmas, cycles, _ = estimate(pairs, entries)
    return fmas / cycles


def main():
    parser = argparse.ArgumentParser(description="Issue-rate estimate of the sustained workload")
    parser.add_argument("--entries", type=int, nargs="*", default=[1, 2, 3, 4],
                        help="REUSE_ENTRIES values to estimate")
    arguments = parser.parse_args()

    print(f"{'REUSE_ENTRIES':<14} {'workload':>9} {'cycles':>7} {'onepipe':>9} {'cycles':>7}"
          f" {'blocked':>8}")
    for entries in arguments.entries:
        fmas, cycles, blocked = estimate(workload.window(), entries)
        one_fmas, one_cycles, one_blocked = estimate(workload.window(one_pipe=True), entries)
        print(f"{entries:<14} {fmas / cycles:9.2f} {cycles:7d} {one_fmas / one_cycles:9.2f}"
              f" {one_cycles:7d} {blocked + one_blocked:8d}")


if __name__ == "__main__":
    main()
