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
    "model": "the mover of the reference model (sess_model.Partition), slots counted in total only",
}
LAPS = 3

DEFER_DESCRIPTIONS = {
    "defer": "deferring mover, options from --option",
    "chain": "forward cuckoo chain through the stash, options from --option",
    "walk1": "mover searches with one walk pair of depth 128 (the four path stacks end to end); "
             "no place: stash retry with path searches, then leave the entry and lap from the low-water mark",
    "walk1-list": "walk1, but a left entry goes into a list of 8 positions instead of a lap",
    "walk1-keep": "walk1, and the entries of the pair's last four reads are kept in the entry "
                  "registers of the three idle pairs, so a path re-reads only the victims before them",
    "walk1-final": "walk1-keep, and while the stash is full a mover search stops after 40 reads "
                   "and its entry is left for the lap",
    "walk1-stash": "walk1-final, and while the stash holds fewer than 2 entries a mover search stops "
                   "after 32 reads and its entry waits in the stash until the cursor vacates one of its "
                   "new buckets",
    "multi": "up to four entries of bucket c searched side by side, each with one walk pair and one "
             "path stack (depth 32); a path restarts the searches that have a position in a bucket it wrote",
    "multi-window": "multi, with its entries taken from buckets c to c + 3 (the cursor passes c once "
                    "no entry of c is misplaced or searched)",
    "lap-budget": "the specified search; no place: stash retry with path searches, then leave the entry "
                  "and lap from the low-water mark; in the first lap, while the stash is full, a search "
                  "stops after 40 reads and leaves its entry",
    "lap-budget-wide": "lap-budget, and the probe keeps all eight ways of the placing buckets "
                       "(no root reads; 768 flops)",
    "lap-deep": "lap-budget, and every mover search of a lap after the first (stash searches "
                "included) is a deep search: one pair, the four stacks end to end, 128 victims, the "
                "entries of the last four reads kept",
    "walk2": "mover searches with two walk pairs of depth 64 (two stacks each), laps as walk1",
}
DEFER_VARIANTS = {
    "defer": {},
    "chain": {},
    "walk1": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000},
    "walk1-list": {"pairs": 1, "mdepth": 128, "list": 8},
    "walk2": {"pairs": 2, "mdepth": 64, "lap": True, "list": 100000},
    "lap-budget": {"lap": True, "list": 100000, "fullbudget": 40},
    "lap-budget-wide": {"lap": True, "list": 100000, "fullbudget": 40, "probewide": True},
    "lap-deep": {"lap": True, "list": 100000, "fullbudget": 40, "deep": True},
    "multi": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000, "inflight": 4},
    "multi-window": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000, "inflight": 4, "window": 4},
    "walk1-keep": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000, "keep": 4},
    "walk1-final": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000, "keep": 4, "fullbudget": 40},
    "walk1-stash": {"pairs": 1, "mdepth": 128, "lap": True, "list": 100000, "keep": 4, "fullbudget": 40,
                    "stashdefer": 32, "stashcap": 2},
}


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

# ---------------------------------------------------------------------------
# deferring mover (study): bounded search in the first lap, a small list of
# deferred entries, retries when the cursor vacates a deferred entry's new bucket


