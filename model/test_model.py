import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sess_hash import SeedHash, buckets, solve_keys, toeplitz  # noqa: E402
from sess_model import (  # noqa: E402
    BAD_REQUEST, DELETED, FULL, INSERTED, LATENCY, NO_SEED, NOT_FOUND, OP_REKEY_START,
    OP_SEED_LOAD, OP_STATUS_READ, REFUSE_BAD_REQUEST, REFUSE_NO_NEXT_SEED, REFUSE_REKEY_ACTIVE,
    REFUSE_RESERVE_IN_USE, REFUSE_SEED_IN_REKEY, REFUSE_TABLE_NOT_EMPTY, REKEY_LATENCY,
    REPLACED, RSP_DONE, RSP_HIT, RSP_MISS, RSP_REFUSED, SEED_LOOKUP, SEED_SHARD, STASH_DEPTH,
    Partition, SessionCache, request_word, response, update_word,
)

SHARD_SEED = 0x3A9F_61C2_0D5E_B747_9C10_E2A4_56F3_8B1D
SEED_A = 0x7C21_D0E9_4B6A_F318_25C7_9E0B_A4D2_6F15
SEED_B = 0xE45B_0A97_C3F2_1D68_B0E4_7A29_5C13_D8F6
SEED_C = 0x1F86_3BD4_E927_0AC5_6D1B_F48E_29A7_C350


def status(word):
    return (word >> 8) & 0xF


def loaded_cache(**options):
    cache = SessionCache(**options)
    cache.load_shard_seed(SHARD_SEED)
    cache.load_lookup_seed(SEED_A)
    return cache


def colliding(count, seeds=(SEED_A,), partition=3, seed=7):
    conditions = [(SHARD_SEED, 0x7, partition)]
    conditions += [(value, 0xFFFF, 0x2A51) for value in seeds]
    return solve_keys(conditions, count, random.Random(seed))


def hit(cache, key):
    word = cache.lookup(key)
    return word & 0xFFFF if word >> 28 == RSP_HIT else None


def copies_ok(log):
    # every overwritten entry outside a host delete must still have another copy
    copies = {}
    for record in log:
        if record[0] == "table":
            _, operation, _, _, old_key, old_handle, key, handle = record
            old = (old_key, old_handle) if old_handle else None
            new = (key, handle) if handle else None
        else:
            _, operation, _, old, new = record
        if old is not None and (new is None or new[0] != old[0]):
            if operation != "delete" and copies.get(old[0], 0) < 2:
                return False
            copies[old[0]] -= 1
        if new is not None and (old is None or new[0] != old[0]):
            copies[new[0]] = copies.get(new[0], 0) + 1
    return True


def test_hash_tables():
    rng = random.Random(2)
    for _ in range(50):
        seed = rng.getrandbits(128)
        fast = SeedHash(seed)
        for _ in range(20):
            key = rng.getrandbits(112)
            assert fast(key) == toeplitz(seed, key)
    for key in colliding(10, (SEED_A, SEED_B)):
        assert buckets(SEED_A, key) == (0x51, 0x2A)
        assert buckets(SEED_B, key) == (0x51, 0x2A)


def test_latency():
    cache = loaded_cache()
    assert cache.latency() == LATENCY == 9
    cache.load_lookup_seed(SEED_B)
    cache.insert(1, 1)
    cache.load_lookup_seed(SEED_B)
    cache.run_rekey = False
    cache.start_rekey()
    assert cache.latency() == REKEY_LATENCY == 10


