import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sess_hash import KEY_MASK, SeedHash  # noqa: E402

PARTITIONS = 8
BUCKETS = 256
WAYS = 4
STASH_DEPTH = 4
PATH_DEPTH = 32
PAYLOAD_MASK = (1 << 128) - 1

# lookup pipeline edges, from the accepted request to rsp_data
PIPELINE = [
    "input register",
    "key, shard and bucket indices",
    "column bank",
    "partition input register and lookup queue",
    "sram address",
    "read data capture",
    "compare and hit select",
    "result in column bank",
    "in-order merge",
    "rsp_data",
]
LATENCY = len(PIPELINE) - 1
REKEY_LATENCY = LATENCY + 1

# request operations and arguments
OP_LOOKUP = 0
OP_SEED_LOAD = 1
OP_REKEY_START = 2
OP_STATUS_READ = 3
SEED_LOOKUP = 0
SEED_SHARD = 1
STATUS_BLOCK = 8

# response codes
RSP_MISS = 0
RSP_HIT = 1
RSP_DONE = 2
RSP_REFUSED = 3
RSP_STATUS = 4

DONE_SHARD_SEED = 0
DONE_CURRENT_SEED = 1
DONE_NEXT_SEED = 2
DONE_REKEY = 3

REFUSE_SEED_IN_REKEY = 1
REFUSE_NO_NEXT_SEED = 2
REFUSE_REKEY_ACTIVE = 3
REFUSE_TABLE_NOT_EMPTY = 4
REFUSE_RESERVE_IN_USE = 5
REFUSE_BAD_REQUEST = 6

# updates
UPD_INSERT = 1
UPD_DELETE = 2

INSERTED = 0
REPLACED = 1
DELETED = 2
NOT_FOUND = 3
FULL = 4
NO_SEED = 5
BAD_REQUEST = 6


def request_word(op, argument=0, payload=0):
    return (op << 132) | (argument << 128) | payload


def update_word(op, tag, key, handle=0):
    return (op << 132) | (tag << 128) | (key << 16) | handle


def response(code, low=0):
    return (code << 28) | low


