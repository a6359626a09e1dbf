rekey_03: the release 1.1 arbiter and three engine designs against the rekey bound
===================================================================================

Release 1.0 missed the rekey bound of 30,000 cycles at 90% fill on 7 of 24
bench case sets, and four seeds never reached the flip (run record
rekey_01). Its slot arbiter gave the engine one cycle in nine, so a single
flow got 8 lookups in 9 cycles under host inserts and 4 in 9 during the
walk. This record measures the arbiter of release 1.1 in the RTL and three
further engine designs in the reference model.

Slot arbiter and old-read skip (RTL, release 1.1)
-------------------------------------------------

A lookup that follows a lookup read, or has waited one cycle, goes first;
otherwise a requesting engine goes first. A dual lookup reads its new
buckets first and leaves out its old read once the mover has passed both
old buckets, or while the final stash retry runs (specification, Slot
arbiter). The patches are ``eco/01`` to ``eco/03``; the engine is that of
release 1.0.

``make -j 6 rekey-spread`` ran the bench's workload on the patched RTL with
case sets of seeds 1 to 204, which hold the four seeds of 1.0 that never
flipped, each response checked against the model::

    rekey spread: 204 sets, slowest 33021, mean 27721, 25 over 30000 cycles, 10 failed or not finished: FAIL
    rekey cycles per slot of the busiest partition: mean 1.925, min 1.896, max 1.957

Over the 194 sets that finished, the rekey took 27,721 cycles on average,
31,981 at the 99th percentile and 33,021 at most. The model's slot counts
below, at 1.925 cycles per slot, predict 27,828, 34,469 and 38,845 cycles
over its 1,923 finished rekeys.

The ten sets that did not finish (seeds 67, 74, 82, 125, 131, 135, 137,
144, 157 and 185) stopped at the bench's watchdog with the model's paused
partition, as in release 1.0. No response differed from the model's in
any set.

===========================================  ==============  ==============
Figure                                       Release 1.0     Release 1.1
===========================================  ==============  ==============
cycles per slot, busiest partition           2.02            1.925
sets 1 to 24: slowest, mean                  32,761, 29,210  31,136, 27,824
sets 1 to 24 over 30,000 cycles              7               2
single flow under host inserts, per 10       8.9 (8 in 9)    10
single flow during the walk, per 10          4.4 (4 in 9)    5
isolated lookup latency, rest and rekey      9, 10           9 to 10, 9 to 11
===========================================  ==============  ==============

The 1.1 figures of sets 1 to 24 come from the first draft of the arbiter,
in which a lookup let the engine go first for two cycles (1.906 cycles per
slot, 30,941 and 27,612); the released rule of one cycle gave 1.921 cycles
per slot in the same sets and 1.925 over the 204 sets. The gain is mostly
the skipped old reads: the engine's own wait for its read results, 1.62
cycles per slot without lookups (rekey_01), stays.

The reference model of the released engine
(``python3 model/rekey_study.py --rekeys 2000 --variant base
--cycles-per-slot 1.925 1.70 2.02``, six processes, 291 s) gives the
distribution of the busiest partition's slots:

==================================================  ======================
Model figure, 2,000 rekeys                          Value
==================================================  ======================
rekeys that did not reach the flip                  77
busiest partition's slots, min, mean, max           12,529, 14,456, 20,179
90th, 99th, 99.9th percentile                       16,013, 17,906, 19,164
finished rekeys over 30,000 cycles at 1.925         294 of 1,923
==================================================  ======================

The model's share over the bound (19%, stuck rekeys included) and the
bench's (35 of 204, 17%) agree.

Engine designs (model)
----------------------

Three engine designs were built in ``model/rekey_study.py`` as variants and
run on 2,000 rekeys each at 90% fill with random keys and seeds, besides
screening runs of 200 to 400 rekeys for the other ideas below. Slots are
counted as the study counts the specified engine. The study also gives an
estimate of engine cycles from the operation table of Update engine
implementation, with every engine request granted; it reads 1.51 cycles
per slot for the specified engine against the bench's 1.62.

================  ======  ==========================  ======================  ==================
Variant           Stuck   Slots, mean, 99.9th, max    Over 30,000 at 1.70     Cycles (estimate),
                                                      and 2.02 per slot       mean, max
================  ======  ==========================  ======================  ==================
specified         77      14,456, 19,164, 20,179      104, 641                22,277, 34,659 [#]_
lap-budget        0/400   14,712, 23,238 (max)        23, 146 (of 400)        22,236, 37,357
lap-deep          1       14,670, 28,992, 34,536      98, 641                 22,225, 71,497
walk1-final       1       10,719, 22,284, 23,113      5, 35                   30,668, 79,477
================  ======  ==========================  ======================  ==================

.. [#] over 200 rekeys of a copy with a stash retry that takes paths

lap-budget
  A mover step that finds no place runs a stash retry in which each stash
  entry may take a path, and then leaves its entry in place, which marks
  the lowest such bucket (a low-water mark, which lookups would use in
  place of the cursor for the old-read skip). After bucket 255 the mover
  laps from the low-water mark. While the stash is full, a first-lap
  search gives up after 40 reads. It ends every rekey that has room, but
  the rekeys that need a lap take up to 37,000 estimated cycles.

lap-deep
  lap-budget, and every search of a later lap is one walk pair to 128
  victims, with the four path stacks used end to end and the entries of
  the last four reads kept. One rekey of 2,000 stops (a partition of 1,980
  entries that an empty partition does hold), and the slot tail grows.

walk1-final
  Every mover search is the deep search of lap-deep. It needs 26% fewer
  slots, because a long path moves entries that have not moved yet at
  about 1.5 slots each against about 7 as their own mover step. But one
  walk pair issues one read in five cycles where the specified search
  issues four, so its estimated cycles are 38% above the specified
  engine's.

Other ideas screened, none of which met the bound: deferring an entry after
a search budget of 4 to 12 reads (more slots, because later searches are no
easier and the entry is probed again), two walk pairs, keeping all eight
ways of the probe's read (16% fewer slots, no fewer cycles, because the root
reads already fill idle cycles), placing into the emptier new bucket, four
entries searched side by side (no fewer estimated cycles), and a forward
chain through the stash (far worse).

Cause
-----

What limits every design is the partition that the shard hash loads to
1,975 to 1,990 entries (96.4 to 97.2% of 2,048) in the tail of the 2,000
rekeys, near the load at which a cuckoo table of two sub-tables and four
ways stops accepting entries. During a rekey every entry of that partition
is inserted again at that load, and the walks grow long. The free ways
never exceed 2,048 minus the entries held, so a lap or a deferred entry
meets the same load later. A design that cuts slots with one long walk
lengthens the engine's own time by as much. The bound therefore stays open
(``signoff/pending``, row ``rekey_bound``) with the released arbiter's
figures; none of the three engine designs is part of release 1.1.

Not run: the three engine designs were not written in RTL, and their cycle
figures are estimates from the specification's operation table. The bench
runs of this record use the released arbiter only.
