"""Cycle-level model of the top's scheduling under sustained traffic."""

import argparse
import random
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

from sf_reference import (EVICT, INVALIDATE, LOOKUP, READ_SHARED, READ_UNIQUE,
                          bank_of, line_sub)

NUM_BANKS = 4
RSP_BUF_DEPTH = 8
RSP_CREDITS = 8
READY_FREE_MIN = 6
WQ_DEPTH = 2
WAIT_LIMIT = 4
GUARD_CYCLES = 16

# Cycle offsets from the grant (cycle 1): the write-queue push of a write-type
# lookup lands in the read cycle of a grant made three cycles later, and the
# response is written into its buffer at the end of cycle 8.
PUSH_DELAY = 3
BUFFER_DELAY = 7

# The tracker raises rspN_credit while the response is on the pins, so with
# the pin register a credit spent in cycle t is counted at the end of t+2.
CREDIT_DELAY = 2

OPCODE_MIXES = {
    "weighted": ((READ_SHARED, 40), (READ_UNIQUE, 20), (EVICT, 20), (LOOKUP, 10), (INVALIDATE, 10)),
    "even": ((LOOKUP, 20), (READ_SHARED, 20), (READ_UNIQUE, 20), (EVICT, 20), (INVALIDATE, 20)),
}

TRAFFIC_MIXES = {
    "uniform": 0.0,
    "hot 10%": 0.10,
    "hot 25%": 0.25,
}


@dataclass(frozen=True)
class Rules:
    arbiter: str
    pick: str
    guard: bool
    settle: bool
    hold: str
    prio: str


# Arbiter: "fullest" serves the fullest buffers first with a four-cycle age
# guard, "round-robin" serves non-empty buffers in order from rr.
# Pick: "spare" takes the oldest candidate whose bank has two free slots,
# "oldest" the oldest candidate.
# Hold: "bank" keeps one hold per bank, "single" one hold in all, both of
# which also keep the pick off other entries of a held bank; "ports" stops
# only the port requests.
# Prio: "eligible" flips whenever both ports are eligible for the bank,
# "granted" only when one of them is then granted.
# Guard closes a bank to port requests after 16 cycles with a candidate of the
# bank and fewer than two free slots, until a replay entry of the bank is
# granted. Settle keeps a new entry out of the pick in the cycle after its
# allocation, because the RTL writes its age and waiting flags a cycle late.
RULE_SETS = {
    "rtl": Rules(arbiter="fullest", pick="spare", guard=True, settle=True, hold="bank", prio="eligible"),
    "specification": Rules(arbiter="round-robin", pick="oldest", guard=False, settle=False, hold="single",
                           prio="granted"),
}


class Entry:
    __slots__ = ("line", "bank", "sub", "write", "accepted", "previous", "queued", "holder",
                 "candidate_from")

    def __init__(self, line, bank, sub, write, accepted):
        self.line = line
        self.bank = bank
        self.sub = sub
        self.write = write
        self.accepted = accepted
        self.previous = None
        self.queued = False
        self.holder = False
        self.candidate_from = 0


class Workload:
    def __init__(self, seed, hot_fraction=0.0, opcode_mix="weighted"):
        self.rng = random.Random(seed)
        self.hot_fraction = hot_fraction
        self.hot_line = self.rng.getrandbits(42)
        self.opcodes = [op for op, weight in OPCODE_MIXES[opcode_mix] for _ in range(weight)]

    def request(self, cycle):
        rng = self.rng
        if self.hot_fraction and rng.random() < self.hot_fraction:
            line = self.hot_line
            opcode = READ_SHARED
        else:
            line = rng.getrandbits(42)
            opcode = self.opcodes[rng.randrange(len(self.opcodes))]
        return Entry(line, bank_of(line), line_sub(line), opcode != LOOKUP, cycle)


