#!/usr/bin/env python3
# ============================================================================
# bank_enables.py    Macro enables against accesses in bench runs
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

from scan_shift import ScanError, instances, module_text, write_models

LANES = 4
BANKS = 4
SLOTS = 6
UNIFORM_SOURCES = (8, 9)


class CheckError(Exception):
    pass


# ============================================================================
# Trace wrapper
# ============================================================================
# The bench runs unchanged inside a wrapper whose own wires copy the signals
# below by hierarchical reference, and only the wrapper's wires are traced.
# The lanes' own loads are taken at their ports, which the netlists keep.
class Design:
    """References into the RTL, where every name is a plain hierarchical path."""

    top = "bench.dut"

    def __str__(self):
        return "RTL"

    def macro(self, *path):
        return ".".join([self.top, *path])

    def register(self, name, width=1):
        return f"{self.top}.{name}"


class Netlists(Design):
    """References into the final netlists, which keep the RTL's instance names
    as escaped identifiers and name each register bit's flop NAME_reg."""

    def __init__(self, top_netlist: Path, lane_netlist: Path):
        self.instances = {}
        for path, module in ((top_netlist, "flufftail"), (lane_netlist, "fma_lane")):
            try:
                text = module_text(path, module)
            except ScanError as error:
                raise CheckError(str(error))
            self.instances[module] = {name: cell for cell, name in instances(text)}
        self.top_netlist, self.lane_netlist = top_netlist, lane_netlist
        self.cells = {cell for found in self.instances.values() for cell in found.values()}
        lanes = sorted(name for name, cell in self.instances["flufftail"].items() if cell == "fma_lane")
        if lanes != [f"u_lane{lane}" for lane in range(LANES)]:
            raise CheckError(f"{top_netlist}: lane instances {', '.join(lanes) or 'none'}")

    def __str__(self):
        return f"netlists {self.top_netlist} and {self.lane_netlist} in each lane"

    def name(self, text):
        return text if re.fullmatch(r"\w+", text) else f"\\{text} "

    def macro(self, *path):
        if path[0].startswith("u_lane"):
            module, scope, inside = "fma_lane", f"{self.top}.{path[0]}", ".".join(path[1:])
        else:
            module, scope, inside = "flufftail", self.top, ".".join(path)
        if not self.instances[module].get(inside, "").startswith("fakeregfile_"):
            raise CheckError(f"the {module} netlist has no macro {inside}")
        return f"{scope}.{self.name(inside)}"

    def register(self, name, width=1):
        bits = []
        for index in reversed(range(width)):
            flop = f"{name}[{index}]_reg" if width > 1 else f"{name}_reg"
            cell = self.instances["flufftail"].get(flop)
            if cell is None:
                raise CheckError(f"the flufftail netlist has no flop {flop}")
            reference = f"{self.top}.{self.name(flop)}"
            bits.append(f"~{reference}.QN" if re.match(r"SDFH|DFF\w*QN", cell) else f"{reference}.Q")
        return bits[0] if width == 1 else "{" + ", ".join(bits) + "}"


def signals(design, reuse_entries):
    """Wrapper wire name, width and expression."""
    wires = [("clk", 1, "bench.clk")]
    for lane in range(LANES):
        ports = f"{design.top}.u_lane{lane}"
        wires += [(f"lane{lane}_reset", 1, f"{ports}.lane_reset"),
                  (f"lane{lane}_operand_load", SLOTS, f"{ports}.operand_load"),
                  (f"lane{lane}_reuse_load", SLOTS * reuse_entries, f"{ports}.reuse_load"),
                  (f"lane{lane}_source", 5 * SLOTS, f"{ports}.operand_source")]
        for bank in range(BANKS):
            macro = design.macro(f"u_lane{lane}", f"g_bank[{bank}]", "u_bank", "u_macro")
            wires += macro_wires(f"lane{lane}_bank{bank}", macro)
    for slot in range(2):
        wires += macro_wires(f"queue{slot}", design.macro("u_queue", f"u_slot{slot}", "u_macro"))
    wires += macro_wires("uniform", design.macro("u_uniform", "u_macro"))
    wires += [("core_reset", 1, design.register("core_reset")),
              ("queue_stored", 6, design.register("u_queue.stored", 6)),
              ("link_accept", 1, "bench.sched_valid & bench.sched_ready"),
              ("regport_fetch", 1, design.register("u_register_port.fetching"))]
    return wires


