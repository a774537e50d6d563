#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's sources, since sign-off reads every path from the project root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("copy", help="the copy's folder, from the project root")
    args = parser.parse_args()

    path = Path(args.design)
    design = json.loads(path.read_text())
    copy = args.copy.rstrip("/")

    # Sources and bench files that the patches may change
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
    bench["inc"] = [copy if name == "." else f"{copy}/{name}" for name in bench.get("inc", [])]
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"{path}: {name} is missing")
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
