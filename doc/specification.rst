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
operation that made it has ended. The engine reaches the SRAMs by the
rules of the slot arbiter: ahead of a lookup that arrives alone, and after
lookups that follow each other.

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
  The search runs eight walks, one from each way of the two placing
  buckets of the new key. Walk (t, w) takes the entry in way w of the
  placing bucket in Tt as its first victim. At each step a walk computes
  the placing bucket of its latest victim in the other sub-table and reads
  it. If that bucket has an empty way, the walk has found a path, which
  ends in the lowest empty way. Otherwise the walk's next victim is the
  first way of that bucket, counting upwards (modulo 4) from way
  (v + w + s) mod 4, that is neither on the walk's path nor the way of the
  entry under move. Here v is the partition's two-bit victim counter, which
  resets to 0, and s the number of victims that the walk has. A walk stops when no way
  qualifies, or when its ``PATH_DEPTH`` (32) victims have found no path.

  Walks (0, w) and (1, w) always read opposite sub-tables, so one read
  serves both. The steps are taken in order of step, then w, and of the
  two walks of a read the one that reads T0 comes first. The first walk in
  this order that finds an empty way wins, and the victim counter then
  advances by one. The search ends without a path when every walk has
  stopped. It only reads, and it keeps the positions of the victims but
  not their entries. ``PATH_DEPTH`` is set by the capacity run (see
  Capacity).

Carrying out a path
  The path is written from its free end back to its start: the last entry
  of the path is written into the empty way, then each earlier entry is
  written over the way that the later one has just left, and at last the
  new entry is written over the first victim's way. So every moved entry's
  new copy is written before its old copy is overwritten, in a later cycle.
  The last victim's entry is kept from the read that chose it, and the
  others are read again from their positions before they are written.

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
  writes an all-zero entry over its old way in a later cycle. The way that
  holds the entry under move counts as a way on the path, so the path
  search never moves that entry's old copy. The cursor passes c only when
  every entry in T0[c] and T1[c] is placed under the new seed. If an entry
  finds no place, the mover pauses at c, reports a mover failure, and tries
  again after each delete in the partition. After c = 255 the mover runs a stash retry under the new seed, reports walk done,
  and waits for the flip. The cursor then reads 0, and walk done clears
  when the partition takes the flip.

Update engine implementation
----------------------------

The engine (``sess_part_engine``) runs one operation at a time from a
single set of operation registers. Every SRAM access leaves from one
command register, which holds its command until the slot arbiter grants
it, so accesses reach the macros in the order the engine issued them. A
three-stage tag pipeline, loaded at each granted read, names the purpose
of the result that arrives three cycles later. Two Toeplitz hash units
give bits 7:0 and 15:8 of a bucket pair. A walk read feeds its T1 victim
to the first and its T0 victim to the second, and every other hash (the
probe key under the placing and the old seed, each entry that the mover
examines) feeds one key to both. Their result is registered before any
compare or command uses it. The walk positions sit in four stacks
(``sess_part_engine_path``), one for each pair of walks (0, w) and
(1, w). An entry holds the T0 and the T1 position of one step, the newest
entry is at a fixed place, and a stack has ``PATH_DEPTH`` entries. The
stash with its key compare is ``sess_part_stash``.

======================  ======================================================
State                   Action
======================  ======================================================
``S_IDLE``              takes a host update, starts a stash retry or a mover
                        step
``S_KEY_HASH``          hashes the key under the placing seed and compares it
                        with the stash
``S_PROBE_CMD``         issues the read of the placing buckets, hashes the key
                        under the old seed during a rekey
``S_OLD_CMD``           issues the read of the old buckets (rekey only)
``S_PROBE_WAIT``        decides on the probe result: replace, delete, free way,
                        walks, stash or full; a mover step also issues the
                        walks' first reads
``S_WALK``              issues the walk reads in turn until a walk finds a
                        free way or every walk has stopped
``S_EXEC``              writes the path from its free end back to its start
``S_CLEAR``             clears the old copy of the entry that the mover placed
``S_STASH_FREE``        frees a retried stash entry after its table write
``S_HOST_END``          waits for the last write grant and presents the
                        response
``S_MOVE_START``        takes the next mover candidate, scans bucket c, or
                        advances the cursor
``S_RETRY_PICK``        finds the next valid stash entry of a stash retry
======================  ======================================================

The cycle counts below hold when the arbiter grants every engine request at
once.

==============================================  ================================
Operation                                       Cycles
==============================================  ================================
insert or delete, acceptance to ``ur_valid``    8, and 9 during a rekey
each step of one pair of walks                  5
walk reads                                      at most 4 in 5 cycles
writing a path of one victim                    2 writes, the first loaded in the
                                                cycle that finds the path
each further two victims                        1 read and 2 writes, about 6
mover step that finds a free way                6 from one step to the next
stash retry of one entry                        8 (from its hash to its free)
==============================================  ================================

Walk reads leave in a fixed turn of the pairs, so their results return in
the order of the search and the first result with a free way decides it.
The probe reads way 0 of both placing buckets and serves as the first read
of pair 0. The reads of ways 1 to 3 find no free way, so they leave the
order alone. They go out whenever the pair whose turn it is cannot issue,
and a mover step issues them while its probe is out in every cycle that a
read of bucket c cannot take. A read that finds no free way has its two
victims hashed into the registers of its pair, and the pair chooses its
next victims when its turn comes. Reads still in flight when a path is
found, or that belong to an earlier walk, are dropped by their tag.

