import argparse
import multiprocessing
import os
import random
import shlex
import statistics
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sess_model  # noqa: E402
from sess_model import BUCKETS, FULL, WAYS, Partition, SessionCache  # noqa: E402

FILL_90 = 14746
LIMIT_CYCLES = 30000

VARIANTS = {
    "base": "the mover as specified",
    "retry": "a mover that finds no place runs a stash retry and tries again before it pauses",
    "retry-path": "as retry, but the retry gives each stash entry a cuckoo path search",
    "lap": "a mover that finds no place leaves the entry where it is and makes another lap after bucket 255",
    "lap-retry": "retry and lap together",
    "lap-retry-path": "retry-path and lap together",
}
LAPS = 3


class StudyPartition(Partition):
    def __init__(self, index, stash_depth, path_depth, variant, wide=False):
        super().__init__(index, stash_depth, path_depth)
        self.variant = variant
        self.wide = wide
        self.skipped = set()
        self.laps = 0
        self.moves = {"table": 0, "path": 0, "stash": 0, "none": 0}
        self.slots = {"scan": 0, "move": 0, "place": 0, "search": 0, "path": 0, "retry": 0}
        self.path_lengths = []
        self.failed_searches = []
        self.pause = None

    # path search, as in the model, keeping how each walk ended
    def _search(self, key, exclude):
        reads = self.reads
        value = self.place(key)
        roots = (self._bucket(value, 0), self._bucket(value, 1))
        walks = [[(table, roots[table] * WAYS + way)] for way in range(WAYS) for table in (0, 1)]
        ends = [None] * len(walks)
        start = self.victim
        if not self.wide:
            self.reads += WAYS - 1
        result = None
        for step in range(1, self.path_depth + 1):
            for way in range(WAYS):
                if result is not None:
                    break
                if walks[2 * way] is None and walks[2 * way + 1] is None:
                    continue
                self.reads += 1
                for index in (2 * way + 1, 2 * way) if step % 2 else (2 * way, 2 * way + 1):
                    walk = walks[index]
                    if walk is None:
                        continue
                    table, slot = walk[-1]
                    other = 1 - table
                    bucket = self._bucket(self.place(self.keys[table][slot]), other)
                    base = bucket * WAYS
                    for free in range(WAYS):
                        if self.handles[other][base + free] == 0:
                            self.victim = (self.victim + 1) & 3
                            result = walk, (other, base + free)
                            break
                    if result is not None:
                        break
                    walks[index] = None
                    if step == self.path_depth:
                        ends[index] = ("depth", len(walk))
                        continue
                    first = start + way + step
                    for offset in range(WAYS):
                        position = (other, base + ((first + offset) & 3))
                        if position not in walk and position != exclude:
                            walk.append(position)
                            walks[index] = walk
                            break
                    if walks[index] is None:
                        ends[index] = ("blocked", len(walk))
            if result is not None:
                break
        if self.operation == "mover":
            self.slots["search"] += self.reads - reads
            if result is None:
                self.failed_searches.append(ends)
            else:
                self.path_lengths.append(len(result[0]))
        return result

    def _place(self, key, handle, stash_limit, exclude=None):
        slots = self.reads + self.writes
        search = self.slots["search"]
        outcome = super()._place(key, handle, stash_limit, exclude)
        if self.operation == "mover":
            spent = self.reads + self.writes - slots - (self.slots["search"] - search)
            self.slots["path" if outcome == "path" else "place"] += spent
            self.moves[outcome or "none"] += 1
        return outcome

    def stash_retry(self):
        slots = self.reads + self.writes
        super().stash_retry()
        self.slots["retry"] += self.reads + self.writes - slots

    def stash_search(self):
        # each stash entry placed as an insert would, path search included
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None:
                continue
            self.operation = "stash search"
            slots = self.reads + self.writes
            self.reads += 1
            placed = super()._place(entry[0], entry[1], 0)
            self.slots["retry"] += self.reads + self.writes - slots
            if placed is not None:
                self._stash_free(index)

    def _misplaced(self, cursor):
        for table in (0, 1):
            base = cursor * WAYS
            for way in range(WAYS):
                slot = base + way
                if self.handles[table][slot] == 0 or (table, slot) in self.skipped:
                    continue
                if self._bucket(self.place(self.keys[table][slot]), table) != cursor:
                    return table, slot
        return None

    def _free_stash(self):
        held = self.stash_used()
        if self.variant in ("retry", "lap-retry"):
            self.stash_retry()
        elif self.variant in ("retry-path", "lap-retry-path"):
            self.stash_search()
        self.operation = "mover"
        return self.stash_used() < held

    def run_mover(self, steps=None):
        if not self.rekey or self.walk_done:
            return True
        self.operation = "mover"
        while True:
            while self.cursor < BUCKETS:
                self.reads += 1
                self.slots["scan"] += 1
                while True:
                    found = self._misplaced(self.cursor)
                    if found is None:
                        break
                    table, slot = found
                    reads = 1 if self.wide else 2
                    self.reads += reads
                    self.slots["move"] += reads + 1
                    key = self.keys[table][slot]
                    handle = self.handles[table][slot]
                    if self._place(key, handle, self.stash_depth, (table, slot)) is None:
                        if self.variant != "base" and self._free_stash():
                            continue
                        if self.variant.startswith("lap"):
                            self.slots["move"] -= 1
                            self.skipped.add((table, slot))
                            continue
                        self.slots["move"] -= 1
                        self.paused = True
                        self.pause = self.pause_state(table, slot)
                        return False
                    self._write(table, slot, 0, 0)
                self.paused = False
                self.cursor += 1

            self.stash_retry()
            self.operation = "mover"
            self.cursor = 0
            if not self.skipped:
                break
            if self.laps == LAPS:
                self.paused = True
                table, slot = sorted(self.skipped)[0]
                self.pause = self.pause_state(table, slot)
                return False
            self.laps += 1
            self.skipped = set()
        self.walk_done = True
        return True

    def pause_state(self, table, slot):
        # stash entries with a free way, and entries that a fill of an empty partition could not place
        direct = 0
        for entry in self.stash:
            if entry is None:
                continue
            value = self.place(entry[0])
            if any(self.handles[side][self._bucket(value, side) * WAYS + way] == 0
                   for side in (0, 1) for way in range(WAYS)):
                direct += 1
        fresh = Partition(self.index, self.stash_depth, self.path_depth)
        fresh.load_seed(self.place)
        unplaced = sum(1 for key, handle in self.contents().items()
                       if fresh._place(key, handle, self.stash_depth) is None)
        return {
            "unplaced": unplaced,
            "partition": self.index,
            "entries": self.entries,
            "cursor": self.cursor,
            "table": table,
            "stash": self.stash_used(),
            "stash_direct": direct,
            "walks": self.failed_searches[-1] if self.failed_searches else [],
            "searches_failed": len(self.failed_searches),
            "moves_to_stash": self.moves["stash"],
        }


