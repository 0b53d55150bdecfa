#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Shift mode of each block
# ----------------------------------------------------------------------------
# Ports held in shift (every other input is 0), clocks, and at the top the
# lane instances with the first scan bit of each
BLOCKS = {
    "fma_lane": {
        "clocks": ["clk"],
        "held":   {"test_mode": 1, "scan_enable": 1, "lane_reset": 0},
        "lanes":  {},
    },
    "flufftail": {
        "clocks": ["clk", "clk_reg"],
        "held":   {"test_mode": 1, "scan_en": 1, "rst_n": 1, "rst_reg_n": 1},
        "lanes":  {"u_lane0": 0, "u_lane1": 4, "u_lane2": 8, "u_lane3": 12},
    },
}
LANE = "fma_lane"
SCAN_FLOP = re.compile(r"^SDFH")
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
RESULT = re.compile(r"^CHAIN (\d+) length (\d+) checked (\d+) state_errors (\d+) output_errors (\d+) "
                    r"first_edge (-?\d+) first_flop (-?\d+)$", re.MULTILINE)


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist and chain order
# ----------------------------------------------------------------------------
def module_text(path: Path, name: str) -> str:
    if not path.is_file():
        raise ScanError(f"{path} is missing")
    text = path.read_text()
    match = re.search(rf"^module {re.escape(name)}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ScanError(f"{path}: no module {name}")
    return match.group()


def ports(text: str) -> list:
    found = [(direction, name, int(high) - int(low) + 1 if high else 1)
             for direction, high, low, name in DECLARATION.findall(text)]
    if not found:
        raise ScanError("no port declarations read")
    return found


def instances(text: str) -> list:
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]


# A database gets its netlist written by OpenROAD
def netlist_of(path: Path, name: str, work: Path) -> Path:
    if path.suffix != ".odb":
        return path
    if not path.is_file():
        raise ScanError(f"{path} is missing")
    verilog = work / f"{name}.v"
    script = work / f"write_{name}.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {verilog}\n")
    run(["openroad", "-threads", "1", "-exit", "-no_init", str(script)], work / f"write_{name}.log")
    return verilog


