#!/usr/bin/env python3
"""Usable load of the adjacency and MAC-VRF tables with uniformly drawn keys."""

import argparse
import random
import statistics
from collections import deque

INDICES = 256
MAC_BUCKETS = 2048
BUCKET_ENTRIES = 2
SEARCH_LIMIT = 2000


def rotate_left(value, places):
    places %= 8
    return ((value << places) | (value >> (8 - places))) & 0xFF


def adjacency_index(subnet, address, ipv6, way):
    index = subnet
    for i in range(16 if ipv6 else 4):
        index ^= rotate_left((address >> (8 * i)) & 0xFF, way * (i + 1))
    return index


def mac_hash(key):
    hash_value = (key >> 66) & 0x3F
    for chunk in range(6):
        hash_value ^= (key >> (11 * chunk)) & 0x7FF
    return hash_value


class AdjacencyTable:
    """Slots are (way, index) for IPv4 words and (pair, index) for IPv6 pairs."""

    def __init__(self, ways, ipv6):
        self.ipv6 = ipv6
        self.slot_count = ways // 2 if ipv6 else ways
        self.slots = {}

    def candidates(self, key):
        subnet, address = key
        if self.ipv6:
            return [(pair, adjacency_index(subnet, address, True, 2 * pair)) for pair in range(self.slot_count)]
        return [(way, adjacency_index(subnet, address, False, way)) for way in range(self.slot_count)]

    def insert(self, key):
        """Breadth-first search for the shortest chain of moves that frees a candidate slot."""
        start = self.candidates(key)
        for slot in start:
            if slot not in self.slots:
                self.slots[slot] = key
                return True
        parent = {slot: None for slot in start}
        frontier = deque(start)
        while frontier and len(parent) < SEARCH_LIMIT:
            slot = frontier.popleft()
            for target in self.candidates(self.slots[slot]):
                if target in parent:
                    continue
                parent[target] = slot
                if target not in self.slots:
                    # move every entry one step along the chain, from the free end
                    while parent[target] is not None:
                        source = parent[target]
                        self.slots[target] = self.slots[source]
                        target = source
                    self.slots[target] = key
                    return True
                frontier.append(target)
        return False


class MacTable:
    def __init__(self):
        self.buckets = [0] * MAC_BUCKETS

    def insert(self, key):
        bucket = mac_hash(key)
        if self.buckets[bucket] == BUCKET_ENTRIES:
            return False
        self.buckets[bucket] += 1
        return True


def random_adjacency_key(rng, ipv6):
    return (rng.randrange(256), rng.getrandbits(128 if ipv6 else 32))


def random_mac_key(rng):
    return rng.getrandbits(72)


def fill(table, draw, capacity):
    """Inserts `capacity` keys; returns the count placed before the first failure and the failures."""
    first_failure = None
    failures = 0
    for count in range(capacity):
        if not table.insert(draw()):
            failures += 1
            if first_failure is None:
                first_failure = count
    if first_failure is None:
        first_failure = capacity
    return first_failure, failures


def spread(values, percentiles, form):
    if percentiles:
        deciles = statistics.quantiles(values, n=10, method="inclusive")
        return f"10th {deciles[0]:{form}} 90th {deciles[-1]:{form}}"
    return f"min {min(values):{form}} max {max(values):{form}}"


def summary(label, results, capacity, percentiles):
    loads = [load for load, _ in results]
    shares = [failures / capacity for _, failures in results]
    print(f"{label} entries at first insert failure: median {statistics.median(loads):.0f} "
          f"{spread(loads, percentiles, '.0f')} of {capacity} ({statistics.median(loads) / capacity:.1%})")
    print(f"{label} share not placed at {capacity} entries: median {statistics.median(shares):.2%} "
          f"{spread(shares, percentiles, '.2%')} over {len(results)} fills")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fills", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ways", type=int, default=4, choices=range(2, 5), help="adjacency ways (ADJ_WAYS)")
    parser.add_argument("--percentiles", action="store_true",
                        help="give the 10th and 90th percentiles over the fills instead of min and max")
    parser.add_argument("--adjacency-only", action="store_true")
    arguments = parser.parse_args()
    if arguments.percentiles and arguments.fills < 2:
        parser.error("--percentiles needs at least 2 fills")
    rng = random.Random(arguments.seed)
    ways = arguments.ways
    pairs = ways // 2

    ipv4_capacity = ways * INDICES
    ipv6_capacity = pairs * INDICES
    mac_capacity = MAC_BUCKETS * BUCKET_ENTRIES

    results = [fill(AdjacencyTable(ways, False), lambda: random_adjacency_key(rng, False), ipv4_capacity)
               for _ in range(arguments.fills)]
    summary(f"adjacency IPv4, {ways} ways, relocation,", results, ipv4_capacity, arguments.percentiles)

    # one pair leaves an IPv6 host a single candidate index, so no move can make room for it
    ipv6_label = "2 pairs, relocation," if pairs == 2 else "1 pair, one candidate index,"
    results = [fill(AdjacencyTable(ways, True), lambda: random_adjacency_key(rng, True), ipv6_capacity)
               for _ in range(arguments.fills)]
    summary(f"adjacency IPv6, {ipv6_label}", results, ipv6_capacity, arguments.percentiles)

    if arguments.adjacency_only:
        return
    results = [fill(MacTable(), lambda: random_mac_key(rng), mac_capacity) for _ in range(arguments.fills)]
    summary("MAC-VRF, one hash, 2-entry buckets,", results, mac_capacity, arguments.percentiles)


if __name__ == "__main__":
    main()