def rekey(job):
    seed, stash_depth, path_depth, variant, wide = job
    rng = random.Random(seed)
    cache = SessionCache(stash_depth, path_depth)
    cache.partitions = [StudyPartition(index, stash_depth, path_depth, variant, wide)
                        for index in range(len(cache.partitions))]
    cache.load_shard_seed(rng.getrandbits(128))
    cache.load_lookup_seed(rng.getrandbits(128))
    refused = 0
    for _ in range(FILL_90):
        status = (cache.insert(rng.getrandbits(112), rng.randrange(1, 1 << 16)) >> 8) & 0xF
        refused += status == FULL
    cache.load_lookup_seed(rng.getrandbits(128))
    host_stash = [partition.stash_used() for partition in cache.partitions]
    before = [partition.reads + partition.writes for partition in cache.partitions]
    cache.start_rekey()
    slots = [partition.reads + partition.writes - start
             for partition, start in zip(cache.partitions, before)]
    busiest = max(range(len(slots)), key=slots.__getitem__)
    partition = cache.partitions[busiest]
    return {
        "seed": seed,
        "refused": refused,
        "finished": not cache.rekey_running,
        "slots": slots,
        "busiest": busiest,
        "entries": [p.entries for p in cache.partitions],
        "breakdown": dict(partition.slots),
        "moves": dict(partition.moves),
        "paths": partition.path_lengths,
        "all_paths": [length for p in cache.partitions for length in p.path_lengths],
        "failed": sum(len(p.failed_searches) for p in cache.partitions),
        "failed_ends": [end for p in cache.partitions for ends in p.failed_searches for end in ends],
        "stash_end": max(p.stash_used() for p in cache.partitions),
        "laps": max(p.laps for p in cache.partitions),
        "host_stash": host_stash,
        "pauses": [dict(p.pause, host_stash=host_stash[p.index])
                   for p in cache.partitions if p.pause is not None],
    }


