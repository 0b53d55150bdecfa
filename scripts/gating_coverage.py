#!/usr/bin/env python3
# ============================================================================
# gating_coverage.py    Share of flops behind clock gates
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from netlist import ClockTracer, NetlistError, kit_cells, read_verilog, top_module

LIMIT_PCT = 92.0
PIPE_PATTERN = r"g_pipe\[(\d+)\]\.u_pipe\."


@dataclass
class Flop:
    name: str
    source: tuple


def own_flops(tracer, module_name):
    flops = []
    for instance in tracer.modules[module_name].instances:
        cell = tracer.cells.get(instance.cell)
        if cell is None or cell.kind != "flop":
            continue
        if len(cell.clock_pins) != 1:
            raise NetlistError(f"{instance.cell} has clock pins {sorted(cell.clock_pins)}")
        bits = instance.pins.get(next(iter(cell.clock_pins))) or []
        if len(bits) != 1:
            raise NetlistError(f"flop {instance.name} has no clock connection")
        flops.append(Flop(instance.name, tracer.source(module_name, bits[0])))
    return flops


def all_flops(tracer, module_name, prefix=""):
    """Flops of a module and of every child that has a definition, traced up to this module."""
    module = tracer.modules[module_name]
    flops = [Flop(prefix + flop.name, flop.source) for flop in own_flops(tracer, module_name)]
    for instance in module.instances:
        if instance.cell not in tracer.modules:
            continue
        child = tracer.modules[instance.cell]
        for flop in all_flops(tracer, instance.cell, f"{prefix}{instance.name}/"):
            source = flop.source
            if source[0] == "port":
                name = source[1][0]
                position = child.bits(name).index(source[1])
                connection = instance.pins.get(name) or []
                if position >= len(connection):
                    source = ("logic", f"unconnected port {name} of {instance.name}")
                else:
                    source = tracer.source(module_name, connection[position])
            flops.append(Flop(flop.name, source))
    return flops


def stem(name):
    return re.sub(r"(\[\d+\])?_reg$", "", name.split("/")[-1])


def report(label, flops, failures, detail):
    gated = sum(1 for flop in flops if flop.source[0] == "gate")
    share = 100.0 * gated / len(flops) if flops else 0.0
    verdict = "PASS" if flops and share >= LIMIT_PCT else "FAIL"
    if verdict == "FAIL":
        failures.append(label)
    print(f"{verdict}  {label:28} {gated:6d} of {len(flops):6d} flops gated  {share:5.1f}%  (limit {LIMIT_PCT:.0f}%)")
    if detail:
        free = Counter(stem(flop.name) for flop in flops if flop.source[0] != "gate")
        for name, count in free.most_common(detail):
            print(f"        free-running {count:5d}  {name}")


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist, then those of its blocks")
    parser.add_argument("--pipe-pattern", default=PIPE_PATTERN, help="regular expression whose group 1 numbers the pipe")
    parser.add_argument("--pipe-module", default="fma_lane", help="module that holds the pipes")
    parser.add_argument("--detail", type=int, default=6, help="free-running register groups listed per figure")
    args = parser.parse_args()

    try:
        cells = kit_cells()
        modules = read_verilog(args.netlists)
        top = top_module(modules, cells)
        tracer = ClockTracer(modules, cells)
        levels = {name: own_flops(tracer, name) for name in modules}
        block = all_flops(tracer, top)
    except NetlistError as error:
        sys.exit(f"gating_coverage: {error}")

    failures = []
    for name in [top] + sorted(set(modules) - {top}):
        report(f"{name} own flops", levels[name], failures, args.detail)
    if len(modules) > 1:
        report(f"{top} with its blocks", block, failures, args.detail)

    # Pipes, by instance name
    if args.pipe_module in modules:
        pipes = {}
        for flop in levels[args.pipe_module]:
            match = re.search(args.pipe_pattern, flop.name)
            if match:
                pipes.setdefault(int(match.group(1)), []).append(flop)
        if not pipes:
            failures.append("pipes")
            print(f"FAIL  no flop of {args.pipe_module} matches the pipe pattern {args.pipe_pattern}")
        for index in sorted(pipes):
            report(f"{args.pipe_module} pipe {index}", pipes[index], failures, args.detail)

    if failures:
        sys.exit(f"gating_coverage: below {LIMIT_PCT:.0f}% in {', '.join(failures)}")


if __name__ == "__main__":
    main()
