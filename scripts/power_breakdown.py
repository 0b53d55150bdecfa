#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py    Where the power of each bench run goes
# ============================================================================
# Reads the per-instance tables of flow/lib/power_instances.tcl (full load,
# one pipe per lane, idle) and groups standard-cell power by level and kind of
# cell, and the lanes' clock network by the clock gate above each of its cells.
# The last column is what a group adds to the one-pipe run beyond the ratio
# limit's share of its full-load power: positive rows hold the ratio up. A
# third table splits the lanes' trunk below the block gate by the pipe whose
# side (its stages and its three operand slots) the trunk cell reaches, which
# bounds what a clock gate above one pipe's side could take.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import ClockTracer, NetlistError, kit_cells, read_verilog

RUNS = ("workload", "onepipe", "idle")
LIMIT = 0.60
LANE = re.compile(r"^(u_lane[0-3])/(.*)$")
BLOCK_GATE = "u_block_gate"
SIDES = ((re.compile(r"^g_pipe\[(\d)\]\."), 1), (re.compile(r"^u_collector\.g_slot\[(\d)\]\."), 3))
NAME_KINDS = (("clkbuf", "clock buffer"), ("delaybuf", "clock delay buffer"), ("hold", "hold buffer"),
              ("input", "port buffer"), ("output", "port buffer"))


def fail(message: str) -> None:
    sys.exit(f"power breakdown: {message}")


