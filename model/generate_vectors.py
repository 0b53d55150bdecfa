#!/usr/bin/env python3
# ============================================================================
# generate_vectors.py    Testbench vectors from the reference model
# ============================================================================

import argparse
import os
import random

import arith_cases
import workload
from issue_rate import estimate
from arith_cases import SPECIALS, normal, random_operand
from flufftail import LANES, REGISTERS, UNIFORMS, WARPS
from operation import FADD, FFMA, FMOV, FMUL, ILLEGAL, REUSE_A, REUSE_B, REUSE_C, Operation
from program import Program, StorePipeline, load, store, write_case

SEED = 0x46_4D_41
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
REUSE = {"a": REUSE_A, "b": REUSE_B, "c": REUSE_C}
FILLER_WARP = WARPS - 1


def moderate(rng):
    """Normal value of magnitude 0.5 to 2, so short chains stay far from overflow."""
    return normal(rng, -1, 0)


def moderate_lanes(rng):
    return [moderate(rng) for _ in range(LANES)]


def modifiers(index):
    """The 64 neg, abs and sat combinations in turn."""
    index %= 64
    return {"neg": index & 3, "abs": index >> 2 & 7, "sat": index >> 5}


def ffma(warp, dst, a, b, c, **fields):
    return Operation(opcode=FFMA, warp=warp, dst=dst, src_a=a, src_b=b, src_c=c, **fields)


def fmov(warp, dst, a, **fields):
    return Operation(opcode=FMOV, warp=warp, dst=dst, src_a=a, **fields)


# ----------------------------------------------------------------------------
# arith: special values, rounding boundaries and modifiers
# ----------------------------------------------------------------------------

