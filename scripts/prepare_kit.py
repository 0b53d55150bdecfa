#!/usr/bin/env python3
# ============================================================================
# prepare_kit.py    Run-time Liberty copies for synthesis and timing
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64")


def unzip_cells(source: Path, target: Path) -> int:
    count = 0
    for group in GROUPS:
        for vt in THRESHOLDS:
            for corner in CORNERS:
                matches = sorted(source.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
                # SIMPLE RVT FF ships a later revision beside the 211120 one: keep the set consistent
                matches = [m for m in matches if "250407" not in m.name]
                if len(matches) != 1:
                    sys.exit(f"prepare_kit: expected one {group} {vt} {corner} library, found {len(matches)}")
                name = f"asap7_{group}_{vt}_{corner}.lib"
                opener = gzip.open if matches[0].suffix == ".gz" else open
                with opener(matches[0], "rb") as src, open(target / name, "wb") as dst:
                    shutil.copyfileobj(src, dst)
                count += 1
    return count


def strip_internal_power(text: str) -> tuple[str, int]:
    out = []
    removed = 0
    position = 0
    pattern = re.compile(r"internal_power\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    return "".join(out), removed


# The macro copies keep every timing arc and drop the internal power, because the
# kit charges 1.345 pJ per macro clock edge while sign-off counts 1.0 mW per SRAM.
def write_macros(source: Path, target: Path) -> None:
    for macro in MACROS:
        text = (source / f"{macro}.lib").read_text()
        stripped, removed = strip_internal_power(text)
        if removed == 0 or "internal_power" in stripped or stripped.count("timing()") != text.count("timing()"):
            sys.exit(f"prepare_kit: {macro}.lib was not stripped cleanly")
        (target / f"{macro}.lib").write_text(stripped)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    args.target.mkdir(parents=True, exist_ok=True)
    count = unzip_cells(source, args.target)
    write_macros(source, args.target)
    print(f"prepare_kit: {count} cell libraries and {len(MACROS)} macro views in {args.target}")


if __name__ == "__main__":
    main()