def macro_wires(name, macro):
    mask = f"{macro}.wmask_in"
    return [(f"{name}_rclk", 1, f"{macro}.rclk"), (f"{name}_ren", 1, f"{macro}.ren_in"),
            (f"{name}_wclk", 1, f"{macro}.wclk"), (f"{name}_wen", 1, f"{macro}.wen_in"),
            (f"{name}_wmask", 1, f"|{mask}")]


def wrapper(wires):
    lines = ["// Generated by scripts/bank_enables.py", "`timescale 1ns/1ps", "module bank_trace;", "",
             "    flufftail_tb bench ();", ""]
    for name, width, expression in wires:
        lines.append(f"    wire [{width - 1}:0] {name} = {expression};")
    lines += ["", "    string trace_file;", "    initial begin",
              "        if (!$value$plusargs(\"trace_file=%s\", trace_file)) trace_file = \"bank_trace.vcd\";",
              "        $dumpfile(trace_file);", "        $dumpvars(1, bank_trace);", "    end", "",
              "endmodule", ""]
    return "\n".join(lines)


# Kit cells that the RTL instantiates, for Verilator
CELL_MODELS = """// Generated by scripts/bank_enables.py
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
    logic state;
    always @(posedge CLK or negedge SETN or negedge RESETN)
        if (!SETN) state <= 1'b1;
        else if (!RESETN) state <= 1'b0;
        else state <= D;
    assign QN = ~state;
endmodule
"""


# ============================================================================
# Trace reading
# ============================================================================
def cycles(path: Path, names):
    """For each time at which a traced wire rises: whether clk rose, the values just before, and what rose."""
    codes = {}
    values = {}
    lines = iter(path.read_text().splitlines())
    scopes = []
    for line in lines:
        words = line.split()
        if words[:1] == ["$scope"]:
            scopes.append(words[2])
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif words[:1] == ["$var"] and scopes[-1:] == ["bank_trace"]:
            codes.setdefault(words[3], []).append(re.sub(r"\[.*$", "", words[4]))
        elif words[:1] == ["$enddefinitions"]:
            break
    found = {name for group in codes.values() for name in group}
    missing = sorted(set(names) - found)
    if missing:
        raise CheckError(f"{path}: not traced: {', '.join(missing[:6])}")
    changes = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line.startswith("#"):
            yield from apply(changes, codes, values)
            changes = []
            continue
        if line[0] in "rRsS":
            continue
        match = re.fullmatch(r"[bB]([01xXzZ]+)\s+(\S+)|([01xXzZ])(\S+)", line)
        if not match:
            raise CheckError(f"{path}: cannot read {line!r}")
        text = match.group(1) or match.group(3)
        code = match.group(2) or match.group(4)
        changes.append((code, text))
    yield from apply(changes, codes, values)


def apply(changes, codes, values):
    rose = set()
    for code, text in changes:
        for name in codes.get(code, []):
            if text == "1" and values.get(name) == "0":
                rose.add(name)
    if rose:
        yield "clk" in rose, dict(values), rose
    for code, text in changes:
        for name in codes.get(code, []):
            values[name] = text


def number(values, name):
    text = values.get(name)
    if text is None or re.search(r"[xXzZ]", text):
        return None
    return int(text, 2)


