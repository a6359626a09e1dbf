import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sess_hash import buckets, solve_keys  # noqa: E402
from sess_model import (  # noqa: E402
    BUCKETS, DONE_CURRENT_SEED, DONE_NEXT_SEED, DONE_REKEY, DONE_SHARD_SEED, FULL, INSERTED,
    OP_LOOKUP, OP_REKEY_START, OP_SEED_LOAD, RSP_DONE, SEED_LOOKUP, SEED_SHARD, STASH_DEPTH,
    UPD_INSERT, SessionCache, request_word, response, update_word,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FILL = 14746
LOOKUPS = 40000
PRESENT_SHARE = 0.7
COLLIDE = 24
SPREAD = 64


def write_hex(name, words, digits, sentinel=True):
    lines = ["%0*x" % (digits, word) for word in words]
    if sentinel:
        lines.append("f" * digits)
    with open(os.path.join(CASES, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def slots(cache):
    return [partition.reads + partition.writes for partition in cache.partitions]


def expect(actual, wanted, what):
    if actual != wanted:
        raise SystemExit("%s: got %08x, expected %08x" % (what, actual, wanted))


def workload(rng, seeds, allow_stuck):
    cache = SessionCache()
    expect(cache.request(request_word(OP_SEED_LOAD, SEED_SHARD, seeds[0])),
           response(RSP_DONE, DONE_SHARD_SEED), "shard seed load")
    expect(cache.request(request_word(OP_SEED_LOAD, SEED_LOOKUP, seeds[1])),
           response(RSP_DONE, DONE_CURRENT_SEED), "lookup seed load")

    # fill to 90%
    keys = set()
    fill = []
    fill_responses = []
    while len(fill) < FILL:
        key = rng.getrandbits(112)
        if key in keys:
            continue
        keys.add(key)
        word = update_word(UPD_INSERT, len(fill) % 16, key, rng.randrange(1, 1 << 16))
        fill.append(word)
        fill_responses.append(cache.update(word))
    refused = sum(1 for word in fill_responses if (word >> 8) & 0xF == FULL)
    held = [(word >> 16) & ((1 << 112) - 1) for word, status in zip(fill, fill_responses)
            if (status >> 8) & 0xF == INSERTED]

    # lookups, 70% of them present
    lookups = []
    for _ in range(LOOKUPS):
        if rng.random() < PRESENT_SHARE:
            key = rng.choice(held)
        else:
            key = rng.getrandbits(112)
            while key in keys:
                key = rng.getrandbits(112)
        lookups.append(request_word(OP_LOOKUP, 0, key))
    before = [cache.request(word) for word in lookups]

    # the rekey, checked at its start, half way and after the flip
    expect(cache.request(request_word(OP_SEED_LOAD, SEED_LOOKUP, seeds[2])),
           response(RSP_DONE, DONE_NEXT_SEED), "next seed load")
    cache.run_rekey = False
    start = slots(cache)
    expect(cache.request(request_word(OP_REKEY_START)), response(RSP_DONE, DONE_REKEY), "rekey start")
    checks = [[cache.request(word) for word in lookups]]
    for partition in cache.partitions:
        partition.run_mover(BUCKETS // 2)
    cache.check()
    checks.append([cache.request(word) for word in lookups])
    for partition in cache.partitions:
        partition.run_mover()
    rekey = [end - begin for begin, end in zip(start, slots(cache))]
    finished = cache.finish_rekey()
    if not finished and not allow_stuck:
        raise SystemExit("workload rekey did not finish")
    cache.check()
    checks.append([cache.request(word) for word in lookups])
    for index, results in enumerate(checks):
        if results != before:
            raise SystemExit("lookup results changed in rekey check %d" % index)

    write_hex("wl_fill.hex", fill, 34)
    write_hex("wl_fill_rsp.hex", fill_responses, 4)
    write_hex("wl_lookup.hex", lookups, 34)
    write_hex("wl_lookup_rsp.hex", before, 8)
    hits = sum(1 for word in before if word >> 28 == 1)
    print("fill: %d inserts, %d refused" % (len(fill), refused))
    print("lookups: %d, %d hits" % (len(lookups), hits))
    print("rekey engine slots: %s" % " ".join(str(value) for value in rekey))
    print("rekey busiest partition: %d, %d slots" % (rekey.index(max(rekey)), max(rekey)))
    if not finished:
        paused = [partition.index for partition in cache.partitions if partition.paused]
        print("rekey stuck: mover paused in partition %s" % " ".join(str(index) for index in paused))


def directed(rng, seeds):
    shard, seed_a, seed_b = seeds[0], seeds[1], seeds[2]

    partition = rng.randrange(8)
    pair = rng.getrandbits(16)
    collide_a = solve_keys([(shard, 0x7, partition), (seed_a, 0xFFFF, pair)], COLLIDE, rng)
    write_hex("collide_a.hex", collide_a, 28)
    print("collide_a: partition %d, buckets %04x under A" % (partition, pair))

    partition = rng.randrange(8)
    pair_a = rng.getrandbits(16)
    pair_b = rng.getrandbits(16)
    collide_ab = solve_keys([(shard, 0x7, partition), (seed_a, 0xFFFF, pair_a),
                             (seed_b, 0xFFFF, pair_b)], COLLIDE, rng)
    write_hex("collide_ab.hex", collide_ab, 28)
    print("collide_ab: partition %d, buckets %04x under A, %04x under B"
          % (partition, pair_a, pair_b))

    # greedy choice among keys of partition 0, every bucket used once
    candidates = solve_keys([(shard, 0x7, 0)], 4000, rng)
    used = set()
    spread = []
    for key in candidates:
        value_a = buckets(seed_a, key)
        value_b = buckets(seed_b, key)
        places = {("a0", value_a[0]), ("a1", value_a[1]), ("b0", value_b[0]), ("b1", value_b[1])}
        if places & used:
            continue
        used |= places
        spread.append(key)
        if len(spread) == SPREAD:
            break
    if len(spread) < SPREAD:
        raise SystemExit("spread: only %d keys found" % len(spread))
    write_hex("spread.hex", spread, 28)
    print("spread: %d keys of partition 0" % len(spread))

    # outcome of the collision lists, for the testbench documentation
    for name, keys in (("collide_a", collide_a), ("collide_ab", collide_ab)):
        cache = SessionCache()
        cache.load_shard_seed(shard)
        cache.load_lookup_seed(seed_a)
        statuses = [(cache.insert(key, index + 1) >> 8) & 0xF for index, key in enumerate(keys)]
        cache.load_lookup_seed(seed_b)
        rekey = cache.start_rekey()
        print("%s with stash depth %d: statuses %s, rekey start %08x, rekey running %d"
              % (name, STASH_DEPTH, "".join(str(status) for status in statuses), rekey,
                 cache.rekey_running))


def main():
    global CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=20731)
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--allow-stuck", action="store_true",
                        help="write the workload even if its rekey does not reach the flip")
    arguments = parser.parse_args()

    CASES = arguments.out
    rng = random.Random(arguments.seed)
    seeds = [rng.getrandbits(128) for _ in range(4)]
    os.makedirs(CASES, exist_ok=True)
    write_hex("seeds.hex", seeds, 32, sentinel=False)

    workload(rng, seeds, arguments.allow_stuck)
    directed(rng, seeds)


if __name__ == "__main__":
    main()