def replay(folder):
    # the workload rekey of a case set written by gen_cases.py
    def words(name):
        with open(os.path.join(folder, name)) as source:
            return [int(line, 16) for line in source.read().split()]

    seeds = words("seeds.hex")
    cache = SessionCache()
    cache.partitions = [StudyPartition(index, sess_model.STASH_DEPTH, sess_model.PATH_DEPTH, "base")
                        for index in range(len(cache.partitions))]
    cache.load_shard_seed(seeds[0])
    cache.load_lookup_seed(seeds[1])
    for word in words("wl_fill.hex")[:-1]:
        cache.update(word)
    cache.load_lookup_seed(seeds[2])
    before = [partition.reads + partition.writes for partition in cache.partitions]
    cache.start_rekey()
    for partition, start in zip(cache.partitions, before):
        print("%s %d %d %s %s" % (folder, partition.index, partition.reads + partition.writes - start,
                                  " ".join("%s=%d" % item for item in partition.slots.items()),
                                  " ".join("%s=%d" % item for item in partition.moves.items())))


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rekeys", type=int, default=600)
    parser.add_argument("--stash", type=int, default=sess_model.STASH_DEPTH)
    parser.add_argument("--depth", type=int, default=sess_model.PATH_DEPTH)
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="base")
    parser.add_argument("--wide", action="store_true",
                        help="count slots for an engine that keeps all four ways of each read")
    parser.add_argument("--cycles-per-slot", type=float, nargs="+", default=[2.02, 1.62],
                        help="core cycles per engine slot of the busiest partition in the testbench, "
                             "with the lookup stream and without it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", type=int, nargs="+", help="run seeds of an earlier report")
    parser.add_argument("--cases", nargs="+", help="slots of each partition in the workload of these case sets")
    arguments = parser.parse_args()

    if arguments.cases:
        for folder in arguments.cases:
            replay(folder)
        return

    base = arguments.seed * 1000003 + 900000
    seeds = arguments.only or [base + index for index in range(arguments.rekeys)]
    jobs = [(seed, arguments.stash, arguments.depth, arguments.variant, arguments.wide) for seed in seeds]
    start = time.time()
    with multiprocessing.Pool(arguments.threads) as pool:
        runs = pool.map(rekey, jobs, chunksize=4)
    elapsed = time.time() - start

    print("command: python3 %s" % " ".join(shlex.quote(word) for word in sys.argv))
    print("%s (%s)%s, stash depth %d, path depth %d, %d rekeys at %d entries, %d processes, %.0f s"
          % (arguments.variant, VARIANTS[arguments.variant], ", wide reads" if arguments.wide else "",
             arguments.stash, arguments.depth, len(runs), FILL_90, arguments.threads, elapsed))
    print()

    stuck = [run for run in runs if not run["finished"]]
    print("rekeys that did not reach the flip: %d of %d" % (len(stuck), len(runs)))
    print("refused inserts in the fills: %d" % sum(run["refused"] for run in runs))
    if stuck:
        print("  %-9s %7s %4s %7s %6s %5s %4s %6s %8s %6s %5s  %s" % (
            "seed", "refused", "part", "entries", "cursor", "stash", "host", "direct", "to stash",
            "failed", "fresh", "failed walks (end, victims)"))
    for run in stuck:
        for pause in run["pauses"]:
            walks = " ".join("%s%d" % (reason[0], length) for reason, length in pause["walks"])
            print("  %-9d %7d %4d %7d %6d %5d %4d %6d %8d %6d %5d  %s" % (
                run["seed"], run["refused"], pause["partition"], pause["entries"], pause["cursor"],
                pause["stash"], pause["host_stash"], pause["stash_direct"], pause["moves_to_stash"],
                pause["searches_failed"], pause["unplaced"], walks))
    print()

    finished = [run for run in runs if run["finished"]]
    if not finished:
        return
    worst = [max(run["slots"]) for run in finished]
    every = [value for run in finished for value in run["slots"]]
    print("engine slots of the busiest partition, %d finished rekeys" % len(finished))
    print("  %-12s %7d" % ("min", min(worst)))
    print("  %-12s %7.0f" % ("mean", statistics.mean(worst)))
    print("  %-12s %7d" % ("90th", percentile(worst, 0.90)))
    print("  %-12s %7d" % ("99th", percentile(worst, 0.99)))
    print("  %-12s %7d" % ("max", max(worst)))
    print("  %-12s %7.0f" % ("every part.", statistics.mean(every)))
    for ratio in arguments.cycles_per_slot:
        limit = LIMIT_CYCLES / ratio
        over = sum(1 for value in worst if value > limit)
        print("  over %d slots (%d cycles at %.2f cycles per slot): %d of %d, with the stuck ones %d"
              % (limit, LIMIT_CYCLES, ratio, over, len(finished), over + len(stuck)))
    print()

    print("busiest partition, mean over the finished rekeys")
    for name in ("scan", "move", "place", "search", "path", "retry"):
        values = [run["breakdown"][name] for run in finished]
        print("  %-28s %7.0f" % (name + " slots", statistics.mean(values)))
    for name in ("table", "path", "stash"):
        values = [run["moves"][name] for run in finished]
        print("  %-28s %7.1f" % ("moves to " + name, statistics.mean(values)))
    print("  %-28s %7.0f" % ("entries", statistics.mean(run["entries"][run["busiest"]] for run in finished)))
    lengths = [length for run in finished for length in run["paths"]]
    if lengths:
        print("  %-28s %7.2f %4d" % ("path victims, mean max", statistics.mean(lengths), max(lengths)))
    everywhere = [length for run in runs for length in run["all_paths"]]
    if everywhere:
        print("every partition: mover paths %d, victims mean %.2f, 99th %d, max %d, over 16 %d"
              % (len(everywhere), statistics.mean(everywhere), percentile(everywhere, 0.99),
                 max(everywhere), sum(1 for length in everywhere if length > 16)))
    ends = [end for run in runs for end in run["failed_ends"]]
    print("failed mover searches %d: walks at depth %d, blocked %d"
          % (sum(run["failed"] for run in runs), sum(1 for reason, _ in ends if reason == "depth"),
             sum(1 for reason, _ in ends if reason == "blocked")))
    print("largest stash use at the flip %d, most laps %d" % (max(run["stash_end"] for run in runs),
                                                           max(run["laps"] for run in runs)))


if __name__ == "__main__":
    main()