class DeferPartition(StudyPartition):
    """Mover with a search budget in the first lap and a list of deferred entries.

    options (dict):
      budget   search reads (root reads included) a first-lap move may spend before
               it gives up and defers its entry; None searches to PATH_DEPTH
      list     capacity of the deferred list; a move is only given the budget while
               the list has room, so the list never overflows
      onpass   keep each deferred entry's new bucket pair and move the entry when the
               cursor has just vacated one of them and that bucket has an empty way
      spread   a direct placement takes the new bucket with more empty ways (T0 on a tie)
      pairs    walk pairs of the path search (4 as specified)
      probewide the probe keeps all eight ways of the placing buckets (no root reads)
      fallback 'path': a move whose full search fails runs a stash retry with path
               searches and tries again (reads counted again); a move that still fails is deferred
      lap      deferred entries are found again by a lap from the low-water mark (one scan
               read for each bucket from it to 255); lookups then read their old buckets
               unless both lie below min(cursor, low-water mark)
      mdepth   victims of a mover walk (PATH_DEPTH as specified)
      keep     entries of the pair's last reads kept for the path (1 as specified)
      fullbudget in the first lap, while the stash is full, a mover search stops after
               this many reads and its entry is deferred
      deep     every mover search of a lap after the first is one pair deep to 128, keep 4
      stashdefer, stashcap  while the stash holds fewer than stashcap entries, a mover search
               stops after stashdefer reads and its entry waits in the stash; it is written
               (one read, one write) when the cursor has vacated one of its new buckets
      inflight, window  (MultiPartition) searches side by side, buckets they are taken from
    Slots are counted as StudyPartition counts them; self.cycles estimates the engine cycles
    from the operation table of the specification.
    """

    def __init__(self, index, stash_depth, path_depth, variant, wide=False, options=None):
        super().__init__(index, stash_depth, path_depth, variant, wide)
        self.options = dict(DEFER_DEFAULTS)
        self.options.update(options or {})
        self.deferred = []          # (table, slot, new bucket pair) of deferred entries
        self.defers = 0
        self.list_peak = 0
        self.onpass_moves = 0
        self.aborted = False
        self.dual = 0.0             # slots weighted by the share of lookups that read twice
        self.dual_slots = 0
        self.rounds = 0
        self.in_lap = False
        self.deep = False
        # engine cycles from the operation table of the specification (engine granted at
        # once): a walk step 5 cycles whatever the pairs, a mover step 6, a path 2 cycles
        # for its last victim and 6 for each further two victims read again, 1 for each
        # kept one, a scan 2, a stash entry's read 4
        self.cycles = 0

    # -- accounting of the lookups' second read
    def _dual_share(self):
        settled = [self.cursor, self.cursor]
        if self.options["lowwater"] or self.options["lap"]:
            low = min([slot // WAYS for _, slot, _ in self.deferred] + [self.cursor])
            settled = [low, low]
            share = (settled[0] / BUCKETS) * (settled[1] / BUCKETS)
            return 1 - share
        held = [set(), set()]
        for table, slot, _ in self.deferred:
            if slot // WAYS < self.cursor:
                held[table].add(slot // WAYS)
        share = ((min(self.cursor, BUCKETS) - len(held[0])) / BUCKETS) * \
                ((min(self.cursor, BUCKETS) - len(held[1])) / BUCKETS)
        return 1 - share

    def _account(self, start):
        spent = self.reads + self.writes - start
        self.dual += spent * self._dual_share()
        self.dual_slots += spent

    # -- path search with a budget, a number of pairs and optional probe victims
    def _search(self, key, exclude, budget=None):
        reads = self.reads
        value = self.place(key)
        roots = (self._bucket(value, 0), self._bucket(value, 1))
        # the mover's settings apply to mover steps and their stash searches, never to host inserts
        mover = self.rekey and self.operation in ("mover", "stash search")
        pairs = self.options["pairs"] if mover else WAYS
        depth = self.options["mdepth"] if mover else self.path_depth
        if mover and (self.deep or (self.options["deep"] and self.in_lap)):
            pairs, depth = 1, 4 * self.path_depth
        walks = [[(table, roots[table] * WAYS + way)] for way in range(pairs) for table in (0, 1)]
        ends = [None] * len(walks)
        start = self.victim
        if not (self.wide or self.options["probewide"]):
            self.reads += pairs - 1
        result = None
        self.aborted = False
        last_step = 0
        for step in range(1, depth + 1):
            for way in range(pairs):
                if result is not None or self.aborted:
                    break
                if walks[2 * way] is None and walks[2 * way + 1] is None:
                    continue
                if budget is not None and self.reads - reads >= budget:
                    self.aborted = True
                    break
                self.reads += 1
                last_step = step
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
                    if step == depth:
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
            if result is not None or self.aborted:
                break
        self.cycles += 5 * last_step
        if self.operation == "mover":
            self.slots["search"] += self.reads - reads
            if result is None and not self.aborted:
                self.failed_searches.append(ends)
            elif result is not None:
                self.path_lengths.append(len(result[0]))
        return result

    def _direct(self, key):
        value = self.place(key)
        empties = []
        for table in (0, 1):
            base = self._bucket(value, table) * WAYS
            empties.append([base + way for way in range(WAYS) if self.handles[table][base + way] == 0])
        order = (0, 1)
        if self.options["spread"] and self.operation == "mover" and len(empties[1]) > len(empties[0]):
            order = (1, 0)
        for table in order:
            if empties[table]:
                return table, empties[table][0]
        return None

    def _place(self, key, handle, stash_limit, exclude=None, budget=None):
        mover = self.operation == "mover"
        slots = self.reads + self.writes
        search = self.slots["search"]
        outcome = None
        free = self._direct(key)
        if free is not None:
            self._write(free[0], free[1], key, handle)
            outcome = "table"
        else:
            found = self._search(key, exclude, budget)
            if found is not None:
                path, free = found
                # the entries of the last `keep` reads of the pair are kept (in mover
                # searches, the entry registers of the three idle pairs): the victims
                # before them are read again, two in each read
                keep = self.options["keep"] if self.rekey and self.operation in ("mover", "stash search") else 1
                if self.rekey and self.operation in ("mover", "stash search") and \
                        (self.deep or (self.options["deep"] and self.in_lap)):
                    keep = 4
                self.reads += max(0, len(path) - keep + 1) // 2
                length = len(path)
                self.cycles += 2 + (min(length, keep) - 1) + 6 * ((max(0, length - keep) + 1) // 2)
                target = free
                for table, slot in reversed(path):
                    self._write(target[0], target[1], self.keys[table][slot], self.handles[table][slot])
                    target = (table, slot)
                self._write(target[0], target[1], key, handle)
                outcome = "path"
            elif self.aborted:
                outcome = "abort"
            elif self.stash_used() < stash_limit:
                index = self.stash.index(None)
                self._stash_put(index, key, handle)
                outcome = "stash"
        if mover:
            spent = self.reads + self.writes - slots - (self.slots["search"] - search)
            self.slots["path" if outcome == "path" else "place"] += spent
            self.moves[outcome if outcome in self.moves else "none"] += 1
        return outcome

    # -- the mover
    def _misplaced(self, cursor):
        skip = {(table, slot) for table, slot, _ in self.deferred}
        for table in (0, 1):
            base = cursor * WAYS
            for way in range(WAYS):
                slot = base + way
                if self.handles[table][slot] == 0 or (table, slot) in skip:
                    continue
                if self._bucket(self.place(self.keys[table][slot]), table) != cursor:
                    return table, slot
        return None

    def _move(self, table, slot, budget):
        """One mover step for the entry at (table, slot): 'moved', 'deferred' or 'failed'."""
        start = self.reads + self.writes
        given = budget
        while True:
            budget = given
            self.operation = "mover"
            reads = 1 if self.wide else 2
            self.reads += reads
            self.cycles += 6
            self.slots["move"] += reads
            key = self.keys[table][slot]
            handle = self.handles[table][slot]
            if budget is None and self.options["fullbudget"] is not None and None not in self.stash \
                    and not self.in_lap:
                # stash full: a search that would fail is cut short, the entry waits for a lap
                budget = self.options["fullbudget"]
            stashing = (budget is None and self.options["stashdefer"] is not None
                        and self.stash_used() < self.options["stashcap"])
            if stashing:
                budget = self.options["stashdefer"]
            outcome = self._place(key, handle, self.stash_depth, (table, slot), budget)
            if outcome == "abort" and stashing:
                # the search ran out of its budget: the entry waits in the stash until the
                # cursor has vacated one of its new buckets, its old copy is cleared
                index = self.stash.index(None)
                self._stash_put(index, key, handle)
                self.moves["stash"] += 1
                outcome = "stash"
            if outcome is None and self.options["fallback"] == "path" and self._free_stash((table, slot)):
                # a stash entry found a place: the step runs again, reads included
                continue
            break
        if outcome in ("table", "path", "stash"):
            self._write(table, slot, 0, 0)
            self.slots["move"] += 1
            self._account(start)
            return "moved"
        self._account(start)
        return "deferred" if outcome == "abort" else "failed"

    def _free_stash(self, exclude=None):
        held = self.stash_used()
        start = self.reads + self.writes
        # each stash entry placed as an insert would, path search included; the way of
        # the entry under move is kept out of the paths
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None:
                continue
            self.operation = "stash search"
            slots = self.reads + self.writes
            self.reads += 1
            self.cycles += 4
            placed = self._place(entry[0], entry[1], 0, exclude)
            self.slots["retry"] += self.reads + self.writes - slots
            if placed is not None:
                self._stash_free(index)
        self.operation = "mover"
        self._account(start)
        return self.stash_used() < held

    def _stash_onpass(self, bucket):
        # stash entries whose new bucket the cursor has just vacated, and that bucket
        # shows an empty way in the mover's last read of it: one read and one write each
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None:
                continue
            value = self.place(entry[0])
            for table in (0, 1):
                if self._bucket(value, table) != bucket:
                    continue
                base = bucket * WAYS
                free = [base + way for way in range(WAYS) if self.handles[table][base + way] == 0]
                if free:
                    start = self.reads + self.writes
                    self.reads += 1
                    self._write(table, free[0], entry[0], entry[1])
                    self._stash_free(index)
                    self.slots["retry"] += 2
                    self.onpass_moves += 1
                    self._account(start)
                    break

    def _defer(self, table, slot):
        value = self.place(self.keys[table][slot])
        self.deferred.append((table, slot, (self._bucket(value, 0), self._bucket(value, 1))))
        self.defers += 1
        self.list_peak = max(self.list_peak, len(self.deferred))

    def _onpass(self, bucket):
        # the cursor has just left bucket: deferred entries whose new bucket it is
        for entry in list(self.deferred):
            table, slot, news = entry
            if news[0] != bucket and news[1] != bucket:
                continue
            side = 0 if news[0] == bucket else 1
            base = bucket * WAYS
            if not any(self.handles[side][base + way] == 0 for way in range(WAYS)):
                continue
            self.deferred.remove(entry)
            if self._move(table, slot, None) == "moved":
                self.onpass_moves += 1
            else:
                self.deferred.append(entry)

    def run_mover(self, steps=None):
        if not self.rekey or self.walk_done:
            return True
        self.operation = "mover"
        limit = self.options["list"]
        while self.cursor < BUCKETS:
            if steps is not None and steps <= 0:
                return False
            start = self.reads + self.writes
            self.reads += 1
            self.cycles += 2
            self.slots["scan"] += 1
            self._account(start)
            while True:
                found = self._misplaced(self.cursor)
                if found is None:
                    break
                table, slot = found
                budget = self.options["budget"]
                if len(self.deferred) >= limit or self.cursor >= self.options["until"]:
                    budget = None
                result = self._move(table, slot, budget)
                if result == "failed" and len(self.deferred) >= limit:
                    self.paused = True
                    self.pause = self.pause_state(table, slot)
                    return False
                if result != "moved":
                    self._defer(table, slot)
            self.cursor += 1
            if steps is not None:
                steps -= 1
            if self.options["onpass"]:
                self._onpass(self.cursor - 1)
            if self.options["stashdefer"] is not None:
                self._stash_onpass(self.cursor - 1)

        # the deferred entries, in list order, until a round moves none
        while self.deferred:
            self.rounds += 1
            progress = False
            self.in_lap = True
            if self.options["fallback"] == "lap" and self.stash_used():
                self._free_stash(None)
            if self.options["lap"]:
                # a lap: the mover walks again from the lowest bucket that holds a deferred
                # entry (the low-water mark) to bucket 255, one scan read for each bucket
                self.deferred.sort(key=lambda entry: (entry[1] // WAYS, entry[0], entry[1]))
                low = self.deferred[0][1] // WAYS
                start = self.reads + self.writes
                self.reads += BUCKETS - low
                self.cycles += 2 * (BUCKETS - low)
                self.slots["scan"] += BUCKETS - low
                self._account(start)
            for entry in list(self.deferred):
                table, slot, _ = entry
                self.deferred.remove(entry)
                if self.handles[table][slot] == 0 or \
                        self._bucket(self.place(self.keys[table][slot]), table) == slot // WAYS:
                    # a path has since moved the entry: the lap's scan finds its way placed
                    continue
                if self._move(table, slot, None) == "moved":
                    progress = True
                else:
                    self.deferred.append(entry)
            if not progress and self.deferred:
                self.paused = True
                table, slot, _ = self.deferred[0]
                self.pause = self.pause_state(table, slot)
                return False
        self.paused = False
        start = self.reads + self.writes
        self.stash_retry()
        self._account(start)
        self.operation = "mover"
        self.cursor = 0
        self.walk_done = True
        return True


class ChainPartition(DeferPartition):
    """Mover whose moves run a forward cuckoo chain through the stash.

    A move reads its entry's new buckets.  With no empty way there, it takes a victim
    from one of them, puts the victim into a free stash entry, writes the homeless entry
    over the victim's way (the entry under move: then clears its old copy), and reads the
    victim's own buckets under the new seed: both, if the victim had not been placed
    under the new seed, otherwise the one in the other sub-table.  The chain ends when a
    read shows an empty way, into which the homeless entry is written, and its stash entry
    is freed.  Every write places an entry under the new seed; every entry displaced is
    first written into the stash.

    options (dict), beside those of DeferPartition:
      chain    longest chain in victims (each one read and one write)
      choose   'parity': victim from T0 at odd steps, T1 at even; 'ahead': prefer the
               bucket at or ahead of the cursor; 'unmoved': prefer a victim not yet placed
               (needs both hash bytes of both candidates); 'ahead-unmoved': ahead, then unmoved
    """

    def _unmoved(self, table, slot):
        return self._bucket(self.place(self.keys[table][slot]), table) != slot // WAYS

    def _candidates(self, options, step, exclude):
        # one chosen way of each bucket read, the way from the rotating counter
        found = []
        for table, bucket in options:
            base = bucket * WAYS
            for offset in range(WAYS):
                slot = base + ((self.victim + step + offset) & 3)
                if (table, slot) != exclude and (table, slot) not in self.chain_written:
                    found.append((table, slot))
                    break
            else:
                for offset in range(WAYS):
                    slot = base + ((self.victim + step + offset) & 3)
                    if (table, slot) != exclude:
                        found.append((table, slot))
                        break
        return found

    def _pick(self, found, step):
        choose = self.options["choose"]
        if len(found) == 1:
            return found[0]

        def ahead(position):
            return position[1] // WAYS >= self.cursor

        order = sorted(found, key=lambda position: position[0] != (step & 1))
        if choose in ("ahead", "ahead-unmoved"):
            order.sort(key=lambda position: not ahead(position))
        if choose in ("unmoved", "ahead-unmoved"):
            order.sort(key=lambda position: not self._unmoved(*position))
        return order[0]

    def _chain(self, key, handle, origin, budget=None):
        """Place (key, handle), held at origin (a table position or a stash index)."""
        limit = self.options["chain"]
        value = self.place(key)
        options = [(0, self._bucket(value, 0)), (1, self._bucket(value, 1))]
        home = origin
        self.chain_written = set()
        step = 0
        while True:
            # the read of the homeless entry's buckets was made (probe, or the last chain read)
            for table, bucket in options:
                base = bucket * WAYS
                for way in range(WAYS):
                    if self.handles[table][base + way] == 0:
                        self._write(table, base + way, key, handle)
                        self.slots["path"] += 1
                        return "table" if step == 0 else "path", home
            if step >= limit or None not in self.stash:
                return None, home
            step += 1
            exclude = origin if origin[0] != "stash" else None
            victim = self._pick(self._candidates(options, step, exclude), step)
            index = self.stash.index(None)
            vtable, vslot = victim
            vkey, vhandle = self.keys[vtable][vslot], self.handles[vtable][vslot]
            self._stash_put(index, vkey, vhandle)
            self._write(vtable, vslot, key, handle)
            self.slots["path"] += 1
            self.chain_written.add(victim)
            if home[0] == "stash":
                self._stash_free(home[1])
            else:
                # the entry under move has its new copy: clear the old one
                self._write(home[0], home[1], 0, 0)
                self.slots["move"] += 1
            home = ("stash", index)
            key, handle = vkey, vhandle
            value = self.place(key)
            if self._bucket(value, vtable) == vslot // WAYS:
                options = [(1 - vtable, self._bucket(value, 1 - vtable))]
            else:
                options = [(0, self._bucket(value, 0)), (1, self._bucket(value, 1))]
            self.reads += 1
            self.slots["search"] += 1

    def _move(self, table, slot, budget):
        start = self.reads + self.writes
        self.operation = "mover"
        self.reads += 2
        self.slots["move"] += 2
        key = self.keys[table][slot]
        handle = self.handles[table][slot]
        outcome, home = self._chain(key, handle, (table, slot))
        self.moves[outcome if outcome in self.moves else "none"] += 1
        if outcome is not None:
            if home == (table, slot):
                self._write(table, slot, 0, 0)
                self.slots["move"] += 1
            elif home[0] == "stash":
                self._stash_free(home[1])
            self._account(start)
            return "moved"
        self._account(start)
        if home[0] == "stash":
            # the chain ran out: its homeless entry stays in the stash
            return "moved"
        return "failed"

    def _settle_stash(self):
        # chains from mover entries left in the stash
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None or entry in self.host_entries:
                continue
            start = self.reads + self.writes
            self.reads += 1
            self.slots["retry"] += 1
            outcome, home = self._chain(entry[0], entry[1], ("stash", index))
            if outcome is not None:
                self._stash_free(home[1])
            self._account(start)

    def run_mover(self, steps=None):
        if not self.rekey or self.walk_done:
            return True
        self.operation = "mover"
        self.host_entries = {entry for entry in self.stash if entry is not None}
        failures = 0
        while self.cursor < BUCKETS:
            start = self.reads + self.writes
            self.reads += 1
            self.slots["scan"] += 1
            self._account(start)
            while True:
                found = self._misplaced(self.cursor)
                if found is None:
                    break
                table, slot = found
                if self.stash_used() > len(self.host_entries):
                    self._settle_stash()
                if None not in self.stash:
                    failures += 1
                    if failures > 3:
                        self.paused = True
                        self.pause = self.pause_state(table, slot)
                        return False
                    continue
                self._move(table, slot, None)
            self.cursor += 1
        rounds = 0
        while self.stash_used() > len(self.host_entries) and rounds < 8:
            self._settle_stash()
            rounds += 1
        self.paused = False
        start = self.reads + self.writes
        if self.options["stashdefer"] is not None and self.stash_used():
            self._free_stash(None)
        self.stash_retry()
        self._account(start)
        self.operation = "mover"
        self.cursor = 0
        self.walk_done = True
        return True


class MultiPartition(DeferPartition):
    """Mover with several single-pair searches for different entries side by side.

    Up to `inflight` misplaced entries of bucket c are searched at once, each with the one
    walk pair of way 0 and PATH_DEPTH * 4 / inflight victims (one path stack each).  In each
    round every search issues one read (4 reads in 5 cycles, as the pairs of the specified
    search).  The first search in the round whose read shows an empty way carries out its
    path; every other search that has a position in a bucket the path wrote starts again
    from its probe (one read).  The entries under move are kept out of every walk.  A search
    that fails puts its entry in the stash if it has room, else leaves it for a lap.
    """

    def _new_search(self, table, slot):
        key = self.keys[table][slot]
        value = self.place(key)
        return {"table": table, "slot": slot, "key": key, "handle": self.handles[table][slot],
                "walks": [[(0, self._bucket(value, 0) * WAYS)], [(1, self._bucket(value, 1) * WAYS)]],
                "alive": [True, True], "step": 0, "start": self.victim}

    def _round(self, search, exclude, depth):
        # one read of the search: 'found' (path, free), 'failed' or None
        search["step"] += 1
        step = search["step"]
        self.reads += 1
        self.slots["search"] += 1
        walks, alive = search["walks"], search["alive"]
        for index in ((1, 0) if step % 2 else (0, 1)):
            if not alive[index]:
                continue
            walk = walks[index]
            table, slot = walk[-1]
            other = 1 - table
            base = self._bucket(self.place(self.keys[table][slot]), other) * WAYS
            for free in range(WAYS):
                if self.handles[other][base + free] == 0:
                    self.victim = (self.victim + 1) & 3
                    return walk, (other, base + free)
            alive[index] = False
            if step == depth:
                continue
            first = search["start"] + step
            for offset in range(WAYS):
                position = (other, base + ((first + offset) & 3))
                if position not in walk and position not in exclude:
                    walk.append(position)
                    alive[index] = True
                    break
        if not any(alive):
            return "failed"
        return None

    def _carry(self, search, path, free):
        self.reads += len(path) // 2
        written = {(free[0], free[1] // WAYS)}
        target = free
        for table, slot in reversed(path):
            self._write(target[0], target[1], self.keys[table][slot], self.handles[table][slot])
            target = (table, slot)
            written.add((table, slot // WAYS))
        self._write(target[0], target[1], search["key"], search["handle"])
        length = len(path)
        self.cycles += 2 + 6 * ((max(0, length - 1) + 1) // 2)
        self.slots["path"] += len(path) // 2 + len(path) + 1
        self.path_lengths.append(length)
        self.moves["path"] += 1
        # the clear of the old copy
        self._write(search["table"], search["slot"], 0, 0)
        self.slots["move"] += 1
        written.add((search["table"], search["slot"] // WAYS))
        return written

    def run_mover(self, steps=None):
        if not self.rekey or self.walk_done:
            return True
        self.operation = "mover"
        inflight = self.options["inflight"]
        depth = self.options["mdepth"] // inflight if self.options["mdepth"] else PATH_DEPTH
        self.restarts = 0
        window = self.options["window"]
        active = []
        while self.cursor < BUCKETS:
            start = self.reads + self.writes
            self.reads += 1
            self.cycles += 2
            self.slots["scan"] += 1
            while True:
                busy = {(s["table"], s["slot"]) for s in active}
                while len(active) < inflight:
                    found = None
                    for bucket in range(self.cursor, min(BUCKETS, self.cursor + window)):
                        found = self._misplaced(bucket, busy)
                        if found is not None:
                            break
                    if found is None:
                        break
                    table, slot = found
                    self.reads += 2
                    self.slots["move"] += 2
                    self.cycles += 6
                    key = self.keys[table][slot]
                    free = self._direct(key)
                    if free is not None:
                        self._write(free[0], free[1], key, self.handles[table][slot])
                        self._write(table, slot, 0, 0)
                        self.slots["place"] += 1
                        self.slots["move"] += 1
                        self.moves["table"] += 1
                        continue
                    active.append(self._new_search(table, slot))
                    busy.add((table, slot))
                if not any(search["slot"] // WAYS == self.cursor for search in active) \
                        and self._misplaced(self.cursor, busy) is None:
                    break
                self.cycles += 5 * ((len(active) + 3) // 4)
                winner = None
                for search in list(active):
                    outcome = self._round(search, busy, depth)
                    if outcome == "failed":
                        active.remove(search)
                        busy.discard((search["table"], search["slot"]))
                        if self.stash_used() < self.stash_depth:
                            index = self.stash.index(None)
                            self._stash_put(index, search["key"], search["handle"])
                            self._write(search["table"], search["slot"], 0, 0)
                            self.slots["move"] += 1
                            self.moves["stash"] += 1
                        else:
                            self.failed_searches.append([])
                            self._defer(search["table"], search["slot"])
                    elif outcome is not None and winner is None:
                        winner = (search, outcome)
                if winner is not None:
                    search, (path, free) = winner
                    active.remove(search)
                    written = self._carry(search, path, free)
                    for other in active:
                        if any((table, slot // WAYS) in written
                               for walk in other["walks"] for table, slot in walk):
                            # a path wrote into a bucket of this search: it starts again
                            self.restarts += 1
                            self.reads += 1
                            self.slots["search"] += 1
                            fresh = self._new_search(other["table"], other["slot"])
                            other.update(fresh)
            self._account(start)
            self.cursor += 1

        # left entries: one search at a time, as the walk1 laps
        while self.deferred:
            self.rounds += 1
            self.in_lap = True
            if self.stash_used():
                self._free_stash(None)
            self.deferred.sort(key=lambda entry: (entry[1] // WAYS, entry[0], entry[1]))
            low = self.deferred[0][1] // WAYS
            self.reads += BUCKETS - low
            self.cycles += 2 * (BUCKETS - low)
            self.slots["scan"] += BUCKETS - low
            progress = False
            for entry in list(self.deferred):
                table, slot, _ = entry
                self.deferred.remove(entry)
                if self.handles[table][slot] == 0 or \
                        self._bucket(self.place(self.keys[table][slot]), table) == slot // WAYS:
                    # a path has since moved the entry: the lap's scan finds its way placed
                    continue
                if self._move(table, slot, None) == "moved":
                    progress = True
                else:
                    self.deferred.append(entry)
            if not progress and self.deferred:
                self.paused = True
                table, slot, _ = self.deferred[0]
                self.pause = self.pause_state(table, slot)
                return False
        self.paused = False
        if self.stash_used():
            self._free_stash(None)
        self.stash_retry()
        self.operation = "mover"
        self.cursor = 0
        self.walk_done = True
        return True

    def _misplaced(self, cursor, busy=()):
        skip = {(table, slot) for table, slot, _ in self.deferred} | set(busy)
        for table in (0, 1):
            base = cursor * WAYS
            for way in range(WAYS):
                slot = base + way
                if self.handles[table][slot] == 0 or (table, slot) in skip:
                    continue
                if self._bucket(self.place(self.keys[table][slot]), table) != cursor:
                    return table, slot
        return None


class ModelPartition(Partition):
    """The reference model's own mover (sess_model.Partition), counted in total only."""

    def __init__(self, index, stash_depth, path_depth, variant, wide=False, options=None):
        super().__init__(index, stash_depth, path_depth)
        self.slots = dict.fromkeys(("scan", "move", "place", "search", "path", "retry"), 0)
        self.moves = {"table": 0, "path": 0, "stash": 0, "none": 0}
        self.path_lengths = []
        self.failed_searches = []
        self.pause = None
        self.laps = 0

    def run_mover(self, steps=None):
        done = super().run_mover(steps)
        self.laps = max(self.laps, self.lap)
        if self.paused:
            self.pause = {"unplaced": -1, "partition": self.index, "entries": self.entries,
                          "cursor": self.cursor, "table": 0, "stash": self.stash_used(),
                          "stash_direct": 0, "walks": [], "searches_failed": 0, "moves_to_stash": 0}
        return done


DEFER_DEFAULTS = {
    "budget": None, "list": 0, "onpass": False, "spread": False, "pairs": 4,
    "probewide": False, "fallback": "path", "until": BUCKETS, "lowwater": False,
    "chain": 32, "choose": "parity", "mdepth": sess_model.PATH_DEPTH,
    "lap": False, "keep": 1, "stashdefer": None, "stashcap": 2,
    "fullbudget": None, "inflight": 1, "window": 1, "deep": False,
}


def rekey(job):
    seed, stash_depth, path_depth, variant, wide, options = job
    rng = random.Random(seed)
    cache = SessionCache(stash_depth, path_depth)
    if variant == "model":
        cache.partitions = [ModelPartition(index, stash_depth, path_depth, variant)
                            for index in range(len(cache.partitions))]
    elif variant in DEFER_VARIANTS:
        merged = dict(DEFER_VARIANTS[variant])
        merged.update(options)
        kind = {"chain": ChainPartition}.get(variant, MultiPartition if variant.startswith("multi") else DeferPartition)
        cache.partitions = [kind(index, stash_depth, path_depth, variant, wide, merged)
                            for index in range(len(cache.partitions))]
    else:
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
        "defers": getattr(partition, "defers", 0),
        "list_peak": max(getattr(p, "list_peak", 0) for p in cache.partitions),
        "onpass": getattr(partition, "onpass_moves", 0),
        "dual": (partition.dual / partition.dual_slots) if getattr(partition, "dual_slots", 0) else None,
        "rounds": max(getattr(p, "rounds", 0) for p in cache.partitions),
        "cycles": max(getattr(p, "cycles", 0) for p in cache.partitions),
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
    parser.add_argument("--variant", choices=sorted(VARIANTS) + sorted(DEFER_VARIANTS), default="base")
    parser.add_argument("--option", nargs="+", default=[],
                        help="options of a deferring variant, NAME=VALUE (see DeferPartition)")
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
    options = {}
    for item in arguments.option:
        name, value = item.split("=")
        options[name] = None if value == "None" else (value if name in ("fallback", "choose") else int(value))
    jobs = [(seed, arguments.stash, arguments.depth, arguments.variant, arguments.wide, options)
            for seed in seeds]
    start = time.time()
    with multiprocessing.Pool(arguments.threads) as pool:
        runs = pool.map(rekey, jobs, chunksize=4)
    elapsed = time.time() - start

    print("command: python3 %s" % " ".join(shlex.quote(word) for word in sys.argv))
    described = VARIANTS.get(arguments.variant) or DEFER_DESCRIPTIONS[arguments.variant]
    if arguments.variant in DEFER_VARIANTS:
        merged = dict(DEFER_DEFAULTS)
        merged.update(DEFER_VARIANTS[arguments.variant])
        merged.update(options)
        described += "; options " + " ".join("%s=%s" % item for item in sorted(merged.items()))
    print("%s (%s)%s, stash depth %d, path depth %d, %d rekeys at %d entries, %d processes, %.0f s"
          % (arguments.variant, described, ", wide reads" if arguments.wide else "",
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
    print("  %-12s %7d" % ("99.9th", percentile(worst, 0.999)))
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
    if arguments.variant in DEFER_VARIANTS:
        print("deferred entries of the busiest partition, mean max %.1f %d; longest list %d; "
              "moved on a pass, mean %.1f; most rounds %d"
              % (statistics.mean(run["defers"] for run in finished), max(run["defers"] for run in runs),
                 max(run["list_peak"] for run in runs), statistics.mean(run["onpass"] for run in finished),
                 max(run["rounds"] for run in runs)))
        cycles = [run["cycles"] for run in finished]
        print("engine cycles of the slowest partition from the operation table (uncalibrated, engine "
              "granted at once): mean %.0f, 99th %d, max %d"
              % (statistics.mean(cycles), percentile(cycles, 0.99), max(cycles)))
        duals = [run["dual"] for run in finished if run["dual"] is not None]
        if duals:
            print("share of lookups reading twice, weighted by the busiest partition's slots: "
                  "mean %.3f, max %.3f (cursor only: 2/3 for an even walk)" % (statistics.mean(duals), max(duals)))
    print("slots of the busiest partition by seed, worst ten: %s"
          % " ".join("%d:%d" % (run["seed"], max(run["slots"]))
                     for run in sorted(finished, key=lambda run: -max(run["slots"]))[:10]))


if __name__ == "__main__":
    main()