def simulate(depth, workload, rules, cycles, warmup):
    """Run warmup + cycles clock cycles and return the counts of the window."""
    fullest = rules.arbiter == "fullest"
    spare_first = rules.pick == "spare"
    use_guard = rules.guard
    settle_delay = 2 if rules.settle else 1
    one_hold_per_bank = rules.hold == "bank"
    hold_stops_pick = rules.hold != "ports"
    flip_on_eligible = rules.prio == "eligible"
    scan_all = use_guard or spare_first
    banks = range(NUM_BANKS)
    queues = range(2 * NUM_BANKS)

    # registered state
    ready = True
    ports = (None, None)
    queue = []
    tails = {}
    issuing = None
    held = [False] * NUM_BANKS
    hold_start = [0] * NUM_BANKS
    prio = [0] * NUM_BANKS
    passed = [0] * NUM_BANKS
    guard = [False] * NUM_BANKS
    slot_free = [RSP_BUF_DEPTH] * NUM_BANKS
    wq_count = [0] * (2 * NUM_BANKS)
    history = [[] for _ in range(8)]
    buffers = [deque() for _ in banks]
    head_wait = [0] * NUM_BANKS
    credits = [RSP_CREDITS, RSP_CREDITS]
    credit_returns = deque([(0, 0)] * CREDIT_DELAY)
    rr = 0

    # counts over the window
    accepted = 0
    enqueued = 0
    failed_issues = 0
    ready_low = 0
    first_low = None
    sent = 0
    latency_total = 0
    worst_latency = 0
    worst_hold = 0
    worst_head_wait = 0
    guard_closures = 0
    guard_bank_cycles = 0
    held_bank_cycles = 0
    queue_peak = 0

    for cycle in range(warmup + cycles):
        measure = cycle >= warmup
        queue_size = len(queue)
        if not ready:
            if first_low is None:
                first_low = cycle
            if measure:
                ready_low += 1
        if measure:
            held_bank_cycles += sum(held)
            if queue_size > queue_peak:
                queue_peak = queue_size

        # bank availability
        push = [0] * (2 * NUM_BANKS)
        for bank, sub, write, _ in history[(cycle - PUSH_DELAY) & 7]:
            if write:
                push[2 * bank + sub] = 1
        bank_ok = [slot_free[q >> 1] > 0 and not (wq_count[q] == WQ_DEPTH and push[q]) for q in queues]
        slot_spare = [free > 1 for free in slot_free]

        # issuing replay entry
        grants = [None] * NUM_BANKS
        issue_granted = False
        issue_bank = None
        if issuing is not None:
            issue_bank = issuing.bank
            if bank_ok[2 * issue_bank + issuing.sub]:
                grants[issue_bank] = issuing
                issue_granted = True
            elif measure:
                failed_issues += 1

        # port requests
        request0, request1 = ports
        eligible0 = (request0 is not None
                     and bank_ok[2 * request0.bank + request0.sub]
                     and request0.line not in tails
                     and not held[request0.bank]
                     and not guard[request0.bank])
        eligible1 = (request1 is not None
                     and bank_ok[2 * request1.bank + request1.sub]
                     and request1.line not in tails
                     and not held[request1.bank]
                     and not guard[request1.bank])
        if eligible0 and eligible1 and request0.bank == request1.bank:
            bank = request0.bank
            if grants[bank] is None:
                grants[bank] = request1 if prio[bank] else request0
                prio[bank] ^= 1
            elif flip_on_eligible:
                prio[bank] ^= 1
        else:
            if eligible0 and grants[request0.bank] is None:
                grants[request0.bank] = request0
            if eligible1 and grants[request1.bank] is None:
                grants[request1.bank] = request1

        # replay pick for the next cycle
        picked = None
        spare_pick = None
        candidate_bank = [False] * NUM_BANKS
        for entry in queue:
            if entry is issuing or entry.candidate_from > cycle:
                continue
            previous = entry.previous
            if previous is not None and previous.queued:
                continue
            bank = entry.bank
            if hold_stops_pick and held[bank] and not entry.holder:
                continue
            candidate_bank[bank] = True
            if picked is None:
                picked = entry
                if not scan_all:
                    break
            if spare_pick is None and slot_spare[bank]:
                spare_pick = entry
        if spare_first and spare_pick is not None:
            picked = spare_pick

        # retire or hold the issuing entry
        if issuing is not None:
            if issue_granted:
                issuing.queued = False
                queue.remove(issuing)
                if tails[issuing.line] is issuing:
                    del tails[issuing.line]
                if issuing.holder:
                    issuing.holder = False
                    held[issue_bank] = False
                    if measure:
                        worst_hold = max(worst_hold, cycle - hold_start[issue_bank])
            elif not (held[issue_bank] if one_hold_per_bank else any(held)):
                issuing.holder = True
                held[issue_bank] = True
                hold_start[issue_bank] = cycle

        # enqueue port requests that were not granted
        # Entries of one line leave in order, so a new entry only waits for
        # the youngest queued entry of its line.
        for request in ports:
            if request is not None and grants[request.bank] is not request:
                request.previous = tails.get(request.line)
                tails[request.line] = request
                request.queued = True
                request.candidate_from = cycle + settle_delay
                queue.append(request)
                if measure:
                    enqueued += 1
        if len(queue) > depth:
            raise RuntimeError(f"replay queue overflow in cycle {cycle}")
        issuing = picked

        # starvation guard
        if use_guard:
            for bank in banks:
                if not candidate_bank[bank] or (issue_granted and issue_bank == bank):
                    passed[bank] = 0
                elif not slot_spare[bank] and passed[bank] < GUARD_CYCLES:
                    passed[bank] += 1
                    if passed[bank] == GUARD_CYCLES and measure:
                        guard_closures += 1
                guard[bank] = passed[bank] == GUARD_CYCLES
            if measure:
                guard_bank_cycles += sum(guard)

        # response slots and write-queue copies
        reads = [0] * (2 * NUM_BANKS)
        granted = []
        for bank in banks:
            entry = grants[bank]
            if entry is not None:
                reads[2 * bank + entry.sub] = 1
                slot_free[bank] -= 1
                granted.append((bank, entry.sub, entry.write, entry.accepted))
        for q in queues:
            level = wq_count[q]
            if level and not reads[q]:
                level -= 1
            level += push[q]
            if level > WQ_DEPTH:
                raise RuntimeError(f"write queue overflow in cycle {cycle}")
            wq_count[q] = level

        # response arbitration in cycle 9
        levels = [len(buffer) for buffer in buffers]
        if fullest:
            order = sorted((bank for bank in banks if levels[bank]),
                           key=lambda bank: (head_wait[bank] < WAIT_LIMIT, -levels[bank], (bank - rr) & 3))
        else:
            order = [(rr + i) & 3 for i in banks if levels[(rr + i) & 3]]
        served = [False] * NUM_BANKS
        returned = [0, 0]
        next_candidate = 0
        for port in (0, 1):
            if credits[port] == 0 or next_candidate == len(order):
                continue
            bank = order[next_candidate]
            next_candidate += 1
            served[bank] = True
            rr = (bank + 1) & 3
            response_accepted = buffers[bank].popleft()
            slot_free[bank] += 1
            credits[port] -= 1
            returned[port] = 1
            if measure:
                latency = cycle + 1 - response_accepted
                sent += 1
                latency_total += latency
                if latency > worst_latency:
                    worst_latency = latency
        for bank in banks:
            if levels[bank] and not served[bank]:
                head_wait[bank] += 1
                if measure and head_wait[bank] > worst_head_wait:
                    worst_head_wait = head_wait[bank]
            else:
                head_wait[bank] = 0

        # credits
        back0, back1 = credit_returns.popleft()
        credits[0] = min(RSP_CREDITS, credits[0] + back0)
        credits[1] = min(RSP_CREDITS, credits[1] + back1)
        credit_returns.append(tuple(returned))

        # buffer writes at the end of cycle 8
        for bank, _, _, response_accepted in history[(cycle - BUFFER_DELAY) & 7]:
            buffers[bank].append(response_accepted)
            if len(buffers[bank]) > RSP_BUF_DEPTH:
                raise RuntimeError(f"response buffer overflow in cycle {cycle}")
        history[cycle & 7] = granted

        # port registers and ready
        if ready:
            ports = (workload.request(cycle), workload.request(cycle))
            if measure:
                accepted += 2
        else:
            ports = (None, None)
        ready = depth - queue_size >= READY_FREE_MIN

    return {
        "rate": accepted / cycles,
        "ready_low": ready_low,
        "first_low": first_low,
        "enqueued": enqueued / cycles,
        "failed_issues": failed_issues / cycles,
        "mean_latency": latency_total / max(sent, 1),
        "worst_latency": worst_latency,
        "worst_hold": worst_hold,
        "worst_head_wait": worst_head_wait,
        "held_bank_cycles": held_bank_cycles,
        "guard_closures": guard_closures,
        "guard_bank_cycles": guard_bank_cycles,
        "queue_peak": queue_peak,
    }