# ============================================================================
# Accesses
# ============================================================================
# A read is enabled when ren_in is high at the rising clock edge. It is an
# access when its data is used at the next edge: an operand register or reuse
# entry of that lane loads a half of the bank (bank macros), a lane operand or
# the register port loads the uniform word (uniform macro), or the queue held a
# pair to read (queue macros). A lane registers its operand loads and source
# codes at the edge that samples the read, so they are read at its ports in the
# same cycle as the read enable. A read whose use a reset cancels is counted
# apart and is not a miss. The lane's reset register follows its lane_reset
# port by one edge. A write is enabled when wen_in is high at the edge. It is
# an access when at least one half is unmasked, and for a queue macro when the
# scheduler link accepted a pair at the edge before.
class Tally:
    def __init__(self):
        self.counts = {key: 0 for key in ("reads", "read_misses", "reset_reads", "writes", "write_misses",
                                          "clock_misses")}
        self.first_miss = None

    def miss(self, key, edge):
        self.counts[key] += 1
        if self.first_miss is None:
            self.first_miss = edge


def loads_from(values, lane, reuse_entries, sources):
    load = number(values, f"lane{lane}_operand_load")
    reuse = number(values, f"lane{lane}_reuse_load")
    source = number(values, f"lane{lane}_source")
    if load is None or reuse is None or source is None:
        return None
    for slot in range(SLOTS):
        takes = (load >> slot) & 1 or (reuse >> (slot * reuse_entries)) & ((1 << reuse_entries) - 1)
        if takes and (source >> (5 * slot)) & 31 in sources:
            return True
    return False


def check_run(trace: Path, wires, reuse_entries, macros):
    tallies = {name: Tally() for name in macros}
    window = deque(maxlen=3)
    edge = 0
    names = [name for name, _, _ in wires]
    for clock_edge, values, rose in cycles(trace, names):
        if not clock_edge:
            for name, tally in tallies.items():
                if rose & {f"{name}_rclk", f"{name}_wclk"}:
                    tally.miss("clock_misses", edge)
            continue
        window.append((values, rose))
        edge += 1
        if len(window) < 3:
            continue
        (before, _), (now, now_rose), (after, _) = window
        for name, tally in tallies.items():
            read = number(now, f"{name}_ren")
            write = number(now, f"{name}_wen")
            if read is None or write is None:
                continue
            if read:
                tally.counts["reads"] += 1
                if name.startswith("lane"):
                    reset = [number(before, f"{name[:5]}_reset"), number(now, f"{name[:5]}_reset")]
                else:
                    reset = [number(now, "core_reset"), number(after, "core_reset")]
                if read_access(name, now, after, reuse_entries):
                    pass
                elif any(reset):
                    tally.counts["reset_reads"] += 1
                else:
                    tally.miss("read_misses", edge - 1)
            if write:
                tally.counts["writes"] += 1
                accepted = number(before, "link_accept") if name.startswith("queue") else 1
                if not (number(now, f"{name}_wmask") and accepted):
                    tally.miss("write_misses", edge - 1)
            # A gated port clock may rise only at an edge with its enable high
            for port, enable in (("rclk", read), ("wclk", write)):
                if f"{name}_{port}" in now_rose and not enable:
                    tally.miss("clock_misses", edge - 1)
    if edge < 10:
        raise CheckError(f"{trace}: only {edge} clock edges")
    return edge, tallies


def read_access(name, now, after, reuse_entries):
    match = re.fullmatch(r"lane(\d)_bank(\d)", name)
    if match:
        bank = int(match.group(2))
        return bool(loads_from(now, int(match.group(1)), reuse_entries, (2 * bank, 2 * bank + 1)))
    if name == "uniform":
        lanes = [loads_from(now, lane, reuse_entries, UNIFORM_SOURCES) for lane in range(LANES)]
        return any(lanes) or bool(number(after, "regport_fetch"))
    return bool(number(now, "queue_stored"))


# ============================================================================
# Build and runs
# ============================================================================
def run(command, log: Path, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed, see {log}")
    return result.stdout


def build(out: Path, design_file: Path, design, timeout):
    spec = json.loads(design_file.read_text())
    wires = signals(design, reuse_entry_count())
    (out / "bank_trace.sv").write_text(wrapper(wires))
    if isinstance(design, Netlists):
        try:
            sources = [str(path) for path in write_models(design.cells - {"fma_lane"}, out)]
        except ScanError as error:
            raise CheckError(str(error))
        sources += [str(design.lane_netlist), str(design.top_netlist)]
    else:
        (out / "cells.sv").write_text(CELL_MODELS)
        sources = [str(out / "cells.sv")] + sorted(str(path) for path in Path("macros").glob("*.sv"))
        sources += [name for name in spec["files"] if not name.startswith("macros/")]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--trace-depth", "1", "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
               "--top-module", "bank_trace", "--Mdir", str(out / "obj"), "-o", "bench", "-Irtl", "-Itb",
               "-CFLAGS", "-O1"] + sources + spec["bench"]["files"] + [str(out / "bank_trace.sv")]
    run(command, out / "verilator.log", timeout)
    return wires