Each pair keeps the two entries of its latest read, so the last victim of
the winning walk is written in the cycle that finds the path. The earlier
victims are read again from the stack, two in each read because
neighbouring victims lie in opposite sub-tables, and the second entry of a
read waits in a one-entry buffer. The written data are the same as with a
read before every write, because no other operation runs between the search
and the writes.

The mover keeps an 8-bit mask of the ways of T0[c] and T1[c] that are empty
or hold an entry placed under the new seed. A way stays in the mask until
the cursor moves, because during a rekey every table write either places an
entry under the new seed, replaces a handle in place, or clears a way. While
a step waits for its probe or runs its walks, the mover reads bucket c for
the next steps (at most two reads in flight) and hashes one entry of each
read. While the probe is out, such a read is held back when a read of the
step returns within two cycles, so that the step's next read finds the
command register free. During the walks it takes any cycle that no walk read
takes. The cycle that moves the cursor issues the first read of the new
bucket c, for way 0 of both sub-tables. A hashed entry that needs a move
becomes the next candidate only if every earlier way (T0 first) is in the
mask. Such a read is dropped if a write of bucket index c other than the
clear of the running step's old copy is granted after it. No such read is
issued while a host update waits, so a waiting update runs after at most one
further mover step.

The mover also has a turn that host updates can't take. When the engine
takes a host update during a walk that is not paused, the mover's turn
begins, and it ends when the mover starts a step or moves its cursor, or
when the walk ends or pauses. During the turn the engine takes no host
update and the mover ignores a waiting one. Under any update stream the
mover so starts at least one step or moves to the next bucket for each host
update taken, and every walk that is not paused ends. Under one update in
every slow cycle into one partition the bench's ``mover`` run
measures the cursor's progress and the updates answered.

A stash entry that moves to a table is freed on the third clock edge after
its table write is granted. A host update is taken only while the engine is
idle, no stash retry is pending, the mover has no turn, and the previous
response has been taken.
``mover_fail`` clears when the cursor passes the bucket at which the mover
paused, and a paused mover tries again after the stash retry that follows a
delete. A rekey start that arrives while an operation runs lets that
operation finish with the buckets it has already hashed. An entry that it
places then stands in an old bucket, where the mover finds it, because the
mover starts after that operation.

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

During a rekey a lookup reads its secondary (new) buckets at edge 4 and
its primary (old) buckets at edge 5, and its result leaves the partition one
cycle later. Once the mover has passed both old buckets the lookup reads
only its new buckets, with the edges of a lookup outside a rekey (Slot
arbiter). The stash compare of a lookup uses the stash as it stands in the
lookup's compare cycle, two cycles after its last SRAM read. An entry that
leaves the stash for a table is therefore freed no earlier than three cycles
after its table write, and an entry that enters the stash is written there
before its table copy is cleared.

The top keeps the target of every issued operation in an order queue and
holds up to twelve results of each partition in that partition's result
queue. An operation is issued to a partition only against a credit, one for
each free result queue entry. Twelve credits keep the request port open at
one request per cycle during a rekey: with eight, a burst of spread keys into
one partition, whose lookups then take two cycles each, stopped
``req_ready`` for two cycles in the workload run of release 1.0. Seed loads into a slot, the rekey start and
the flip go to all eight partitions and need a credit from each. The merge
takes the result at the head of the order queue as soon as it is there.
Requests keep issuing while the flip waits for its credits, and the flip
then takes exactly one issue cycle, which the two-entry skid buffer absorbs.
A shard seed load or a current-slot seed load leaves the hash stage empty
for one cycle, so the next request is hashed with the new seed.

Partition datapath
------------------

The lookup bus is registered at the partition input (edge 3). An operation
that cannot take its slot at once waits in the lookup queue, which holds
twelve operations and is bypassed when it is empty. The top never has more
than twelve operations without a result in one partition, so the queue
cannot overflow, and an assertion in the queue checks this in simulation.

Slot arbiter
~~~~~~~~~~~~

In every cycle the 16 macros serve at most one user, chosen in this order:

1. the table clear after reset,
2. the second read of a dual lookup,
3. the lookup at the head of the queue, if a lookup read took the previous
   cycle or the lookup has waited a cycle at the head,
4. the engine,
5. the lookup at the head of the queue.

A lookup that arrives alone therefore lets a requesting engine go first for
at most one cycle, so the engine's chain of dependent reads is not held up
by lookups spread over the partitions. Lookups that follow each other keep
the macros, so a flow that saturates a partition gets its full rate and the
engine gets no cycle until the flow leaves a gap. While that lasts, host
updates into the partition wait in the engine (the top's update queue then
fills and ``upd_ready`` falls), and the mover stops where it is. Neither
loses an operation, and both go on in the first cycle that the flow leaves
free.

A dual lookup reads its new (secondary) buckets first and its old
(primary) buckets in the next cycle, and nothing can come between the two
reads. The old read is left out when the mover has passed both old buckets
(cursor above both bucket indices), and during the stash retry that ends
the walk and after it, because every entry there is then in its new place. Such a lookup reads once, like a lookup
outside a rekey. The decision is taken in the cycle of the first read,
from the cursor as it stands then.

A single flow, every lookup into one partition at one request per cycle,
therefore gets the rates below. The bench's single-flow run asserts each
as a floor over whole periods of ten cycles.

===========================================  ====================
Case                                         Lookups per cycle
===========================================  ====================
engine idle                                  10 in 10
engine busy with host inserts                10 in 10
rekey walk, old buckets not yet passed       5 in 10
rekey walk with host updates                 5 in 10
rekey walk, old buckets passed               10 in 10
===========================================  ====================

