#!/usr/bin/env python3
# ============================================================================
# design_files.py    Synthesis file list of a design
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="designs/NAME.json")
    parser.add_argument("--field", choices=("files", "inc", "top"), default="files")
    args = parser.parse_args()
    if not args.design.is_file():
        sys.exit(f"design_files: {args.design} is missing")
    design = json.loads(args.design.read_text())
    if args.field == "top":
        print(design["top"])
        return
    # Macro models are simulation-only: synthesis reads the macros' Liberty as black boxes
    names = [name for name in design.get(args.field) or [] if not name.startswith("macros/")]
    missing = [name for name in names if not Path(name).exists()]
    if missing:
        sys.exit(f"design_files: {args.design} names missing files: {' '.join(missing)}")
    print(" ".join(names))


if __name__ == "__main__":
    main()
