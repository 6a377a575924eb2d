#!/usr/bin/env python3
"""Saturation throughput of the MAC-VRF bank arbitration, untimed and timed."""

import argparse
import random
from collections import deque

LANES = 4
BANKS = 8


def round_robin(requests, pointers):
    """Grant one lane per bank, starting at the bank's pointer."""
    granted = {}
    for bank, lanes in requests.items():
        start = pointers[bank]
        winner = min(lanes, key=lambda lane: (lane - start) % LANES)
        granted[winner] = bank
        pointers[bank] = (winner + 1) % LANES
    return granted


def untimed(cycles, rng):
    """Every lane always has a head request; a loser retries next cycle."""
    heads = [rng.randrange(BANKS) for _ in range(LANES)]
    pointers = [0] * BANKS
    grants = 0
    for _ in range(cycles):
        requests = {}
        for lane, bank in enumerate(heads):
            requests.setdefault(bank, []).append(lane)
        for lane in round_robin(requests, pointers):
            heads[lane] = rng.randrange(BANKS)
            grants += 1
    return grants / cycles


class Lane:
    def __init__(self, credits, pending_entries):
        self.credits = credits
        self.pending_entries = pending_entries
        self.pending = 0
        self.queue = deque()          # (bank, cycle from which it may compete)
        self.credit_returns = deque()  # cycles at which a returned credit can be spent
        self.responses = deque()      # cycles from which a descriptor can be taken
        self.issued = 0


def timed(cycles, warmup, rng, credits=6, pending_entries=12, request_registers=0,
          credit_registers=0, response_registers=0, write_interval=0, ready_low=0.0):
    """Cycle model of the lane front, the top queue, the banks and the pending buffer.

    Edge numbers follow the lane pipeline: the request register loads at edge 4,
    enters the queue at edge 5 and competes from edge 6; a grant returns a
    credit that can be spent two cycles later and a response that makes the
    descriptor ready three cycles after that.
    """
    lanes = [Lane(credits, pending_entries) for _ in range(LANES)]
    pointers = [0] * BANKS
    counted = 0
    for cycle in range(cycles + warmup):
        if cycle == warmup:
            for lane in lanes:
                lane.issued = 0

        # descriptors leave, one per lane and cycle, in order; the freed
        # pending entry can be taken from the next cycle on
        freed = [0] * LANES
        for index, lane in enumerate(lanes):
            if lane.responses and lane.responses[0] <= cycle and rng.random() >= ready_low:
                lane.responses.popleft()
                freed[index] = 1

        # credits come back
        for lane in lanes:
            while lane.credit_returns and lane.credit_returns[0] <= cycle:
                lane.credit_returns.popleft()
                lane.credits += 1

        # arbitration of the queue heads
        requests = {}
        for index, lane in enumerate(lanes):
            if lane.queue and lane.queue[0][1] <= cycle:
                requests.setdefault(lane.queue[0][0], []).append(index)
        for index in round_robin(requests, pointers):
            lane = lanes[index]
            lane.queue.popleft()
            lane.credit_returns.append(cycle + 2 + credit_registers)
            lane.responses.append(cycle + 5 + response_registers)

        # the lane front issues a request unless a table write holds it
        held = write_interval and cycle % write_interval == 0
        for lane in lanes:
            if not held and lane.credits > 0 and lane.pending < lane.pending_entries:
                lane.credits -= 1
                lane.pending += 1
                lane.queue.append((rng.randrange(BANKS), cycle + 2 + request_registers))
                lane.issued += 1
        for index, lane in enumerate(lanes):
            lane.pending -= freed[index]
        counted = cycle + 1 - warmup
    return sum(lane.issued for lane in lanes) / counted


def windows(function, count, rng, **settings):
    return [function(rng=rng, **settings) for _ in range(count)]


def report(label, figures):
    print(f"{label}: mean {sum(figures) / len(figures):.3f} min {min(figures):.3f} "
          f"max {max(figures):.3f} headers per cycle over {len(figures)} windows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    count = arguments.windows
    cycles = arguments.cycles

    report("untimed arbitration, 4 lanes, 8 banks",
           windows(untimed, count, rng, cycles=cycles))
    report("timed, 11-cycle latency, 6 credits, 12 pending, credit loop 4",
           windows(timed, count, rng, cycles=cycles, warmup=100))
    report("timed, 14-cycle latency, 6 credits, 12 pending, credit loop 6, table write every 20 cycles",
           windows(timed, count, rng, cycles=cycles, warmup=100, request_registers=1,
                   credit_registers=1, response_registers=2, write_interval=20))
    report("timed, as above with desc_ready low in 10% of cycles",
           windows(timed, count, rng, cycles=cycles, warmup=100, request_registers=1,
                   credit_registers=1, response_registers=2, write_interval=20, ready_low=0.1))


if __name__ == "__main__":
    main()
