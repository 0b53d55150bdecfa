#!/usr/bin/env python3
# ============================================================================
# pin_order.py    Pin order file checked against the block's LEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
ROW = re.compile(r"^\s+(north|east|south|west)\s+(\d+)\s+(-?\d+\.\d{3})\s+(\S+)\s+(input|output|inout)\s+(\S+)$")
DIE = re.compile(r"^# die (\d+\.\d{3}) x (\d+\.\d{3}) um$")
# Offsets are written to 1 nm, the LEF holds the pin's shape to 1 nm
OFFSET_TOLERANCE = 0.0006


def read_lef(path: Path, block: str) -> tuple:
    """Size and signal pins of the block's MACRO: name -> (direction, layer, rect)."""
    if not path.is_file():
        sys.exit(f"pin order: {path} is missing")
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(block)}\s*$(.*?)^END {re.escape(block)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin order: {path} has no MACRO {block}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"pin order: MACRO {block} in {path} has no SIZE")
    pins = {}
    supplies = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M)
        rects = re.findall(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body, re.M)
        if not direction or len(layers) != 1 or len(rects) != 1:
            sys.exit(f"pin order: LEF pin {name} has {len(layers)} layers and {len(rects)} shapes, not one each")
        pins[name] = (direction.group(1).lower(), layers[0], tuple(float(value) for value in rects[0]))
    return (float(size.group(1)), float(size.group(2))), pins, supplies


def edge_and_offset(rect: tuple, width: float, height: float) -> list:
    x0, y0, x1, y1 = rect
    found = []
    if abs(y1 - height) < 1e-6:
        found.append(("north", (x0 + x1) / 2))
    if abs(x1 - width) < 1e-6:
        found.append(("east", (y0 + y1) / 2))
    if abs(y0) < 1e-6:
        found.append(("south", (x0 + x1) / 2))
    if abs(x0) < 1e-6:
        found.append(("west", (y0 + y1) / 2))
    return found


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", type=Path, help="pin order file")
    parser.add_argument("lef", type=Path, help="the block's LEF")
    parser.add_argument("--block", required=True)
    args = parser.parse_args()

    (width, height), lef_pins, supplies = read_lef(args.lef, args.block)
    if not args.pins.is_file():
        sys.exit(f"pin order: {args.pins} is missing")
    failures = []

    # Pin order file
    rows = []
    die = None
    for number, line in enumerate(args.pins.read_text().splitlines(), 1):
        if line.startswith("#"):
            match = DIE.match(line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"pin order: {args.pins} line {number} is not a pin row: {line!r}")
        edge, order, offset, layer, direction, name = match.groups()
        rows.append((edge, int(order), float(offset), layer, direction, name, number))
    if die is None:
        failures.append("no die line")
    elif abs(die[0] - width) > 0.0005 or abs(die[1] - height) > 0.0005:
        failures.append(f"die {die[0]} x {die[1]} um, LEF SIZE {width} BY {height}")

    # Edges in order, each numbered from 1 with rising offsets
    edge_sequence = [EDGES.index(row[0]) for row in rows]
    if edge_sequence != sorted(edge_sequence):
        failures.append("edges are not in the order north, east, south, west")
    for edge in EDGES:
        on_edge = [row for row in rows if row[0] == edge]
        if [row[1] for row in on_edge] != list(range(1, len(on_edge) + 1)):
            failures.append(f"{edge} edge is not numbered 1 to {len(on_edge)}")
        offsets = [row[2] for row in on_edge]
        if offsets != sorted(offsets):
            failures.append(f"{edge} edge offsets do not rise")

    # Every row against the LEF
    seen = set()
    for edge, order, offset, layer, direction, name, number in rows:
        if name in seen:
            failures.append(f"{name} is listed twice")
            continue
        seen.add(name)
        if name in supplies:
            failures.append(f"{name} is a supply pin")
            continue
        if name not in lef_pins:
            failures.append(f"{name} (line {number}) is not a pin of the LEF")
            continue
        lef_direction, lef_layer, rect = lef_pins[name]
        places = edge_and_offset(rect, width, height)
        if len(places) != 1:
            failures.append(f"{name} lies on {len(places)} edges in the LEF")
            continue
        lef_edge, lef_offset = places[0]
        if (edge, layer, direction) != (lef_edge, lef_layer, lef_direction):
            failures.append(f"{name}: {edge} {layer} {direction} here, {lef_edge} {lef_layer} {lef_direction} in the LEF")
        if abs(offset - lef_offset) > OFFSET_TOLERANCE:
            failures.append(f"{name}: offset {offset:.3f} um here, {lef_offset:.4f} um in the LEF")
    missing = sorted(set(lef_pins) - seen)
    if missing:
        failures.append(f"{len(missing)} LEF pins are not listed, for example {missing[:5]}")

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
    print(f"pin order {args.block}: {len(rows)} pins ({counts}), LEF {len(lef_pins)} signal pins "
          f"and supplies {' '.join(sorted(supplies))}, die {width} x {height} um")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    print(f"pin order {args.block}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
