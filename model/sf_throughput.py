"""Cycle-level model of the top's scheduling under sustained traffic."""

import argparse
import random
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor

from sf_reference import (EVICT, INVALIDATE, LOOKUP, READ_SHARED, READ_UNIQUE,
                          bank_of, line_sub)

NUM_BANKS = 4
RSP_BUF_DEPTH = 8
RSP_CREDITS = 8
READY_FREE_MIN = 6
WQ_DEPTH = 2

# Cycle offsets from the grant (cycle 1): the write-queue push of a write-type
# lookup is in its cycle 6, the buffer write at the end of cycle 8, and the
# response arbitration in cycle 9.
PUSH_DELAY = 5
BUFFER_DELAY = 7

OPCODE_MIX = ((READ_SHARED, 40), (READ_UNIQUE, 20), (EVICT, 20), (LOOKUP, 10), (INVALIDATE, 10))


class Entry:
    __slots__ = ("line", "bank", "sub", "write", "accepted")

    def __init__(self, line, bank, sub, write, accepted):
        self.line = line
        self.bank = bank
        self.sub = sub
        self.write = write
        self.accepted = accepted


class Workload:
    def __init__(self, seed, hot_fraction=0.0):
        self.rng = random.Random(seed)
        self.hot_fraction = hot_fraction
        self.hot_line = self.rng.getrandbits(42)
        self.opcodes = [op for op, weight in OPCODE_MIX for _ in range(weight)]

    def request(self, cycle):
        rng = self.rng
        if self.hot_fraction and rng.random() < self.hot_fraction:
            line = self.hot_line
            opcode = READ_SHARED
        else:
            line = rng.getrandbits(42)
            opcode = self.opcodes[rng.randrange(100)]
        return Entry(line, bank_of(line), line_sub(line), opcode != LOOKUP, cycle)


class Scheduler:
    def __init__(self, depth, workload, hold_blocks_replay=False, credit_delay=2):
        self.depth = depth
        self.workload = workload
        self.hold_blocks_replay = hold_blocks_replay
        self.credit_delay = credit_delay

        self.ready = True
        self.ports = [None, None]
        self.queue = []
        self.queue_lines = {}
        self.issuing = None
        self.hold_entry = None
        self.prio = [0] * NUM_BANKS

        self.slot_free = [RSP_BUF_DEPTH] * NUM_BANKS
        self.wq_copy = [[0, 0] for _ in range(NUM_BANKS)]
        self.grant_history = deque([[] for _ in range(BUFFER_DELAY)], maxlen=BUFFER_DELAY)
        self.buffers = [deque() for _ in range(NUM_BANKS)]
        self.credits = [RSP_CREDITS, RSP_CREDITS]
        self.credit_returns = deque([[0, 0] for _ in range(credit_delay)], maxlen=credit_delay)
        self.rr = 0

        self.accepted = 0
        self.enqueued = 0
        self.issues = 0
        self.failed_issues = 0
        self.sent = 0
        self.ready_low = 0
        self.occupancy = [0] * (depth + 1)
        self.worst_latency = 0
        self.latency_total = 0
        self.worst_hold = 0
        self.hold_start = 0

    def _remove(self, entry):
        self.queue.remove(entry)
        count = self.queue_lines[entry.line] - 1
        if count:
            self.queue_lines[entry.line] = count
        else:
            del self.queue_lines[entry.line]

    def _pick(self, held_bank):
        seen = set()
        for entry in self.queue:
            if entry.line in seen:
                continue
            seen.add(entry.line)
            if entry is self.issuing:
                continue
            if held_bank is not None and entry.bank == held_bank and entry is not self.hold_entry:
                continue
            return entry
        return None

    def step(self, cycle, measure):
        queue_size = len(self.queue)
        if measure:
            self.occupancy[queue_size] += 1
            if not self.ready:
                self.ready_low += 1

        # pushes that land in the read cycle of this cycle's grants
        push = [[0, 0] for _ in range(NUM_BANKS)]
        for bank, sub, write, _ in self.grant_history[-(PUSH_DELAY - 2)]:
            if write:
                push[bank][sub] = 1

        def bank_ok(entry):
            return (self.slot_free[entry.bank] > 0
                    and self.wq_copy[entry.bank][entry.sub] + push[entry.bank][entry.sub] <= WQ_DEPTH)

        # arbitration in cycle 1
        held_bank = self.hold_entry.bank if self.hold_entry is not None else None
        grants = [None] * NUM_BANKS
        issuing = self.issuing
        if issuing is not None:
            self.issues += 1
            if bank_ok(issuing):
                grants[issuing.bank] = issuing
            else:
                self.failed_issues += 1
        eligible = [None, None]
        for port, request in enumerate(self.ports):
            if request is None:
                continue
            eligible[port] = (bank_ok(request)
                              and request.line not in self.queue_lines
                              and request.bank != held_bank)
        for bank in range(NUM_BANKS):
            choices = [port for port in (0, 1)
                       if eligible[port] and self.ports[port].bank == bank]
            if len(choices) == 2:
                first = self.prio[bank]
                self.prio[bank] ^= 1
            elif choices:
                first = choices[0]
            else:
                continue
            if grants[bank] is None:
                grants[bank] = self.ports[first]

        # replay pick for the next cycle
        picked = self._pick(held_bank if self.hold_blocks_replay else None)

        # queue and hold updates
        if issuing is not None:
            if grants[issuing.bank] is issuing:
                self._remove(issuing)
                if self.hold_entry is issuing:
                    self.worst_hold = max(self.worst_hold, cycle - self.hold_start)
                    self.hold_entry = None
            elif self.hold_entry is None:
                self.hold_entry = issuing
                self.hold_start = cycle
        for port in (0, 1):
            request = self.ports[port]
            if request is not None and grants[request.bank] is not request:
                self.queue.append(request)
                self.queue_lines[request.line] = self.queue_lines.get(request.line, 0) + 1
                self.enqueued += 1
        assert len(self.queue) <= self.depth, "replay queue overflow"
        self.issuing = picked

        # write-queue copies
        reads = [[0, 0] for _ in range(NUM_BANKS)]
        granted = []
        for bank, entry in enumerate(grants):
            if entry is not None:
                reads[bank][entry.sub] = 1
                granted.append((bank, entry.sub, entry.write, entry.accepted))
                self.slot_free[bank] -= 1
        for bank in range(NUM_BANKS):
            for sub in (0, 1):
                level = self.wq_copy[bank][sub]
                pop = 1 if (not reads[bank][sub] and level > 0) else 0
                level += push[bank][sub] - pop
                assert 0 <= level <= WQ_DEPTH, "write queue overflow"
                self.wq_copy[bank][sub] = level

        # response arbitration in cycle 9
        candidates = [(self.rr + i) % NUM_BANKS for i in range(NUM_BANKS)
                      if self.buffers[(self.rr + i) % NUM_BANKS]]
        returned = [0, 0]
        for port in (0, 1):
            if self.credits[port] == 0 or not candidates:
                continue
            bank = candidates.pop(0)
            accepted = self.buffers[bank].popleft()
            self.slot_free[bank] += 1
            self.credits[port] -= 1
            returned[port] = 1
            self.rr = (bank + 1) % NUM_BANKS
            if measure:
                latency = cycle + 1 - accepted
                self.sent += 1
                self.latency_total += latency
                self.worst_latency = max(self.worst_latency, latency)
        for port, count in enumerate(self.credit_returns[0]):
            self.credits[port] = min(RSP_CREDITS, self.credits[port] + count)
        self.credit_returns.append(returned)

        # buffer writes at the end of cycle 8
        for bank, _, _, accepted in self.grant_history[-BUFFER_DELAY]:
            self.buffers[bank].append(accepted)
            assert len(self.buffers[bank]) <= RSP_BUF_DEPTH, "response buffer overflow"
        self.grant_history.append(granted)

        # port registers and ready
        if self.ready:
            self.ports = [self.workload.request(cycle), self.workload.request(cycle)]
            if measure:
                self.accepted += 2
        else:
            self.ports = [None, None]
        self.ready = self.depth - queue_size >= READY_FREE_MIN