def run(config):
    rule_name, rules, mix, depth, opcode_mix, cycles, warmup, seed = config
    start = time.monotonic()
    workload = Workload(seed, TRAFFIC_MIXES[mix], opcode_mix)
    result = simulate(depth, workload, rules, cycles, warmup)
    result.update(rules=rule_name, mix=mix, depth=depth, seconds=time.monotonic() - start)
    return result


def print_table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for row in rows:
        print("| " + " | ".join(row) + " |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", nargs="+", choices=sorted(RULE_SETS), default=["rtl"],
                        help="rtl: scheduling as in the RTL; specification: round-robin "
                             "response arbitration, oldest-first pick, one hold in all")
    parser.add_argument("--hold", choices=("bank", "single", "ports"),
                        help="override the hold rule of the rule sets")
    parser.add_argument("--prio", choices=("eligible", "granted"),
                        help="override when prio flips")
    parser.add_argument("--depth", nargs="+", type=int, default=[16, 32])
    parser.add_argument("--mix", nargs="+", choices=list(TRAFFIC_MIXES), default=list(TRAFFIC_MIXES))
    parser.add_argument("--opcodes", choices=sorted(OPCODE_MIXES), default="weighted")
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    configs = []
    for rule_name in args.rules:
        rules = RULE_SETS[rule_name]
        if args.hold:
            rules = replace(rules, hold=args.hold)
        if args.prio:
            rules = replace(rules, prio=args.prio)
        for mix in args.mix:
            for depth in args.depth:
                configs.append((rule_name, rules, mix, depth, args.opcodes, args.cycles, args.warmup, args.seed))

    start = time.monotonic()
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, configs))
    elapsed = time.monotonic() - start

    overrides = "".join(f", {name} {value}" for name, value in (("hold", args.hold), ("prio", args.prio)) if value)
    print(f"{args.cycles} cycles after {args.warmup} of warm-up, seed {args.seed}, {args.opcodes} opcodes"
          f"{overrides}, both ports valid every cycle")
    print()
    print_table(("mix", "rules", "depth", "lookups per cycle", "ready low per 1M", "first low",
                 "mean latency", "worst latency"),
                [(result["mix"], result["rules"], str(result["depth"]),
                  f"{result['rate']:.5f}",
                  f"{result['ready_low'] * 1_000_000 / args.cycles:.0f}",
                  str(result["first_low"]),
                  f"{result['mean_latency']:.1f}",
                  str(result["worst_latency"]))
                 for result in results])
    print()
    print_table(("mix", "rules", "depth", "enqueued per cycle", "failed issues per cycle",
                 "held bank-cycles", "worst hold", "guard closures", "guard bank-cycles",
                 "worst head wait", "queue peak"),
                [(result["mix"], result["rules"], str(result["depth"]),
                  f"{result['enqueued']:.3f}",
                  f"{result['failed_issues']:.3f}",
                  str(result["held_bank_cycles"]),
                  str(result["worst_hold"]),
                  str(result["guard_closures"]),
                  str(result["guard_bank_cycles"]),
                  str(result["worst_head_wait"]),
                  str(result["queue_peak"]))
                 for result in results])
    print()
    slowest = max(result["seconds"] for result in results)
    print(f"{len(results)} runs on {args.jobs} processes in {elapsed:.0f} s, slowest run {slowest:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
