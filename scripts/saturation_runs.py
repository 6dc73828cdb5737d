#!/usr/bin/env python3
"""Saturation bench runs on one level's sources, or on a changed copy that they must catch."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_TOP = "fte_saturation_tb"
BENCH_FILES = ["models/fakeregfile_64x64.sv", "models/icg_model.sv", "fte_saturation_tb.sv"]
PASS_LINE = "BENCH PASS"
FAIL_MARK = "BENCH FAIL"
MISMATCH_MARK = "MISMATCH"
SHOWN_MISMATCHES = 6


def fail(message):
    print(f"saturation: FAIL: {message}", flush=True)
    sys.exit(1)


def source_files(design, rtl_dir):
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir is not None:
            path = Path(rtl_dir).resolve() / path.name
        if not path.is_file():
            fail(f"missing source {path}")
        files.append(path)
    # the bench files of the level's own copy, beside its reference model
    bench_dir = ROOT / Path(design["model"]).parent
    for name in BENCH_FILES:
        if not (bench_dir / name).is_file():
            fail(f"missing bench file {bench_dir / name}")
        files.append(bench_dir / name)
    return files


def build(template, files, out_dir, label):
    obj_dir = out_dir / "obj"
    command = template.format(dir=shlex.quote(str(obj_dir)), top=BENCH_TOP,
                              files=" ".join(shlex.quote(str(path)) for path in files))
    (out_dir / "build.cmd").write_text(command + "\n")
    print(f"saturation: {label}: building the bench", flush=True)
    with open(out_dir / "build.log", "w") as log:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = obj_dir / "bench"
    if result.returncode != 0 or not binary.is_file():
        fail(f"{label}: the bench did not build (exit {result.returncode}), see {out_dir / 'build.log'}")
    return binary


def run(binary, test, period_ns, out_dir, timeout_s):
    log_path = out_dir / f"{test}.log"
    command = [str(binary), f"+test={test}", f"+period_ns={period_ns}"]
    (out_dir / f"{test}.cmd").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.monotonic()
    timed_out = False
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
            status = result.returncode
        except subprocess.TimeoutExpired:
            timed_out = True
            status = None
    seconds = time.monotonic() - start
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    return {"test": test, "status": status, "timed_out": timed_out, "seconds": seconds, "lines": lines,
            "log": log_path}


def judge(outcome, expect_fail):
    lines = outcome["lines"]

    # The simulator's own report follows the bench's last line, each of its lines starting with '- '.
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    mismatches = [line for line in lines if MISMATCH_MARK in line]
    failed_line = next((line for line in lines if FAIL_MARK in line), None)
    cycles = next((line for line in reversed(lines) if re.search(r"\bcycles\b", line)), None)
    if outcome["timed_out"]:
        return False, "timed out", mismatches, cycles
    if expect_fail:
        # A crash or a silent stop is no catch: the bench itself must report the miss.
        if failed_line is not None and mismatches:
            return True, f"failed as it must: {failed_line.strip()}", mismatches, cycles
        return False, f"not caught (exit {outcome['status']}, last line '{printed[-1] if printed else ''}')", \
            mismatches, cycles
    if outcome["status"] == 0 and printed and printed[-1].strip() == PASS_LINE and failed_line is None \
            and not mismatches:
        return True, "BENCH PASS", mismatches, cycles
    return False, f"exit {outcome['status']}, last line '{printed[-1] if printed else ''}'", mismatches, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build command with {dir}, {top} and {files}")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--tests", required=True, help="runs, comma separated")
    parser.add_argument("--label", required=True, help="name of the sources in the report")
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    parser.add_argument("--expect-fail", action="store_true", help="every run must report a mismatch")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--timeout-s", type=float, default=3600.0, help="limit of each run")
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    tests = [test for test in args.tests.split(",") if test]
    if not tests:
        fail("no runs named")

    # the level's clk period, as its design description states it
    design = json.loads((ROOT / args.design).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1 or not clocks[0].get("period_ns"):
        fail(f"{args.design} gives no single period for clk")
    period_ns = clocks[0]["period_ns"]

    binary = build(args.build, source_files(design, args.rtl_dir), out_dir, args.label)

    # run side by side, report in the order given
    print(f"saturation: {args.label}: {', '.join(tests)} at {period_ns} ns, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda test: run(binary, test, period_ns, out_dir, args.timeout_s), tests))

    summary = []
    failures = 0
    for outcome in outcomes:
        passed, verdict, mismatches, cycles = judge(outcome, args.expect_fail)
        failures += 0 if passed else 1
        line = f"{args.label} {outcome['test']}: {'PASS' if passed else 'FAIL'}, {verdict}, {outcome['seconds']:.1f} s"
        if cycles is not None:
            line += f" ({cycles.strip()})"
        summary.append(line)
        print(f"saturation: {line}", flush=True)
        for mismatch in mismatches[:SHOWN_MISMATCHES]:
            summary.append(f"    {mismatch.strip()}")
            print(f"saturation:     {mismatch.strip()}", flush=True)
        if len(mismatches) > SHOWN_MISMATCHES:
            summary.append(f"    ({len(mismatches) - SHOWN_MISMATCHES} more mismatch lines in {outcome['log']})")
            print(f"saturation:     ({len(mismatches) - SHOWN_MISMATCHES} more in {outcome['log']})", flush=True)
    (out_dir / "summary.txt").write_text("\n".join(summary) + "\n")

    if failures:
        fail(f"{args.label}: {failures} of {len(tests)} runs did not end as they must")
    print(f"saturation: {args.label}: PASS, {len(tests)} runs", flush=True)


if __name__ == "__main__":
    main()
