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

The ECO build and the project checks that run side by side in ``make
signoff`` started layout stages of release 1.0 again in this run (the
build log of the ECO shows the 1.0 partition synthesized and laid out again
after the ECO partition's synthesis, and the flat-timing and floorplan
steps' logs show the 1.0 top and partition built again while the sign-off
of the ECO partition ran), although no source had changed. The rewritten
DEF and SPEF files equal those of the first clean build of the same inputs
byte for byte, and the GDS files differ only in their dates, so the
verdicts hold, but a hand-off started beside them failed its manifest check
("final.odb changed while the views were written from it") and was run
again once they had ended.

Cause and fix (commit a8f1b9b, after the release): the Makefile marked
every file secondary (``.SECONDARY:``), so the layout stages that only
pattern rules reach (floorplan to detailed route) were intermediate files,
and GNU make 4.4.1 then remade the synthesis below them whenever a content
stamp of that synthesis had been brought up to date by an earlier target of
the same run, without a newer prerequisite. A ten-line makefile of the same
shape shows it, and ``.NOTINTERMEDIATE:`` in its place stops it. In a
scratch clone of commit 66d51f6 built with ``make gds-part views-part
gds-top``, the ECO build (``make --debug=b gds-part-eco views-part-eco
gds-top-eco``) remade the 1.0 partition from synthesis and the 1.0 top
after it; with the change, the same build from the same 1.0 databases and
five project checks run at once remade only the file lists that are
rewritten when their content changes.

The lock check had nothing to compare in the clone, which stood outside the
project's folder; ``signoff lock`` in the working checkout gave LOCK PASS.
On the 1.0 databases of the same build, ``signoff run
signoff/sess_part.toml --release`` gave ``SIGNOFF PASS sess_part: 28
passed`` (after the hand-off, about 36 minutes). The whole sign-off of the
1.0 top configuration ran later on the same databases, in a session of its
own (``signoff run signoff/sess_top.toml --release -j 10``, 61 minutes)::

    PASS  slack        36 of 36 items passed, 1623 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 3561 s
            note: the deck ran on 615 of the die's 3075 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with setup +95.1 ps and hold +11.2 ps, the figures of release 1.0. Both 1.0
configurations therefore give SIGNOFF PASS under the release bars on the
release commit's 1.0 databases.

Repeat on commit 638dbfb
------------------------

After the fix above, ``SIGNOFF_RELEASE=1 make signoff`` ran again from a
clean clone of commit 638dbfb with an empty build folder. Its layout inputs
equal the release commit's. All 18 steps passed in 102 minutes::

    PASS  build-1.0  (322 s)
    PASS  build-eco  (252 s)
    PASS  signoff-part  (1773 s)
    PASS  flat-timing  (1163 s)
    ...
    PASS  signoff-top  (3681 s)
    PASS  exceptions  (90 s)
    failed steps: none
    18 passed, 0 failed

    SIGNOFF PASS sess_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sess_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO build took 252 s here and 478 s in the release run. By their logs,
neither it nor any later step built a layout stage again. The project
checks called only their own scripts. The final DEF and SPEF of all four
levels, the ECO partition's synthesis netlist and the views compared equal
byte for byte with those of the release build. The figures equal the
release run's: top setup +26.3 ps and hold +10.1 ps, flat timing func SS
setup +9.5 ps and hold +12.5 ps, and flat clock 475.3 ps with 80.0 ps of skew.
