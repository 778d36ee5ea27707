#!/usr/bin/env python3
"""Four-state reset check of a gate netlist in Icarus Verilog, one run for each reset."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CASES = {
    "sf_top": ["core", "axi", "tap", "all"],
    "sf_bank": ["core"],
}
RESETS = {
    "core": "rst_n alone",
    "axi": "s_axi_aresetn alone",
    "tap": "tap_trst_n alone",
    "all": "all three together",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(CASES))
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--harness", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    missing = [path for path in [args.cells, args.harness] + args.netlist + args.models if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing input {missing[0]}")
        print("0 passed, 1 failed")
        return 1

    for path in args.netlist:
        print(f"input {netlist.fingerprint(path)}")
    header = netlist.read_cells([args.netlist[0]]).get(args.top)
    width = header.pins.get("scan_in", (None, None))[1] if header else None
    if width is None:
        print(f"FAIL netlist: no {args.top} with a scan_in bus in {args.netlist[0]}")
        print("0 passed, 1 failed")
        return 1
    binary = os.path.join(args.out, "reset_xcheck.vvp")
    defines = [f"-DSCAN_WIDTH={abs(width[0] - width[1]) + 1}"] + (["-DSF_TOP"] if args.top == "sf_top" else [])
    command = ["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb", *defines,
               args.harness, args.cells, *args.models, *args.netlist]
    log_path = os.path.join(args.out, "iverilog.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    print(f"compile: {time.time() - started:.1f} s (iverilog, log {log_path})")
    if status != 0:
        print(f"FAIL compile: iverilog stopped with status {status}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for case in CASES[args.top]:
        case_started = time.time()
        sim_log = os.path.join(args.out, f"{case}.log")
        try:
            with open(sim_log, "w") as log:
                status = subprocess.run(["vvp", "-n", binary, f"+case={case}"], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        verdict = None
        outputs = []
        notes = []
        unknown_before = []
        checked = 0
        with open(sim_log) as log:
            for line in log:
                line = line.rstrip()
                if line.startswith("BEFORE "):
                    checked += 1
                    if line.endswith("X or Z"):
                        unknown_before.append(line.split()[1])
                if line.startswith("OUTPUT "):
                    outputs.append(line[len("OUTPUT "):])
                elif line.startswith(("STATE ", "INIT ")):
                    notes.append(line)
                elif line.startswith("XCHECK ERROR"):
                    notes.append(line)
                match = re.match(r"^CASE (\w+) (PASS|FAIL)$", line)
                if match and match.group(1) == case:
                    verdict = match.group(2)
        if status != 0 or verdict is None or not outputs:
            verdict = "FAIL"
            notes.append(f"run did not finish: vvp status {status}, see {sim_log}")
        print(f"\n{verdict} {case}: {RESETS[case]} ({time.time() - case_started:.1f} s, log {sim_log})")
        print(f"  before the reset {len(unknown_before)} of {checked} checked outputs were X or Z")
        for line in outputs:
            print(f"  {line.split(' ', 1)[1]}")
        for line in notes:
            print(f"  {line}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1

    print(f"\ntotal {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
