#!/usr/bin/env python3
# ============================================================================
# power_ratios.py    Idle and one-pipe power against full load
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIB_DIR = ROOT / "build/kit/lib"
THRESHOLDS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
MACRO_MODELS = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64")

# Bench run, and the FIGURE names that bound its measured window
RUNS = {
    "workload": ("fma_per_cycle_start_ns", "fma_per_cycle_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "onepipe": ("onepipe_fma_per_cycle_start_ns", "onepipe_fma_per_cycle_end_ns"),
}

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"""

# Only the SRAM models are left out of the dump. A file taken out of it also
# takes out every module that Verilator inlines into its own, so the testbench
# stays in, and its large arrays are left out by their depth alone.
TRACE_CONTROL = """`verilator_config
tracing_off -file "*/macros/*"
"""


def fail(message: str) -> None:
    sys.exit(f"power ratios: {message}")


def run(command: list, log: Path, timeout: int) -> str:
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        fail(f"{' '.join(map(str, command[:3]))} ... exited {result.returncode}, see {log}\n{tail}")
    return result.stdout


# Netlists of the top and the lane. The flat session finds the SPEF of each
# by the same views unless TOP_SPEF and LANE_SPEF name them.
NETLISTS = {
    "final": {"TOP_NETLIST": "build/flufftail/6_finish.v", "LANE_NETLIST": "build/fma_lane/6_finish.v"},
    "placed": {"TOP_NETLIST": "build/timing_checks/placed/flufftail.v",
               "LANE_NETLIST": "build/timing_checks/placed/fma_lane.v"},
}


def netlists(views: str) -> dict:
    paths = {}
    for key, default in NETLISTS[views].items():
        paths[key] = os.environ.get(key) or default
        if not (ROOT / paths[key]).is_file():
            fail(f"{key} {paths[key]} does not exist")
    return paths


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(work: Path, files: list) -> Path:
    libraries = [KIT_LIB_DIR / f"asap7_{group}_{vt}_TT.lib" for vt in THRESHOLDS for group in GROUPS]
    for library in libraries:
        if not library.is_file():
            fail(f"{library} is missing: run make kit")
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], work / "cells.log", 600)

    # Yosys reads no statetable, so the clock gates get a model of their own
    gates = set()
    for library in libraries:
        gates.update(re.findall(r"cell\s*\((ICG\w+)\)", library.read_text()))
    text = models.read_text() + "".join(ICG_MODEL.format(name=name) for name in sorted(gates))
    models.write_text(text)

    defined = set(re.findall(r"^module\s+(\w+)", text, re.M)) | set(MACRO_MODELS) | {"fma_lane"}
    used = set()
    for netlist in files:
        used.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", (ROOT / netlist).read_text(), re.M))
    used -= {"module", "input", "output", "wire", "assign", "inout"}
    missing = sorted(used - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing[:10])}")
    return models


# ----------------------------------------------------------------------------
# Netlist bench
# ----------------------------------------------------------------------------
def build_bench(work: Path, models: Path, paths: dict, design: dict, jobs: int) -> Path:
    control = work / "tracing.vlt"
    control.write_text(TRACE_CONTROL)
    sources = [str(models)] + [f"macros/{name}.sv" for name in MACRO_MODELS]
    sources += [paths["LANE_NETLIST"], paths["TOP_NETLIST"]] + design["bench"]["files"]
    sources += ["flow/lib/power_trace.sv", str(control)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
               "--x-initial", "unique", "--trace", "--trace-underscore", "--top-module", "power_trace",
               "--Mdir", str(work / "obj"), "-o", "bench", "--build-jobs", str(jobs), "--output-split", "20000",
               "-Itb"] + sources
    run(command, work / "build.log", 7200)
    return work / "obj" / "bench"


def figures(text: str) -> dict:
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        found[name] = float(value)
    return found


def simulate(bench: Path, work: Path, name: str, period: float) -> Path:
    common = [str(bench), "+verilator+seed+1", f"+test={name}", f"+period_ns={period}"]

    # The whole run first, which must pass on the netlist and gives the window
    text = run(common, work / f"{name}.log", 1800)
    lines = text.strip().splitlines()
    if "BENCH FAIL" in text or not any(line.strip() == "BENCH PASS" for line in lines[-5:]):
        fail(f"+test={name} does not pass on the netlist, see {work / f'{name}.log'}")
    start_name, end_name = RUNS[name]
    found = figures(text)
    if start_name not in found or end_name not in found:
        fail(f"+test={name} printed no {start_name} and {end_name}")
    start, end = found[start_name], found[end_name]
    if not 0 < start < end:
        fail(f"+test={name} window {start} to {end} ns is empty")

    # The same run again, dumped over the window only
    vcd = work / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    text = run(common + [f"+power_vcd={vcd}", f"+power_start_ns={start}", f"+power_end_ns={end}"],
               work / f"{name}_window.log", 3600)
    if f"POWER WINDOW {start:.1f} {end:.1f}" not in text or not vcd.is_file():
        fail(f"+test={name} wrote no dump of the window {start} to {end} ns")
    print(f"{name}: window {start:.1f} to {end:.1f} ns ({(end - start) / period:.0f} cycles), {vcd}")
    return vcd


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", choices=("final", "placed"), default="final")
    parser.add_argument("--work", default="build/timing_checks/power")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    paths = netlists(args.views)
    design = json.loads((ROOT / "designs/flufftail.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # The bench is built again whenever a netlist or a bench file has changed
    sources = [paths["TOP_NETLIST"], paths["LANE_NETLIST"], "flow/lib/power_trace.sv", __file__]
    sources += design["bench"]["files"] + [f"macros/{name}.sv" for name in MACRO_MODELS]
    stamp = json.dumps({source: os.stat(ROOT / source).st_mtime_ns for source in sources}, sort_keys=True)
    bench = work / "obj" / "bench"
    stamp_file = work / "bench.stamp"
    if not (bench.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp):
        stamp_file.unlink(missing_ok=True)
        models = cell_models(work, [paths["TOP_NETLIST"], paths["LANE_NETLIST"]])
        bench = build_bench(work, models, paths, design, args.jobs)
        stamp_file.write_text(stamp)
    dumps = {name: simulate(bench, work, name, period) for name in RUNS}

    environment = dict(os.environ, VIEWS=args.views, CORNER="TT", MODE="func", REPORT_DIR=str(work),
                       POWER_RUNS=" ".join(f"{name} {path}" for name, path in dumps.items()), **paths)
    result = subprocess.run(["sta", "-threads", str(args.jobs), "-no_init", "-exit", "flow/lib/power_ratios.tcl"],
                            cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "power.log").write_text(result.stdout)
    print("\n".join(line for line in result.stdout.splitlines()
                    if re.match(r"(FIGURE|NOTE|power|leakage|activity|Error)", line)))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
