# ============================================================================
# gds_read_back.py    Block GDS read back in KLayout
# ============================================================================
# Run as: klayout -zz -rd gds=... -rd block=... -rd lef=... -rd def_file=...
#         -rd tech=... [-rd child_lef=...] -r scripts/gds_read_back.py

import re
import sys
from collections import Counter
from pathlib import Path

import pya

# Macros that the kit gives no layout, left empty by the stream-out
NO_LAYOUT = re.compile(r"^fakeregfile_")


def fail_now(text: str) -> None:
    print(f"gds read-back: {text}")
    sys.exit(1)


def lef_macro(path: Path, name: str) -> tuple:
    """SIZE and the metal layers of the OBS of one MACRO."""
    if not path.is_file():
        fail_now(f"{path} is missing")
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        fail_now(f"{path} has no MACRO {name}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.M | re.S)
    metals = re.findall(r"LAYER\s+(M\d+)\s*;", obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), sorted(set(metals), key=lambda m: int(m[1:]))


def def_components(path: Path) -> Counter:
    """Instances of each master in the DEF's COMPONENTS."""
    if not path.is_file():
        fail_now(f"{path} is missing")
    counts = Counter()
    inside = False
    with path.open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    if not counts:
        fail_now(f"{path} has no COMPONENTS")
    return counts


def layer_names(path: Path) -> dict:
    """(layer, datatype) -> name, from the LEF/DEF layer map of the KLayout technology."""
    if not path.is_file():
        fail_now(f"{path} is missing")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", path.read_text()):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail_now(f"{path} holds no layer map")
    return names


block_name = block  # noqa: F821 - set by klayout -rd
(width, height), metals = lef_macro(Path(lef), block_name)  # noqa: F821
components = def_components(Path(def_file))  # noqa: F821
names = layer_names(Path(tech))  # noqa: F821
children = {}
if "child_lef" in globals() and child_lef:  # noqa: F821
    for child in child_lef.split():  # noqa: F821
        child_name = Path(child).stem
        children[child_name] = lef_macro(Path(child), child_name)[0]

layout = pya.Layout()
try:
    layout.read(gds)  # noqa: F821
except RuntimeError as error:
    fail_now(f"{gds} does not read: {error}")  # noqa: F821
failures = []

# ----------------------------------------------------------------------------
# Top cell and outline
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [block_name]:
    failures.append(f"top cells {tops}, expected [{block_name}]")
top = layout.cell(block_name)
if top is None:
    fail_now(f"no cell {block_name}")
box = top.dbbox()
outline = (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
if outline != (0.0, 0.0, round(width, 4), round(height, 4)):
    failures.append(f"bounding box {outline} um, LEF SIZE {width} BY {height}")

# ----------------------------------------------------------------------------
# Cells against the DEF's components
# ----------------------------------------------------------------------------
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
empty = []
for master, count in sorted(components.items()):
    cell = layout.cell(master)
    if cell is None:
        failures.append(f"{master} ({count} in the DEF) is not in the GDS")
        continue
    if placed[master] != count:
        failures.append(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")
    if cell.bbox().empty():
        empty.append(master)
        if not NO_LAYOUT.match(master):
            failures.append(f"{master} has no layout")
for child_name, (child_width, child_height) in children.items():
    cell = layout.cell(child_name)
    if cell is None or cell.bbox().empty():
        failures.append(f"{child_name} is not merged in")
        continue
    child_box = cell.dbbox()
    if (round(child_box.width(), 4), round(child_box.height(), 4)) != (round(child_width, 4), round(child_height, 4)):
        failures.append(f"{child_name} is {child_box.width()} x {child_box.height()} um, LEF {child_width} x {child_height}")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        used.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
for metal in metals:
    if metal not in used:
        failures.append(f"{metal} is obstructed in the LEF but holds no shape")

print(f"gds read-back {block_name}: top cell {top.name}, {outline[2]} x {outline[3]} um, "
      f"{layout.cells()} cells, {len(used)} layers with shapes")
matched = sum(min(placed[master], count) for master, count in components.items())
print(f"  instances of the DEF's {len(components)} masters: {matched} of {sum(components.values())} placed")
print(f"  without layout: {' '.join(empty) if empty else 'none'}")
for child_name in children:
    print(f"  merged: {child_name}, {placed[child_name]} instances")
print(f"  layers: {' '.join(sorted(used))}")
for failure in failures[:20]:
    print(f"FAIL {failure}")
print(f"gds read-back {block_name}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