def test_no_seed_and_bad_request():
    cache = SessionCache()
    assert cache.insert(5, 9, tag=4) == (4 << 12) | (NO_SEED << 8)
    cache.load_shard_seed(SHARD_SEED)
    assert status(cache.insert(5, 9)) == NO_SEED
    assert status(cache.insert(5, 0)) == BAD_REQUEST
    assert status(cache.update(update_word(7, 0, 5, 9))) == BAD_REQUEST
    assert not cache.non_empty
    assert cache.request(request_word(OP_SEED_LOAD, SEED_SHARD, SEED_B)) == response(RSP_DONE, 0)
    cache.load_lookup_seed(SEED_A)
    assert status(cache.insert(5, 9)) == INSERTED
    assert cache.load_shard_seed(SHARD_SEED) == response(RSP_REFUSED, REFUSE_TABLE_NOT_EMPTY)
    assert cache.request(request_word(9)) == response(RSP_REFUSED, REFUSE_BAD_REQUEST)
    assert cache.request(request_word(OP_SEED_LOAD, 2)) == response(RSP_REFUSED, REFUSE_BAD_REQUEST)
    assert cache.request(request_word(OP_STATUS_READ, 9)) == response(RSP_REFUSED, REFUSE_BAD_REQUEST)


def test_replace_in_place():
    cache = loaded_cache()
    key = colliding(1)[0]
    partition = cache.partitions[3]
    assert cache.insert(key, 10, tag=2) == (2 << 12) | (INSERTED << 8) | 3
    slots = [slot for slot in range(1024) if partition.handles[0][slot]]
    assert cache.insert(key, 11, tag=5) == (5 << 12) | (REPLACED << 8) | 3
    assert [slot for slot in range(1024) if partition.handles[0][slot]] == slots
    assert hit(cache, key) == 11
    assert partition.entries == 1
    assert cache.lookup(key) == response(RSP_HIT, (3 << 24) | 11)


def test_stash_reserve_and_full():
    cache = loaded_cache()
    keys = colliding(24)
    statuses = [status(cache.insert(key, index + 1)) for index, key in enumerate(keys)]
    held = 8 + STASH_DEPTH - 2
    assert statuses == [INSERTED] * held + [FULL] * (24 - held)
    partition = cache.partitions[3]
    assert partition.stash_used() == STASH_DEPTH - 2
    assert not partition.reserve_in_use()
    assert partition.status() == ((STASH_DEPTH - 2) << 12) | held
    for index, key in enumerate(keys):
        assert hit(cache, key) == (index + 1 if index < held else None)
    cache.check()

    # a full insert changes nothing
    before = (list(partition.keys[0]), list(partition.stash), partition.entries)
    assert status(cache.insert(keys[-1], 99)) == FULL
    assert (list(partition.keys[0]), list(partition.stash), partition.entries) == before

    # a delete from the table lets the first stash entry in
    assert status(cache.delete(keys[0])) == DELETED
    assert partition.stash_used() == STASH_DEPTH - 3
    assert partition.stash[0] is None
    assert status(cache.delete(keys[0])) == NOT_FOUND
    cache.check()


def test_reserve_refuses_rekey():
    cache = loaded_cache()
    keys = colliding(16, (SEED_A, SEED_B))
    held = 8 + STASH_DEPTH - 2
    for index, key in enumerate(keys[:held]):
        assert status(cache.insert(key, index + 1)) == INSERTED
    cache.load_lookup_seed(SEED_B)

    # the mover of a same-bucket set under both seeds needs no reserve
    assert cache.start_rekey() == response(RSP_DONE, 3)
    assert not cache.rekey_running

    # put two entries into the reserve by hand, as a paused mover would
    partition = cache.partitions[3]
    partition._stash_put(STASH_DEPTH - 2, keys[held], 50)
    partition._stash_put(STASH_DEPTH - 1, keys[held + 1], 51)
    partition.entries += 2
    assert partition.reserve_in_use()
    cache.load_lookup_seed(SEED_C)
    assert cache.start_rekey() == response(RSP_REFUSED, REFUSE_RESERVE_IN_USE)
    assert (cache.status(8) >> 6) & 1