Status, seed, rekey start and flip operations need no SRAM cycle. They
leave the queue as soon as they reach its head and no second read is
pending, and the engine can use the SRAMs in the same cycle. Their results
pass through the same pipeline stages as a lookup, so every result leaves
in operation order.

==================  ============================  ===========
Operation           SRAM reads (edge)             Result edge
==================  ============================  ===========
lookup              4                             6
dual lookup         4 (secondary), 5 (primary)    7
control operation   none                          6
==================  ============================  ===========

These are the edges of an operation that finds the queue empty and the
slot free. Each cycle that it waits in the queue moves all of them one
edge later.

Read pipeline
~~~~~~~~~~~~~

A read granted in cycle X has its address sampled at the end of X. The
entry of every way is captured beside its macro pair at the end of X+1,
and in X+2 each channel compares the captured key with the key of that
read. A way matches when its handle is non-zero and its key bits equal the
key. The result register is loaded at the end of X+2, so an engine read
returns its flags and the two selected entries in cycle X+3. A write
granted in X is in the array at the end of X, so a read granted in X+1
sees it. An engine write enables only the two macros of the addressed way.

The key of a read is registered at the end of X and again at the end of
X+1, in three copies: one beside each macro row and one beside the stash.
The read data is captured only in the cycle after a read, because the macro
output is undefined after a cycle without one.

Hit select
~~~~~~~~~~

A lookup hits when a way of its last read, a way of its first read (dual
lookups), or a valid stash entry holds its key. The handle of the result is
the OR of the handles of every matching place, because every copy of a key
holds the same handle while the engine moves it. The stash is compared in
the compare cycle of the last read (two cycles after that read), with the
valid flags and entries that the engine presents in that cycle. This is why
the engine frees a stash entry no earlier than three cycles after the table
write that replaced it.

=================  ===================================================
Operation          ``rs_data``
=================  ===================================================
lookup, hit        code 1, handle in bits 15:0, all other bits 0
lookup, miss       all bits 0
status             code 4, partition status word in bits 27:0
seed, rekey, flip  code 2, all other bits 0
=================  ===================================================

The partition status word is taken from the engine in the compare cycle of
the status operation, two cycles after it leaves the queue. A status read
behind a rekey start or flip therefore sees the cursor and walk done flag
that the start or flip has set.

Seeds and rekey state
~~~~~~~~~~~~~~~~~~~~~

The partition holds two seed slots, the current slot pointer and a rekey
flag. They change when the operation leaves the lookup queue, and the
engine sees the change from the next cycle.

===========  ============================================================
Operation    Effect
===========  ============================================================
seed         writes ``lk_data`` into slot ``lk_index[0]``
rekey start  sets the rekey flag, and pulses ``rekey_start`` to the engine
flip         clears the rekey flag, flips the pointer, and pulses ``flip``
===========  ============================================================

Outside a rekey the engine places and finds entries with the seed of the
current slot. During a rekey it places with the other slot and finds
unmoved entries with the current one. The pointer and the flag reset to 0
and the seed slots are not reset.

Table clear and status outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the partition writes zero into rows 0 to 255 of all 16 macros,
one row per cycle, and ``st_ready`` rises in the cycle after the last row
and stays high until the next reset. Nothing else reaches the SRAMs before
that, and operations that arrive in the meantime wait in the queue.
``st_walk_done``, ``st_mover_fail`` and ``st_reserve_used`` are the
engine's flags registered once. ``scan_out`` is driven low in the RTL,
because the chains are stitched in the flow.

Capacity
--------

The capacity of the block is the figure of the reference model, which runs
the placement, path search, stash and mover described above on random
keys, with new seeds in every run, ``STASH_DEPTH`` 4 and ``PATH_DEPTH``
32. Three runs are made. A fill inserts keys into the block until the
first insert is answered full. A partition run fills one partition alone
until it holds 1,987 entries (97% of 2,048). A rekey run fills the block
with 14,746 entries (90%), loads a next seed and runs the rekey to its
flip. The figures below were made with ``python3 model/capacity.py`` (200
fills, 400 partition runs and 60 rekey runs in two processes, 92 s). The
rekey runs are measured at larger count below (Rekey time).

==================================================  ================
Model figure                                        Value
==================================================  ================
block fill at the first refusal, min, mean, max     89.7, 93.2, 95.6%
fills refused below 14,746 entries                  2 of 200
largest partition at the first refusal, mean        96.2%
partition runs refused before 97%                   342 of 400
refused inserts in the 90% fills of the rekey runs  0
largest stash use in a rekey                        4
==================================================  ================

``STASH_DEPTH`` is 4, because that brings the partition nearest its planned
size (Size): in trial syntheses of an earlier RTL each stash entry beyond
four added 650 to 860 cells. The depth of the stash changes little in these figures: at 8 the
mean first refusal was 93.6% and 2 of 200 fills were refused below 14,746
entries.

Each walk stops after ``PATH_DEPTH`` victims. During a rekey the buckets
ahead of the cursor still hold their old entries while moved entries land
in every bucket, so the mover needs longer paths than a host insert at the
same fill. In 60 rekey runs the mover paused in 10 partitions at a depth of
16 and in 3 at 24, against 1 at 32, the count of the single walk of depth
128 that the eight walks replaced. ``PATH_DEPTH`` is therefore 32. Against
that single walk, the partition runs refused before 97% rose from 321 to
342 of 400, while the fills and the rekeys kept their figures. Even this
depth does not hold a partition at 97% without refusals, so the block's
capacity is the model's figure above, not 97% of every partition.

Rekey time
~~~~~~~~~~

