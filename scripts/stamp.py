#!/usr/bin/env python3
# ============================================================================
# stamp.py    Content stamp of a flow stage's inputs
# ============================================================================
# The stamp file is rewritten only when the hash of its inputs changes, so make
# redoes a stage on new content and never on a new date alone.

import argparse
import hashlib
import sys
from pathlib import Path


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", help="files, folders, or NAME=VALUE settings")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for item in args.inputs:
        path = Path(item)
        if "=" in item and not path.exists():
            digest.update(f"setting {item}\n".encode())
            continue
        if not path.exists():
            sys.exit(f"stamp: input {item} is missing")
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            digest.update(f"file {file}\n".encode())
            digest.update(hashlib.sha256(file.read_bytes()).digest())

    line = digest.hexdigest() + "\n"
    if args.stamp.exists() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp} has new inputs")


if __name__ == "__main__":
    main()
