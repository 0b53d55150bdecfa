#!/usr/bin/env python3
# ============================================================================
# vt_share.py    Threshold-voltage mix of a netlist or DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import NetlistError, kit_cells, read_verilog

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_def(path: Path):
    """Design name and cell count by master from a DEF's COMPONENTS section."""
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not design or not section:
        raise NetlistError(f"{path}: no DESIGN or COMPONENTS section")
    entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)) or any(len(entry) < 3 or entry[0] != "-" for entry in entries):
        raise NetlistError(f"{path}: COMPONENTS declares {section.group(1)} entries, {len(entries)} read")
    return design.group(1), Counter(entry[2] for entry in entries)


def masters(paths):
    """Cell count by master of every design read, child blocks left as masters."""
    designs = {}
    verilog = [path for path in paths if path.suffix != ".def"]
    for path in paths:
        if path.suffix == ".def":
            if not path.is_file():
                raise NetlistError(f"{path} is missing")
            name, counts = read_def(path)
            designs[name] = counts
    for name, module in read_verilog(verilog).items():
        designs[name] = Counter(instance.cell for instance in module.instances)
    children = {master for counts in designs.values() for master in counts}
    tops = [name for name in designs if name not in children]
    if len(tops) != 1:
        raise NetlistError(f"expected one top design, found {', '.join(tops) or 'none'}")
    return tops[0], designs


def flatten(name, designs, totals, copies=1):
    for master, count in designs[name].items():
        if master in designs:
            flatten(master, designs, totals, copies * count)
        else:
            totals[master] += copies * count


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", type=Path, help="netlist or DEF of the level, then those of its blocks")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        cells = kit_cells()
        top, designs = masters(args.designs)
    except NetlistError as error:
        sys.exit(f"vt_share: {error}")
    totals = Counter()
    flatten(top, designs, totals)

    # Fillers, decaps and taps are left out, because they only dilute the share
    counts = Counter()
    skipped = Counter()
    for master, count in totals.items():
        match = SUFFIX.search(master)
        if master not in cells:
            skipped[f"instances of {master} without its design"] += count
        elif cells[master].kind in ("physical", "macro") or not match:
            skipped[cells[master].kind] += count
        else:
            counts[FLAVOURS[match.group(1)]] += count
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cells in {top}")

    print(f"{'Flavour':8} {'Cells':>7} {'Share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'All':8} {total:7d}")
    skipped["macros"] = skipped.pop("macro", 0)
    skipped["fillers, decaps and taps"] = skipped.pop("physical", 0)
    print("Not counted: " + ", ".join(f"{count} {kind}" for kind, count in skipped.items()))
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.slvt_limit else "FAIL"
    print(f"{verdict}  {top} SLVT share {share:.1f}% of {total} cells (limit {args.slvt_limit:g}%)")
    if verdict == "FAIL":
        sys.exit(f"vt_share: SLVT share {share:.1f}% is above {args.slvt_limit:g}%")


if __name__ == "__main__":
    main()
