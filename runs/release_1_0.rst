release_1_0: the release run of commit 9937e3d
==============================================

Release 1.0 is commit 9937e3d. It was built and judged in a clean clone
with an empty build folder, in three steps run one after the other: ``make
signoff`` (both levels to GDS, the whole sign-off of each, and every project
check), then ``signoff run signoff/NAME.toml --release`` for the partition
and for the top on that build, then ``make handoff``. The layout is that of
part_05 and top_05. Commits after fbd2e13 changed only the testbench, its
notes and the documents, and the clean build gave the same figures at every
step.

Sign-off
--------

``make signoff`` passed all 17 steps in 115 minutes::

    PASS  build  (273 s)
    PASS  signoff-part  (1316 s)
    PASS  signoff-top  (2749 s)
    ...
    PASS  flat-timing  (2026 s)
    PASS  flat-clock  (298 s)
    PASS  slvt-block  (12 s)
    failed steps: none
    17 passed, 0 failed

The release bars passed at both levels::

    SIGNOFF PASS sess_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which stood outside the
project's folder. In the working checkout at the same commit, ``signoff
lock`` compared both locked limits files with the project's and gave ``LOCK
PASS``.

================================  ===============  ===============
Figure                            sess_part        sess_top
================================  ===============  ===============
Setup slack, worst corner, mode   +55.4 ps (SS)    +95.1 ps (SS)
Hold slack, worst corner, mode    +12.0 ps (SS)    +11.2 ps
Static IR drop                    0.60%            1.78% (VSS)
DRC violations                    0 (65 windows)   0 (615 windows)
Mutants caught, all and control   29/30, 18/20     27/30, 16/20
Line and branch coverage          98.8%, 98.9%     99.1%, 99.2%
Die area                          30,834 um2       300,643 um2
Cells after synthesis             32,096           23,471
Exceptions, excepted endpoints    4, 0             16, 3,644
================================  ===============  ===============

The project checks in ``make signoff`` gave::

    flat timing func ss: PASS, setup 43.3 ps (TNS 0.0), hold 9.5 ps (TNS 0.0), across the boundary setup 45.8 ps, hold 27.8 ps
    flat timing func ff: PASS, setup 265.7 ps (TNS 0.0), hold 15.0 ps (TNS 0.0), across the boundary setup 427.7 ps, hold 24.1 ps
    flat timing shift ss: PASS, setup 111.8 ps (TNS 0.0), hold 9.5 ps (TNS 0.0), across the boundary setup 5335.4 ps, hold 27.8 ps
    flat timing shift ff: PASS, setup 471.4 ps (TNS 0.0), hold 15.0 ps (TNS 0.0), across the boundary setup 5621.7 ps, hold 24.1 ps
    flat clock core_clk: PASS, 81219 sinks (128 memory pins), insertion delay 475.3 ps ..., skew 81.9 ps ...
    block SLVT check: PASS, top 14.8%, partition 4.2%, block 5.2% of 344204 cells (8 partitions), limit 28%
    utilization at start 51.94% (15967 um2 of cells and macros in 30741 um2)
    exceptions: 16 with 3644 endpoints, sign-off 16 with 3644
    chains passed 2, failed 0        (partition)
    chains passed 18, failed 0       (top)
    RESET sess_part: PASS
    RESET sess_top: PASS

The partition's control mutants rose from 17 to 18 of 20 against part_05
with the testbench changes after fbd2e13. The floorplan checks of both levels and the withdrawn-shape check over the
14 netlists and DEFs of both levels passed as well.

Hand-off
--------

``make handoff`` then built the 28 views of both levels from the routed
databases of this build in 31 minutes, without a rerun of the layout. Its
manifest names the commit and a clean tree::

    commit 9937e3d218f55593e1b422b1c97638f8eec73c53
    tree clean
       86182542  70d309d5...  build/handoff/sess_part/sess_part.gds
      253581288  2e4d04a4...  build/handoff/sess_top/sess_top.gds

Every self-contained SDC was read back and timed (``sdc sess_top.func.ss:
PASS`` and the rest). The worst slack through the Liberty view against the
routed netlist, on the same constraints, was::

    Level      Corner  Setup ports  Setup view  Difference  Hold ports  Hold view  Difference
    sess_part  SS      133.3        168.3       +35.0       16.5        29.6       +13.0
    sess_part  FF      401.0        420.3       +19.3       16.3        24.3       +7.9
    sess_top   SS      116.3        124.3       +8.0        14.9        35.0       +20.1
    sess_top   FF      288.9        307.9       +19.0       9.1         19.5       +10.3

These are the figures of the integration notes (Views against the
netlists). The views read up to 35 ps optimistic, so the chip's timing
must keep that margin at the block's ports.

Job results
-----------

======================================  ==================================================  ==============================
Result                                  Figure                                              Run
======================================  ==================================================  ==============================
Withdrawn 256x128 shape                 absent from the 14 netlists and DEFs                ``make check-withdrawn-all``
Lookup latency, outside and in a rekey  9 and 10 cycles, equal to the model's               bench run ``latency``
Capacity                                three fills refuse at the model's entry             bench run ``fill``
                                        (1,957, 1,969 and 1,972)
Full rekey at 90% fill                  29,056 cycles in the sign-off bench; 26,261 to      ``make rekey-spread``
                                        32,761 over 24 case sets (mean 29,210, 7 over       (rekey_01)
                                        30,000), four seeds of 260 never flip
======================================  ==================================================  ==============================

Open items
----------

The release bars judge what the sign-off command checks, and none of its
checks is open. Three items of the project stay open in
``signoff/pending`` and are not met in this release:

- The rekey bound of 30,000 cycles at 90% fill is not met on every seed
  (rekey_01). Three attempts on the mover, the path search and the slot
  arbiter (rekey_02) did not bring every set within it, and none of them is
  in this release.
- A partition serving a single flow completes 4 lookups in 9 cycles while
  the mover runs, short of one in two.
- The top's DRC check draws 615 of its 3,075 windows. On this layout the default draw
  (in ``make signoff`` and in the release run, which draws the same
  windows) and the draws of seeds 2 and 3 (``signoff run
  signoff/sess_top.toml --only drc --seed N``, 48 and 45 minutes at 6 and 7
  cores) found no violation. Locating each drawn window from the shapes in
  its GDS places them in 1,262 different windows of 3,075 (41%; a few
  sparse windows are told apart only roughly), with the draw of seed 1 on
  the same layout (top_05) on top. About half of the die has not been
  drawn.
