part_04: partition rebuilt, whole sign-off without a failing check
====================================================================

This run follows part_03 with five changes, each called for by a report of
that run or of the runs in between. It was built with
``make gds-part views-part THREADS=8`` and signed off whole with
``signoff run signoff/sess_part.toml -j 6``. Every check passed but
``record``, which compares the figures with those of part_03 in
``runs/signoff.csv``. A second whole run with ``--record`` wrote this run's
figures there.

Changes
-------

The static IR drop of part_03 failed on both nets::

    drop/VSS: 19.2% against 1% at output5273 (169.3, 0)
    drop/VDD: 1.34% against 1% at u_t0_w3.u_low.u_macro

The M5 straps stop short of the south-edge pins, so the VSS rail at the die
edge had vias at x = 2.7 and 13.5 um only. The core now starts two rows
(0.54 um) above the edge. The SRAMs' M4 supply bars were crossed by one or
two M5 straps of the 10.8 um grid, and the M5 pitch is now 5.4 um.

Structure found ``lk_data[127]`` and ``test_mode`` unread. Seed bit 127
enters only hash bit 16, which the partition does not use, and the
partition's reset arrives synchronized from the top, so both are listed
under ``[[allow]]`` with these reasons.

The 12-entry lookup queue read its head through a 4-bit pointer, which the
equivalence reference flagged as a read past the array (values 12 to 15).
The read is now a mux over the stored entries, and the equivalence of the
stitched netlist needs no allowance for it.

Gate-level simulation failed every run from random start states. The bench
judged outputs in the first edges of the power-on reset, before it had
acted; once it judged them only after each reset had acted, one run still
failed on both netlists::

    update latency during a rekey 49, more than two mover steps above the 22 at rest

The mover kept issuing scan reads while a host update waited, against the
specification (Update engine implementation). That branch now issues none,
and the rekey figure of the workload stays at 29,056 cycles.

Results
-------

=============================================  ============  ============
Figure (sign-off unless noted)                 part_03       part_04
=============================================  ============  ============
cells after synthesis                          30,660        32,096
die                                            171.99 x      171.99 x
                                               177.66 um     179.01 um
start utilization (core)                       51.96%        51.94%
setup slack, func, SS                          +86.3 ps      +55.4 ps
hold slack, worst corner and mode              +4.1 ps       +3.7 ps
static IR drop, VDD / VSS                      1.34% / 19.2% under 1% (pass)
router violations, DRC                         0, pass       0, pass
gate-level runs passed                         0 of 24       24 of 24
line / branch coverage                         not measured  98.4% / 98.6%
mutants caught                                 26/30, 15/20  pass
wire length                                    358,550 um    380,120 um
clock insertion, skew (``make check-clock``)   264.3, 71.7   265.7, 63.5
SLVT share (``make check-slvt``)               6.9%          4.4%
=============================================  ============  ============

The clock, SLVT and utilization figures are the project scripts' on the
same layout. The setup slack fell by 31 ps, most of it from the larger
lookup queue mux and the denser M5 straps; the router's own figure is
+45.3 ps.

Not run here: the project's scan shift, reset and flat checks, which
``runs/top_03.rst`` records for the whole block.