def arith_case(rng):
    program = Program()
    pipeline = StorePipeline(program)

    # Special pool in warps 0 to 3: lane l of r(i) holds special i + 8l
    for warp in range(4):
        program.preload(warp, range(32), lambda r: [SPECIALS[(r + 8 * lane) % 32] for lane in range(LANES)])
    for warp in range(4, 8):
        program.preload(warp, range(32), lambda r: [random_operand(rng) for _ in range(LANES)])
    uniforms = list(SPECIALS) + [random_operand(rng) for _ in range(UNIFORMS - len(SPECIALS))]

    # Every special pair as a x b and b x c of FFMA, a x b of FMUL and a + c of FADD
    index = 0
    for opcode, pattern in ((FFMA, "ab"), (FFMA, "bc"), (FMUL, "ab"), (FADD, "ac")):
        for distance in range(32):
            for i in range(8):
                first, second = i, (i + distance) % 32
                other = (i + 3 * distance + 5) % 32
                sources = {"ab": (first, second, other),
                           "bc": (other, first, second),
                           "ac": (first, rng.randrange(32), second)}[pattern]
                pipeline.push(Operation(opcode=opcode, warp=index % 4, src_a=sources[0],
                                        src_b=sources[1], src_c=sources[2],
                                        reuse=rng.randrange(8), **modifiers(index)))
                index += 1

    # FMOV keeps every bit whatever the modifiers
    for index in range(64):
        pipeline.push(fmov(index % 4, 0, index % 32, src_b=rng.randrange(64), src_c=rng.randrange(64),
                           b_uniform=rng.randrange(2), reuse=rng.randrange(8), **modifiers(index)))

    # Every uniform register as operand b
    for index in range(UNIFORMS):
        pipeline.push(Operation(opcode=(FFMA, FMUL)[index % 2], warp=index % 4,
                                src_a=rng.randrange(32), src_b=index & 0x3F, ub_hi=index >> 6,
                                b_uniform=1, src_c=rng.randrange(32), reuse=rng.randrange(8),
                                **modifiers(index)))

    # Random operands in warps 4 to 7
    for index in range(256):
        pipeline.push(Operation(opcode=rng.choice((FFMA, FFMA, FMUL, FADD)), warp=4 + index % 4,
                                src_a=rng.randrange(32), src_b=rng.randrange(32),
                                src_c=rng.randrange(32), reuse=rng.randrange(8),
                                **modifiers(rng.randrange(64))))

    # Constructed lanes in warps 8 to 15, three operand registers each, reloaded by batch
    operations = arith_cases.constructed(rng)
    batch = 8 * 10
    for start in range(0, len(operations), batch):
        loads = []
        templates = []
        for number, (opcode, neg, sat, triples) in enumerate(operations[start:start + batch]):
            warp = 8 + number % 8
            base = 3 * (number // 8)
            for offset in range(3):
                values = [triple[offset] for triple in triples]
                loads.append(program.operand_load(warp, base + offset, values))
            templates.append(Operation(opcode=opcode, warp=warp, neg=neg, sat=sat, src_a=base,
                                       src_b=base + 1, src_c=base + 2, reuse=rng.randrange(8)))
        pipeline.drain(loads)
        for template in templates:
            pipeline.push(template)
    pipeline.drain()
    return program, uniforms


# ----------------------------------------------------------------------------
# hazards: dependences, reuse, lane masks, bank conflicts, illegal opcode
# ----------------------------------------------------------------------------

class HazardScenarios:
    """Every warp is loaded first, so any register can be read. Sources are odd
    registers and results go to even ones, except where a case needs a word's
    other half. Each scenario stores its own warp's results when it ends."""

    def __init__(self, rng):
        self.rng = rng
        self.program = Program()
        for warp in range(WARPS):
            self.program.preload(warp, range(REGISTERS), lambda r: moderate_lanes(rng))
        self.filler_count = 0
        self.warp_count = 0

    def next_warp(self):
        self.warp_count += 1
        return self.warp_count % FILLER_WARP

    def source(self):
        return 2 * self.rng.randrange(32) + 1

    def sources(self):
        return self.source(), self.source(), self.source()

    def results(self, count):
        return self.rng.sample(range(0, REGISTERS, 2), count)

    def filler(self):
        # Sixteen rotating destinations keep fillers clear of each other's scoreboard
        self.filler_count += 1
        return ffma(FILLER_WARP, 32 + 2 * (self.filler_count % 16), *self.sources())

    def pad(self, busy):
        return self.filler() if busy else Operation()

    def place(self, operation, slot, busy):
        if slot == 0:
            self.program.pair(operation, self.pad(busy))
        else:
            self.program.pair(self.pad(busy), operation)

    def apart(self, producer, consumer, distance, busy=True, producer_slot=0, consumer_slot=0):
        """Producer and consumer `distance` pairs apart; at 0 they share a pair."""
        if distance == 0:
            self.program.pair(producer, consumer)
            return
        self.place(producer, producer_slot, busy)
        for _ in range(distance - 1):
            self.program.pair(self.pad(busy), self.pad(busy))
        self.place(consumer, consumer_slot, busy)

    def end(self, *warps):
        self.program.store_dirty(set(warps))

    # ------------------------------------------------------------------------

    def dependences(self):
        for distance in range(11):
            for kind in ("a", "b", "c", "move", "store", "load", "idle"):
                warp = self.next_warp()
                target, result = self.results(2)
                a, b, c = self.sources()
                producer = ffma(warp, target, *self.sources())
                if kind == "load":
                    producer = load(warp, target, moderate_lanes(self.rng))
                if kind == "move":
                    consumer = fmov(warp, result, target)
                elif kind == "store":
                    consumer = store(warp, target)
                else:
                    operand = kind if kind in "abc" else "a"
                    fields = {"a": a, "b": b, "c": c}
                    fields[operand] = target
                    consumer = ffma(warp, result, fields["a"], fields["b"], fields["c"])
                self.apart(producer, consumer, distance, busy=kind != "idle",
                           producer_slot=distance % 2, consumer_slot=distance // 2 % 2)
                self.end(warp)

    def other_half(self):
        for distance in range(11):
            for both in (False, True):
                warp = self.next_warp()
                word = 2 * self.rng.randrange(32)
                half = self.rng.randrange(2)
                written, other = word + half, word + 1 - half
                result = self.rng.choice([r for r in range(0, REGISTERS, 2) if r != word])
                producer = ffma(warp, written, *self.sources())
                reader = ffma(warp, result, other, written if both else self.source(), self.source())
                self.apart(producer, reader, distance, producer_slot=self.rng.randrange(2),
                           consumer_slot=self.rng.randrange(2))
                self.end(warp)

            # The same against a load into one half
            warp = self.next_warp()
            word = 2 * self.rng.randrange(32)
            result = self.rng.choice([r for r in range(0, REGISTERS, 2) if r != word])
            self.apart(load(warp, word, moderate_lanes(self.rng)),
                       ffma(warp, result, word + 1, *self.sources()[:2]), distance)
            self.end(warp)

    def slot1_on_slot0(self):
        rng = self.rng
        for _ in range(2):
            warp = self.next_warp()
            target, result, spare = self.results(3)
            a, b, c = self.sources()
            other_warp = (warp + 5) % FILLER_WARP
            pairs = (
                # slot 1 reads the destination of slot 0
                (ffma(warp, target, a, b, c), ffma(warp, result, target, b, c)),
                (ffma(warp, target, a, b, c), ffma(warp, result, a, target, c)),
                (ffma(warp, target, a, b, c), ffma(warp, result, a, b, target)),
                (ffma(warp, target, a, b, c), fmov(warp, result, target)),
                (ffma(warp, target, a, b, c), store(warp, target)),
                (load(warp, target, moderate_lanes(rng)), ffma(warp, result, target, b, c)),
                # slot 1 writes the destination of slot 0
                (ffma(warp, target, a, b, c), ffma(warp, target, b, c, a)),
                (ffma(warp, target, a, b, c), fmov(warp, target, c)),
                (ffma(warp, target, a, b, c), load(warp, target, moderate_lanes(rng))),
                (load(warp, target, moderate_lanes(rng)), ffma(warp, target, a, b, c)),
                (load(warp, target, moderate_lanes(rng)), load(warp, target, moderate_lanes(rng))),
                # both halves of one word merge, two words of one bank split
                (ffma(warp, target & ~1, a, b, c), ffma(warp, target | 1, c, a, b)),
                (ffma(warp, spare, a, b, c), ffma(warp, spare ^ 8, b, c, a)),
                (ffma(warp, spare, a, b, c), ffma(other_warp, spare, b, c, a)),
            )
            for slot0, slot1 in pairs:
                self.program.pair(slot0, slot1)
                self.program.pair(store(warp, target))
                self.program.pair(store(warp, result))
            self.end(warp, other_warp)

    def load_under_slot0_read(self):
        for operand in ("a", "b", "c", "move", "store"):
            for after in (1, 2, 7):
                warp = self.next_warp()
                register = self.source()
                result, = self.results(1)
                a, b, c = self.sources()
                if operand == "move":
                    reader = fmov(warp, result, register)
                elif operand == "store":
                    reader = store(warp, register)
                else:
                    fields = {"a": a, "b": b, "c": c}
                    fields[operand] = register
                    reader = ffma(warp, result, fields["a"], fields["b"], fields["c"])
                self.program.pair(reader, load(warp, register, moderate_lanes(self.rng)))
                for _ in range(after - 1):
                    self.program.pair(self.filler(), self.filler())
                self.program.pair(ffma(warp, self.results(1)[0], register, b, c))
                self.end(warp)

    def store_between(self):
        # FFMA r5, STW r5 and LDW r5 at the shortest spacings, and a load then an FFMA
        for variant in range(6):
            warp = self.next_warp()
            a, b, c = self.sources()
            produce = ffma(warp, 5, a, b, c)
            save = store(warp, 5)
            fetch = load(warp, 5, moderate_lanes(self.rng))
            orders = (
                ((produce, None), (save, None), (fetch, None)),
                ((produce, save), (fetch, None)),
                ((produce, None), (save, fetch)),
                ((produce, save), (self.filler(), fetch)),
                ((fetch, None), (produce, None)),
                ((fetch, produce), (save, None)),
            )
            for slot0, slot1 in orders[variant]:
                self.program.pair(slot0, slot1)
            self.end(warp)

    def uniform_reuse(self):
        for slot in (0, 1):
            for distance in (1, 2, 3):
                warp = self.next_warp()
                results = self.results(3)
                a, c = self.source(), self.source()
                marked = ffma(warp, results[0], a, 3, c, b_uniform=1, reuse=REUSE_B)
                alias = ffma(warp, results[1], a, 3, c, reuse=REUSE_B)
                upper = ffma(warp, results[2], a, 3, c, b_uniform=1, ub_hi=1, reuse=REUSE_B)
                self.apart(marked, alias, distance, producer_slot=slot, consumer_slot=slot)
                self.place(upper, slot, True)
                self.end(warp)

    def partial_lane_mask(self):
        masks = (0b0001, 0b0010, 0b0100, 0b1000, 0b0110, 0b1110, 0b0000, 0b1011)
        distances = (0, 1, 2, 6, 7, 8, 9)
        for number, mask in enumerate(masks):
            for distance in distances[number % 3::3]:
                warp = self.next_warp()
                target, result = self.results(2)
                a, b, c = self.sources()
                producer = ffma(warp, target, a, b, c, lane_mask=mask)
                if number % 2:
                    producer = fmov(warp, target, a, lane_mask=mask)
                consumer = ffma(warp, result, target, b, c)
                self.apart(producer, consumer, distance, producer_slot=number % 2)
                self.program.pair(store(warp, target))
                self.end(warp)

    def own_destination_reuse(self):
        for operand in ("a", "b", "c"):
            for slot in (0, 1):
                for distance in (1, 2, 7):
                    warp = self.next_warp()
                    target, result = self.results(2)
                    fields = dict(zip("abc", self.sources()))
                    fields[operand] = target
                    update = ffma(warp, target, fields["a"], fields["b"], fields["c"], reuse=REUSE[operand])
                    reader = ffma(warp, result, fields["a"], fields["b"], fields["c"])
                    self.apart(update, reader, distance, producer_slot=slot, consumer_slot=slot)
                    self.end(warp)

        # The marked read shares its pair with the write, so it is never entered
        for operand in ("a", "b", "c"):
            warp = self.next_warp()
            target, result, other = self.results(3)
            fields = dict(zip("abc", self.sources()))
            fields[operand] = target
            reader = ffma(warp, result, fields["a"], fields["b"], fields["c"], reuse=REUSE[operand])
            self.program.pair(reader, ffma(warp, target, *self.sources()))
            self.program.pair(self.filler(), self.filler())
            self.program.pair(ffma(warp, other, fields["a"], fields["b"], fields["c"]))
            self.end(warp)

    def bank_conflicts(self):
        rng = self.rng
        for bank in range(4):
            for words in range(1, 7):
                for cross_warp in (False, True):
                    warp = self.next_warp()
                    other_warp = (warp + 3) % FILLER_WARP if cross_warp else warp
                    chosen = rng.sample(range(8), words)
                    registers = [8 * word + 2 * bank + 1 for word in chosen]
                    operands = registers + [rng.choice(registers) for _ in range(6 - words)]
                    rng.shuffle(operands)
                    result = 8 * rng.randrange(8) + 2 * ((bank + 1) % 4)
                    other_result = result + 1 if other_warp == warp else result ^ 4
                    slot0 = ffma(warp, result, *operands[:3])
                    slot1 = ffma(other_warp, other_result, *operands[3:])
                    self.program.pair(slot0, slot1)

                    # Marked again, then read again from the reuse entries
                    if words == 6 and not cross_warp:
                        marked = [operation.with_fields(reuse=7) for operation in (slot0, slot1)]
                        self.program.pair(*marked)
                        again = result ^ 16
                        self.program.pair(slot0.with_fields(dst=again), slot1.with_fields(dst=again + 1))
                    self.end(warp, other_warp)

        # Uniform file as a fifth bank: one word, then two words
        for first, second in ((10, 11), (10, 12), (70, 7), (127, 63)):
            warp = self.next_warp()
            result = 2 * rng.randrange(32)
            slots = [ffma(warp, result + slot, self.source(), index & 0x3F, self.source(),
                          b_uniform=1, ub_hi=index >> 6) for slot, index in enumerate((first, second))]
            self.program.pair(*slots)
            self.end(warp)

    def illegal(self):
        for number in range(4):
            warp = self.next_warp()
            target = self.source()
            fields = Operation.decode(self.rng.getrandbits(46))
            bogus = fields.with_fields(opcode=ILLEGAL, warp=warp, dst=target)
            if number % 2:
                self.program.pair(bogus, bogus.with_fields(lane_mask=0xF))
            else:
                self.program.pair(ffma(warp, self.results(1)[0], *self.sources()), bogus)
            self.program.pair(store(warp, target))
            self.end(warp)


def hazards_case(rng):
    scenarios = HazardScenarios(rng)
    for scenario in (scenarios.dependences, scenarios.other_half, scenarios.slot1_on_slot0,
                     scenarios.load_under_slot0_read, scenarios.store_between, scenarios.uniform_reuse,
                     scenarios.partial_lane_mask, scenarios.own_destination_reuse,
                     scenarios.bank_conflicts, scenarios.illegal):
        scenario()
    scenarios.program.store_dirty()
    return scenarios.program, [moderate(rng) for _ in range(UNIFORMS)]


# ----------------------------------------------------------------------------
# loads: LDW and STW traffic
# ----------------------------------------------------------------------------

def loads_case(rng):
    program = Program()
    warps = range(4)
    registers = range(16)
    for warp in warps:
        program.preload(warp, registers, lambda r: moderate_lanes(rng))

    def any_register():
        return rng.choice(warps), rng.choice(registers)

    def random_load():
        warp, register = any_register()
        return load(warp, register, moderate_lanes(rng), rng.choice((0xF, 0xF, rng.randrange(16))))

    def random_operation():
        choice = rng.random()
        warp, register = any_register()
        if choice < 0.45:
            return random_load()
        if choice < 0.75:
            return store(warp, register, lane_mask=rng.randrange(16))
        if choice < 0.88:
            return fmov(warp, register, rng.choice(registers), lane_mask=rng.choice((0xF, rng.randrange(16))))
        return ffma(warp, register, *(rng.choice(registers) for _ in range(3)))

    for block in range(40):
        # Two loads a pair: one word, one bank's two words, two banks, one register
        warp, register = any_register()
        word = register & ~1
        for partner in (word + (1 - register % 2), register ^ 8, register ^ 2, register):
            program.pair(load(warp, register, moderate_lanes(rng)),
                         load(warp, partner % 16, moderate_lanes(rng), rng.randrange(16)))

        # A load into one half while the other half is read
        other = register ^ 1
        result = rng.choice([r for r in registers if r >> 1 != register >> 1])
        program.pair(ffma(warp, result, other, other, other), load(warp, register, moderate_lanes(rng)))
        program.pair(load(warp, register, moderate_lanes(rng)), ffma(warp, result, other, other, other))
        program.pair(load(warp, register, moderate_lanes(rng)), store(warp, other))

        # A loaded register stored after 0 to 10 pairs
        distance = block % 11
        fetch = load(warp, register, moderate_lanes(rng), rng.randrange(16))
        if distance == 0:
            program.pair(fetch, store(warp, register))
        else:
            program.pair(fetch, random_load())
            for _ in range(distance - 1):
                program.pair(random_operation(), random_operation())
            program.pair(store(warp, register))

        # Bursts of loads and of stores beyond the credits
        program.stream(random_load() for _ in range(10))
        program.stream(store(*any_register()) for _ in range(10))
        if block % 8 == 0:
            program.pair(store(*any_register()), store(*any_register()))

        for _ in range(12):
            program.pair(random_operation(), random_operation())

    program.store_dirty()
    return program, [moderate(rng) for _ in range(UNIFORMS)]


# ----------------------------------------------------------------------------
# workload and onepipe: the sustained matrix transform
# ----------------------------------------------------------------------------

def transform_case(rng, one_pipe):
    program = Program()
    for warp in range(workload.WARPS):
        vectors = range(workload.VECTORS * workload.COMPONENTS)
        program.preload(warp, vectors, lambda r: moderate_lanes(rng))
    for slot0, slot1 in workload.window(one_pipe):
        program.pair(slot0, slot1)
    program.store_dirty()

    # The full workload's 36 cycles a warp are the specification's, the one-pipe figure is the model's
    extra = {"cycles": [warp_cycles(one_pipe)]} if one_pipe else {}
    return program, [moderate(rng) for _ in range(UNIFORMS)], extra


def warp_cycles(one_pipe):
    """Pairs and cycles of each warp in the issue-rate estimate, the same for 2 to 4 reuse entries."""
    window = workload.window(one_pipe)
    period = len(window) // workload.WARPS
    totals = {entries: [estimate(window[:period * count], entries)[1] for count in range(1, workload.WARPS + 1)]
              for entries in (2, 3, 4)}
    steps = {after - before for before, after in zip([0] + totals[2], totals[2])}
    if len(steps) != 1 or totals[3] != totals[2] or totals[4] != totals[2]:
        raise ValueError(f"cycles per warp vary: {totals}")
    return f"{period:08x} {steps.pop():08x}"


CASES_BUILT = {
    "arith": arith_case,
    "hazards": hazards_case,
    "loads": loads_case,
    "workload": lambda rng: transform_case(rng, one_pipe=False),
    "onepipe": lambda rng: transform_case(rng, one_pipe=True),
}


def generate(directory, names=None):
    summary = {}
    for number, (name, build) in enumerate(CASES_BUILT.items()):
        if names and name not in names:
            continue
        rng = random.Random(SEED + number)
        program, uniforms, *more = build(rng)
        counts, model = write_case(directory, name, program, uniforms)
        summary[name] = (counts, model)

        # Figures that the testbench checks beside the vectors
        for kind, lines in (more[0] if more else {}).items():
            with open(os.path.join(directory, f"{name}.{kind}.hex"), "w") as handle:
                handle.write("\n".join([f"// Generated by model/generate_vectors.py (case {name}), do not edit"] + lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every case")
    parser.add_argument("--output", default=CASES, help="directory of the vector files")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    summary = generate(arguments.output, arguments.cases)
    print(f"{'case':<10} {'pairs':>6} {'LDW':>6} {'STW':>6} {'lane-FMAs':>10} {'illegal':>8}")
    for name, (counts, model) in summary.items():
        pairs, loads, stores, fmas = counts
        print(f"{name:<10} {pairs:6d} {loads:6d} {stores:6d} {fmas:10d} {model.status & 1:8d}")


if __name__ == "__main__":
    main()