A rekey at 90% fill must end within 30,000 cycles at one request per cycle.
``python3 model/rekey_study.py --rekeys 2000 --variant base`` (six
processes, 291 s) runs 2,000 rekeys of that kind with random keys and
seeds and counts the engine slots of each partition. An engine slot is one
SRAM cycle taken by an engine read or write. ``make rekey-spread`` runs the
bench's workload on the case sets of seeds 1 to 204 and checks every
response against the model. The figures below are those of release 1.1
(run record rekey_03), whose engine is that of release 1.0.

==========================================================  ======================
Figure                                                      Value
==========================================================  ======================
model: rekeys that did not reach the flip                   77 of 2,000
model: busiest partition's engine slots, min, mean, max     12,529, 14,456, 20,179
model: 90th, 99th and 99.9th percentile                     16,013, 17,906, 19,164
model: finished rekeys over 30,000 cycles at 1.925 cycles   294 of 1,923
per slot
bench: cycles per slot of the busiest partition             1.925 (1.896 to 1.957)
bench: rekey cycles over 194 finished sets, slowest, mean,  33,021, 27,721, 31,981
99th percentile
model at 1.925 cycles per slot: slowest, mean, 99th         38,845, 27,828, 34,469
bench: sets over 30,000 cycles, sets not finished           25, 10 of 204
==========================================================  ======================

Every rekey that did not reach the flip stopped with the mover paused in
one partition that held about 1,920 to 1,990 entries. The stash was full,
and all eight walks of the last search had reached 32 victims. The pauses
come early in the walk, when the free ways have gathered in the buckets
behind the cursor, and most of those entries fit into an empty partition
under the new seed (run record rekey_01). The sets of the bench that did not
finish stop at the model's paused partition. No lookup of a present session
missed in any set.

Path searches take about half of the busiest partition's slots, because
three moves in four find both new buckets full. The engine waits for its
own read results in about a third of its cycles (1.62 cycles per slot with
no lookups), and lookups add the rest. In release 1.0 they added 0.40 cycles
per slot (2.02). The old reads that release 1.1 leaves out bring that to
0.30. What limits the rekey is the partition that the shard hash fills to 96
or 97%, near the load at which the tables stop taking entries. Three engine
designs measured in the model (laps with a search budget, laps with a deep
second search, one deep walk pair for every search) end almost every rekey
but still miss the bound, or trade the slots they save for engine cycles
(run record rekey_03). The rekey bound is therefore not met on every seed,
and the miss is listed as open (README).

Resets
------

Each clock domain has its own reset synchronizer behind the wrapper
``reset_sync`` (asynchronous assertion, release on the second edge). All
other registers reset synchronously or not at all, because the kit's scan
flops have no asynchronous reset. The reset of the other domain reaches each
side of the update path through a two-flop synchronizer on both edges, so
it never changes a register inside its setup window. A domain's own reset
can fall at any time before an edge. It reaches registers that it clears,
which it holds for at least two edges, and of the registers that it does
not clear only single flops whose value the next edge reads: ``core_request``
on the core side and each update queue entry's taken bit on the slow side
(Update path and its resets). No queue pointer or entry clock gate takes it,
so a pointer advances at an edge exactly over an entry written at that
edge. Both sides of the
update path are held until each has seen the other leave reset, and
``upd_ready`` rises only after that.

Update path and its resets
--------------------------

An update is written by ``upd_valid`` and ``upd_ready`` into an update
queue of four entries, which carries it from the slow clock to the core
clock. Its pointers are Gray-coded and each pointer bit crosses through
``sync_bit``. On the core side the update is held in an update register
with its shard, then sent from a dispatch register to its partition. The
partition's response waits in a buffer of its own, and a round robin moves
the buffered responses into a response queue of eight entries back to the
slow clock, where ``upd_rsp_valid`` and ``upd_rsp_data`` are driven.

=====================  ==========  ===================================================
Register or queue      Clock       Contents
=====================  ==========  ===================================================
update queue           slow, core  4 update words of 136 bits, each with a taken bit
update register        core        one update word and its shard
dispatch register      core        one update, with ``up_valid`` of its partition
response buffers       core        one response of each partition (status, tag, epoch)
local answer           core        one status 5 or 6 answer
response queue         core, slow  8 words of tag, status and partition
response output        slow        ``upd_rsp_valid`` and ``upd_rsp_data``
=====================  ==========  ===================================================

Dispatch
~~~~~~~~

The update register is checked in this order:

1. A reserved operation or an insert with handle 0 is answered with status
   6 at once.
2. While a current-slot seed load is in flight, the update waits until all
   eight partitions have returned its result.
3. Without a loaded shard seed and current seed, the update is answered
   with status 5.
4. Otherwise the update is sent to the partition given by bits 2:0 of its
   hash under the shard seed, as soon as the dispatch register is free.

The dispatch register holds ``up_valid`` of one partition until that
partition's ``up_ready`` is high, so updates leave in acceptance order and
an update for a busy partition holds back the updates behind it. The first
update sent marks the table non-empty. While the request path holds a seed
load in its hash stage, and in the cycle after, nothing is sent. The shard
of a waiting update is hashed again in every cycle, so it always follows
the shard seed that the request path has written.

Each update carries the update path's reset epoch (``up_epoch``, 2 bits).
The epoch resets with the core reset and advances at each update-path reset
that the slow reset starts. A partition response whose epoch differs from
the current one is dropped, so a response of an update started before a
slow reset never follows the reset. The core side keeps one flag for each
partition from the update it sends until its response is taken, with the
update's epoch. ``core_ack`` stays high while a flagged update or a
buffered response carries the current epoch, so a hold never ends while the
epoch has wrapped onto an update that is still running, however many slow
resets pass during it.