def read_table(path: Path) -> dict:
    if not path.is_file():
        fail(f"{path} is missing; run make power-breakdown")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            table[fields[0]] = (fields[1], float(fields[5]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unread line {line[:80]!r}")
    if not table:
        fail(f"{path} holds no instance")
    return table


def kind(name: str, cell: str, cells: dict) -> str:
    leaf = name.rsplit("/", 1)[-1].lstrip("\\")
    if cell.startswith("fakeregfile"):
        return "macro"
    view = cells.get(cell)
    if view is None:
        fail(f"{name}: no kit view of {cell}")
    if view.kind == "gate":
        return "clock gate"
    if view.kind in ("flop", "latch"):
        return "register"
    for prefix, label in NAME_KINDS:
        if leaf.startswith(prefix):
            return label
    if view.kind in ("buffer", "inverter"):
        return "repair buffer"
    return "logic"


def lane_module(netlist: Path) -> tuple:
    modules = read_verilog([netlist])
    if "fma_lane" not in modules:
        fail(f"{netlist} defines no fma_lane")
    return modules, modules["fma_lane"]


def pipe_side(name: str):
    """The pipe whose side an instance of the lane belongs to, or None for shared logic."""
    for pattern, per_pipe in SIDES:
        match = pattern.match(name)
        if match:
            return f"pipe {int(match.group(1)) // per_pipe} side only"
    return None


def trunk_sides(netlist: Path, cells: dict, domains: dict) -> dict:
    """Each cell below the block gate, mapped to the pipe side that all its sinks belong to, or 'shared'."""
    gates = {name for name in domains if BLOCK_GATE in name}
    if len(gates) != 1:
        fail(f"{netlist}: {len(gates)} clock gates named {BLOCK_GATE}, expected one")
    block_gate = gates.pop()
    _, module = lane_module(netlist)
    alias = dict(module.assigns)

    def net(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    loads = defaultdict(list)
    output = {}
    for instance in module.instances:
        view = cells.get(instance.cell)
        if view is None:
            continue
        for pin, bits in instance.pins.items():
            for bit in bits or []:
                if view.pins.get(pin) == "INPUT":
                    loads[net(bit)].append(instance)
                elif view.pins.get(pin) == "OUTPUT":
                    output[instance.name] = net(bit)
    reached = {}

    def reach(instance) -> set:
        if instance.name not in reached:
            reached[instance.name] = set()
            sides = set()
            for load in loads.get(output.get(instance.name), []):
                if cells[load.cell].kind in ("buffer", "inverter"):
                    sides |= reach(load)
                else:
                    sides.add(pipe_side(load.name.lstrip("\\")) or "shared")
            reached[instance.name] = sides
        return reached[instance.name]

    sides = {}
    for instance in module.instances:
        name = instance.name.lstrip("\\")
        if domains.get(name) != block_gate:
            continue
        if cells[instance.cell].kind == "gate":
            found = {pipe_side(name) or "shared"}
        else:
            found = reach(instance)
        sides[name] = found.pop() if len(found) == 1 else "shared"
    if not sides:
        fail(f"{netlist}: no cell below {block_gate}")
    return sides


def clock_domains(netlist: Path, cells: dict, clock_port: str) -> dict:
    """Each clock buffer or gate of the lane, mapped to the clock gate above it ('root' for none)."""
    modules, module = lane_module(netlist)
    tracer = ClockTracer(modules, cells)
    domains = {}
    for instance in module.instances:
        view = cells.get(instance.cell)
        if view is None or view.kind not in ("buffer", "inverter", "gate"):
            continue
        pins = sorted(view.clock_pins) if view.kind == "gate" else \
            [pin for pin, direction in view.pins.items() if direction == "INPUT"]
        bits = instance.pins.get(pins[0]) or []
        if len(bits) != 1:
            continue
        source = tracer.source("fma_lane", bits[0])
        if source[0] == "port" and source[1][0] == clock_port:
            domains[instance.name.lstrip("\\")] = "root"
        elif source[0] == "gate":
            domains[instance.name.lstrip("\\")] = source[1].lstrip("\\")
    if not domains:
        fail(f"no clock network found from {clock_port} in {netlist}")
    return domains


def rows(title: str, groups: dict, handle) -> None:
    print(f"\n{title}", file=handle)
    print(f"{'':52} {'cells':>6} {'full mW':>9} {'one mW':>9} {'idle mW':>9} {'one/full':>9} "
          f"{'one-{:.0f}%'.format(100 * LIMIT):>9}", file=handle)
    totals = [0, 0.0, 0.0, 0.0]
    for key, (count, full, one, idle) in sorted(groups.items(), key=lambda item: -item[1][2]):
        share = f"{100 * one / full:8.1f}%" if full > 0 else f"{'-':>9}"
        print(f"{key:52} {count:6d} {1e3 * full:9.3f} {1e3 * one:9.3f} {1e3 * idle:9.3f} {share} "
              f"{1e3 * (one - LIMIT * full):+9.3f}", file=handle)
        for index, value in enumerate((count, full, one, idle)):
            totals[index] += value
    count, full, one, idle = totals
    print(f"{'total':52} {count:6d} {1e3 * full:9.3f} {1e3 * one:9.3f} {1e3 * idle:9.3f} "
          f"{100 * one / full:8.1f}% {1e3 * (one - LIMIT * full):+9.3f}", file=handle)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", type=Path, default=Path("build/timing_checks/power"))
    parser.add_argument("--lane-netlist", type=Path, default=Path("build/fma_lane/6_finish.v"))
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", type=Path, default=None)
    args = parser.parse_args()

    tables = {run: read_table(args.power_dir / f"instances_{run}.tsv") for run in RUNS}
    names = set(tables["workload"])
    for run in RUNS[1:]:
        if set(tables[run]) != names:
            fail(f"the {run} table names other instances than the full-load table")
    try:
        cells = kit_cells()
        domains = clock_domains(args.lane_netlist, cells, args.clock_port)
        sides = trunk_sides(args.lane_netlist, cells, domains)
    except NetlistError as error:
        fail(str(error))

    by_kind = {}
    by_domain = {}
    by_side = {}
    for name in sorted(names):
        cell = tables["workload"][name][0]
        values = [tables[run][name][1] for run in RUNS]
        group = kind(name, cell, cells)
        if group == "macro":
            continue
        match = LANE.match(name)
        level = "lanes" if match else "top"
        key = f"{level}, {group}"
        entry = by_kind.setdefault(key, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        if match and match.group(2) in domains:
            domain = re.sub(r"\[\d+\]", "[*]", domains[match.group(2)])
            entry = by_domain.setdefault(f"below {domain}", [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
        if match and match.group(2) in sides:
            entry = by_side.setdefault(f"trunk below the block gate, {sides[match.group(2)]}", [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    handle = open(args.out, "w") if args.out else sys.stdout
    print("Standard-cell power at TT by bench run, from the per-instance tables in "
          f"{args.power_dir}", file=handle)
    rows("By level and kind of cell", by_kind, handle)
    rows("Lane clock network (buffers and gates, four lanes) by the clock gate above", by_domain, handle)
    rows("Lane trunk below the block gate (four lanes) by the pipe side that its sinks belong to", by_side, handle)
    if args.out:
        handle.close()
        print(args.out.read_text(), end="")


if __name__ == "__main__":
    main()
