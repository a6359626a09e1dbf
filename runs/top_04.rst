top_04: top on the bump-pad grid, hold mended on the routed layout
=====================================================================

This run follows top_03, whose whole sign-off failed static IR drop (2.07%
on VDD and 2.09% on VSS against 2%, by the power and ir checks on its last
grid) and one DRC rule in the grid's via stacks. The top was rebuilt with
``make gds-top`` (8 threads) on the partition of part_04, unchanged. A clean
clone of the same commit rebuilt both levels to the same DEF and SPEF, byte
for byte.

Changes
-------

Grid under the bump pads. Each 16 um pad now covers three 2.0 um M9 straps
of its net, 6 um apart, and sign-off feeds five points along each of them.
M7 straps take 0.544 um, the widest width in the layer's width table (0.8 um
was not in it), every 5.4 um for each net; M8 runs every 8.4 um. Clock nets
are routed on M5 to M7.

ECO stage. ``flow/sess_top.eco.tcl`` takes the routed database, extracts it
and mends hold in both modes on extracted wires to a margin of 15 ps, routes
the changed nets again and extracts anew; the router's own result stays as
``routed.odb``. It was added after a run of the slack check on the first
layout of this grid::

    fail hold/func/FF: -0.013631 ns (at least 0), u_update.up_entry[82]$_DFF_P_/QN to u_part5/up_entry[82]; 11 of 15864 endpoints miss, by 0.0493 ns in all

The flow's own extraction read that path at -4.1 ps. On the final layout the
ECO inserted 391 and then 71 hold buffers; the flow's report after it reads
setup +55.5 ps and hold +15.1 ps (after global routing: +27.7 ps and
+11.9 ps). Detailed routing ends with no violation.

Layouts on the way
------------------

Each of these was judged by a sign-off run or by the flat clock check, and
the cause of each miss went into the next.

=============================================  ==========================================================
Grid (M7; M8; M9 under each pad)               Result
=============================================  ==========================================================
0.544 um / 2.7 um; 2.0 um / 8 um; three        whole run: 27 checks passed, slack among them; ir stopped
                                               on feed points off the straps (a loop variable of
                                               ``scripts/bumps.py`` took the place of the VSS shift); drc
                                               no longer showed V6.S.1-2-3 but 98 markers of M5.W.3 in
                                               one column of via stacks at x = 560.6 um (615 of 3,075
                                               windows run); flat clock: trunk 220.7 to 255.5 ps, over
                                               its 240 ps budget, skew 98.6 ps
0.544 um / 2.7 um, clock nets on M5 to M7      trunk wires off M4, still 228.3 to 250.2 ps (flat clock)
0.544 um / 5.4 um; 2.0 um / 6.4 um; three      flat clock: trunk 202.5 to 228.8 ps; whole run: VDD drop
                                               1.63%, VSS 339.63%: the grid generator had kept two VSS
                                               M8 straps (138 VSS vias from M7 to M8, 8,418 for VDD)
0.544 um / 5.4 um; 2.0 um / 8.4 um; three      this run
=============================================  ==========================================================

The M7 density trades the drop over the partitions against the clock trunk,
whose M6 legs run under the M7 straps along the spine: at 2.7 um the trunk's
centre net took 60.7 fF and 6.9 kohm of wire (55.1 fF and 5.6 kohm at
5.4 um in this run, by the flow's extraction), and its legs went round on
M4.

Results
-------

=============================================  =====================================
Figure                                         this run
=============================================  =====================================
die                                            744.12 x 404.73 um
cells after synthesis (top alone)              23,335
flow's report after the ECO, setup / hold      +55.5 / +15.1 ps
sign-off, setup / hold (worst corner, mode)    +61.5 / +11.8 ps
static drop, VDD / VSS                         1.76% / 1.78%
trunk arrival at the partition pins (flat)     208.9 to 227.0 ps
flat insertion delay, latest sink              480.7 ps
flat skew over 81,219 sinks (128 SRAM pins)    82.0 ps
top's registers (flat)                         422.7 to 472.6 ps
flat setup / hold, func, SS                    +36.1 / +22.4 ps
flat setup / hold, func, FF                    +196.9 / +4.7 ps
flat setup / hold, shift, SS                   +95.0 / +22.4 ps
flat setup / hold, shift, FF                   +482.8 / +7.2 ps
worst across the boundary, setup / hold        +36.1 / +25.0 ps
SLVT share, top / partition / block            16.1% / 4.4% / 5.6%
scan chains shifted                            18 of 18 (top), 2 of 2 (partition)
four-state reset                               pass, both levels
=============================================  =====================================

The flat figures, scan shift, reset and SLVT shares are those of the
project's steps of the ``make signoff`` run below, on this layout: each mode
and corner of flat timing a timer session of its own with both levels'
netlists and each partition's SPEF read at its instance.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of commit c24c613, with its build folder empty, ran
``make signoff`` with only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and HOME
set: all 16 steps passed in 118 minutes. The build from the sources to both GDS took 280 s and gave the same
DEF and SPEF as the working build. The partition's whole sign-off passed
(1,299 s)::

    SIGNOFF PASS sess_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +55.4 ps and hold +3.7 ps, as in part_04. The top's whole
sign-off passed (3,038 s)::

    PASS  slack        36 of 36 items passed, 1316 s
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 3029 s
            note: the deck ran on 615 of the die's 3075 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS sess_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +61.5 ps and hold +11.8 ps, 811.5 mW, and a static drop of
1.76% on VDD (12.3 mV, worst at u_part7) and 1.78% on VSS (12.4 mV, at
u_part4), 1.19% and 1.12% at the top's own cells, read from the check's
voltage files. The DRC check draws 615 of the 3,075 windows of the die; the
others were not run. The top's rows of ``runs/signoff.csv`` that the record
check compared come from two sources: cell area and wire length from runs of
the placement and routing checks with ``--record`` on this layout, and the
other figures from the whole run of top_03's first grid, with which this
run's figures agree within the check's 2%. A whole run with ``--record`` on
this layout has not been made.

The project's steps of the same run passed: utilization, both floorplan
checks, the withdrawn shape, the partition's clock and SLVT, scan shift
(18 of 18 chains at the top, the longest 6,057 flops), four-state reset at
both levels, flat timing in both modes at SS and FF (1,993 s), the flat
clock (315 s) and the SLVT share of the block::

    failed steps: none
    16 passed, 0 failed