Reset handshake
~~~~~~~~~~~~~~~

The two sides exchange these registers, each through a two-flop
synchronizer on the other side:

==================  =====  ===============================================================
Register            Clock  Meaning
==================  =====  ===============================================================
``core_request``    core   set by the core reset, cleared once ``core_ack`` is high
``core_ack``        core   the slow hold as seen by the core side, held high while a
                           partition holds an update of the current epoch; not reset
``core_ready``      core   core side running and the SRAM clear finished
``slow_hold``       slow   slow side held, waiting for ``core_ack``; not reset
``releasing``       slow   slow side held, waiting for ``core_ack`` to fall; not reset
``pending``         slow   a slow reset that has not yet started a hold
==================  =====  ===============================================================

The synchronized core reset itself also crosses to the slow side. The slow
side runs the handshake in three states:

1. Run. The slow side wants a hold when it sees the core reset or
   ``core_request``, or while its own reset is asserted or ``pending``. It
   enters hold only while it sees ``core_ack`` low.
2. Hold. ``slow_hold`` is high. Once ``core_ack`` is seen and the slow
   reset is released, the slow pointers of both queues are cleared and the
   slow side moves to release.
3. Release. The slow side waits until ``core_ack`` is seen low, and then
   holds again if it wants a hold, or runs.

A slow reset that finds the slow side outside hold sets ``pending``, which
closes the port until the hold starts. Because a hold starts only with
``core_ack`` seen low, and ``core_ack`` follows nothing but ``slow_hold``,
every rise of ``core_ack`` that the slow side sees in a hold answers that
hold, however late each side samples the other. Neither reset forces a
step of the handshake for the same reason, so the core reset leaves
``core_ack`` alone and the slow reset leaves the slow state alone.

At power-on both resets must be asserted together for at least four slow
cycles. Every synchronizer of the handshake then holds a value of its
source, and ``core_ack`` follows the synchronized ``slow_hold``, before
either reset ends. From any start state of the unreset registers, the slow
reset then leads to a hold. With a shorter power-on reset, a synchronizer
value left from before the power-on can acknowledge the first hold.

The slow side tests the synchronized ``core_ack`` before its own state.
The order changes no step of the handshake, but in four-state simulation
an unknown acknowledge takes the branch of a low one, which under the slow
reset is the hold. ``slow_hold``, ``releasing`` and ``pending`` are
therefore known from the first slow edge of the power-on reset, and
``core_ack`` from its first core edge after the synchronized ``slow_hold``
is known. A simulator mode that merges both branches of an unknown
condition still shows them as unknown.

The core side is held while ``core_request``, ``core_ack`` or the
synchronized ``slow_hold`` is high. Its reset clears the update register,
the dispatch register and the local answer at once, but the hold takes the
reset only through ``core_request``, which the reset sets on the core clock's
edge, so that the update queue's pop and the response queue's push never see
the reset change inside their setup window. They stop at the first or
second core edge after the reset falls. An update popped there is dropped,
and a response pushed there is the answer of an update that ran before the
reset. It clears its pointers of both
queues while ``core_ack`` is high, which is only the case while the slow
side is in hold or release. A pointer is therefore cleared only while the
side that reads it is held and, because each side stays held for at least
two of its edges after the other side's clear, no synchronizer ever passes
a pointer that jumps by more than one step. While held, the core side
sends nothing, answers nothing and drops every partition response it takes.

A reset pulse of either domain that is shorter than a cycle is stretched by
the handshake. ``reset_sync`` holds its output for at least two edges,
``core_request`` then stays high until ``core_ack`` is high, and
``pending`` stays high until a hold starts. A ``core_ack`` that is already
high when the core reset ends belongs to a hold that the core side has been
in since before the reset, so that hold serves the reset as well. The slow
side stays in hold until the core side has acknowledged it.

``upd_ready`` comes from a slow flop that is high only in the run state,
with ``core_ready`` seen, no core reset or ``core_request`` seen, no
``pending`` and room in the update queue. Update responses leave under the
same conditions, without ``core_ready``. The synchronized slow reset also
enters the flop directly, and the port's ``upd_ready`` is the flop ANDed
with the synchronized slow reset, so the port closes when the pin falls,
also at the first edge after a pulse that held no slow edge. It rises only
after both sides have released and the SRAM clear has finished. The update
queue writes an entry at every slow edge at which ``upd_valid`` and the flop
are high, and the entry's taken bit holds the synchronized slow reset at
that edge, so an update offered while the port is closed by the reset is
written with its bit low. The core side pops such an entry and drops it.
``req_ready`` is made the same way from its core flop and the synchronized
core reset. ``upd_rsp_valid`` also comes from a slow flop. After a core
reset both stop within three slow edges, and a response shown in those
edges belongs to an update that had finished before the reset.

Updates that the core side takes from the update queue before it sees
``slow_hold`` can still be sent to a partition. They run, and their
responses are dropped by the epoch.

Protocol models
---------------

Two Murphi models are checked with Rumur by ``make model``. The message
model holds the top, two partitions and the update path, with either reset
asserted at any time. The pipeline model steps one partition cycle by cycle
with a table of two sub-tables of two buckets of one way. What each model
leaves out is listed beside the models. The rules below are the ones that
the models needed and that the sections above leave open or state
differently.

Updates behind seed loads
  An update waits while any current-slot seed load is in flight, not only
  the first. With two loads in flight, a flag cleared by the first load's
  results let an update be placed under the first seed while the top
  already hashed with the second.

