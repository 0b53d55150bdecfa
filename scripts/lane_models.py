#!/usr/bin/env python3
# ============================================================================
# lane_models.py    Lane model slack against flat timing
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# Lane pins fed from block ports or feeding them. Their budgets count from
# the mean clock arrival, which the flat session takes over every register and
# the top's session over the top's registers and lane pins, so they are listed
# but not judged.
PORT_PINS = re.compile(r"^(ld_|st_data|scan_in|scan_out|scan_enable|test_mode)")
FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)\s+limit")


def read_table(path: Path) -> dict:
    if not path.is_file():
        sys.exit(f"lane models: {path} is missing")
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["lane", "pin", "direction", "setup_ps", "hold_ps"]:
            sys.exit(f"lane models: {path} has columns {reader.fieldnames}")
        for row in reader:
            rows[(row["lane"], row["pin"])] = row
    if not rows:
        sys.exit(f"lane models: {path} has no rows")
    return rows


def read_figures(path: Path) -> dict:
    if not path.is_file():
        sys.exit(f"lane models: {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name not in figures:
            sys.exit(f"lane models: {path} gives no {name}")
    return figures


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True, help="flat session's lane pin table")
    parser.add_argument("--model", type=Path, required=True, help="model session's lane pin table")
    parser.add_argument("--flat-log", type=Path, required=True, help="log of flat_timing.tcl, same corner and mode")
    parser.add_argument("--model-log", type=Path, required=True, help="log of the model session")
    parser.add_argument("--tolerance", type=float, default=30.0,
                        help="ps by which the model may read more slack than flat at a register pin")
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    flat_figures = read_figures(args.flat_log)
    model_figures = read_figures(args.model_log)
    failures = []

    if set(flat) != set(model):
        only_flat = sorted(set(flat) - set(model))[:5]
        only_model = sorted(set(model) - set(flat))[:5]
        failures.append(f"pin lists differ: flat only {only_flat}, model only {only_model}")

    # Model minus flat, by group and check
    differences = {}
    unmatched = []
    held = set()
    for key in sorted(set(flat) & set(model)):
        group = "port" if PORT_PINS.match(key[1]) else "register"
        # A pin without any check on the model is one that the lane's
        # constraints of this mode hold constant
        if model[key]["setup_ps"] == model[key]["hold_ps"] == "" and flat[key]["setup_ps"] != "":
            held.add(key[1])
            continue
        for side in ("setup_ps", "hold_ps"):
            flat_value, model_value = flat[key][side], model[key][side]
            if (flat_value == "") != (model_value == ""):
                unmatched.append(f"{key[0]}/{key[1]} {side[:-3]}: flat '{flat_value}', model '{model_value}'")
                continue
            if flat_value == "":
                continue
            difference = float(model_value) - float(flat_value)
            differences.setdefault((group, side[:-3]), []).append((difference, f"{key[0]}/{key[1]}",
                                                                   float(flat_value), float(model_value)))
    if unmatched:
        failures.append(f"{len(unmatched)} pin checks timed in one session only, for example {unmatched[:3]}")

    print(f"{'Group':<9} {'Check':<6} {'Pins':>5} {'Flat worst':>11} {'Model worst':>12} "
          f"{'Model-flat min':>15} {'max':>8}  Most optimistic pin")
    for (group, side), values in sorted(differences.items()):
        values.sort()
        low, high = values[0], values[-1]
        flat_worst = min(value[2] for value in values)
        model_worst = min(value[3] for value in values)
        print(f"{group:<9} {side:<6} {len(values):>5} {flat_worst:>11.1f} {model_worst:>12.1f} "
              f"{low[0]:>15.1f} {high[0]:>8.1f}  {high[1]} (flat {high[2]:.1f}, model {high[3]:.1f})")
        if group == "register" and high[0] > args.tolerance:
            failures.append(f"{side} at {high[1]} reads {high[0]:.1f} ps more slack on the model than flat "
                            f"(tolerance {args.tolerance} ps)")
    for group in ("register", "port"):
        for side in ("setup", "hold"):
            if (group, side) not in differences:
                failures.append(f"no {group} pin has a {side} check")

    if held:
        print(f"\nTimed flat but held constant on the model: {' '.join(sorted(held))}")
    print(f"\nWhole design   flat: setup {flat_figures['setup_wns_ps']} ps, hold {flat_figures['hold_wns_ps']} ps"
          f"   model: setup {model_figures['setup_wns_ps']} ps, hold {model_figures['hold_wns_ps']} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lane models {args.model.stem}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
