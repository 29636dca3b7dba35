#!/usr/bin/env python3
# NaN patch design description

import argparse
import json
import sys
from pathlib import Path

MOVED = ("rtl/", "tb/", "model/", "tests/cases/")


def moved(path, root):
    if path == "tests/cases" or path.startswith(MOVED):
        return f"{root}/{path}"
    return path


def relocate(item, root, count):
    if isinstance(item, dict):
        return {key: relocate(value, root, count) for key, value in item.items()}
    if isinstance(item, list):
        return [relocate(value, root, count) for value in item]
    if isinstance(item, str) and moved(item, root) != item:
        count.append(item)
        return moved(item, root)
    return item


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched copy.")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", default="build/eco/src", help="patched copy, relative to the repository root")
    parser.add_argument("--out", type=Path, default=Path("build/eco/design.json"))
    args = parser.parse_args()
    root = args.root.rstrip("/")

    design = json.loads(args.design.read_text())
    # Point the sources, the bench, the model and the vectors at the copy
    paths = []
    design = relocate(design, root, paths)
    missing = [path for path in paths if not Path(moved(path, root)).exists()]
    if missing:
        sys.exit(f"make_design: missing in {root}: {', '.join(missing)}")
    print(f"make_design: {len(paths)} paths moved to {root}")

    # The bench reads tests/cases unless told otherwise, which is the frozen vector set here. The
    # nan case runs inside the types run, since a bench may have twelve runs at most.
    plusargs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in plusargs]
    print(f"make_design: {len(plusargs)} runs")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_design: wrote {args.out}")


if __name__ == "__main__":
    main()