Flip
  The top issues the flip only when the results of the rekey start have
  come back from every partition and every ``st_walk_done`` is high. A
  partition that still holds the previous flip in its queue shows the walk
  done flag of the previous rekey. Requests keep issuing while the flip
  waits for a credit from every partition, and the flip takes the first
  cycle in which all are there, so it costs a stream of requests one cycle,
  which the skid buffer absorbs.

Epoch reuse
  The core side of the update path leaves a hold only when no partition
  holds an update, or its response, with the epoch that the release starts,
  and it keeps taking and dropping partition responses while held. Without
  this rule the model found four slow resets inside one update that let its
  response through as the answer to a new update.

Queue pointers
  A side clears its pointers of the crossing queues only while the other
  side is known to be held, never at the reset pin. A pointer cleared at
  the slow reset pin was seen by the core side to move back, and one entry
  was read twice.

Reset handshake
  The message model checks the handshake of Reset handshake above register
  for register, with every synchronized copy lagging its source by any
  number of steps. It starts under both reset pins from every value of
  ``slow_hold``, ``releasing``, ``pending`` and ``core_ack`` and of the
  five synchronizer copies (512 start states), and holds both pins until
  every copy holds its source. Three forced steps failed in it. A core reset
  that pulled ``core_ack`` low in mid-handshake let the slow side release,
  and a late rise of ``core_ack`` after the reset then acknowledged a new
  hold. A slow reset that forced a hold while ``core_ack`` was still seen
  high from the last hold took that sample as its acknowledge. A slow reset
  that forced the slow side into release ended a hold that the core side
  had already acknowledged, and the core side ran on its cleared pointers
  while the slow pointers were not. In each case the core side read a queue
  entry that was never written or read one twice. ``core_ack`` is therefore
  never reset, and a hold starts only with ``core_ack`` seen low. Released
  at once from a start state, the pins let a synchronizer value from before
  the power-on acknowledge the first hold, which gives the power-on rule.

Updates at a reset
  An update that the core side has taken from the queue before it sees a
  reset can still run in its partition, and its response is dropped, so an
  update without a response may or may not have changed the table.

Stash release
  A lookup compares the stash two cycles after its last read, so a stash
  entry moved into the table must stay valid to the end of the cycle after
  the table write. The release three cycles after the write keeps two
  cycles of margin. A delete frees a stash copy of its key at once, also
  while that copy waits for its release.

Engine slots
  In release 1.0 the check that the engine never waits past its limit
  failed while a dual lookup could start with the engine one cycle short of
  its limit, and the rule that held such a lookup back passed. The arbiter
  of release 1.1 gives the engine no such limit. The model checks instead
  that a lookup waits at most one cycle at the head of the queue, that the
  engine waits only in cycles that a lookup read takes, and that the engine
  can finish its operation from every state. It does not bound how long the
  engine waits while lookups follow each other.

Old read left out
  A lookup that leaves out its old read once the cursor has passed only one
  of its two old buckets missed a present key in the model: an entry
  inserted under the seed of the previous rekey still stood in the other
  old bucket. The rule of Slot arbiter, both old buckets passed, passes.

Job results
-----------

The block is handed over with three results beside its sign-off.

===============================================  ==============================================  ==========================
Result                                           Measured                                        Check
===============================================  ==============================================  ==========================
no instance of the withdrawn 256x128 shape       absent from the 28 netlists and DEFs that       ``make check-withdrawn-eco``
                                                 ``make signoff`` writes at the 1.0 levels,      (run record eco_03)
                                                 which the ECO starts from, and at the ECO
                                                 levels of release 1.2 (synthesis, detailed
                                                 placement, scan stitching, clock tree,
                                                 final)
latency in cycles equal to the model's           9 at rest with the engine idle, 9 to 10 with    bench run ``latency``
                                                 the engine busy, 9 to 11 during a rekey
capacity equal to the model's                    three fills of one partition refuse at the      bench run ``fill``
                                                 model's first refused insert
rekey at 90% fill within 30,000 cycles, no       up to 33,021 cycles over 204 case sets (mean    ``make rekey-spread``
missed lookup                                    27,721), 25 over, 10 never flip; no present     (run record rekey_03)
                                                 session missed
===============================================  ==============================================  ==========================

