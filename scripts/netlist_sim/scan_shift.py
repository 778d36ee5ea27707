#!/usr/bin/env python3
"""Scan shift check of a gate netlist. Each chain is traced in the netlist, then patterns are shifted through all chains in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import NetlistError, cell_kind  # noqa: E402

FOLLOW_DEPTH = 16


class TraceError(Exception):
    pass


def chain_ends(design, net, depth=0, inverted=0, seen=None):
    """Scan inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
    if seen is None:
        seen = set()
    if net in seen or depth > FOLLOW_DEPTH:
        return []
    seen.add(net)
    ends = []
    for leaf, pin in design.loads.get(net, []):
        if leaf == "port":
            if pin.startswith("scan_out["):
                ends.append(("port", pin, inverted))
            continue
        kind = cell_kind(leaf.cell.name)
        if kind == "scan_flop" and pin == "SI":
            ends.append(("flop", leaf, inverted))
        elif kind == "latch" and pin == "D":
            ends.append(("latch", leaf, inverted))
        elif kind in ("buffer", "inverter") and pin == "A" and "Y" in leaf.pins:
            step = 1 if kind == "inverter" else 0
            ends.extend(chain_ends(design, leaf.pins["Y"], depth + 1, inverted + step, seen))
    return ends


def clock_root(design, leaf):
    net = leaf.pins.get("CLK")
    for _ in range(64):
        if net is None or isinstance(net, str):
            return "none"
        driver = design.drivers.get(net)
        if driver is None:
            return "undriven"
        source, pin = driver
        if source == "port":
            return pin
        kind = cell_kind(source.cell.name)
        if kind in ("buffer", "inverter"):
            net = source.pins.get("A")
        elif kind == "clock_gate":
            net = source.pins.get("CLK")
        else:
            return f"{source.cell.name} {source.path}"
    return "too deep"


def partition_of(leaf):
    return leaf.path.split("/")[0] if "/" in leaf.path else ""


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.inversions = 0
        self.end = None
        self.clocks = []
        self.crossings = 0
        self.problems = []

    @property
    def length(self):
        return len(self.flops)


def trace(design, index, claimed):
    chain = Chain(index)
    net = design.port_net(f"scan_in[{index}]")
    previous = None
    latches_since = 0
    while True:
        ends = chain_ends(design, net)
        if not ends:
            where = f"after {previous.path}" if previous else f"at scan_in[{index}]"
            raise TraceError(f"stops {where} (net {design.name(net)} reaches no scan input)")
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else end[1].path for end in ends[:3])
            raise TraceError(f"forks at net {design.name(net)} into {names}")
        kind, item, inverted = ends[0]
        chain.inversions += inverted
        if kind == "port":
            chain.end = item
            if item != f"scan_out[{index}]":
                raise TraceError(f"ends at {item}")
            return chain
        if kind == "latch":
            chain.latches += 1
            latches_since += 1
            net = item.pins.get("Q")
            if net is None or isinstance(net, str):
                raise TraceError(f"lockup latch {item.path} has no output net")
            continue
        if item.path in claimed:
            raise TraceError(f"reaches {item.path} again (already on chain {claimed[item.path]})")
        claimed[item.path] = index
        root = clock_root(design, item)
        if previous is not None:
            changed_clock = root != chain.clocks[-1]
            crossed = partition_of(item) != partition_of(previous)
            chain.crossings += crossed
            if (changed_clock or crossed) and latches_since == 0:
                what = "clock" if changed_clock else "level"
                chain.problems.append(f"{what} changes without a lockup latch between {previous.path} and {item.path}")
        if not chain.clocks or root != chain.clocks[-1]:
            chain.clocks.append(root)
        chain.flops.append(item)
        chain.inversions += 1
        latches_since = 0
        previous = item
        net = item.pins.get("QN")
        if net is None or isinstance(net, str):
            raise TraceError(f"{item.path} has no QN net")


