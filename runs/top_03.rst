top_03: top routed with its clock trunk, flat checks of the block
====================================================================

The top was taken from the placement of top_02 through its clock trunk and
trees, global and detailed routing, fill and a GDS that holds the
partition's own layout (``make gds-top``). Five layouts were routed before
this one; each was judged by a sign-off run limited to the layout checks or
by the flat checks, and the cause of each miss went into the next.

First routed layout
-------------------

The trunk (specification, Clock trees) first used LVT buffers with 100 um
legs and wires of normal width, and reached the partition pins at 288 ps by
the placement estimate, over the 240 ps budget. Three-times-wide wires,
200 um legs and SLVT ``BUFx16f`` cells brought it to 227 to 234 ps at
global routing. The router then found no access to 2,154 partition pins::

    [ERROR DRT-0073] No access point for u_part0/rs_valid (sess_part).

The columns stood on a 0.054 um site grid, which put the partitions' M5
pins off the top's M5 tracks; they now stand on a 0.432 um grid.

The first sign-off of the routed top failed equivalence and crossings,
which lacked the top's ``[[inserted]]`` scan and ``[[crossing]]`` entries,
IR drop, whose feed points missed the M9 straps of their nets, and slack::

    fail hold/func/SS: -0.00364 ns, upd_data[134] to u_update_fifo.gen_entry[1].entry_data[134]
    fail setup/shift/SS: -0.055971 ns, slow_rst_n to u_slow.upd_ready

The tree had been built on listed nets only, which leaves the branches behind
clock gates unbalanced: the update queue's registers were clocked 165 ps
after the slow clock's mean, so their input paths needed hold padding that
routing took back (-19.6 ps in the next layout). The stock tree builder now
builds the top's trees before the trunk exists. Setup repair in shift mode,
added for the reset bypass, sized cells down across the die (WNS -528 ps
after the tree stage) until it was limited to the failing paths.

Partition views
---------------

Flat timing of the next layout failed across the boundary while the top's
own sign-off passed on the partition's views::

    u_update.ur_ready[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1300.8 1387.2  -86.4 (VIOLATED)

The view gave ``ur_valid`` 310 ps from the partition's clock pin at SS, flat
timing 571 ps: the views left out most of the partition's own clock
insertion. The views are now written by OpenROAD from the routed DEF and
its SPEF (538 ps), and the top's repairs see the real arrival. The same flat
run put the partitions' registers 190 ps after their pins, not the 232 ps
of the partition's own sign-off, so the top's registers were aimed 40 ps too
late. The top's tree now starts beside the trunk's first buffer with a
delay line of two buffers, aimed at 190 ps.

Results
-------

=============================================  ===================  ===================
Figure                                         first grid           last grid
=============================================  ===================  ===================
die                                            744.12 x 404.73 um   744.12 x 404.73 um
cells after synthesis (top alone)              23,343               23,343
setup / hold, flow's report after extraction   +45.1 / +6.4 ps      +53.2 / +1.9 ps
trunk arrival at the partition pins (flat)     193.6 to 204.5 ps    200.8 to 207.4 ps
flat insertion delay, latest sink              462.0 ps             469.3 ps
flat skew over 81,219 sinks (128 SRAM pins)    78.8 ps              78.7 ps
top's registers (flat)                         424.5 to 462.0 ps    436.7 to 469.3 ps
flat setup / hold, func, SS                    +43.2 / +16.0 ps     +36.7 / +5.3 ps
flat setup / hold, func, FF                    +221.1 / +4.7 ps     +196.1 / +1.9 ps
flat setup / hold, shift, SS                   +97.4 / +22.4 ps     +99.0 / +22.4 ps
flat setup / hold, shift, FF                   +474.7 / +7.2 ps     +471.5 / +6.4 ps
worst across the boundary, setup / hold        +43.2 / +23.9 ps     +36.7 / +20.2 ps
SLVT share, top / partition / block            15.8% / 4.4% / 5.6%  16.9% / 4.4% / 5.7%
scan chains shifted (``make scan-top``)        18 of 18             18 of 18
four-state reset (``make reset-x``)            pass, both levels    pass, both levels
=============================================  ===================  ===================

The flat figures are those of ``make flat-timing flat-clock
check-slvt-block`` on each layout, each mode and corner a timer session of
its own with 5% derates, both levels' netlists and each partition's SPEF
read at its instance.

Whole sign-off and the top's grid
---------------------------------

``signoff run signoff/sess_top.toml -j 8 --record`` on this layout, with the
partition's passing run of part_04 beside it, passed 27 checks, among them
equivalence, rtl, bench, gatesim, coverage, mutants, crossings, slack in
both modes at all corners (setup +68.9 ps, hold +7.7 ps), clocks, LVS,
levels and the goals, and failed two::

    fail drop/VDD: 5.3067 % (at most 2), 37.1 mV at u_part1 (279.963, 308.214)
    fail drop/VSS: 6.0381 % (at most 2), 42.3 mV at u_part4 (95.931, 96.399)
    fail rule/V6.S.1-2-3: 52461 of 'Min. spacing between V6 : 45nm' at (381.29, 197.37)

The M8 straps carried up to 10 mA each from the bumps to the M7 straps. Three
grids were then routed and judged by the power and ir checks alone:

==========================================================  ========  ========
M7 straps, M8 straps, M9 straps                             VDD       VSS
==========================================================  ========  ========
0.544 um / 10.8 um; 1.6 um / 40 um; 1.6 um / 40 um          5.31%     6.04%
0.544 um / 10.8 um; 2.0 um / 20 um; 2.0 um / 40 um          3.75%     4.45%
0.544 um / 5.4 um; 2.0 um / 10 um; 2.0 um / 40 um           2.22%     2.20%
0.8 um / 5.4 um; 2.0 um / 10 um; 2.0 um / 40 um             2.07%     2.09%
==========================================================  ========  ========

The pitches are those of each net. 2.0 um is the widest strap that the grid
generator takes on M8 and M9. In the last row the top's own cells saw at
most 1.55% (1.47% on VSS), and the worst nodes lay at the partitions' centres. The V6
markers lay in the via stacks from the rails to the M7 straps, which now
take a 78 nm cut pitch; the DRC check was not run again on the last grid
(it took 71 minutes on the top).

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of commit 6ced91f (second grid) ran ``make signoff`` to the
end: 14 of its 16 steps passed. The build from the sources to both GDS took
7 minutes, the partition's whole sign-off gave SIGNOFF PASS with the
figures recorded in ``runs/signoff.csv`` (the record check compared them
and passed), and the project's checks passed: utilization, the partition's
floorplan, the withdrawn shape, the partition's clock and SLVT, scan shift
and four-state reset at both levels, flat timing in both modes at SS and FF
(40 minutes), the flat clock and the SLVT share of the block. Two failed.
The top's floorplan check rejected the 12.04 um channels that the column
grid gives, and has taken them since. The top's sign-off stopped at once,
because its output folder held files of an earlier run that had been
stopped in the same build folder, so the top's whole run still has to be
repeated from a fresh checkout.