The latency comparison takes the model's figures for an isolated lookup
(9 cycles at rest, 10 during a rekey while the lookup reads its old buckets
too, and up to one more while the engine goes first, written by
``model/gen_fill_cases.py`` from the model's pipeline). Every isolated
lookup at rest with the engine idle must take exactly 9 cycles. During a
rekey each lookup is classed by the partition's status before and after
it. It must take 9 cycles with the walk done or the mover paused past its
old buckets, 9 to 10 once the running mover has passed them, and 10 to 11
while it reads them, and at least one lookup that reads its old buckets
must take exactly 10. It covers lookups without contention only; lookups that wait
for other lookups or the queue are held to the throughput floors instead
(Slot arbiter). The capacity comparison fills one partition on three seeds from
the model's keys until the model refuses an insert: every response must
equal the model's, the first full answer must come at the model's index,
and the partition's entries and stash occupancy at the end must equal the
model's. It compares one partition's placement, path search and stash with
the model key for key. The block's capacity over many fills (Capacity) is
the model's figure alone, and the bench does not repeat it.

Size
----

The plan estimated 25,000 cells for a partition and 17,000 for the top's
own logic, 217,000 for the block. The frozen RTL (commit 924b45b, unchanged
since) gives the figures below in synthesis at the slow corner with RVT
first (``make synth-part synth-top``, build of commit 4ff4ac8). Cells are
standard cells after synthesis, before scan, clock trees and repair, and
leave out the macros and the partition instances. The top's own count
depends slightly on the timing views of the routed partition that its
synthesis reads (23,335 with the views of run record top_04).

=========================  ========  ==========  ==========  ===========  ======
Level                      Estimate  Cells       Registers   Clock gates  Macros
=========================  ========  ==========  ==========  ===========  ======
``sess_part``              25,000    32,096      9,377       47           16
``sess_top`` (own logic)   17,000    23,471      6,678       168          0
block (8 partitions, top)  217,000   280,239     81,694      544          128
=========================  ========  ==========  ==========  ===========  ======

The partition is 28% over its estimate, for two reasons that the estimate
did not foresee. The cuckoo path search keeps eight walks of up to 32
victims (2,560 flops of positions and 1,024 of kept entries), which the
capacity at 90% and the rekey bound need (Capacity). The lookup queue holds
twelve operations instead of eight, which keeps the request port at one
request per cycle during a rekey. ``STASH_DEPTH`` is the sizing parameter,
and its lowest value (4) keeps the partition nearest its estimate. The top
is 38% over its estimate, mostly in the per-partition result queues of
twelve entries, the order queue and the three Toeplitz units of the hash
stage. The planned sizes are therefore 32,100 cells for a partition and
23,500 for the top, 280,300 for the block, within the limits of the
specification (50,000 and 34,000 planned cells for sign-off).

Floorplan and budgets
---------------------

Partition
~~~~~~~~~

The partition is a rectangle whose width is set by its two macro rows and
whose core height is set by a starting utilization of 52%, counted as
standard-cell and macro area over core area at the first synthesis. The core
starts two rows (0.54 um) above the south edge and ends at the north edge,
and both sides of the core are whole multiples of the placement site
(0.054 um by 0.270 um). The strip under the core keeps the lowest supply
rail clear of the pins, since the M5 straps stop short of the pin shapes and
would otherwise feed that rail only beyond the last pin.

Each row holds the eight macros of one sub-table, T1 along the south edge,
which carries the pins, and T0 along the north edge. The two macros of a way
face each other across a 9.0 um channel, the high half mirrored (``MY``) on
the left and the low half (``R0``) on the right, so that both pin edges open
into the channel. Neighbouring pairs abut back to back. A row is therefore
8 x 16.72 + 4 x 9.0 = 169.76 um long, and with 1.1 um at each end the
partition is 171.99 um wide. The first synthesis of the trial RTL gave
3,347 um2 of cells beside 11,236 um2 of macros and an outline of
171.99 x 163.08 um. The RTL then grew (Size), and the outline was derived
again from the synthesis at commit 777db5e, 4,642 um2 of cells counted by
the utilization check with the macros, so the core height was 30,556 /
171.99 = 177.66 um. With the queue reads kept inside their arrays the
synthesis gives 4,709 um2 of cells, the core is 171.99 x 178.47 um (51.94%
at start) and the die 171.99 x 179.01 um. Both
macro rows stand on multiples of 2.16 um, so that the macros' M4 pins lie
on their routing tracks. The T1 row stands 4.32 um above the south edge,
which leaves 16 rows under it for the port buffers, and the T0 row ends
1.62 um below the north edge. The band between the rows holds the lookup
queue, hit select, stash, update engine and seeds.

Rows within 0.5 um of a macro are cut, and every row piece gets a tap cell
at both ends, so the short rows of the channels (8 um) are tapped like the
others. The supply has M1 and M2 rails on every row, M5 straps at a 5.4 um
pitch, M6 straps at a 10.8 um pitch and its pins on M6. The macros take
their supply from M4 bars, which the M5 straps above them join at three
places or more on each macro (at the 10.8 um pitch of the first layout the
static drop on VDD was 1.34%). Signals route on M2 to M6.

Every signal pin and the clock pin lie on the south edge on M5, evenly
spaced, in interface order: the lookup bus left of the clock, which stands
at the centre, and the reset, result, update, update response, status and
scan ports right of it. The pins cross the T1 row above the macros, which
block M1 to M4 only.

Top
~~~

The eight partitions stand in two rows of four with channels of at most
12 um between columns, the south row mirrored (``MX``) so that both rows
turn their pin edges to a spine of about 32 um between them. The columns
stand on a 0.432 um grid, where the site width and the M5 track pitch of the
partitions' pins meet, so the partitions' M5 pins lie on the top's tracks.
The column pitch is the widest step of that grid that keeps a channel within
12 um, 183.600 um (an 11.61 um channel; the next step, 184.032 um, gives
12.042 um). With 10 um beside the outer columns the top is 742.824 um wide
after rounding to sites, and with 7 um above and below the rows it is
2 x 179.01 + 32 + 2 x 7 = 404.73 um high after
rounding to rows, a ratio of 1.84 to 1.rounding to rows, a ratio of 1.84 to 1. Die and core coincide. Column c holds ``u_part<c>`` in the north row and ``u_part<c+4>`` in
the south row, as the column banks serve them. Each
column's repeater bank sits in the spine at the column centre, 10 to 30 um
from the pin edges of both its partitions.

Outlines
~~~~~~~~

The outlines below hold from RTL freeze on (README). Both start at the
origin, and the partition's core starts at y = 0.54 um.

=============  ===================  ===================
Level          Die (um)             Core (um)
=============  ===================  ===================
``sess_part``  171.99 x 179.01      171.99 x 178.47
``sess_top``   742.824 x 404.73     742.824 x 404.73
=============  ===================  ===================

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, and its far end is a flop
of the column bank. The budgets count from the mean clock arrival at the
registers and are derived at the slow corner (SS, 0.63 V, 100 C) with
the figures below.

==================================================  ========
Item                                                Delay
==================================================  ========
bank flop, clock to output (SDFHx1, RVT)            67 ps
30 um of wire with one BUFx4 repeater               45 ps
5% late derate on both                              6 ps
spread of register clock arrivals about the mean    50 ps
outside part of an input, total                     168 ps
bank flop setup time (SDFHx1, RVT)                  42 ps
outside part of an output (45 + 42 + 4 + 50)        141 ps
==================================================  ========

Both budgets are set to 200 ps, which leaves the partition 943 - 200 - 28 =
715 ps from an input pin to its first register, and from a register to an
output pin. The hold budgets are 20 ps on inputs (the fastest clock to
output of a bank flop is well above it) and 0 ps on outputs. In shift mode
the scan ports have 4 ns and the other ports keep their functional budgets.
The driver of every input is ``BUFx2_ASAP7_75t_R`` and the load of every
output 10 fF.

Clock trees
~~~~~~~~~~~

Each partition has its own LVT tree from its clock pin, built by the stock
tree builder with a skew bound of 40 ps. The SRAM clock pins are taken off
before the tree is built and hung afterwards on an early tap, about 40 ps
ahead of the register mean, through a start buffer, a row driver and one
buffer for each way. The partition's budget is 300 ps from its pin to its
latest sink.

The top's ``core_clk`` pin at the centre of the north edge drives a trunk
to the eight partition clock pins. A buffer beside the pin drives one leg
down the centre channel to the spine centre. From there two legs run along
the spine to a point between each pair of columns, and a last leg runs to
each column, whose driver feeds the partition above and the one below the
spine. The trunk uses SLVT ``BUFx16f`` cells and wires of three times the
width and twice the spacing, and its budget is 240 ps at SS.

The legs along the spine run on M6. Under every M7 strap the power grid
stacks vias from M7 down to each M2 rail, so at every rail of a row M6
carries a via pad every 2.7 um, and a trunk wire of this width and spacing
does not fit between the pads of two neighbouring rails. On a spine full of
rows the legs therefore jogged through M7 at many straps, more often on the
west half (28 M7 jogs on the centre leg's west half against 13 on its east
half in the layout of run record top_04), and the western partitions' pins
saw the clock up to 18 ps after the eastern ones. The spine
therefore keeps a lane of 1.35 um without rows along its centre line, so
without rails or via stacks, except for rows of 10.8 um in the middle of the
lane under each trunk buffer (the pin buffer aside), which give the buffers
their supply. Each leg leaves its buffer inside the lane and runs straight.
The flat clock check then gives the eight partition pins the clock 203.7 to
209.4 ps after the ``core_clk`` pin (208.9 to 227.0 ps before), with the
layout of run record top_05.

The top's own registers get stock trees, built before the trunk exists so
that the tree builder neither sees the partitions nor buffers the trunk. The
root of the core tree is then moved to the spine centre under a start buffer
that the trunk's centre leg feeds, so the top's registers share the trunk's
wires and follow the partitions across corners. A delay line of LVT
``BUFx4`` cells goes between the trunk and the start buffer until the mean
arrival at the top's registers reaches the arrival at the partition pins
plus the mean register arrival inside a partition (190 ps at SS, as the
flat clock check measures it). The slow
clock gets a stock tree from its pin on the south edge. The whole block's
budget is 590 ps from the ``core_clk`` pin to its latest flop or SRAM clock
pin, with at most 100 ps of skew over all of them.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

The spine and the channels have M1 and M2 rails. M7 straps of 0.544 um, the
widest width in the layer's width table, at a 5.4 um pitch for each net
cover the die and meet the partitions' M6 supply pins. The M8 and M9 mesh
of 2.0 um straps, the widest that the grid generator takes, lies under the
chip's bump array: the bumps of each rail stand 40 um apart in both
directions, starting 20 um from the die's corner, with the other rail's
bumps halfway between. Each 16 um pad covers three M9 straps of its own
net, 6 um apart. M8 runs every 8.4 um for each net, 2.2 um from the other
net's straps, and meets the M9 straps of its net between the bumps as well.
Sign-off feeds each net at five points along each of the three M9 straps
under each pad, 180 VDD bumps and 162 VSS bumps on the die,
as ``scripts/bumps.py`` writes them from the die of the routed top.

M6 to M9 all have about 0.4 ohm a square, so the mesh carries most of the
top's drop. With one 1.6 um M9 strap under each pad, M8 every 40 um and M7
at 0.544 um every 10.8 um, the first sign-off of the routed top read 5.31%
on VDD and 6.04% on VSS against the 2% of the top; three grids later, with
one 2.0 um strap under each pad, M8 every 10 um and 0.8 um M7 straps every
5.4 um, it read 2.07% and 2.09%. The worst nodes lay at the partitions'
centres, where the sign-off draws each partition's current through its M6
pins. Three M9 straps under each pad and M8 every 8.4 um brought the drop to
1.76% on VDD and 1.78% on VSS (1.19% and 1.12% at the top's own cells), in
the whole sign-off of the top from a clean checkout (run record top_04).
Denser M7 straps would lower the drop further, but the clock trunk's M6
legs run under them along the spine: at
2.7 um the trunk reached the western partitions 255 ps after the pin,
against its 240 ps, so M7 stays at 5.4 um. The grid generator keeps the
second net's 2.0 um M8 straps only where they stand more than 2.0 um from
the first net's.
