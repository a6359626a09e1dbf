part_05: partition with hold mended on the routed layout
=========================================================

The partition of part_04 signed off hold at +3.7 ps at FF, while on the top
a routed path read 9.5 ps further below hold in sign-off than in the flow's
own extraction. The partition now takes the top's ECO stage on its routed
database (``flow/eco.tcl``, one script for both levels), with the same hold
margin of 15 ps on extracted wires, in both modes. The RTL, outline,
floorplan and every earlier stage are those of part_04.

The run is part of ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of
commit fbd2e13 (empty build folder; only PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE and an empty HOME set). Its whole sign-off gave::

    SIGNOFF PASS sess_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and, with ``--record``, wrote its figures to ``runs/signoff.csv``. The
clean build gave the same DEF as the working build, byte for byte.

The ECO found 2,075 endpoints under its margin in functional mode after
routing (the stages before it repair to 6 ps on estimated wires) and
inserted 2,174 hold buffers in six rounds of both modes; the changed nets
were routed again with no violation left.

=============================================  ============  ============
Figure (sign-off unless noted)                 part_04       part_05
=============================================  ============  ============
setup slack, worst mode and corner             +55.4 ps      +55.4 ps
hold slack, worst mode and corner              +3.7 ps       +12.0 ps
flow's own figures after the ECO               none          setup +43.2,
                                                             hold +15.1 ps
cell area                                      5,813.6 um2   5,940.1 um2
static IR drop, VDD / VSS                      0.60%         0.60% / 0.58%
mutants caught, all / control                  26/30, 15/20  29/30, 17/20
line / branch coverage                         98.4 / 98.6%  98.8 / 98.9%
gate-level runs passed                         24 of 24      24 of 24
DRC (65 of 324 windows drawn)                  pass          pass
clock insertion, skew (``make check-clock``)   265.7, 63.5   265.8, 63.6
SLVT share (``make check-slvt``)               4.4%          4.2%
start utilization (``check-utilization``)      51.94%        51.94%
=============================================  ============  ============

The clock, SLVT and utilization figures are the project scripts' on the
working build of the same layout. The mutant and coverage figures come from
the bench as it stood at fbd2e13, with the runs that ``tb/README.rst``
lists.

Not drawn: the DRC check draws 65 of the partition's 324 windows in each
run, and only the default draw ran on this layout.

.. image:: part_05_routed.png