def test_mover_pause_and_retry():
    # eight keys share one bucket pair under B and differ under A, so the
    # mover meets the stash reserve and then pauses
    cache = loaded_cache(stash_depth=4)
    rng = random.Random(11)
    same_b = solve_keys([(SHARD_SEED, 0x7, 1), (SEED_B, 0xFFFF, 0x1234)], 14, rng)
    for index, key in enumerate(same_b):
        assert status(cache.insert(key, index + 1)) == INSERTED
    cache.load_lookup_seed(SEED_B)
    cache.start_rekey()
    partition = cache.partitions[1]
    assert cache.rekey_running and partition.paused
    assert (cache.status(1) >> 27) & 1
    assert (cache.status(8) >> 9) & 1
    for index, key in enumerate(same_b):
        assert hit(cache, key) == index + 1
    cache.check()

    # a rekey start or a seed load is refused while it runs
    assert cache.start_rekey() == response(RSP_REFUSED, REFUSE_REKEY_ACTIVE)
    assert cache.load_lookup_seed(SEED_C) == response(RSP_REFUSED, REFUSE_SEED_IN_REKEY)

    # deletes free room, the mover resumes and the pointer flips
    deleted = 0
    for key in same_b:
        if not cache.rekey_running:
            break
        assert status(cache.delete(key)) == DELETED
        deleted += 1
        cache.check()
    assert not cache.rekey_running and not partition.paused
    assert deleted == 14 - 8 - 4
    for index, key in enumerate(same_b):
        assert hit(cache, key) == (index + 1 if index >= deleted else None)
    cache.check()


def test_flip_and_retired_seed():
    cache = loaded_cache()
    rng = random.Random(3)
    keys = [rng.getrandbits(112) for _ in range(3000)]
    for index, key in enumerate(keys):
        cache.insert(key, (index % 65535) + 1)
    assert cache.start_rekey() == response(RSP_REFUSED, REFUSE_NO_NEXT_SEED)
    assert cache.load_lookup_seed(SEED_B) == response(RSP_DONE, 2)
    assert cache.status(8) == response(4, 0b100111)
    assert cache.start_rekey() == response(RSP_DONE, 3)
    assert cache.status(8) == response(4, 0b101011)
    cache.check()
    for partition in cache.partitions:
        assert partition.place.seed == SEED_B
        assert not partition.walk_done and partition.cursor == 0

    # the retired seed is never used again
    assert cache.start_rekey() == response(RSP_REFUSED, REFUSE_NO_NEXT_SEED)
    assert cache.load_lookup_seed(SEED_C) == response(RSP_DONE, 2)
    assert cache.start_rekey() == response(RSP_DONE, 3)
    assert cache.slots[cache.current_slot].seed == SEED_C
    for index, key in enumerate(keys):
        assert hit(cache, key) == (index % 65535) + 1


def test_updates_during_rekey():
    cache = loaded_cache()
    rng = random.Random(4)
    keys = [rng.getrandbits(112) for _ in range(12000)]
    for index, key in enumerate(keys):
        assert status(cache.insert(key, index + 1)) == INSERTED
    cache.load_lookup_seed(SEED_B)
    cache.run_rekey = False
    cache.start_rekey()
    for partition in cache.partitions:
        partition.run_mover(100)
    assert (cache.status(0) >> 17) & 0xFF == 100
    cache.check()

    # replace, delete and insert under both placements
    for key in keys[:200]:
        assert status(cache.insert(key, 7)) == REPLACED
    for key in keys[200:400]:
        assert status(cache.delete(key)) == DELETED
    fresh = [rng.getrandbits(112) for _ in range(300)]
    for key in fresh:
        assert status(cache.insert(key, 9)) == INSERTED
    cache.check()
    for partition in cache.partitions:
        partition.run_mover()
    assert cache.finish_rekey()
    cache.check()
    for key in keys[:200]:
        assert hit(cache, key) == 7
    for key in keys[200:400]:
        assert hit(cache, key) is None
    for key in fresh:
        assert hit(cache, key) == 9
    assert cache.lookup(keys[300]) >> 28 == RSP_MISS