def read_chains(path: Path) -> dict:
    if not path.is_file():
        raise ScanError(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ScanError(f"{path}:{number}: cannot read {line!r}")
        flops = chains.setdefault(int(words[0]), [])
        if int(words[1]) != len(flops):
            raise ScanError(f"{path}:{number}: chain {words[0]} index {words[1]} out of order")
        flops.append(words[2])
    if not chains:
        raise ScanError(f"{path}: no chain")
    return chains


# Full scan: every scan flop of the netlist is in exactly one chain
def check_coverage(text: str, chains: dict, source: str) -> None:
    flops = {name for cell, name in instances(text) if SCAN_FLOP.match(cell)}
    listed = [name for order in chains.values() for name in order]
    if len(listed) != len(set(listed)):
        raise ScanError(f"{source}: a flop is listed twice")
    missing = flops - set(listed)
    unknown = set(listed) - flops
    if missing or unknown:
        raise ScanError(f"{source}: {len(missing)} scan flops in no chain (first {sorted(missing)[:3]}), "
                        f"{len(unknown)} listed flops not in the netlist (first {sorted(unknown)[:3]})")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Written from the Liberty functions of the cells that the netlists use. The
# clock gate's function is a state table, so it gets a latch and an AND.
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
FLOP = re.compile(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}")
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def expression(function: str) -> str:
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    return {"0": "1'b0", "1": "1'b1"}.get(text, text)


def cell_model(name: str, body: str) -> str:
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
    pins = []
    for index, (start, pin) in enumerate(starts):
        group = body[start:starts[index + 1][0] if index + 1 < len(starts) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
        function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', group)
        pins.append((pin, direction.group(1) if direction else "", function.group(1) if function else None))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _ in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if inputs:
        lines.append(f"    input  {', '.join(inputs)};")
    lines.append(f"    output {', '.join(outputs)};")

    if "clock_gating_integrated_cell" in body:
        if sorted(inputs + outputs) != ["CLK", "ENA", "GCLK", "SE"]:
            raise ScanError(f"clock gate {name} has pins {inputs + outputs}")
        lines += ["    reg enable;",
                  "    always @(CLK or ENA or SE)",
                  "        if (!CLK) enable = ENA | SE;",
                  "    assign GCLK = CLK & enable;",
                  "endmodule"]
        return "\n".join(lines)
    if re.search(r"\b(latch|statetable)\s*\(", body):
        raise ScanError(f"no model for latch {name}")

    flop = FLOP.search(body)
    if flop:
        state, inverse, group = flop.groups()
        settings = dict(ATTRIBUTE.findall(group))
        clock = settings["clocked_on"].strip()
        edges = [f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"]
        branches = []
        # Clear wins over preset unless clear_preset_var1 says otherwise
        order = ["preset", "clear"] if settings.get("clear_preset_var1") == "H" else ["clear", "preset"]
        for kind in order:
            if kind in settings:
                lines.append(f"    wire {kind} = {expression(settings[kind])};")
                edges.append(f"posedge {kind}")
                branches.append(f"if ({kind}) {state} <= 1'b{int(kind == 'preset')};")
        lines += [f"    reg  {state};", f"    wire {inverse} = ~{state};",
                  f"    always @({' or '.join(edges)})"]
        branches.append(f"{state} <= {expression(settings['next_state'])};")
        lines.append("        " + "\n        else ".join(branches))
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ScanError(f"{name}/{pin} has no function")
            lines.append(f"    assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells: set, work: Path) -> list:
    libraries = [ROOT / "build" / "kit" / "lib" / f"asap7_{group}_{flavour}_TT.lib"
                 for flavour in FLAVOURS for group in LIBERTY_GROUPS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise ScanError(f"kit Liberty missing (make kit): {' '.join(missing[:3])}")
    models = {}
    for library in libraries:
        text = library.read_text()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name in cells and name not in models:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                models[name] = cell_model(name, text[start:end])

    sources = []
    for cell in sorted(cells - set(models)):
        macro = ROOT / "macros" / f"{cell}.sv"
        if macro.is_file():
            sources.append(macro)
        elif PHYSICAL.match(cell):
            models[cell] = f"module {cell};\nendmodule"
        else:
            raise ScanError(f"no Liberty cell or macro model for {cell}")
    path = work / "cells.v"
    path.write_text("// cells.v    Generated by scripts/scan_shift.py from the kit's typical Liberty\n\n"
                    + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    return [path] + sources


# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------
def case_function(name: str, values: list) -> str:
    lines = [f"function automatic int {name}(int chain);", "    case (chain)"]
    lines += [f"        {index}: return {value};" for index, value in enumerate(values)]
    lines += ["        default: return 0;", "    endcase", "endfunction", ""]
    return "\n".join(lines)


def write_include(block: str, top_ports: list, chains: list, work: Path, sources: str) -> None:
    settings = BLOCKS[block]
    longest = max(len(flops) for _, _, flops in chains)
    lines = [f"// scan_chains.svh    Generated by scripts/scan_shift.py from {sources}", "",
             f"localparam int CHAINS  = {len(chains)};",
             f"localparam int LONGEST = {longest};", ""]

    connections = []
    for direction, name, width in top_ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"wire  {vector}{name};")
        elif name == "scan_in":
            lines.append(f"logic {vector}{name};")
        else:
            value = "shift_clock" if name in settings["clocks"] else f"{width}'d{settings['held'].get(name, 0)}"
            lines.append(f"wire  {vector}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"{block} dut (", ",\n".join(connections), ");", ""]

    lines.append(case_function("chain_length", [len(flops) for _, _, flops in chains]))
    lines.append(case_function("chain_in", [bit for bit, _, _ in chains]))
    lines.append(case_function("chain_out", [bit for bit, _, _ in chains]))

    lines.append("wire [LONGEST-1:0] state [CHAINS];")
    for index, (_, scope, flops) in enumerate(chains):
        bits = [f"{scope}\\{name} .QN" for name in reversed(flops)]
        if len(flops) < longest:
            bits.insert(0, f"{{{longest - len(flops)}{{1'b0}}}}")
        lines.append(f"assign state[{index}] = {{\n    " + ",\n    ".join(bits) + "};")
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run(command: list, log: Path) -> str:
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ScanError(f"{command[0]} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise ScanError(f"{command[0]} failed ({log}):\n{tail}")
    return result.stdout


def main() -> int:
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--block", required=True, choices=sorted(BLOCKS))
    parser.add_argument("--netlist", required=True, type=Path, help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of the netlist")
    parser.add_argument("--lane-netlist", type=Path, help="stitched fma_lane netlist or database, for the top")
    parser.add_argument("--lane-chains", type=Path, help="scan_chains.txt of the lane netlist")
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        settings = BLOCKS[arguments.block]
        arguments.work.mkdir(parents=True, exist_ok=True)
        netlist = netlist_of(arguments.netlist, arguments.block, arguments.work)
        text = module_text(netlist, arguments.block)
        own = read_chains(arguments.chains)
        check_coverage(text, own, str(netlist))
        chains = [(bit, "dut.", flops) for bit, flops in sorted(own.items())]
        netlists = [netlist]
        chain_files = [arguments.chains]
        cells = {cell for cell, _ in instances(text)}

        if settings["lanes"]:
            if not arguments.lane_netlist or not arguments.lane_chains:
                raise ScanError(f"{arguments.block} needs --lane-netlist and --lane-chains")
            lane_netlist = netlist_of(arguments.lane_netlist, LANE, arguments.work)
            lane_text = module_text(lane_netlist, LANE)
            lane = read_chains(arguments.lane_chains)
            check_coverage(lane_text, lane, str(lane_netlist))
            placed = {name for cell, name in instances(text) if cell == LANE}
            if placed != set(settings["lanes"]):
                raise ScanError(f"lane instances {sorted(placed)}, expected {sorted(settings['lanes'])}")
            for instance, offset in settings["lanes"].items():
                chains += [(offset + bit, f"dut.{instance}.", flops) for bit, flops in sorted(lane.items())]
            netlists.insert(0, lane_netlist)
            chain_files.append(arguments.lane_chains)
            cells |= {cell for cell, _ in instances(lane_text)}
        cells.discard(LANE)
        chains.sort()
        bits = [bit for bit, _, _ in chains]
        if len(bits) != len(set(bits)):
            raise ScanError(f"scan bits used twice: {bits}")

        sources = write_models(cells, arguments.work)
        write_include(arguments.block, ports(text), chains, arguments.work,
                      " and ".join(str(path) for path in chain_files))
        binary = arguments.work / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-o", str(binary), "-I", str(arguments.work), "-s", "scan_shift_tb",
             str(ROOT / "tb" / "scan_shift_tb.sv"), *map(str, sources), *map(str, netlists)],
            arguments.work / "iverilog.log")
        output = run(["vvp", "-n", str(binary)], arguments.work / "vvp.log")
    except ScanError as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    # Results
    results = RESULT.findall(output)
    if len(results) != len(chains) or "SHIFT DONE" not in output:
        print(f"scan shift: FAIL: {len(results)} of {len(chains)} chain results read "
              f"({arguments.work / 'vvp.log'})")
        return 1
    failures = 0
    for (bit, scope, flops), result in zip(chains, results):
        length, checked, state_errors, output_errors, first_edge, first_flop = map(int, result[1:])
        where = scope.removeprefix("dut.").rstrip(".") or arguments.block
        line = f"scan shift: scan_in[{bit}] -> scan_out[{bit}] {where:9s} {length:4d} flops {checked:5d} shifts checked"
        if state_errors or output_errors:
            failures += 1
            culprit = flops[first_flop] if 0 <= first_flop < len(flops) else "?"
            print(f"{line}  FAIL: {state_errors} state and {output_errors} output mismatches, "
                  f"first at edge {first_edge} on flop {first_flop} ({culprit})")
        else:
            print(f"{line}  pass")
    total = sum(len(flops) for _, _, flops in chains)
    verdict = "PASS" if failures == 0 else f"FAIL ({failures} chains)"
    print(f"scan shift: {arguments.block}: {len(chains)} chains, {total} flops: {verdict}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
