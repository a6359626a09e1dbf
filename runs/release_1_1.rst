release_1_1: the release run of commit ab2c90e
===============================================

Release 1.1 is commit ab2c90e: the ECO of run record eco_01 with the slot
arbiter of run record rekey_03. It was built and judged in a clean clone
with an empty build folder by ``SIGNOFF_RELEASE=1 make signoff``, which
rebuilt the 1.0 databases from the frozen sources, built the ECO levels on
them, and ran the whole sign-off of each ECO level under the release bars
and every project check on the ECO layout. ``make handoff`` then wrote the
views of both releases. The main figures of the runs table
(``runs/signoff.csv``) that the release bars compare with come from record
runs on a clean build of commit db904e3, whose layout inputs equal the
release's, and the ECO partition's whole sign-off on that build gave
SIGNOFF PASS with the same figures.

Sign-off
--------

``SIGNOFF_RELEASE=1 make signoff`` passed all 18 steps in 119 minutes::

    PASS  build-1.0  (265 s)
    PASS  build-eco  (478 s)
    PASS  signoff-part  (1867 s)
    PASS  flat-timing  (1439 s)
    PASS  flat-clock  (358 s)
    ...
    PASS  signoff-top  (4420 s)
    PASS  exceptions  (62 s)
    failed steps: none
    18 passed, 0 failed

The release bars passed at both ECO levels::

    SIGNOFF PASS sess_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sess_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's levels check found the ECO partition's whole run of the same
build, and its DRC check drew 615 of the die's 3,075 windows, as in every
run (``drc_windows`` in ``signoff/pending``).

================================  ===============  ===============
Figure                            sess_part_eco    sess_top_eco
================================  ===============  ===============
Release verdict                   SIGNOFF PASS     SIGNOFF PASS
Setup slack, worst corner, mode   +68.4 ps         +26.3 ps
Hold slack, worst corner, mode    +13.5 ps         +10.1 ps
Static IR drop                    0.60%            1.77%
Mutants caught, all and control   29/30, 17/20     28/30, 16/20
Line and branch coverage          98.8%, 98.9%     99.1%, 99.2%
Die area                          30,834 um2       300,643 um2
Cells after synthesis             32,365           23,305
[frozen] kept                     pins, pin        pins, pin order,
                                  order, outline   outline,
                                                   placement, logic
================================  ===============  ===============

The [frozen] check of the partition counted 6,337 cells added, 7,379
removed, 19,360 resized and 24,151 moved and 43,882 nets routed again
against the 1.0 routed partition, because synthesis names every gate anew
(run record eco_01). The top's [frozen] check counted no cell added, removed, resized or moved and no net routed again.

The project checks in ``make signoff`` gave::

    flat timing func ss: PASS, setup 9.5 ps (TNS 0.0), hold 12.5 ps (TNS 0.0), across the boundary setup 9.5 ps, hold 22.7 ps
    flat timing func ff: PASS, setup 264.3 ps (TNS 0.0), hold 15.0 ps (TNS 0.0), across the boundary setup 414.3 ps, hold 20.6 ps
    flat timing shift ss: PASS, setup 111.8 ps (TNS 0.0), hold 12.5 ps (TNS 0.0), across the boundary setup 5338.0 ps, hold 22.7 ps
    flat timing shift ff: PASS, setup 471.4 ps (TNS 0.0), hold 15.0 ps (TNS 0.0), across the boundary setup 5617.7 ps, hold 20.6 ps
    flat clock core_clk: PASS, 81195 sinks (128 memory pins), insertion delay 475.3 ps ..., skew 80.0 ps ...
    block SLVT check: PASS, top 14.8%, partition 5.6%, block 6.5% of 335868 cells (8 partitions), limit 28%
    utilization at start 51.91% (15957 um2 of cells and macros in 30741 um2)
    core_clk: 9390 sinks (16 memory pins), insertion delay 271.6 ps ..., skew 62.5 ps ...
    chains passed 2, failed 0
    chains passed 18, failed 0
    RESET sess_part: PASS
    RESET sess_top: PASS
    exceptions func: 8 exceptions (6 path exceptions, 2 others), 1706 excepted endpoints, 0 with a same-clock register path
    exceptions shift: 8 exceptions (6 path exceptions, 2 others), 1938 excepted endpoints, 0 with a same-clock register path

The floorplan checks of both levels and the withdrawn-shape check over the
24 netlists and DEFs of the 1.0 start and the ECO levels passed.

Hand-off
--------

``make -j 3 handoff`` wrote both sets of views in about 30 minutes::

    build/handoff/manifest.txt: 28 views, commit ab2c90e3aed3, tree clean
    build/handoff-1.1/manifest.txt: 28 views, commit ab2c90e3aed3, tree clean

It ran beside the top's sign-off, after the project checks. The views of
1.1 against the routed netlists are in the integration notes (Views
against the netlists).

Noticed
-------

The project checks that run side by side in ``make signoff`` started
layout stages of both releases again in this run (the partition's
synthesis at 03:08 and its layout after it, the ECO partition at 03:15 and
the 1.0 top at 03:34, all while the sign-off of the ECO partition ran), as
the file times show, although no source had changed. The rewritten DEF and
SPEF files equal those of the first clean build of the same inputs byte for
byte, and the GDS files differ only in their dates, so the verdicts hold,
but a hand-off started beside them failed its manifest check ("final.odb
changed while the views were written from it") and was run again once they
had ended. The cause was not found; a later run should give each parallel step
the layouts as done (for example ``make -o``) or find the rule that sees
them out of date.

The lock check had nothing to compare in the clone, which stood outside the
project's folder; ``signoff lock`` in the working checkout gave LOCK PASS.
On the 1.0 databases of the same build, ``signoff run
signoff/sess_part.toml --release`` gave ``SIGNOFF PASS sess_part: 28
passed`` (after the hand-off, about 36 minutes). The whole sign-off of the
1.0 top configuration was not run on this commit.