def run(config):
    name, depth, hot_fraction, fixed, cycles, seed = config
    scheduler = Scheduler(depth, Workload(seed, hot_fraction), hold_blocks_replay=fixed)
    warmup = 1000
    window = 2000
    first_low = None
    full_windows = 0
    window_accepted = 0
    for cycle in range(cycles + warmup):
        measure = cycle >= warmup
        before = scheduler.accepted
        scheduler.step(cycle, measure)
        if first_low is None and not scheduler.ready:
            first_low = cycle + 1
        if measure:
            window_accepted += scheduler.accepted - before
            if (cycle - warmup) % window == window - 1:
                full_windows += window_accepted == 2 * window
                window_accepted = 0
    total = sum(scheduler.occupancy)
    tail = {}
    running = 0
    for level in range(depth, -1, -1):
        running += scheduler.occupancy[level]
        tail[level] = running / total
    return {
        "name": name,
        "depth": depth,
        "fixed": fixed,
        "rate": scheduler.accepted / cycles,
        "replay_rate": scheduler.enqueued / cycles,
        "failed_rate": scheduler.failed_issues / cycles,
        "ready_low": scheduler.ready_low / cycles,
        "first_low": first_low,
        "full_windows": full_windows / (cycles // window),
        "max_occupancy": max(level for level in range(depth + 1) if scheduler.occupancy[level]),
        "tail": tail,
        "mean_latency": scheduler.latency_total / max(scheduler.sent, 1),
        "worst_latency": scheduler.worst_latency,
        "worst_hold": scheduler.worst_hold,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    configs = []
    for fixed in (False, True):
        for name, hot in (("uniform", 0.0), ("hot 10%", 0.10), ("hot 25%", 0.25)):
            for depth in (16, 32):
                configs.append((name, depth, hot, fixed, args.cycles, args.seed))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, configs))

    print(f"{args.cycles} cycles after 1000 of warm-up, seed {args.seed}, both ports valid every cycle")
    print()
    header = ("mix", "hold stops", "depth", "rate", "enqueued", "failed issues", "ready low",
              "first low", "2k windows at 2.0", "mean latency", "worst latency", "worst hold")
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for result in results:
        row = (result["name"],
               "ports and replay" if result["fixed"] else "ports",
               str(result["depth"]),
               f"{result['rate']:.4f}",
               f"{result['replay_rate']:.3f}",
               f"{result['failed_rate']:.3f}",
               f"{result['ready_low']:.4f}",
               str(result["first_low"]),
               f"{result['full_windows']:.2f}",
               f"{result['mean_latency']:.1f}",
               str(result["worst_latency"]),
               str(result["worst_hold"]))
        print("| " + " | ".join(row) + " |")

    print()
    print("Replay queue occupancy, fraction of cycles at or above d - n entries")
    print()
    steps = (12, 10, 8, 6, 4, 2, 0)
    header = ("mix", "hold stops", "depth") + tuple(f"d-{n}" if n else "d" for n in steps)
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for result in results:
        depth = result["depth"]
        row = (result["name"],
               "ports and replay" if result["fixed"] else "ports",
               str(depth)) + tuple(f"{result['tail'][depth - n]:.1e}" for n in steps)
        print("| " + " | ".join(row) + " |")

    return 0


if __name__ == "__main__":
    sys.exit(main())