class Partition:
    def __init__(self, index, stash_depth=STASH_DEPTH, path_depth=PATH_DEPTH):
        self.index = index
        self.stash_depth = stash_depth
        self.path_depth = path_depth
        self.keys = [[0] * (BUCKETS * WAYS) for _ in range(2)]
        self.handles = [[0] * (BUCKETS * WAYS) for _ in range(2)]
        self.stash = [None] * stash_depth
        self.victim = 0
        self.entries = 0
        self.place = SeedHash(0)
        self.old = None
        self.cursor = 0
        self.walk_done = False
        self.paused = False
        self.reads = 0
        self.writes = 0
        self.log = None
        self.operation = None

    # seeds

    def load_seed(self, seed):
        self.place = seed

    def start_rekey(self, new_seed):
        self.old = self.place
        self.place = new_seed
        self.cursor = 0
        self.walk_done = False
        self.paused = False

    def flip(self):
        self.old = None
        self.cursor = 0
        self.walk_done = False

    @property
    def rekey(self):
        return self.old is not None

    # sram and stash access

    def _write(self, table, slot, key, handle):
        self.writes += 1
        if self.log is not None:
            self.log.append(("table", self.operation, table, slot, self.keys[table][slot],
                             self.handles[table][slot], key, handle))
        self.keys[table][slot] = key
        self.handles[table][slot] = handle

    def _stash_put(self, index, key, handle):
        if self.log is not None:
            self.log.append(("stash", self.operation, index, self.stash[index], (key, handle)))
        self.stash[index] = (key, handle)

    def _stash_free(self, index):
        if self.log is not None:
            self.log.append(("stash", self.operation, index, self.stash[index], None))
        self.stash[index] = None

    def stash_used(self):
        return sum(1 for entry in self.stash if entry is not None)

    def reserve_in_use(self):
        return self.stash_used() > self.stash_depth - 2

    @staticmethod
    def _bucket(value, table):
        return (value >> (8 * table)) & 0xFF

    def _find(self, key, seed):
        value = seed(key)
        for table in (0, 1):
            base = self._bucket(value, table) * WAYS
            for way in range(WAYS):
                slot = base + way
                if self.handles[table][slot] and self.keys[table][slot] == key:
                    return ("table", table, slot)
        return None

    def _probe(self, key):
        self.reads += 1
        found = self._find(key, self.place)
        if self.old is not None:
            self.reads += 1
            if found is None:
                found = self._find(key, self.old)
        if found is None:
            for index, entry in enumerate(self.stash):
                if entry is not None and entry[0] == key:
                    return ("stash", index)
        return found

    # lookup, as the pipeline reads it

    def lookup(self, key):
        seeds = [self.old, self.place] if self.old is not None else [self.place]
        for seed in seeds:
            found = self._find(key, seed)
            if found is not None:
                return self.handles[found[1]][found[2]]
        for entry in self.stash:
            if entry is not None and entry[0] == key:
                return entry[1]
        return None

    # placement, insert steps 2 to 4

    def _search(self, key, exclude):
        # eight walks, one from each way of the two placing buckets; walks 2w and 2w+1
        # always read opposite sub-tables, so one read serves both
        value = self.place(key)
        roots = (self._bucket(value, 0), self._bucket(value, 1))
        walks = [[(table, roots[table] * WAYS + way)] for way in range(WAYS) for table in (0, 1)]
        start = self.victim
        self.reads += WAYS - 1
        for step in range(1, self.path_depth + 1):
            for way in range(WAYS):
                if walks[2 * way] is None and walks[2 * way + 1] is None:
                    continue
                self.reads += 1
                # the walk that reads T0 goes first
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
                            return walk, (other, base + free)
                    walks[index] = None
                    if step == self.path_depth:
                        continue
                    first = start + way + step
                    for offset in range(WAYS):
                        position = (other, base + ((first + offset) & 3))
                        if position not in walk and position != exclude:
                            walk.append(position)
                            walks[index] = walk
                            break
        return None

    def _place(self, key, handle, stash_limit, exclude=None):
        value = self.place(key)
        for table in (0, 1):
            base = self._bucket(value, table) * WAYS
            for way in range(WAYS):
                if self.handles[table][base + way] == 0:
                    self._write(table, base + way, key, handle)
                    return "table"

        found = self._search(key, exclude)
        if found is not None:
            path, free = found
            # the last victim is kept from its walk read, the others are read again two at a time
            self.reads += len(path) // 2
            target = free
            for table, slot in reversed(path):
                self._write(target[0], target[1], self.keys[table][slot], self.handles[table][slot])
                target = (table, slot)
            self._write(target[0], target[1], key, handle)
            return "path"

        if self.stash_used() < stash_limit:
            index = self.stash.index(None)
            self._stash_put(index, key, handle)
            return "stash"
        return None

    # engine operations

    def insert(self, key, handle):
        self.operation = "insert"
        found = self._probe(key)
        if found is not None:
            if found[0] == "table":
                self._write(found[1], found[2], key, handle)
            else:
                self._stash_put(found[1], key, handle)
            return REPLACED
        if self._place(key, handle, self.stash_depth - 2) is None:
            return FULL
        self.entries += 1
        return INSERTED

    def delete(self, key):
        self.operation = "delete"
        found = self._probe(key)
        if found is None:
            return NOT_FOUND
        if found[0] == "table":
            self._write(found[1], found[2], 0, 0)
        else:
            self._stash_free(found[1])
        self.entries -= 1
        self.stash_retry()
        if self.paused:
            self.run_mover()
        return DELETED

    def stash_retry(self):
        self.operation = "stash retry"
        for index in range(self.stash_depth):
            entry = self.stash[index]
            if entry is None:
                continue
            self.reads += 1
            value = self.place(entry[0])
            placed = False
            for table in (0, 1):
                base = self._bucket(value, table) * WAYS
                for way in range(WAYS):
                    if self.handles[table][base + way] == 0:
                        self._write(table, base + way, entry[0], entry[1])
                        placed = True
                        break
                if placed:
                    break
            # the stash entry is freed after the table copy is written
            if placed:
                self._stash_free(index)

    def _misplaced(self, cursor):
        for table in (0, 1):
            base = cursor * WAYS
            for way in range(WAYS):
                slot = base + way
                if self.handles[table][slot] == 0:
                    continue
                if self._bucket(self.place(self.keys[table][slot]), table) != cursor:
                    return table, slot
        return None

    def run_mover(self, steps=None):
        if not self.rekey or self.walk_done:
            return True
        self.operation = "mover"
        while self.cursor < BUCKETS:
            if steps is not None and steps <= 0:
                return False
            self.reads += 1
            while True:
                found = self._misplaced(self.cursor)
                if found is None:
                    break
                table, slot = found
                self.reads += 2
                key = self.keys[table][slot]
                handle = self.handles[table][slot]
                if self._place(key, handle, self.stash_depth, (table, slot)) is None:
                    self.paused = True
                    return False
                self._write(table, slot, 0, 0)
            self.paused = False
            self.cursor += 1
            if steps is not None:
                steps -= 1

        self.stash_retry()
        self.cursor = 0
        self.walk_done = True
        return True

    # status and checks

    def status(self):
        return ((int(self.paused) << 27) | (int(self.reserve_in_use()) << 26)
                | (int(self.walk_done) << 25) | (self.cursor << 17)
                | (self.stash_used() << 12) | self.entries)

    def contents(self):
        held = {}
        for table in (0, 1):
            for slot in range(BUCKETS * WAYS):
                if self.handles[table][slot]:
                    key = self.keys[table][slot]
                    assert key not in held, "key held twice"
                    held[key] = self.handles[table][slot]
        for entry in self.stash:
            if entry is not None:
                assert entry[0] not in held, "key held twice"
                held[entry[0]] = entry[1]
        return held

    def check(self):
        held = self.contents()
        assert len(held) == self.entries, "entry count differs from contents"
        for key, handle in held.items():
            assert self.lookup(key) == handle, "held key %028x not found by lookup" % key
        # outside a rekey every entry is placed, during one every entry behind the cursor
        settled = BUCKETS
        if self.rekey and not self.walk_done:
            settled = self.cursor
        for table in (0, 1):
            for slot in range(settled * WAYS):
                if self.handles[table][slot]:
                    key = self.keys[table][slot]
                    assert self._bucket(self.place(key), table) == slot // WAYS, \
                        "table entry not in its bucket under the placing seed"