def pattern_bits(index, chain_count, longest):
    """A 0011 run and a walking one, each longer than the longest chain. The one starts at a
    different place in every chain, so no two chains get the same pattern."""
    run = max(longest, chain_count + 4) + 8
    bits = [(position + index) // 2 % 2 for position in range(run)]
    walk = [0] * run
    walk[3 + index] = 1
    return bits + walk


def shift(args, chain_count, cycles, pattern_path):
    """Compiles and runs the shift in Icarus Verilog, and gives the samples by cycle or the reason there are none."""
    started = time.time()
    defines = [f"-DSCAN_CHAINS={chain_count}", f"-DSHIFT_CYCLES={cycles}"]
    if args.top == "sf_top":
        defines.append("-DSF_TOP")
    binary = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", *defines,
               args.harness, args.cells, *args.models, *args.netlist]
    log_path = os.path.join(args.out, "iverilog.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    compiled = time.time()
    print(f"compile: {compiled - started:.1f} s (iverilog, log {log_path})")
    if status != 0:
        return {}, f"iverilog stopped with status {status}, see {log_path}"

    sim_log = os.path.join(args.out, "vvp.log")
    try:
        with open(sim_log, "w") as log:
            status = subprocess.run(["vvp", "-n", binary, f"+patterns={pattern_path}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    print(f"shift: {time.time() - compiled:.1f} s ({cycles} cycles of 10 ns, log {sim_log})")
    samples = {}
    done = False
    with open(sim_log) as log:
        for line in log:
            match = re.match(r"^SAMPLE (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT ERROR"):
                return {}, line.strip()
    if status != 0 or not done or len(samples) != cycles:
        return {}, f"vvp status {status}, {len(samples)} of {cycles} samples, see {sim_log}"
    return samples, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--harness", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    for path in [args.cells, args.harness] + args.netlist + args.models:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            print("0 passed, 1 failed")
            return 1

    for path in args.netlist:
        print(f"input {netlist.fingerprint(path)}")
    try:
        cells = netlist.read_cells([args.cells] + args.models)
        modules = netlist.read_verilog(args.netlist)
        design = netlist.Design(modules, cells, args.top)
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        print("0 passed, 1 failed")
        return 1

    chain_count = len([bit for bit in design.ports if bit.startswith("scan_in[")])
    out_count = len([bit for bit in design.ports if bit.startswith("scan_out[")])
    scan_flops = [leaf for leaf in design.leaves if cell_kind(leaf.cell.name) == "scan_flop"]
    plain_flops = [leaf for leaf in design.leaves if cell_kind(leaf.cell.name) == "flop"]
    print(f"{args.top}: {len(design.leaves)} cells, {len(scan_flops)} scan flip-flops, "
          f"{len(plain_flops)} other flip-flops, {chain_count} scan inputs, {out_count} scan outputs")
    if chain_count == 0 or chain_count != out_count:
        print(f"FAIL ports: {chain_count} scan inputs and {out_count} scan outputs")
        print("0 passed, 1 failed")
        return 1

    # chains from the netlist
    chains = []
    claimed = {}
    for index in range(chain_count):
        try:
            chains.append(trace(design, index, claimed))
        except TraceError as error:
            chain = Chain(index)
            chain.problems.append(f"cannot trace: {error}")
            chains.append(chain)
    unchained = [leaf.path for leaf in scan_flops if leaf.path not in claimed]
    traced_at = time.time()
    print(f"trace: {traced_at - started:.1f} s")

    # patterns and simulation
    traced = [chain for chain in chains if chain.end is not None]
    longest = max([chain.length for chain in traced] + [1])
    patterns = [pattern_bits(chain.index, chain_count, longest) for chain in chains]
    pattern_length = len(patterns[0])
    cycles = pattern_length + longest + 2
    pattern_path = os.path.join(args.out, "patterns.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            bits = ""
            for index in reversed(range(chain_count)):
                bits += str(patterns[index][cycle]) if cycle < pattern_length else "0"
            handle.write(bits + "\n")

    if traced:
        samples, sim_problem = shift(args, chain_count, cycles, pattern_path)
    else:
        samples, sim_problem = {}, "no chain could be traced, so nothing was shifted"

    # comparison at each chain's far end
    for chain in chains:
        if chain.end is None:
            continue
        if sim_problem:
            chain.problems.append(f"no simulation result: {sim_problem}")
            continue
        parity = chain.inversions % 2
        column = chain_count - 1 - chain.index
        wrong = []
        for position in range(pattern_length):
            cycle = position + chain.length
            expected = str(patterns[chain.index][position] ^ parity)
            seen = samples[cycle][column]
            if seen != expected:
                wrong.append((cycle, position, expected, seen))
        if wrong:
            cycle, position, expected, seen = wrong[0]
            chain.problems.append(f"{len(wrong)} of {pattern_length} bits wrong at scan_out, first at cycle "
                                  f"{cycle} (pattern bit {position}): expected {expected}, saw {seen}")

    # report
    print()
    print(f"{'chain':<6} {'ports':<28} {'length':>6} {'latches':>7} {'inversions':>10} {'crossings':>9}  "
          f"{'clocks':<24} result")
    passed = failed = 0
    for chain in chains:
        ports = f"scan_in[{chain.index}] > {chain.end or '?'}"
        clocks = ",".join(sorted(set(chain.clocks))) if chain.clocks else "-"
        if len(chain.clocks) > 1:
            clocks += f" ({len(chain.clocks) - 1} changes)"
        result = "FAIL" if chain.problems else "PASS"
        if chain.end is None:
            length = latches = inversions = crossings = "-"
        else:
            length, latches, crossings = chain.length, chain.latches, chain.crossings
            inversions = f"{chain.inversions} ({'odd' if chain.inversions % 2 else 'even'})"
        print(f"{chain.index:<6} {ports:<28} {length:>6} {latches:>7} {inversions:>10} {crossings:>9}  "
              f"{clocks:<24} {result}")
        for problem in chain.problems:
            print(f"       {problem}")
        if chain.problems:
            failed += 1
        else:
            passed += 1
    if not scan_flops:
        failed += 1
        print("FAIL coverage: the netlist has no scan flip-flops")
    elif unchained:
        failed += 1
        print(f"FAIL coverage: {len(unchained)} of {len(scan_flops)} scan flip-flops are on no chain "
              f"(first {unchained[0]})")
    else:
        passed += 1
        print(f"PASS coverage: all {len(scan_flops)} scan flip-flops are on one chain each")
    lengths = [chain.length for chain in traced]
    if lengths:
        print(f"lengths {min(lengths)} to {max(lengths)}, pattern {pattern_length} bits, "
              f"{cycles} shift cycles, total {time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