def test_new_copy_before_old():
    cache = loaded_cache()
    for partition in cache.partitions:
        partition.log = []
    rng = random.Random(6)
    keys = [rng.getrandbits(112) for _ in range(14746)]
    for index, key in enumerate(keys):
        cache.insert(key, index + 1)
    for key in keys[:2000]:
        cache.delete(key)
    cache.load_lookup_seed(SEED_B)
    cache.start_rekey()
    moved = 0
    for partition in cache.partitions:
        assert copies_ok(partition.log)
        moved += sum(1 for record in partition.log if record[1] in ("insert", "mover"))
    assert moved > 14746

    # the same log fails when a path overwrites an entry before writing its copy
    log = cache.partitions[0].log
    index = next(i for i, record in enumerate(log)
                 if record[0] == "table" and record[1] == "insert" and record[5]
                 and log[i - 1][1] == "insert" and log[i - 1][0] == "table")
    broken = log[:index - 1] + [log[index], log[index - 1]] + log[index + 1:]
    assert not copies_ok(broken)


def test_broken_hash_fails():
    cache = loaded_cache()
    rng = random.Random(8)
    for index in range(2000):
        cache.insert(rng.getrandbits(112), index + 1)
    cache.check()

    # hashing with one seed bit flipped must lose held keys
    for partition in cache.partitions:
        partition.place = SeedHash(partition.place.seed ^ (1 << 20))
    try:
        cache.check()
    except AssertionError:
        return
    raise AssertionError("check passed with a flipped hash bit")


def path_errors(partition, key, exclude, found):
    # a path must chain each victim to the bucket of the next one and end in an empty way
    path, free = found
    value = partition.place(key)
    table, slot = path[0]
    errors = []
    if slot // 4 != partition._bucket(value, table):
        errors.append("first victim outside the placing buckets")
    if len(set(path)) != len(path) or exclude in path or len(path) > partition.path_depth:
        errors.append("position repeated, excluded or beyond the depth")
    for (table, slot), (next_table, next_slot) in zip(path, path[1:] + [free]):
        if not partition.handles[table][slot]:
            errors.append("empty victim")
        alternate = partition._bucket(partition.place(partition.keys[table][slot]), 1 - table)
        if next_table != 1 - table or next_slot // 4 != alternate:
            errors.append("victim does not lead to the next position")
    if partition.handles[free[0]][free[1]]:
        errors.append("path ends in a full way")
    return errors


def test_walk_paths():
    rng = random.Random(5)
    partition = Partition(0)
    partition.load_seed(SeedHash(rng.getrandbits(128)))
    search = partition._search
    lengths = []

    def checked(key, exclude):
        found = search(key, exclude)
        if found is not None:
            assert path_errors(partition, key, exclude, found) == []
            lengths.append(len(found[0]))
        return found

    partition._search = checked
    while partition.entries < 1950:
        partition.insert(rng.getrandbits(112), rng.randrange(1, 1 << 16))
    partition.check()
    assert len(lengths) > 100 and max(lengths) > 2

    # a path with its first victim left out fails the check
    found = None
    while found is None or len(found[0]) < 2:
        key = rng.getrandbits(112)
        found = search(key, None)
    path, free = found
    assert path_errors(partition, key, None, found) == []
    assert path_errors(partition, key, None, (path[1:], free))


def test_status_words():
    cache = loaded_cache()
    assert cache.status(8) == response(4, 0b000011)
    keys = colliding(3)
    for key in keys:
        cache.insert(key, 3)
    assert cache.status(3) == response(4, 3)
    assert cache.status(8) == response(4, 0b100011)
    assert cache.request(request_word(OP_REKEY_START)) == response(RSP_REFUSED, REFUSE_NO_NEXT_SEED)
    assert cache.request(request_word(OP_SEED_LOAD, SEED_LOOKUP, SEED_B)) == response(RSP_DONE, 2)
    cache.run_rekey = False
    cache.start_rekey()
    assert cache.status(8) == response(4, 0b110111)
    for partition in cache.partitions:
        partition.run_mover()
    assert cache.status(8) == response(4, (0xFF << 16) | 0b110111)
    assert cache.finish_rekey()
    assert cache.status(8) == response(4, 0b101011)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)


if __name__ == "__main__":
    main()
