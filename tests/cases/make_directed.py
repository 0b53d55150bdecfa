#!/usr/bin/env python3
# ============================================================================
# make_directed.py    Directed testbench programs from the reference model
# ============================================================================

"""Writes the testbench's named cases as tests/cases/directed_*.hex, which are
generated files. Each program loads the registers that it reads and stores those
that it writes, so that it runs alone from any state."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

from flufftail import LANES, UNIFORMS                                # noqa: E402
from generate_vectors import ffma, fmov, moderate, moderate_lanes    # noqa: E402
from issue_rate import estimate, splits                              # noqa: E402
from operation import (FADD, FFMA, FMOV, FMUL, ILLEGAL, NOP, REUSE_A, REUSE_B, REUSE_C,  # noqa: E402
                       STW, Operation)
from program import Program, load, store, write_case                # noqa: E402

SEED = 0x44_49_52
ONE = 0x3F800000
TWO = 0x40000000
REUSE = {"a": REUSE_A, "b": REUSE_B, "c": REUSE_C}


def nop():
    return Operation(opcode=NOP)


def reader(warp, result, register, operand, reuse=0, lane_mask=0xF):
    """An operation that reads register as the given operand."""
    if operand == "move":
        return fmov(warp, result, register, lane_mask=lane_mask)
    if operand == "store":
        return store(warp, register)
    sources = {"a": 33, "b": 35, "c": 37}
    sources[operand] = register
    marks = REUSE[operand] if reuse else 0
    return ffma(warp, result, sources["a"], sources["b"], sources["c"], reuse=marks, lane_mask=lane_mask)


class Directed:
    """A program body with its operand loads put in front and its results stored at the end."""

    def __init__(self, rng):
        self.rng = rng
        self.body = []
        self.values = {}
        self.unstored = []

    def pair(self, slot0, slot1=None):
        slot1 = slot1 if slot1 is not None else nop()
        self.body.append((slot0, slot1))
        for operation in (slot0, slot1):
            if operation.opcode == STW:
                key = (operation.warp, operation.src_c)
                self.unstored = [written for written in self.unstored if written != key]
            elif operation.destination() is not None:
                key = (operation.warp, operation.destination())
                if key not in self.unstored:
                    self.unstored.append(key)

    def in_slot(self, slot, operation):
        self.pair(*((operation, None) if slot == 0 else (nop(), operation)))

    def store_results(self):
        """Stores what the body wrote since the last call, before a later step overwrites it."""
        for warp, register in list(self.unstored):
            self.pair(store(warp, register))

    def gap(self, count):
        for _ in range(count):
            self.pair(nop())

    def value(self, warp, register, lanes):
        """Fixes the loaded value of a register read before any write."""
        self.values[(warp, register)] = lanes

    def build(self):
        program = Program()
        written = set()
        needed = []
        for pair in self.body:
            for operation in pair:
                for _, register in operation.register_sources():
                    key = (operation.warp, register)
                    if key not in written and key not in needed:
                        needed.append(key)
            for operation in pair:
                if operation.destination() is not None:
                    written.add((operation.warp, operation.destination()))
        loads = [program.operand_load(warp, register, self.values.get((warp, register)) or
                                      moderate_lanes(self.rng)) for warp, register in needed]
        program.stream(loads)
        for slot0, slot1 in self.body:
            program.pair(slot0, slot1)
        program.store_dirty()
        return program


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def same_word_reads(rng):
    """A pipe write of one half against reads of the other half at issue distances 5 to 10."""
    case = Directed(rng)
    number = 0
    for distance in range(5, 11):
        for both in (False, True):
            for half in (0, 1):
                warp = number % 16
                number += 1
                word = 8 * rng.randrange(1, 6) + 2 * rng.randrange(4)
                written, other = word + half, word + 1 - half
                operand = rng.choice("abc")
                consumer = reader(warp, 48 + 2 * (number % 8), other, operand)
                if both:
                    consumer = ffma(warp, consumer.dst, other, written, other)
                case.in_slot(rng.randrange(2), ffma(warp, written, 33, 35, 37))
                case.gap(distance - 1)
                case.in_slot(number % 2, consumer)
                case.gap(4)
                case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def same_word_load(rng):
    """Loads into one half while the other half is read in every following pair."""
    case = Directed(rng)
    for number in range(8):
        warp = number
        word = 2 * rng.randrange(32)
        half = number % 2
        written, other = word + half, word + 1 - half
        bank = (word >> 1) & 3
        case.pair(load(warp, written, moderate_lanes(rng)))
        for step in range(20):
            # Results go to another bank, so the late load never holds them back
            result = 8 * (step % 8) + 2 * ((bank + 1 + step % 3) % 4)
            operand = ("move", "a", "b", "c")[step % 4]
            case.pair(reader(warp, result, other, operand))
            if step % 8 == 7:
                case.store_results()
        case.pair(reader(warp, 62 if bank != 3 else 60, written, "a"))
        case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def load_in_slot1(rng):
    """LDW in slot 1 of a pair whose slot 0 reads the loaded register.

    In the last two pairs slot 0 reads r1 as the third word of bank 0, so that
    its read is made in the third collection cycle."""
    case = Directed(rng)
    late_reads = (ffma(6, 10, 33, 17, 1), ffma(7, 10, 17, 33, 1, reuse=REUSE_C))
    slot0 = [reader(number, 10, 1, operand, reuse=number == 5)
             for number, operand in enumerate(("a", "b", "c", "move", "store", "a"))]
    for number, first in enumerate(slot0 + list(late_reads)):
        warp = number
        case.pair(first, load(warp, 1, moderate_lanes(rng)))
        case.pair(reader(warp, 12, 1, "a"))
        case.gap(number % 6)
        case.pair(reader(warp, 14, 1, "b"))
        case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def load_after_fma(rng):
    """FFMA r5, STW r5 and LDW r5 at the shortest spacings, then readers of r5."""
    case = Directed(rng)
    for variant in range(5):
        warp = variant
        produce = ffma(warp, 5, 33, 35, 37)
        save = store(warp, 5)
        fetch = load(warp, 5, moderate_lanes(rng))
        orders = (
            ((produce, None), (save, None), (fetch, None)),
            ((produce, save), (fetch, None)),
            ((produce, None), (save, fetch)),
            ((produce, save), (nop(), fetch)),
            ((produce, fetch), (save, None)),
        )
        for slot0, slot1 in orders[variant]:
            case.pair(slot0, slot1)
        case.pair(reader(warp, 6, 5, "c"))
        case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def uniform_reuse(rng):
    """A marked uniform operand b, then a read of the register of the same number."""
    case = Directed(rng)
    uniforms = [moderate(rng) for _ in range(UNIFORMS)]
    number = 0
    for slot in (0, 1):
        for distance in (1, 2, 3):
            for index in (3, 67):
                warp = number % 16
                number += 1
                marked = ffma(warp, 8, 0, index & 0x3F, 8, b_uniform=1, ub_hi=index >> 6, reuse=REUSE_B)
                alias = ffma(warp, 9, 0, 3, 9, reuse=REUSE_B)
                again = ffma(warp, 10, 0, 3, 10)
                case.in_slot(slot, marked)
                case.gap(distance - 1)
                case.in_slot(slot, alias)
                case.in_slot(slot, again)
                case.store_results()
    return case.build(), uniforms


def uniform_traffic(rng):
    """FFMA and FMUL with uniform operands over 96 registers, for register-port traffic."""
    case = Directed(rng)
    uniforms = [moderate(rng) for _ in range(UNIFORMS)]
    for step in range(240):
        warp = step % 16
        pair = []
        for slot in (0, 1):
            index = rng.randrange(96)
            operation = ffma(warp, 32 + 2 * (step % 8) + slot, 2 * rng.randrange(16) + 1, index & 0x3F,
                             2 * rng.randrange(16) + 1, b_uniform=1, ub_hi=index >> 6)
            if step % 5 == 0:
                operation = operation.with_fields(opcode=FMUL, src_c=0)
            pair.append(operation)
        case.pair(*pair)
    return case.build(), uniforms


def partial_mask_bypass(rng):
    """r4 holds 1.0, a write of 5.0 to lane 0 only, then readers of r4 at gaps of 0 to 9 pairs."""
    case = Directed(rng)
    number = 0
    for gap in range(10):
        for operand, reuse, slot in (("a", False, 0), ("b", True, 1), ("c", False, 1), ("move", False, 0),
                                     ("store", False, 0), ("a", True, 0)):
            warp = number % 16
            number += 1
            case.value(warp, 1, [TWO] * LANES)
            case.value(warp, 2, [TWO] * LANES)
            case.value(warp, 3, [ONE] * LANES)
            case.pair(load(warp, 4, [ONE] * LANES))
            case.pair(ffma(warp, 4, 1, 2, 3, lane_mask=0b0001))
            case.gap(gap)
            case.in_slot(slot, reader(warp, 8, 4, operand, reuse=reuse))
            if reuse:
                # Read again through the entry that the marked read filled
                case.in_slot(slot, reader(warp, 20, 4, operand))
            case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def own_destination_reuse(rng):
    """FFMA r4 = r4 * r5 + r6 with a marked, then a slot-0 reader of r4 as a."""
    case = Directed(rng)
    number = 0
    for gap in range(9):
        warp = number % 16
        number += 1
        case.pair(ffma(warp, 4, 4, 5, 6, reuse=REUSE_A))
        case.gap(gap)
        case.pair(ffma(warp, 8, 4, 7, 9, reuse=REUSE_A if gap % 2 else 0))
        case.pair(ffma(warp, 10, 4, 7, 9))
        case.store_results()

        # Slot 0 marks r4 while slot 1 of the same pair writes it
        warp = number % 16
        number += 1
        case.pair(ffma(warp, 9, 4, 5, 6, reuse=REUSE_A), ffma(warp, 4, 1, 3, 7))
        case.gap(gap)
        case.pair(ffma(warp, 8, 4, 7, 9))
        case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def load_then_store(rng):
    """Every register of every warp loaded, and stored as soon as the scoreboard allows.

    A second LDW of the warp follows the first, so that its pending bit is
    written while the first load is still outstanding. Each register comes
    first once."""
    case = Directed(rng)
    for first_half in (0, 1):
        for warp in range(16):
            for word in range(32):
                first, second = 2 * word + first_half, 2 * word + 1 - first_half
                case.pair(load(warp, first, moderate_lanes(rng)))
                case.pair(load(warp, second, moderate_lanes(rng)))
                case.in_slot(word % 2, store(warp, first))
                case.in_slot(1 - word % 2, store(warp, second))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def bank_conflicts(rng):
    """Pairs wanting 1 to 6 words of one bank, with marks and uniform operands."""
    case = Directed(rng)
    for number in range(48):
        warp = number % 16
        bank = number % 4
        words = 1 + number % 6
        registers = [8 * word + 2 * bank + rng.randrange(2) for word in rng.sample(range(8), words)]
        operands = registers + [rng.choice(registers) for _ in range(6 - words)]
        rng.shuffle(operands)
        result = 8 * rng.randrange(8) + 2 * ((bank + 2) % 4)
        slot0 = ffma(warp, result, *operands[:3], reuse=rng.randrange(8))
        slot1 = ffma(warp, result ^ 1, *operands[3:], reuse=rng.randrange(8))
        if number % 3 == 0:
            index = rng.randrange(UNIFORMS)
            slot1 = slot1.with_fields(b_uniform=1, src_b=index & 0x3F, ub_hi=index >> 6)
        case.pair(slot0, slot1)
        if number % 2:
            case.pair(slot0.with_fields(dst=result ^ 16), slot1.with_fields(dst=result ^ 17))
        case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def return_into_idle(rng):
    """Loads that the bench returns before their LDW is offered to an idle block."""
    case = Directed(rng)
    for warp in range(3):
        for register in (1, 2, 9, 18):
            case.pair(load(warp, register, moderate_lanes(rng)))
        case.pair(load(warp, 9, moderate_lanes(rng), rng.choice((0x5, 0xA, 0x1))))
        case.pair(ffma(warp, 20, 1, 2, 9), fmov(warp, 21, 18))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def return_behind_store(rng):
    """More stores than credits ahead of an LDW whose return arrives during the stall."""
    case = Directed(rng)
    for register in range(1, 8):
        case.pair(store(0, register))
    case.pair(load(0, 10, moderate_lanes(rng)))
    case.pair(ffma(0, 11, 10, 1, 2))
    case.pair(store(0, 10))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def late_load_bound(rng):
    """Four late returns behind a run of pipe writes to their banks."""
    case = Directed(rng)

    # The operand loads come first and are written before the gap ends
    case.gap(30)
    case.pair(load(0, 0, moderate_lanes(rng)), load(0, 1, moderate_lanes(rng)))
    case.pair(load(0, 8, moderate_lanes(rng)), load(0, 2, moderate_lanes(rng)))
    for step in range(8):
        case.pair(ffma(1, 16 + 8 * (step % 6), 3, 5, 7), ffma(1, 18 + 8 * (step % 6), 5, 7, 3))
    case.pair(ffma(0, 40, 0, 1, 8), fmov(0, 42, 2))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def late_load_free_bank(rng):
    """Two late returns, the older to bank 0 behind eight pipe writes there and
    the younger to bank 2, which no pipe writes."""
    case = Directed(rng)
    case.gap(30)
    case.pair(load(0, 0, moderate_lanes(rng)), load(0, 4, moderate_lanes(rng)))
    for step in range(8):
        result = 8 * (2 + step % 6)
        case.pair(ffma(0, result, 2, 3, 6), ffma(0, result + 1, 7, 3, 2))
    case.pair(fmov(0, 9, 0), fmov(0, 12, 4))
    case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def illegal_opcode(rng):
    """An illegal opcode among arithmetic, to set the sticky status bit."""
    case = Directed(rng)
    bogus = Operation.decode(rng.getrandbits(46)).with_fields(opcode=ILLEGAL, warp=2, dst=7)
    case.pair(ffma(2, 8, 1, 3, 5), bogus)
    case.pair(ffma(2, 8, 8, 3, 5, lane_mask=0b0110))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def idle_before(rng):
    """A little of everything ahead of the idle stretch."""
    case = Directed(rng)
    index = 17
    case.pair(ffma(0, 8, 1, 3, 5), ffma(0, 9, 3, index, 5, b_uniform=1))
    case.pair(Operation(opcode=FADD, warp=0, dst=10, src_a=8, src_c=1), fmov(0, 11, 9))
    case.pair(ffma(0, 12, 8, 9, 10, reuse=REUSE_A | REUSE_C))
    case.pair(ffma(0, 14, 8, 3, 11, reuse=REUSE_A))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def idle_after(rng):
    """A loaded register stored by an STW alone in the block, for its latency."""
    case = Directed(rng)
    case.pair(load(3, 21, moderate_lanes(rng)))
    case.gap(24)
    case.pair(store(3, 21))
    case.pair(store(3, 21), ffma(3, 22, 21, 21, 21))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def after_reset(rng):
    """A load and a store at the head of the program, then more stores than credits."""
    case = Directed(rng)
    case.pair(store(1, 5), load(1, 6, moderate_lanes(rng)))
    for register in (5, 6, 5, 6, 5):
        case.pair(store(1, register))
    case.pair(ffma(1, 8, 5, 6, 5), fmov(1, 9, 6))
    case.store_results()
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def reset_stores(rng):
    """Loaded registers stored back to back once the loads are written."""
    case = Directed(rng)
    case.gap(24)
    for register in range(1, 9):
        case.pair(store(2, register))
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)]


def reuse_order(rng):
    """Two tags per operand slot and warp, entered, named by illegal operations'
    destination fields, then read again beside two other words of their bank.

    Every read again hits, so that a miss costs a collection cycle. The FFMA
    beside each illegal operation opens every slot's tag gate. The two tags
    fill alternate entries from warp to warp, and the slot that names each tag
    changes every second warp, so that both slots name a tag in every entry.
    Results go to bank 3, which no operation reads, and the cycles of each warp
    come from the model's issue-rate estimate."""
    case = Directed(rng)
    window = []
    first, second = 2, 3
    others = (34, 50)
    fillers = (0, 8)
    for warp in range(16):
        pairs = []
        for slot in range(6):
            def reader(register, crowded):
                operands = [fillers[position % 2] for position in range(6)]
                operands[slot] = register
                if crowded:
                    rest = [position for position in range(6) if position != slot]
                    operands[rest[0]], operands[rest[1]] = others
                marks = [0, 0]
                marks[slot // 3] = (REUSE_A, REUSE_B, REUSE_C)[slot % 3]
                result = 8 * (len(pairs) % 4) + 6
                return (ffma(warp, result, *operands[:3], reuse=marks[0]),
                        ffma(warp, result + 1, *operands[3:], reuse=marks[1]))
            named = (first, second) if warp // 2 % 2 == 0 else (second, first)
            pairs.append(reader(first, False))
            pairs.append(reader(second, False))
            pairs.append((Operation(opcode=ILLEGAL, warp=warp, dst=named[0]),
                          ffma(warp, 8 * (len(pairs) % 4) + 7, *fillers, fillers[0])))
            pairs.append((ffma(warp, 8 * (len(pairs) % 4) + 6, *fillers, fillers[0]),
                          Operation(opcode=ILLEGAL, warp=warp, dst=named[1])))
            pairs.append(reader(first, True))
            pairs.append(reader(second, True))
        for pair in pairs:
            case.pair(*pair)
        window += pairs
    case.store_results()

    # Cycles of each warp's pairs, the same for every warp and for 2 to 4 entries
    period = len(window) // 16
    totals = {entries: [estimate(window[:period * count], entries)[1] for count in range(1, 17)]
              for entries in (2, 3, 4)}
    steps = {b - a for a, b in zip([0] + totals[2], totals[2])}
    if len(steps) != 1 or totals[3] != totals[2] or totals[4] != totals[2]:
        raise ValueError(f"reuse_order: cycles per warp vary: {totals}")
    return case.build(), [moderate(rng) for _ in range(UNIFORMS)], {"cycles": [f"{period:08x} {steps.pop():08x}"]}


def collection_timing(rng):
    """One random block of arithmetic pairs, run by each of eight warps in turn.

    Operands come from 16 registers that the block never writes, two words in
    each bank, and in slot 0 also from the registers written a few operations
    before or the other halves of their words. Destinations take 32 registers
    in turn. Pairs thus meet bank conflicts, reads blocked by a write of their
    word, the bypass at distances 6 and 7, partial lane masks, uniform operands
    and reuse hits. Slot 1 never waits on the scoreboard, because a pair whose
    slot 1 alone waits issues its slot 0 first, which the estimate leaves out.
    Pairs that the issue stage would split are drawn again. The cycles of each
    block come from the model's issue-rate estimate, which must give the same
    figure for every block and for 2 to 4 reuse entries, and must count blocked
    reads and reuse hits."""
    inputs = [8 * word + k for word in (0, 2) for k in range(8)]
    results = [8 * word + k for word in (3, 4, 5, 7) for k in range(8)]
    opcodes = (FFMA,) * 6 + (FMUL,) * 2 + (FADD,) * 1 + (FMOV,) * 2
    masks = (0xF,) * 9 + (0x3,)
    blocks = 8

    def draw_block():
        order = rng.sample(results, len(results))
        written = []
        history = {}

        # An operand often takes a register that its own operand slot read lately, for reuse hits
        def source(slot, operand):
            earlier = history.setdefault((slot, operand), [])
            if earlier and rng.random() < 0.35:
                register = rng.choice(earlier[-3:])
            elif slot == 0 and written and rng.random() < 0.45:
                register = rng.choice(written[-8:]) ^ rng.choice((0, 1))
            else:
                register = rng.choice(inputs)
            earlier.append(register)
            return register

        def operation(slot, destination):
            written.append(destination)
            opcode = rng.choice(opcodes)
            sources = [source(slot, operand) for operand in range(3)]
            fields = {"lane_mask": rng.choice(masks), "reuse": rng.choice((0, REUSE_A, REUSE_B, REUSE_C))}
            if opcode == FMOV:
                return fmov(0, destination, sources[0], lane_mask=fields["lane_mask"])
            if opcode != FADD and rng.random() < 0.2:
                index = rng.randrange(UNIFORMS)
                fields.update(b_uniform=1, ub_hi=index >> 6)
                sources[1] = index & 0x3F
            return Operation(opcode=opcode, warp=0, dst=destination, src_a=sources[0], src_b=sources[1],
                             src_c=sources[2], **fields)

        # Slot 1 writes no register written in the last eight pairs, so that it never waits
        template = []
        while len(template) < 24:
            first = order[len(template) % len(order)]
            recent = {op.destination() for earlier in template[-8:] for op in earlier}
            second = rng.choice([register for register in results if register not in recent | {first}])
            pair = (operation(0, first), operation(1, second))
            if not splits(*pair):
                template.append(pair)
        return template

    for _ in range(200):
        template = draw_block()
        window = [tuple(op.with_fields(warp=warp) for op in pair) for warp in range(blocks) for pair in template]
        period = len(template)
        totals = {entries: [estimate(window[:period * count], entries)[1] for count in range(1, blocks + 1)]
                  for entries in (0, 1, 2, 3, 4)}
        steps = {after - before for before, after in zip([0] + totals[2], totals[2])}
        blocked = estimate(template, 2)[2]
        if (len(steps) == 1 and totals[3] == totals[2] and totals[4] == totals[2]
                and totals[0][0] > totals[1][0] > totals[2][0] and blocked >= 2):
            break
    else:
        raise ValueError("collection_timing: no block with a fixed cycle count in 200 draws")

    # Every register is loaded, because a partial mask leaves some lanes unwritten
    program = Program()
    for warp in range(blocks):
        program.preload(warp, inputs + results, lambda register: moderate_lanes(rng))
    for pair in window:
        program.pair(*pair)
    program.store_dirty()
    return program, [moderate(rng) for _ in range(UNIFORMS)], {"cycles": [f"{period:08x} {steps.pop():08x}"]}


def first_pair(rng, slot, opcode, operand):
    """Operands loaded and other values sent through both pipes, every reuse
    entry and the store register, then, after the core reset that the bench
    makes at the split, a first pair of an arithmetic operation and an STW.

    The operation marks one operand, which the next pair reads again in the
    same slot from its reuse entry. After the split the stores come in this
    order: the STW of the first pair, the result of the first pair, and the
    result of the reuse hit. Registers read after the split are r32 to r39 of
    warp 0, which the workload never writes and nothing before the split reads."""
    case = Directed(rng)

    # Before the reset
    for step in range(2):
        case.pair(*[ffma(0, 48 + 2 * step + side, *rng.sample(range(40, 48), 3), reuse=REUSE_A | REUSE_B | REUSE_C)
                    for side in (0, 1)])
    case.store_results()
    split = len(case.body)

    # First pair after the reset
    registers = rng.sample(range(32, 39), 5)
    sources = dict(zip("abc", registers))
    first = Operation(opcode=opcode, warp=0, dst=56, src_a=sources["a"], src_b=sources["b"], src_c=sources["c"],
                      reuse=REUSE[operand])
    case.pair(*((first, store(0, 39)) if slot == 0 else (store(0, 39), first)))

    # Reuse hit in the same slot and operand
    others = iter(registers[3:])
    again = {name: sources[name] if name == operand else next(others) for name in "abc"}
    case.in_slot(slot, ffma(0, 57, again["a"], again["b"], again["c"]))
    case.store_results()

    # Split at the first pair after the reset, behind the loads that build puts in front
    program = case.build()
    marker = case.body[split][0]
    index = next(number for number, pair in enumerate(program.pairs) if pair[0] is marker)
    return program, [moderate(rng) for _ in range(UNIFORMS)], {"split": [f"{index:08x}"]}


CASES = {
    "directed_r2": same_word_reads,
    "directed_r2_load": same_word_load,
    "directed_r3": load_in_slot1,
    "directed_r4": load_after_fma,
    "directed_r5": uniform_reuse,
    "directed_r6": uniform_traffic,
    "directed_extra1": partial_mask_bypass,
    "directed_extra2": own_destination_reuse,
    "directed_conflicts": bank_conflicts,
    "directed_scoreboard": load_then_store,
    "directed_r7": return_into_idle,
    "directed_r7_store": return_behind_store,
    "directed_r14": late_load_bound,
    "directed_illegal": illegal_opcode,
    "directed_idle_a": idle_before,
    "directed_idle_b": idle_after,
    "directed_after_reset": after_reset,
    "directed_reset_stores": reset_stores,
    "directed_reuse_order": reuse_order,
    "directed_r14_free": late_load_free_bank,
    "directed_collection": collection_timing,
    "directed_first_pair_slot0": lambda rng: first_pair(rng, 0, FFMA, "a"),
    "directed_first_pair_slot1": lambda rng: first_pair(rng, 1, FMUL, "b"),
    "directed_first_pair_traffic": lambda rng: first_pair(rng, 0, FADD, "c"),
    "directed_first_pair_both": lambda rng: first_pair(rng, 1, FFMA, "c"),
}


def main():
    parser = argparse.ArgumentParser(description="Write the directed testbench programs")
    parser.add_argument("--output", default=HERE, help="directory of the vector files")
    arguments = parser.parse_args()

    header = "// Generated by tests/cases/make_directed.py (case {}), do not edit"
    print(f"{'case':<28} {'pairs':>6} {'LDW':>5} {'STW':>5} {'lane-FMAs':>10}")
    for number, (name, build) in enumerate(CASES.items()):
        program, uniforms, *more = build(random.Random(SEED + number))
        counts, _ = write_case(arguments.output, name, program, uniforms)

        # The vector writer names its own generator on the first line
        for kind in ("prog", "load", "store", "uniform", "count"):
            path = os.path.join(arguments.output, f"{name}.{kind}.hex")
            with open(path) as handle:
                lines = handle.read().split("\n")
            lines[0] = header.format(name)
            with open(path, "w") as handle:
                handle.write("\n".join(lines))

        # Figures that the testbench checks beside the vectors
        for kind, lines in (more[0] if more else {}).items():
            with open(os.path.join(arguments.output, f"{name}.{kind}.hex"), "w") as handle:
                handle.write("\n".join([header.format(name)] + lines) + "\n")
        print(f"{name:<28} {counts[0]:6d} {counts[1]:5d} {counts[2]:5d} {counts[3]:10d}")


if __name__ == "__main__":
    main()
