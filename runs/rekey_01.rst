rekey_01: rekey time at 90% fill over many seeds
================================================

The bench's workload run had shown one full rekey at 90% fill, in 29,056
cycles against the 30,000 of the specification, on one set of keys and
seeds. This record measures the rekey on many sets, in the reference model
and in the RTL of commit 924b45b (frozen, unchanged since), and finds the
causes of the slow and the stuck ones.

Runs
----

``python3 model/rekey_study.py --rekeys 1000`` ran 1,000 rekeys of the
model at 90% fill with random keys and seeds, in four processes (191 s).
``make -j 4 rekey-spread`` generated 24 case sets with ``model/gen_cases.py
--seed S`` (seeds 1 to 24), ran the bench's workload run on each with every
response checked against the model, and printed each set's rekey cycles
beside the model's engine slots of its busiest partition (61 s).

===========================================================  ======================
Model figure (1,000 rekeys)                                  Value
===========================================================  ======================
rekeys that did not reach the flip                           35
busiest partition's engine slots, min, mean, max             12,529, 14,440, 20,179
busiest partition's engine slots, 90th and 99th percentile   15,999, 17,722
finished rekeys over 30,000 cycles at 2.02 cycles per slot   278 of 965
===========================================================  ======================

======  ======  ======  ======  ======  ======  ======  ======
Seed    Cycles  Slots   Seed    Cycles  Slots   Seed    Cycles
======  ======  ======  ======  ======  ======  ======  ======
1       32,761  16,380  9       29,771  14,755  17      27,041
2       27,106  13,480  10      31,071  15,465  18      28,406
3       29,446  14,486  11      28,861  14,204  19      26,261
4       27,171  13,550  12      28,861  14,419  20      27,756
5       28,146  14,016  13      28,211  13,960  21      27,626
6       29,056  14,299  14      30,876  15,331  22      29,056
7       30,551  15,216  15      31,331  15,470  23      31,136
8       29,771  14,731  16      29,121  14,423  24      31,656
======  ======  ======  ======  ======  ======  ======  ======

The summary line of the spread::

    rekey spread: 24 sets, slowest 32761, mean 29210, 7 over 30000 cycles, 0 failed or not finished: FAIL

Every response of every set matched the model, so no lookup of a present
session missed. The sets of seeds 67, 74, 82 and 125, which stop in the
model (11 of the seeds 25 to 260 stop there), stopped in the bench at its
watchdog of 200,000 cycles, with the model's paused partition (5, 6, 3 and
6) in the status word and the other seven walks done.

The spread was seen to fail on a bad input: with bit 0 of line 1,001 of set
19's expected lookup responses flipped, set 19 failed ("response 01000000,
expected 01000001") and the summary failed while set 2 in the same run
passed; with a time limit of 3 s every set reported a time-out and no rekey
figure.

Causes
------

The rekey takes 2.02 core cycles per engine slot of the busiest partition
(1.998 to 2.040 over the 24 sets), and 1.62 in a copy of the bench in which
status reads replace the lookups, so the lookup stream adds 24% and the
model's slot count predicts the bench's rekey time to about 2%. Of the
busiest partition's slots, path searches take 53%, the moves' own reads and
clears 22% and carrying out paths 21%. Three moves in four find both new
buckets full and need a path, because the free ways gather in the buckets
behind the cursor.

Every stuck rekey stopped with the mover paused in one partition holding
1,916 to 1,990 entries, the stash full and all eight walks of the last
search at 32 victims, early in the walk (cursor 9 to 207, 42 at the
median). In 32 of the 35 the same entries fit into an empty partition under
the new seed: the pause comes from the order of the moves, not from the
partition's capacity. With a stash of 8, 10 of 500 model rekeys still
stopped, so the stash is not the cause.

Model prototypes (``model/rekey_study.py --variant``, ``--wide``):

======================================================  ==================================
Change                                                  Model figure
======================================================  ==================================
mover leaves an entry it cannot place and laps again    stuck 35 to 3 of 1,000
stash retry with a path search when the mover fails     stuck 35 to 4 of 1,000
both                                                    stuck 1 of 1,000
all four ways of each sub-table kept from a read        busiest slots mean 10,924, max 17,343
engine ahead of lookups during a rekey                  at 1.62 cycles per slot, 5 of 965
                                                        over 30,000 cycles
``PATH_DEPTH`` 64                                       stuck 4 of 500
``STASH_DEPTH`` 8                                       stuck 10 of 500
======================================================  ==================================

No single change meets the bound on every seed in the model: the slot
count and the cycles per slot must both fall, and the mover must stop
pausing on a transient crunch. Each of these changes the engine, and the
mover's and the search's changes need a review of their own. The RTL of
this release keeps the specified mover and search, and the miss stands in
the open items (README, ``signoff/pending``).

Not run: the prototypes were not simulated in the RTL in this record.
