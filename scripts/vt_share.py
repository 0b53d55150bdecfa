#!/usr/bin/env python3
# ============================================================================
# vt_share.py    Threshold-voltage mix of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.MULTILINE)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    counts = Counter(FLAVOURS[match.group(2)] for match in CELL.finditer(args.netlist.read_text()))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cells found in {args.netlist}")
    print(f"{'Flavour':8} {'Cells':>7} {'Share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"{'All':8} {total:7d}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.slvt_limit:
        sys.exit(f"vt_share: SLVT share {share:.1f}% is above {args.slvt_limit}%")


if __name__ == "__main__":
    main()
