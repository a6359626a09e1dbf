Session cache specification
===========================

The session cache holds 16,384 IPv4 sessions for one packet pipeline and
answers one lookup per core cycle. A lookup key is the 104-bit 5-tuple and
the 8-bit zone (112 bits), and a stored entry adds a 16-bit session handle
(128 bits). The entries sit in eight identical hardened partitions
(``sess_part``, instances ``u_part0`` to ``u_part7``) under the top
(``sess_top``). The seed of the hash that places entries can be replaced in
service, and the partitions then move every entry to its place under the new
seed while lookups keep finding every present session. Ports, fields and
status words are given in the interface chapter.

Tables
------

A partition holds two cuckoo sub-tables, T0 and T1, each of 256 buckets of
four ways. Way w of a bucket holds one 128-bit entry, stored as a pair of
``fakeram_256x64`` macros (bits 127:64 and 63:0) addressed by the bucket
index. A partition has 16 macros and the block 128, which gives the same
2 Mbit, depth and one-cycle access as the eight 256x128 macros of the
withdrawn shape. A way whose handle is zero is empty, so handle 0 is
reserved. Each macro is reached through the wrapper ``sram_256x64``.

Each partition also has a stash of ``STASH_DEPTH`` entries in flops. Host
inserts use at most ``STASH_DEPTH`` - 2 of them. The last two are the
mover's reserve.

Placement
---------

An entry with key K is placed under seed S in bucket H(S, K)[7:0] of T0 or
bucket H(S, K)[15:8] of T1, or in the stash. Outside a rekey the placing
seed is the current seed. From the moment a partition takes the rekey start
until it takes the flip, its placing seed is the new seed, and every entry
that it writes into a table, new or moved, goes to a bucket given by the new
seed. The old seed is then only used to find entries that have not moved
yet.

Update engine
-------------

Each partition has one update engine, which runs host inserts, host
deletes, stash retries and mover steps one at a time. An operation reads
every way that it writes, and no result of a read is used after the
operation that made it has ended. The engine reaches the SRAMs in the
cycles that lookups leave free. Once it has waited 8 cycles for a cycle, it
takes the next one while the lookups wait.

An engine read reads one bucket of T0 and one of T1 in the same cycle. For
each of the eight ways it returns whether the way is empty and whether its
key equals the operation's key, and it returns the whole entry of one chosen
way in each sub-table. An engine write writes one way of one sub-table.

Probe
  A probe of key K reads the placing buckets of K and, during a rekey, the
  old buckets of K in a second read. It also compares K with every stash
  entry.

Insert (K, h)
  1. Probe K. If K is held in a table or the stash, write (K, h) over it.
     Status replaced.
  2. Otherwise, if the placing bucket of K in T0 has an empty way, write
     (K, h) into the lowest such way; else the same in T1. Status inserted.
  3. Otherwise search for a cuckoo path (below). If one is found, carry it
     out. Status inserted.
  4. Otherwise, if the stash holds fewer than ``STASH_DEPTH`` - 2 entries,
     put (K, h) into the lowest free stash entry. Status inserted.
  5. Otherwise change nothing. Status full.

Delete (K)
  Probe K. If K is held in a table, write an all-zero entry over its way; if
  it is in the stash, free that stash entry. Status deleted. Otherwise
  status not found. After a delete that freed something, the engine runs a
  stash retry, and a paused mover tries its entry again.

Cuckoo path search
  The search starts in the placing bucket of the new key in T0. At each
  step it reads the current bucket, takes the entry in the victim way as
  the next entry to move, computes that entry's placing bucket in the other
  sub-table, and reads it. If that bucket has an empty way, the path ends
  there. Otherwise that bucket becomes the current bucket. The victim way is
  taken from a two-bit counter of the partition that advances at every
  choice, skipping a way that is already on the path. The search ends
  without a path after ``PATH_DEPTH`` (8) moves. It only reads.

Carrying out a path
  The path is written from its free end back to its start: the last entry
  of the path is written into the empty way, then each earlier entry is
  written over the way that the later one has just left, and at last the
  new entry is written over the first victim's way. So every moved entry's
  new copy is written before its old copy is overwritten, in a later cycle.

Stash retry
  For each stash entry, in index order, the engine reads the entry's
  placing buckets. If one has an empty way (T0 first, lowest way first) the
  entry is written there, and the stash entry is freed at least three
  cycles after that write, so a lookup that read the table before the write
  still finds the entry in the stash.

Mover
  The mover runs only during a rekey. It starts when the rekey start leaves
  the partition's lookup queue, so every lookup taken before the rekey
  start has already read its buckets. The cursor c walks from 0 to 255. At
  each c, one read returns T0[c] and T1[c]. Every entry there whose bucket
  under the new seed differs from c (in its own sub-table) is moved, one
  operation each: the operation re-reads the bucket, places the entry as an
  insert would (steps 2 to 4, with the whole stash open to it), and then
  writes an all-zero entry over its old way in a later cycle. The cursor
  passes c only when every entry in T0[c] and T1[c] is placed under the new
  seed. If an entry finds no place, the mover pauses at c, reports a mover
  failure, and tries again after each delete in the partition. After c =
  255 the mover runs a stash retry under the new seed, reports walk done,
  and waits for the flip.

Lookup pipeline
---------------

=====  ==============================================================  ===========
Edge   Register                                                        Level
=====  ==============================================================  ===========
0      request accepted into the input register                        top
1      key, shard, primary and secondary bucket indices                top
2      column bank (one for each column of two partitions)             top
3      partition input register and lookup queue (bypassed if empty)   partition
4      SRAM address sampled by the 16 macros                           partition
5      read data captured beside each macro pair                       partition
6      eight 112-bit compares, stash compare and hit select            partition
7      result in the column bank                                       top
8      in-order merge                                                  top
9      ``rsp_valid`` and ``rsp_data`` driven                           top
=====  ==============================================================  ===========

During a rekey a lookup reads its primary (old) buckets at edge 4 and its
secondary (new) buckets at edge 5, and its result leaves the partition one
cycle later. The stash compare of a lookup uses the stash as it stood when
the lookup's last SRAM read took place.

The top keeps the target of every issued operation in an order queue and
holds up to eight results of each partition in that partition's result
queue. An operation is issued to a partition only against a credit, one for
each free result queue entry. Seed loads into a slot, the rekey start and
the flip go to all eight partitions and need a credit from each. The merge
takes the result at the head of the order queue as soon as it is there.

Resets
------

Each clock domain has its own reset synchronizer behind the wrapper
``reset_sync`` (asynchronous assertion, release on the second edge). All
other registers reset synchronously or not at all, because the kit's scan
flops have no asynchronous reset. The reset of the other domain reaches each
side of the update path through a two-flop synchronizer on both edges, so
it never changes a register inside its setup window. Both sides of the
update path are held until each has seen the other leave reset, and
``upd_ready`` rises only after that.
