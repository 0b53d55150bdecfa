#!/usr/bin/env python3
# ============================================================================
# review_cases.py    Design review cases against pre-fix patches
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCHES = ROOT / "tests" / "review"
DESIGN = ROOT / "designs" / "flufftail.json"

# Entry, patch that restores the behaviour from before the fix, bench run, and
# the cases that must fail on the patch and pass on the design
ENTRIES = (
    ("R2", "r2_same_word_read.patch", "hazards", ("r2_same_word_read",)),
    ("R3", "r3_ldw_in_slot1.patch", "hazards", ("r3_ldw_in_slot1",)),
    ("R5", "r5_uniform_reuse_alias.patch", "hazards", ("r5_uniform_reuse_alias",)),
    ("R6", "r6_port_uniform_read.patch", "hazards", ("r6_port_under_uniform_traffic",)),
    ("R6", "r6_port_uniform_read.patch", "regport", ("r6_port_under_workload",)),
    ("R7", "r7_load_entry_gate.patch", "loads", ("r7_return_into_idle_block", "r7_return_behind_starved_store")),
    ("R8", "r8_reset_gates.patch", "resets", ("core_reset_mid_traffic", "both_resets_mid_traffic")),
    ("R8", "r8_lane_reset_release.patch", "first_pair",
     ("idle_core_reset_slot0", "idle_core_reset_slot1", "core_reset_mid_traffic", "both_resets")),
    ("R9", "r9_credit_reset.patch", "resets", ("after_resets",)),
    ("R14", "r14_head_load_write.patch", "loads", ("r14_late_load_bound",)),
    ("S1", "s1_partial_mask_bypass.patch", "hazards", ("extra1_partial_mask_bypass",)),
    ("S2", "s2_own_destination_reuse.patch", "hazards", ("extra2_own_destination_reuse",)),
    ("S3", "s3_acknowledge_reset.patch", "resets", ("extra3_core_reset_during_read",)),
)

# Entries whose fix is not in the RTL, or whose pre-fix behaviour no patch of it restores
NOT_RUN = (
    ("R1", "clock tree fix, covered by the insertion and skew script and flat hold timing"),
    ("R4", "no small patch restores it: a load write is decided three edges ahead, so a load whose LDW "
           "waited for the older FFMA's release at T+6 lands at T+9 at the earliest, after that FFMA's write "
           "at T+8"),
    ("R10", "workload definition in the specification, covered by the throughput figure"),
    ("R11", "clock-gating power, covered by the power-ratio script and not by a bench case"),
    ("R12", "floorplan fix, covered by the floorplan check script"),
    ("R13", "power flow fix, covered by the power report"),
)

# The two kit cells that the RTL instantiates, modelled from their Liberty
# functions. The kit's own Verilog models are built from UDPs, which Verilator
# does not simulate correctly.
CELLS = """\
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
    logic enable;
    always_latch
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D, input logic RESETN,
                                input logic SETN);
    logic state;
    always @(posedge CLK or negedge SETN or negedge RESETN)
        if (!SETN)
            state <= 1'b1;
        else if (!RESETN)
            state <= 1'b0;
        else
            state <= D;
    assign QN = ~state;
endmodule
"""


def bench_files():
    design = json.loads(DESIGN.read_text())
    period = design["clocks"][0]["period_ns"]
    return design["files"], design["bench"]["files"], period


def build(name, rtl, out):
    """Verilator build of the bench on one copy of the RTL; returns the binary or raises."""
    design_files, tb_files, _ = bench_files()
    cells = out.parent / "cells.sv"
    cells.write_text(CELLS)
    sources = [str(rtl / Path(file).name) if file.startswith("rtl/") else str(ROOT / file) for file in design_files]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique", "--top-module", "flufftail_tb",
        "--Mdir", str(out), "-o", "bench", "-j", "1",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        str(cells),
        *sorted(str(path) for path in (ROOT / "macros").glob("*.sv")),
        *sources, *(str(ROOT / file) for file in tb_files),
    ]
    log = out.parent / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = out / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise RuntimeError(f"{name}: build failed, see {log}")
    return binary


def prepare(name, patch, folder):
    """A copy of rtl/ with the patch applied; raises when the patch does not apply."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if patch is not None:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{name}: {patch.name} does not apply: {result.stdout.strip()}")
    return folder / "rtl"


def run_case(binary, run, case, log):
    """'pass' or 'fail' for one case; raises when the run cannot judge it."""
    _, _, period = bench_files()
    command = [str(binary), "+verilator+seed+1", f"+test={run}", f"+only={case}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{case}: time-out, see {log}")
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    started = any(line.startswith(f"CASE {case} start") for line in lines)
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if not started or not verdicts:
        raise RuntimeError(f"{case}: the run ended without reaching a verdict (exit {result.returncode}), see {log}")
    if f"CASE {case} PASS" in lines and verdicts[-1] == "BENCH PASS":
        return "pass"
    if any(re.match(rf"CASE {case} FAIL", line) for line in lines) or verdicts[-1].startswith("BENCH FAIL"):
        return "fail"
    raise RuntimeError(f"{case}: no case verdict, see {log}")


def judge(label, patch, cases, work):
    """Outcome of each (run, case) on one copy of the RTL, or the error that stopped it."""
    folder = work / label
    try:
        rtl = prepare(label, patch, folder)
        binary = build(label, rtl, folder / "obj")
        return {(run, case): run_case(binary, run, case, folder / f"{run}.{case}.log") for run, case in cases}
    except RuntimeError as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser(description="Run each review case on the design and on its pre-fix patch")
    parser.add_argument("--entries", nargs="*", help="review entries to run (default: all)")
    parser.add_argument("--jobs", type=int, default=3, help="builds at once")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "review", help="folder of the copies")
    arguments = parser.parse_args()

    chosen = [entry for entry in ENTRIES if not arguments.entries or entry[0] in arguments.entries]
    if not chosen:
        sys.exit(f"review_cases: no entry named {arguments.entries}")
    for _, patch, _, _ in chosen:
        if not (PATCHES / patch).is_file():
            sys.exit(f"review_cases: {PATCHES / patch} is missing")

    # One copy for the design and one for each patch
    jobs = {"design": (None, sorted({(run, case) for _, _, run, cases in chosen for case in cases}))}
    for _, patch, run, cases in chosen:
        label = Path(patch).stem
        jobs.setdefault(label, (PATCHES / patch, []))[1].extend((run, case) for case in cases)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {label: pool.submit(judge, label, patch, cases, arguments.work)
                   for label, (patch, cases) in jobs.items()}
        outcomes = {label: future.result() for label, future in futures.items()}

    # Verdicts
    failures = 0
    print(f"{'entry':<6} {'case':<32} {'design':<8} {'pre-fix':<8} verdict")
    for entry, patch, run, cases in chosen:
        for case in cases:
            results = []
            for label in ("design", Path(patch).stem):
                outcome = outcomes[label]
                results.append(outcome.get((run, case), "error") if isinstance(outcome, dict) else "error")
            good = results == ["pass", "fail"]
            failures += not good
            print(f"{entry:<6} {case:<32} {results[0]:<8} {results[1]:<8} {'PASS' if good else 'FAIL'}")
    for label, outcome in outcomes.items():
        if isinstance(outcome, str):
            print(f"error: {outcome}")
    for entry, reason in NOT_RUN:
        print(f"{entry:<6} not run: {reason}")
    print(f"{failures} of {sum(len(cases) for *_, cases in chosen)} review cases failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
