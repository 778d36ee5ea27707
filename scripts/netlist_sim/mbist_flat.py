#!/usr/bin/env python3
"""The testbench's MBIST run on the whole block's gate netlist (top and partitions) in Verilator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


# A run may chain tests (+test=mbist-mbist_scan_reset), so we take the line that
# names the test and run that test alone with the line's other plusargs.
def bench_plusargs(runs_path, test):
    with open(runs_path) as handle:
        for line in handle:
            words = line.split()
            for index, word in enumerate(words):
                if word.startswith("+test=") and test in word[len("+test="):].split("-"):
                    return words[:index] + [f"+test={test}"] + words[index + 1:]
    raise SystemExit(f"mbist_flat: no +test={test} line in {runs_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", nargs="+", required=True)
    parser.add_argument("--bank-netlist", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--test", default="mbist")
    parser.add_argument("--extra", default="")
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--limit", type=int, default=40000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--optimize", default="-O1")
    parser.add_argument("--cflags", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    inputs = args.top_netlist + args.bank_netlist + [args.cells] + args.models + args.bench + [args.runs]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing input {missing[0]}")
        print("0 passed, 1 failed")
        return 1

    for path in args.top_netlist + args.bank_netlist:
        print(f"input {netlist.fingerprint(path)}")

    # build, reused while no input has changed
    object_dir = os.path.join(args.build, "obj")
    binary = os.path.join(object_dir, "Vsf_top_tb")
    command = ["verilator", "--binary", "--timing", args.optimize, "-j", str(args.jobs),
               *(["-CFLAGS", args.cflags] if args.cflags else []),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
               "--output-split-cfuncs", "5000", "--top-module", "sf_top_tb", "-Mdir", object_dir,
               args.cells, *args.models, *args.top_netlist, *args.bank_netlist, *args.bench]
    stamp_path = os.path.join(args.build, "build.cmd")
    stamp = " ".join(command) + "\n" + "\n".join(f"{path} {os.path.getmtime(path)}" for path in inputs) + "\n"
    build_log = os.path.join(args.build, "build.log")
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.build, exist_ok=True)
    previous = open(stamp_path).read() if os.path.isfile(stamp_path) else ""
    if previous == stamp and os.path.isfile(binary):
        print(f"build: reused {binary}")
    else:
        if os.path.isfile(stamp_path):
            os.remove(stamp_path)
        with open(build_log, "w") as log:
            log.write(" ".join(shlex.quote(word) for word in command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        print(f"build: {time.time() - started:.0f} s (verilator {args.optimize} {args.cflags}, {args.jobs} jobs, "
              f"log {build_log})")
        if status != 0 or not os.path.isfile(binary):
            with open(build_log) as log:
                errors = [line.rstrip() for line in log if "%Error" in line][:5]
            print(f"FAIL build: verilator stopped with status {status}")
            for line in errors:
                print(f"  {line}")
            print("0 passed, 1 failed")
            return 1
        with open(stamp_path, "w") as handle:
            handle.write(stamp)

    # one bench run
    plusargs = bench_plusargs(args.runs, args.test) + args.extra.split() + [f"+period_ns={args.period_ns}"]
    run_log = os.path.join(args.out, "run.log")
    run_started = time.time()
    try:
        with open(run_log, "w") as log:
            status = subprocess.run([binary, *plusargs], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    print(f"run: {time.time() - run_started:.0f} s ({' '.join(plusargs)}, log {run_log})")

    with open(run_log) as log:
        lines = [line.rstrip() for line in log]
    # Verilator closes with its own report lines, which start with "- "
    own = [line for line in lines if not line.startswith("- ")]
    last = own[-1] if own else ""
    cycles = None
    for line in lines:
        match = re.match(r"^FIGURE mbist_cycles (\d+)$", line)
        if match:
            cycles = int(match.group(1))
    bench_failures = [line for line in lines if line.startswith(("BENCH FAIL", "ERROR"))]
    for line in lines:
        if line.startswith(("MBIST status", "FIGURE")):
            print(f"  {line}")

    passed = failed = 0
    if status == 0 and last == "BENCH PASS" and not bench_failures:
        passed += 1
        print("PASS bench: BENCH PASS")
    else:
        failed += 1
        print(f"FAIL bench: exit {status}, last line: {last}")
        for line in bench_failures[:5]:
            print(f"  {line}")
    if cycles is not None and cycles <= args.limit:
        passed += 1
        print(f"PASS mbist_cycles {cycles} (at most {args.limit})")
    else:
        failed += 1
        print(f"FAIL mbist_cycles {cycles if cycles is not None else 'not printed'} (at most {args.limit})")
    print(f"total {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
