#!/usr/bin/env python3
# FP32 conversion totals of the NaN patch

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^RESULT fp32 first (\d+) end (\d+) checked (\d+) mismatches (\d+) seconds \S+$")
NANS = re.compile(r"^NANS fp32 first (\d+) end (\d+) nans (\d+)$")
WALL = re.compile(r"^Wall time: (\d+) s$")
NAN_RANGES = [(0x7F800001, 0x80000000), (0xFF800001, 0x100000000)]


def nans_below(end):
    return sum(max(0, min(high, end) - low) for low, high in NAN_RANGES)


def main():
    parser = argparse.ArgumentParser(description="Add up the FP32 sweep of the conversion check.")
    parser.add_argument("--out", type=Path, required=True, help="folder of run_conversions.py")
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--status", type=int, required=True, help="exit status of run_conversions.py")
    args = parser.parse_args()

    # Read every worker log
    size = args.limit or 1 << 32
    inputs = checked = mismatches = nans = 0
    problems = []
    logs = sorted((args.out / "logs").glob("fp32_*.log"))
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        results = [RESULT.match(line) for line in lines if RESULT.match(line)]
        counts = [NANS.match(line) for line in lines if NANS.match(line)]
        if len(results) != 1 or len(counts) != 1:
            problems.append(f"{log.name}: {len(results)} RESULT and {len(counts)} NANS lines")
            continue
        first, end = int(results[0].group(1)), int(results[0].group(2))
        inputs += end - first
        checked += int(results[0].group(3))
        mismatches += int(results[0].group(4))
        nans += int(counts[0].group(3))
        if int(counts[0].group(3)) != nans_below(end) - nans_below(first):
            problems.append(f"{log.name}: {counts[0].group(3)} NaNs in {first}..{end}")
    wall = [WALL.match(line).group(1) for line in (args.out / "summary.txt").read_text().splitlines()
            if WALL.match(line)] if (args.out / "summary.txt").is_file() else []

    # Judge the sweep
    if not logs or inputs != size or checked != size:
        problems.append(f"{checked} of {size} inputs checked over {len(logs)} ranges")
    if nans != nans_below(size):
        problems.append(f"{nans} NaNs counted, {nans_below(size)} expected")
    if mismatches or args.status != 0 or not wall:
        problems.append(f"{mismatches} mismatches, run_conversions.py exit status {args.status}")
    verdict = "FAIL" if problems else "PASS"
    print(f"eco-conversions: {verdict}, {checked:,d} FP32 inputs, {nans:,d} NaNs, {mismatches:,d} mismatches, "
          f"{len(logs)} ranges, wall {wall[0] if wall else '?'} s")
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
