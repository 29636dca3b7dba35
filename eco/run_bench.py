#!/usr/bin/env python3
# NaN patch bench runs

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

MISMATCH = re.compile(r"expected keep \S+ last \d data (\S+), got keep \S+ last \d data (\S+)$")


def run_name(plusargs):
    return ",".join(item.lstrip("+") for item in plusargs.split() if not item.startswith("+cases="))


def text_of(hex_digits):
    """Bytes of a word as the bench prints it, highest byte first, -- where not kept."""
    pairs = [hex_digits[k:k + 2] for k in range(0, len(hex_digits), 2)]
    return bytes(int(pair, 16) if pair != "--" else 0x3F for pair in reversed(pairs))


def negative_nan_lines(lines):
    found = []
    for line in lines:
        match = MISMATCH.search(line) if line.startswith("BENCH FAIL") else None
        if match:
            expected, got = text_of(match.group(1)), text_of(match.group(2))
            if b"-nan" in got and b"-nan" not in expected:
                found.append((line, expected, got))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run the top testbench for the NaN patch.")
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True, help="design description with the runs")
    parser.add_argument("--out", type=Path, required=True, help="folder for the run logs")
    parser.add_argument("--runs", nargs="+", default=["nan"], help="test names, or all")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--expect-nan-failure", action="store_true",
                        help="pass only if every run fails on a negative NaN")
    args = parser.parse_args()
    label = "eco-bench-frozen-bad" if args.expect_nan_failure else "eco-bench"

    # Pick the runs
    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"]
            if "all" in args.runs or entry.split()[0].removeprefix("+test=") in args.runs]
    names = {entry.split()[0].removeprefix("+test=") for entry in runs}
    unknown = sorted(set(args.runs) - names - {"all"})
    if not args.binary.is_file() or unknown or not runs:
        print(f"{label}: FAIL, binary {args.binary} missing or runs {', '.join(unknown) or 'none'} not in {args.design}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for entry in runs:
        name = run_name(entry)
        log = args.out / f"{name.replace('=', '_').replace(',', '_')}.log"
        command = [str(args.binary)] + entry.split() + [f"+period_ns={period}"]
        print(f"{label}: run {name}: {' '.join(command)}", flush=True)
        start = time.monotonic()
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            status, output = done.returncode, done.stdout + done.stderr
        except subprocess.TimeoutExpired as error:
            status, output = "timeout", (error.stdout or b"").decode(errors="replace")
        seconds = time.monotonic() - start
        log.write_text(output)
        # Leave out the simulator's closing report, whose lines start with a dash
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        last = lines[-1] if lines else "(no output)"
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        errors = [line for line in lines if line.startswith(("%Error", "%Fatal"))]
        checked = [line for line in lines if "batches and" in line and "words checked" in line]
        for line in (checked[-1:] + fails[:3]):
            print(f"  {line}")

        # Judge the run
        if args.expect_nan_failure:
            found = negative_nan_lines(lines)
            for _, expected, got in found[:2]:
                print(f"  expected {expected!r}")
                print(f"  got      {got!r}")
            ok = status == 0 and last.startswith("BENCH FAIL") and bool(found) and not errors
            verdict = (f"fails as it must, {len(found)} negative NaN mismatches" if ok else
                       f"did not fail on a negative NaN (exit {status}, last line {last!r})")
        else:
            ok = status == 0 and last == "BENCH PASS" and not fails and not errors
            verdict = "PASS" if ok else f"FAIL (exit {status}, last line {last!r})"
        print(f"{label}: {name}: {verdict} in {seconds:.1f} s, log {log}", flush=True)
        failures += not ok

    if failures:
        print(f"{label}: FAIL, {failures} of {len(runs)} runs")
        return 1
    outcome = "failed on a negative NaN" if args.expect_nan_failure else "passed"
    print(f"{label}: PASS, {len(runs)} of {len(runs)} runs {outcome}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