def reuse_entry_count():
    match = re.search(r"REUSE_ENTRIES\s*=\s*(\d+)", Path("rtl/flufftail_pkg.sv").read_text())
    if not match:
        raise CheckError("rtl/flufftail_pkg.sv gives no REUSE_ENTRIES")
    return int(match.group(1))


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="bench runs (+test=NAME), by default every run of the design")
    parser.add_argument("--design", type=Path, default=Path("designs/flufftail.json"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/bank"))
    parser.add_argument("--trace", type=Path, help="check this trace instead of building and running the bench")
    parser.add_argument("--netlist", type=Path, help="final netlist of the top, simulated instead of the RTL")
    parser.add_argument("--lane-netlist", type=Path, help="final netlist of the lane, for each lane instance")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.lane_netlist):
        parser.error("--netlist and --lane-netlist go together")

    macros = [f"lane{lane}_bank{bank}" for lane in range(LANES) for bank in range(BANKS)]
    macros += ["queue0", "queue1", "uniform"]
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        entries = reuse_entry_count()
        design = Netlists(args.netlist, args.lane_netlist) if args.netlist else Design()
        if args.trace:
            wires = signals(design, entries)
            traces = {args.trace.stem: args.trace}
        else:
            wires = build(args.out, args.design, design, args.timeout)
            runs = args.runs or [re.search(r"\+test=(\w+)", plusargs).group(1)
                                 for plusargs in json.loads(args.design.read_text())["bench"]["plusargs"]]
            traces = {}
            for name in runs:
                trace = args.out / f"{name}.vcd"
                output = run([str(args.out / "obj" / "bench"), f"+test={name}", "+period_ns=1.176",
                              f"+trace_file={trace}"], args.out / f"{name}.log", args.timeout)
                last = [line for line in output.splitlines() if line.startswith("BENCH")]
                if last[-1:] != ["BENCH PASS"]:
                    failures.append(f"bench run {name}")
                    print(f"FAIL  bench run {name} did not pass ({args.out / name}.log), its trace is still checked")
                traces[name] = trace

        # Totals over the runs, for each macro
        print(f"Bench runs on the {design}")
        totals = {macro: Tally() for macro in macros}
        for name, trace in traces.items():
            edges, tallies = check_run(trace, wires, entries, macros)
            print(f"Run {name}: {edges} clock edges")
            for macro, tally in tallies.items():
                for key, count in tally.counts.items():
                    totals[macro].counts[key] += count
                if tally.first_miss and not totals[macro].first_miss:
                    totals[macro].first_miss = f"{name} edge {tally.first_miss}"
    except (CheckError, OSError, IndexError, ValueError) as error:
        sys.exit(f"bank_enables: {error}")

    for macro, tally in totals.items():
        counts = tally.counts
        misses = counts["read_misses"] + counts["write_misses"] + counts["clock_misses"]
        verdict = "FAIL" if misses else "PASS"
        if misses:
            failures.append(macro)
        first = f", first in {tally.first_miss}" if tally.first_miss else ""
        print(f"{verdict}  {macro:12} {counts['reads']:6d} reads {counts['read_misses']:4d} without access "
              f"({counts['reset_reads']} ended by reset), "
              f"{counts['writes']:6d} writes {counts['write_misses']:4d} without access, "
              f"{counts['clock_misses']:3d} port clock pulses without enable{first} (limit 0)")
    if failures:
        sys.exit(f"bank_enables: failed in {', '.join(failures)}")


if __name__ == "__main__":
    main()
