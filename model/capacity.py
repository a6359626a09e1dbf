import argparse
import multiprocessing
import os
import random
import statistics
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sess_model  # noqa: E402
from sess_hash import SeedHash  # noqa: E402
from sess_model import FULL, PARTITIONS, Partition, SessionCache  # noqa: E402

ENTRIES = 16384
PARTITION_ENTRIES = 2048
FILL_90 = 14746
HELD_97 = 1987

# share of a partition's SRAM cycles left to the engine during a rekey at one
# lookup per cycle, because each lookup then reads two cycles in one of eight partitions
ENGINE_SHARE = 1 - 2 / PARTITIONS


def new_cache(rng, depth):
    cache = SessionCache(path_depth=depth)
    cache.load_shard_seed(rng.getrandbits(128))
    cache.load_lookup_seed(rng.getrandbits(128))
    return cache


def insert(cache, rng):
    status = (cache.insert(rng.getrandbits(112), rng.randrange(1, 1 << 16)) >> 8) & 0xF
    return status


def first_refusal(job):
    seed, depth = job
    rng = random.Random(seed)
    cache = new_cache(rng, depth)
    held = 0
    while insert(cache, rng) != FULL:
        held += 1
    stash = [partition.stash_used() for partition in cache.partitions]
    return held, max(partition.entries for partition in cache.partitions), sum(stash), max(stash)


def partition_97(job):
    seed, depth = job
    rng = random.Random(seed)
    partition = Partition(0, path_depth=depth)
    partition.load_seed(SeedHash(rng.getrandbits(128)))
    refused = 0
    stash = 0
    while partition.entries < HELD_97:
        if partition.insert(rng.getrandbits(112), rng.randrange(1, 1 << 16)) == FULL:
            refused += 1
        stash = max(stash, partition.stash_used())
    return refused, stash


def rekey_90(job):
    seed, depth = job
    rng = random.Random(seed)
    cache = new_cache(rng, depth)
    refused = 0
    for _ in range(FILL_90):
        if insert(cache, rng) == FULL:
            refused += 1
    cache.load_lookup_seed(rng.getrandbits(128))
    before = [partition.reads + partition.writes for partition in cache.partitions]
    cache.start_rekey()
    slots = [partition.reads + partition.writes - start
             for partition, start in zip(cache.partitions, before)]
    paused = sum(1 for partition in cache.partitions if partition.paused)
    stash = max(partition.stash_used() for partition in cache.partitions)
    return refused, paused, stash, slots, not cache.rekey_running


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fills", type=int, default=200)
    parser.add_argument("--partitions", type=int, default=400)
    parser.add_argument("--rekeys", type=int, default=60)
    parser.add_argument("--depth", type=int, default=sess_model.PATH_DEPTH)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    depth = arguments.depth
    base = arguments.seed * 1000003
    start = time.time()
    with multiprocessing.Pool(arguments.threads) as pool:
        fills = pool.map(first_refusal, [(base + index, depth) for index in range(arguments.fills)])
        held = pool.map(partition_97, [(base + 500000 + index, depth) for index in range(arguments.partitions)])
        rekeys = pool.map(rekey_90, [(base + 900000 + index, depth) for index in range(arguments.rekeys)])
    elapsed = time.time() - start

    fractions = [100.0 * held_at / ENTRIES for held_at, _, _, _ in fills]
    largest = [100.0 * most / PARTITION_ENTRIES for _, most, _, _ in fills]
    print("path depth %d, stash depth %d, %.0f s" % (depth, sess_model.STASH_DEPTH, elapsed))
    print()
    print("first refused insert, %d fills" % len(fills))
    print("  %-34s %7.2f %7.2f %7.2f" % ("table fill %, min mean max", min(fractions),
                                         statistics.mean(fractions), max(fractions)))
    print("  %-34s %7.2f %7.2f %7.2f" % ("largest partition %, min mean max", min(largest),
                                         statistics.mean(largest), max(largest)))
    print("  %-34s %7d" % ("fills refused below %d entries" % FILL_90,
                            sum(1 for held_at, _, _, _ in fills if held_at < FILL_90)))
    print("  %-34s %7.2f %7d" % ("stash entries in use, mean max", statistics.mean(s for _, _, s, _ in fills),
                                 max(s for _, _, s, _ in fills)))
    print("  %-34s %7d" % ("fullest stash at refusal", max(m for _, _, _, m in fills)))
    print()

    refusing = sum(1 for refused, _ in held if refused)
    print("one partition filled to %d entries (97%%), %d runs" % (HELD_97, len(held)))
    print("  %-34s %7d" % ("runs with a refused insert", refusing))
    print("  %-34s %7d" % ("refused inserts", sum(refused for refused, _ in held)))
    print("  %-34s %7.2f %7d" % ("stash use, mean max", statistics.mean(s for _, s in held),
                                 max(s for _, s in held)))
    print()

    slots = [value for _, _, _, partition_slots, _ in rekeys for value in partition_slots]
    worst = [max(partition_slots) for _, _, _, partition_slots, _ in rekeys]
    print("rekey at %d entries (90%%), %d fills" % (FILL_90, len(rekeys)))
    print("  %-34s %7d" % ("refused inserts in the fills", sum(r[0] for r in rekeys)))
    print("  %-34s %7d" % ("partitions with the mover paused", sum(r[1] for r in rekeys)))
    print("  %-34s %7d" % ("rekeys not finished", sum(1 for r in rekeys if not r[4])))
    print("  %-34s %7d" % ("largest stash use", max(r[2] for r in rekeys)))
    print("  %-34s %7.0f %7d" % ("slots per partition, mean max", statistics.mean(slots), max(slots)))
    print("  %-34s %7.0f" % ("cycles, worst partition / %.2f" % ENGINE_SHARE,
                             statistics.mean(worst) / ENGINE_SHARE))


if __name__ == "__main__":
    main()
