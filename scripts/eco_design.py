#!/usr/bin/env python3
"""Design description of a patched copy: every path that the copy holds points into it."""

import argparse
import json
import sys
from pathlib import Path


def moved(path, copy, prefix):
    return f"{prefix}/{path}" if (copy / path).exists() else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.load(open(copy / "design.json"))
    prefix = args.copy.rstrip("/")
    for key in ("files", "inc"):
        design[key] = [moved(path, copy, prefix) for path in design.get(key, [])]
    for key in ("model",):
        if key in design:
            design[key] = moved(design[key], copy, prefix)
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy, prefix) for path in bench.get(key, [])]
    missing = [path for path in design["files"] + bench["files"] if not Path(path).exists()]
    if missing:
        sys.exit(f"error: missing design files {' '.join(missing)}")
    json.dump(design, open(args.output, "w"), indent=2)
    print(f"eco design: {len(design['files'])} RTL files and {len(bench['files'])} bench files from {prefix}")


if __name__ == "__main__":
    main()
