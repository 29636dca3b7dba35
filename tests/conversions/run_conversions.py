#!/usr/bin/env python3
"""Run the numeric conversion check over worker processes and write a summary."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SWEEPS = ["fp32", "int32", "date", "decimal"]
FULL_SIZE = 1 << 32
DECIMAL_BOUNDARIES = 63
RESULT = re.compile(r"^RESULT (\S+) first (\d+) end (\d+) checked (\d+) mismatches (\d+) seconds (\S+)$")
PROGRESS = re.compile(r"^progress (\S+) (\d+)/(\d+)")


def sweep_size(sweep, decimal_random):
    if sweep == "decimal":
        return 10 * (DECIMAL_BOUNDARIES + decimal_random)
    return FULL_SIZE


def split(size, parts):
    step = -(-size // parts)
    return [(first, min(first + step, size)) for first in range(0, size, step)]


def read_log(path):
    try:
        return path.read_text(errors="replace").splitlines()
    except OSError:
        return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--harness", required=True, help="Verilated harness binary")
    parser.add_argument("--out", required=True, help="folder for worker logs and the summary")
    parser.add_argument("--workers", type=int, default=int(os.environ.get("RFMT_CONV_WORKERS", "12")))
    parser.add_argument("--sweeps", default=",".join(SWEEPS))
    parser.add_argument("--decimal-random", type=int, default=1 << 24, help="random DECIMAL values per scale")
    parser.add_argument("--limit", type=int, default=0, help="check only the first LIMIT inputs of each sweep")
    args = parser.parse_args()

    out = Path(args.out)
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    harness = Path(args.harness).resolve()
    if not harness.is_file():
        print(f"FAIL: harness {harness} not found")
        return 1

    # Split every sweep into one range for each worker
    jobs = []
    for sweep in args.sweeps.split(","):
        if sweep not in SWEEPS:
            print(f"FAIL: unknown sweep {sweep}")
            return 1
        size = sweep_size(sweep, args.decimal_random)
        if args.limit:
            size = min(size, args.limit)
        for number, (first, end) in enumerate(split(size, args.workers)):
            jobs.append({"sweep": sweep, "first": first, "end": end, "log": logs / f"{sweep}_{number:02d}.log"})

    print(f"conversion check: {len(jobs)} ranges on {args.workers} workers, sweeps {args.sweeps}", flush=True)
    start = time.monotonic()
    waiting = list(jobs)
    running = []
    last_report = start

    # Keep the worker slots busy until every range has run
    while waiting or running:
        while waiting and len(running) < args.workers:
            job = waiting.pop(0)
            command = [str(harness), job["sweep"], str(job["first"]), str(job["end"]), str(args.decimal_random)]
            job["handle"] = open(job["log"], "w")
            job["process"] = subprocess.Popen(command, stdout=job["handle"], stderr=subprocess.STDOUT)
            running.append(job)
        time.sleep(2)
        for job in list(running):
            code = job["process"].poll()
            if code is not None:
                job["code"] = code
                job["handle"].close()
                running.remove(job)
        if time.monotonic() - last_report >= 60 or (not waiting and not running):
            last_report = time.monotonic()
            done = 0
            for job in jobs:
                lines = read_log(job["log"])
                finished = [RESULT.match(line) for line in lines if line.startswith("RESULT")]
                if finished and finished[-1]:
                    done += int(finished[-1].group(4))
                else:
                    progress = [PROGRESS.match(line) for line in lines if line.startswith("progress")]
                    if progress and progress[-1]:
                        done += int(progress[-1].group(2))
            total = sum(job["end"] - job["first"] for job in jobs)
            elapsed = time.monotonic() - start
            print(f"  {elapsed:7.0f} s  {done:>13,d} of {total:,d} inputs checked, {len(running)} running", flush=True)

    wall = time.monotonic() - start

    # Collect every worker result; a crash or a missing result line fails the run
    totals = {}
    problems = []
    for job in jobs:
        entry = totals.setdefault(job["sweep"], {"inputs": 0, "checked": 0, "mismatches": 0, "ranges": 0})
        entry["inputs"] += job["end"] - job["first"]
        entry["ranges"] += 1
        lines = read_log(job["log"])
        results = [RESULT.match(line) for line in lines if line.startswith("RESULT")]
        for line in lines:
            if line.startswith(("MISMATCH", "MISSING", "UNEXPECTED")) and len(problems) < 40:
                problems.append(line)
        if job.get("code") != 0 and not (results and results[-1] and int(results[-1].group(5)) > 0):
            problems.append(f"{job['sweep']} range {job['first']}..{job['end']}: worker exit code {job.get('code')}")
        if not results or not results[-1]:
            problems.append(f"{job['sweep']} range {job['first']}..{job['end']}: no result line")
            entry["mismatches"] += 1
            continue
        checked = int(results[-1].group(4))
        entry["checked"] += checked
        entry["mismatches"] += int(results[-1].group(5))
        if checked != job["end"] - job["first"]:
            problems.append(f"{job['sweep']} range {job['first']}..{job['end']}: checked {checked} inputs")
            entry["mismatches"] += 1

    failed = bool(problems) or any(entry["mismatches"] for entry in totals.values())

    summary = [
        "Numeric lane conversion check",
        "",
        f"Result: {'FAIL' if failed else 'PASS'}",
        f"Workers: {args.workers}",
        f"Wall time: {wall:.0f} s",
        f"DECIMAL random values per scale: {args.decimal_random}",
        f"Limit per sweep: {args.limit if args.limit else 'none (full sweeps)'}",
        "",
        f"{'Sweep':<8} {'Ranges':>6} {'Inputs':>14} {'Checked':>14} {'Mismatches':>10}",
    ]
    for sweep, entry in totals.items():
        summary.append(f"{sweep:<8} {entry['ranges']:>6} {entry['inputs']:>14,d} {entry['checked']:>14,d} {entry['mismatches']:>10,d}")
    if problems:
        summary += ["", "First problems:"] + [f"  {line}" for line in problems]
    text = "\n".join(summary) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