class SessionCache:
    def __init__(self, stash_depth=STASH_DEPTH, path_depth=PATH_DEPTH):
        self.partitions = [Partition(index, stash_depth, path_depth) for index in range(PARTITIONS)]
        self.shard_seed = SeedHash(0)
        self.shard_loaded = False
        self.slots = [SeedHash(0), SeedHash(0)]
        self.current_slot = 0
        self.current_loaded = False
        self.next_loaded = False
        self.rekey_running = False
        self.non_empty = False
        self.run_rekey = True

    # block requests

    def request(self, word):
        op = (word >> 132) & 0xF
        argument = (word >> 128) & 0xF
        payload = word & PAYLOAD_MASK
        if op == OP_LOOKUP:
            return self.lookup(payload & KEY_MASK)
        if op == OP_SEED_LOAD and argument == SEED_LOOKUP:
            return self.load_lookup_seed(payload)
        if op == OP_SEED_LOAD and argument == SEED_SHARD:
            return self.load_shard_seed(payload)
        if op == OP_REKEY_START:
            return self.start_rekey()
        if op == OP_STATUS_READ and argument <= STATUS_BLOCK:
            return self.status(argument)
        return response(RSP_REFUSED, REFUSE_BAD_REQUEST)

    def shard(self, key):
        return self.shard_seed(key) & 0x7

    def lookup(self, key):
        partition = self.shard(key)
        handle = self.partitions[partition].lookup(key)
        if handle is None:
            return response(RSP_MISS, partition << 24)
        return response(RSP_HIT, (partition << 24) | handle)

    def load_shard_seed(self, seed):
        if self.non_empty:
            return response(RSP_REFUSED, REFUSE_TABLE_NOT_EMPTY)
        self.shard_seed = SeedHash(seed)
        self.shard_loaded = True
        return response(RSP_DONE, DONE_SHARD_SEED)

    def load_lookup_seed(self, seed):
        if self.rekey_running:
            return response(RSP_REFUSED, REFUSE_SEED_IN_REKEY)
        if not self.non_empty:
            self.slots[self.current_slot] = SeedHash(seed)
            self.current_loaded = True
            for partition in self.partitions:
                partition.load_seed(self.slots[self.current_slot])
            return response(RSP_DONE, DONE_CURRENT_SEED)
        self.slots[1 - self.current_slot] = SeedHash(seed)
        self.next_loaded = True
        return response(RSP_DONE, DONE_NEXT_SEED)

    def start_rekey(self):
        if self.rekey_running:
            return response(RSP_REFUSED, REFUSE_REKEY_ACTIVE)
        if not self.next_loaded:
            return response(RSP_REFUSED, REFUSE_NO_NEXT_SEED)
        if any(partition.reserve_in_use() for partition in self.partitions):
            return response(RSP_REFUSED, REFUSE_RESERVE_IN_USE)
        self.rekey_running = True
        for partition in self.partitions:
            partition.start_rekey(self.slots[1 - self.current_slot])
        if self.run_rekey:
            for partition in self.partitions:
                partition.run_mover()
            self.finish_rekey()
        return response(RSP_DONE, DONE_REKEY)

    def finish_rekey(self):
        if not self.rekey_running:
            return False
        if not all(partition.walk_done for partition in self.partitions):
            return False
        self.current_slot = 1 - self.current_slot
        self.next_loaded = False
        self.rekey_running = False
        for partition in self.partitions:
            partition.flip()
        return True

    def status(self, argument):
        if argument < PARTITIONS:
            return response(RSP_STATUS, self.partitions[argument].status())
        walk = 0
        paused = 0
        for index, partition in enumerate(self.partitions):
            walk |= int(partition.walk_done) << index
            paused |= int(partition.paused) << index
        reserve = any(partition.reserve_in_use() for partition in self.partitions)
        word = ((walk << 16) | (paused << 8) | (int(reserve) << 6)
                | (int(self.non_empty) << 5) | (int(self.rekey_running) << 4)
                | (self.current_slot << 3) | (int(self.next_loaded) << 2)
                | (int(self.current_loaded) << 1) | int(self.shard_loaded))
        return response(RSP_STATUS, word)

    def latency(self):
        return REKEY_LATENCY if self.rekey_running else LATENCY

    # updates

    def update(self, word):
        op = (word >> 132) & 0xF
        tag = (word >> 128) & 0xF
        key = (word >> 16) & KEY_MASK
        handle = word & 0xFFFF
        partition = 0
        if op not in (UPD_INSERT, UPD_DELETE) or (op == UPD_INSERT and handle == 0):
            status = BAD_REQUEST
        elif not (self.shard_loaded and self.current_loaded):
            status = NO_SEED
        else:
            partition = self.shard(key)
            self.non_empty = True
            if op == UPD_INSERT:
                status = self.partitions[partition].insert(key, handle)
            else:
                status = self.partitions[partition].delete(key)
                self.finish_rekey()
        return (tag << 12) | (status << 8) | partition

    def insert(self, key, handle, tag=0):
        return self.update(update_word(UPD_INSERT, tag, key, handle))

    def delete(self, key, tag=0):
        return self.update(update_word(UPD_DELETE, tag, key))

    # checks

    def check(self):
        for index, partition in enumerate(self.partitions):
            partition.check()
            for key in partition.contents():
                assert self.shard(key) == index, "key in the wrong partition"
