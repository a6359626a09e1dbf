"""Toeplitz hashing of session keys and keys chosen to meet given hash bits."""

import random

KEY_BITS = 112
SEED_BITS = 128
HASH_BITS = 17
KEY_MASK = (1 << KEY_BITS) - 1
HASH_MASK = (1 << HASH_BITS) - 1


def toeplitz(seed, key):
    value = 0
    for k in range(KEY_BITS):
        if (key >> k) & 1:
            value ^= (seed >> k) & HASH_MASK
    return value


def buckets(seed, key):
    value = toeplitz(seed, key)
    return value & 0xFF, (value >> 8) & 0xFF


def shard(seed, key):
    return toeplitz(seed, key) & 0x7


def _columns(seed):
    # the hash is linear in the key: column k is the hash of key bit k alone
    return [(seed >> k) & HASH_MASK for k in range(KEY_BITS)]


def solve_keys(conditions, count, rng=None, base=None, free_mask=KEY_MASK):
    """Return `count` distinct keys meeting every condition.

    Each condition is (seed, mask, value): toeplitz(seed, key) & mask == value.
    Only key bits set in free_mask may differ from base (default: random).
    """
    rng = rng or random.Random(1)
    if base is None:
        base = rng.getrandbits(KEY_BITS)
    rows = []
    for seed, mask, value in conditions:
        columns = _columns(seed)
        current = toeplitz(seed, base)
        for bit in range(HASH_BITS):
            if not (mask >> bit) & 1:
                continue
            row = 0
            for k in range(KEY_BITS):
                if (free_mask >> k) & 1 and (columns[k] >> bit) & 1:
                    row |= 1 << k
            target = ((value >> bit) ^ (current >> bit)) & 1
            rows.append([row, target])

    # gaussian elimination over GF(2): delta bits flip the base key
    pivots = []
    for index in range(len(rows)):
        row, target = rows[index]
        for pivot_row, pivot_target, pivot_bit in pivots:
            if (row >> pivot_bit) & 1:
                row ^= pivot_row
                target ^= pivot_target
        if row == 0:
            if target:
                raise ValueError("conditions cannot be met")
            continue
        pivot_bit = row.bit_length() - 1
        pivots.append((row, target, pivot_bit))

    pivot_bits = {bit for _, _, bit in pivots}
    free_bits = [k for k in range(KEY_BITS) if (free_mask >> k) & 1 and k not in pivot_bits]
    keys = []
    seen = set()
    while len(keys) < count:
        delta = 0
        for k in free_bits:
            if rng.getrandbits(1):
                delta |= 1 << k
        # back substitution, last pivot first
        for row, target, bit in reversed(pivots):
            rest = row & ~(1 << bit)
            parity = bin(rest & delta).count("1") & 1
            if parity ^ target:
                delta |= 1 << bit
            else:
                delta &= ~(1 << bit)
        key = base ^ delta
        if key in seen:
            continue
        seen.add(key)
        keys.append(key)
    return keys


class SeedHash:
    """Toeplitz hash under one seed, from one table for each key byte."""

    def __init__(self, seed):
        self.seed = seed
        self.tables = []
        for index in range(KEY_BITS // 8):
            table = [0] * 256
            for value in range(256):
                table[value] = toeplitz(seed, value << (8 * index))
            self.tables.append(table)
        self.memo = {}

    def __call__(self, key):
        value = self.memo.get(key)
        if value is None:
            value = 0
            rest = key
            for table in self.tables:
                value ^= table[rest & 0xFF]
                rest >>= 8
            self.memo[key] = value
        return value
