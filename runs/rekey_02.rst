rekey_02: three attempts at the rekey bound
===========================================

Run record rekey_01 found 7 of 24 bench case sets over the rekey bound of
30,000 cycles and four seeds whose rekey never reaches the flip. Three
changes, each taken from a cause that rekey_01 found, were made in the RTL,
the reference model and the specification on a branch off commit fbd2e13,
and measured there with the whole bench of both levels as the sign-off runs
it, ``make -j 4 rekey-spread`` on seeds 1 to 24 and the four stuck seeds,
and ``python3 model/rekey_study.py --rekeys 500``. None of them is part of
this release.

Attempts
--------

Slot arbiter. While a rekey runs, a waiting engine took the next cycle after
6 waiting cycles instead of 8. Thresholds from 2 to 8 were swept. The
rekey time barely moved (29,056 cycles at 8, 28,991 at 6 and 28,601 at 2 on
the default case set; 6 of 24 sets still over 30,000 at 2), because the 24%
that lookups add to a rekey is the two SRAM cycles that each lookup needs
during a rekey, not the engine's wait. Below 8 the bench's single-flow floor
of 4 lookups in 9 cycles during the walk fails, and below 6 isolated
lookups in a rekey take 11 cycles against the model's 10. Dropped.

Mover laps. A mover step that finds no place leaves its entry where it is
and the cursor goes on; after bucket 255 the mover laps again over what it
left. A lap that left an entry and made no progress runs a stash retry in
which each stash entry may take a cuckoo path, and only if that places
nothing does the mover pause until a delete, as before. The seeds that
stopped now finish: 67, 74, 82 and 125 in 47,566, 42,526, 52,256 and 60,236
cycles. In the model 0 of 500 and 1 of 1,000 rekeys stop, and that one
partition holds 1,990 entries of which 5 do not fit even an empty partition
under the new seed. Sets 1 to 24 are unchanged. The bench's stash run, which
expects the mover to pause until a delete, still passes.

First victims from the probe's read. The probe's read also keeps ways 1 to
3 of both placing buckets (768 flops, gated on probe reads), and walk pairs
1 to 3 take their first victims from them instead of three root reads. With
the laps, sets 1 to 24 took 27,385 cycles on average (29,210 before) and the
slowest 30,746 (32,761), 1 of 24 over 30,000; the rescued seeds 41,126 to
58,836.

Results
-------

=======================================  ===============  ===============  ===============  ===============
Figure                                   Frozen RTL       Arbiter at 6     Laps             Laps and probe
                                                                                            victims
=======================================  ===============  ===============  ===============  ===============
bench, partition and top                 pass             fail             pass             pass
                                                          (single_flow)
latency at rest, in a rekey              9, 10            9, 10            9, 10            9, 10
sets 1 to 24: slowest, mean              32,761, 29,210   32,761, 29,194   32,761, 29,210   30,746, 27,385
sets over 30,000 cycles                  7 of 24          7 of 24          7 of 24          1 of 24
seeds 67, 74, 82, 125                    never flip       never flip       42,526 to        41,126 to
                                                                           60,236           58,836
model rekeys that stop (500)             19               19               0                0
busiest partition's slots, mean, max     14,462, 18,730   same             14,676, 28,092   12,254, 25,926
partition cells, registers (synthesis)   32,112, 9,377    32,009, 9,377    32,194, 9,375    33,414, 10,145
=======================================  ===============  ===============  ===============  ===============

The laps end every rekey that has room, and the probe victims cut the mean
by 6%, but the bound is still missed: a set that is slow without a lap
(seed 1) stays over 30,000, and a rekey rescued by laps takes 41,000 to
60,000 cycles. The last of the report's savings, keeping all four ways of
every engine read so that a move does not read its bucket again, would take
another 700 to 1,000 flops. With the probe victims the partition's start
utilization is already 51.98% of the frozen outline's 52%, and the
synthesis estimate of the slowest path worsens by 9 ps.

Not run for any attempt: layout past global placement, equivalence,
coverage and mutants. The mover change was not reviewed, so none was
merged; the bound stays open (``signoff/pending``, README), and the laps
and probe victims are the changes to take up first.
