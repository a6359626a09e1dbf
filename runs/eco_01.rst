eco_01: the release 1.1 ECO of the partition and the top
=========================================================

Release 1.1 changes the partition's slot arbiter and the order of a dual
lookup's reads (patches ``eco/01`` to ``eco/03``, run record rekey_03). The
ECO is built by ``make gds-part-eco views-part-eco gds-top-eco`` from the
1.0 databases, which ``make gds-part views-part gds-top`` rebuilds first
from the frozen RTL and scripts. The figures below are those of the clean
build of commit 63836a7, whose ECO sources equal those of the release.

Partition
---------

Synthesis of the patched RTL gave 32,365 cells (32,096 in 1.0). The layout
starts from a frame of the 1.0 routed partition (``flow/eco_frame.tcl``):
the die and core outline, the rows and tracks, the 361 pins with their
shapes and order, the 16 macros in their places, the 5,576 tap cells and
the whole supply grid, 5,592 instances in all, are kept, and every other
cell, fill included, and every signal wire are taken out. The new netlist
is read into that frame (``flow/eco_floorplan.tcl``), and the registers and
clock gates, which keep their names through synthesis, take their 1.0
places: 9,420 of the 9,421 of the new netlist. They stay fixed through
global placement, and the other logic is placed around them
(``flow/eco_global_place.tcl``). The clock tree, routing, the hold ECO on
the routed database and the finishing stage are the 1.0 scripts. Gate and
net names do not carry over from one synthesis to the next, so no
combinational cell or wire could be kept.

================================  ==============  ==============
Figure                            Release 1.0     ECO
================================  ==============  ==============
cells after synthesis             32,096          32,365
start utilization of the outline  51.94%          51.91%
standard-cell area, routed        5,940 um2       5,841 um2
wire length                       381,093 um      374,071 um
setup and hold, flow (SS, FF)     +55.5, +15.1    +51.5, +15.0
clock insertion and skew alone    265.8, 63.6 ps  271.6, 62.5 ps
================================  ==============  ==============

.. image:: part_06_routed.png
   :width: 400
   :alt: routed ECO partition

The start utilization is reported and not held to the 52% of the freeze,
because the outline is fixed (``make check-utilization-eco``).

Top
---

The top keeps its 1.0 routed layout, ports and logic, and takes the ECO
partition's LEF and Liberty views (``flow/eco_top.tcl``). The stage times
both modes at SS and FF on the extraction and mends any violation by
sizing and buffers on the routed database. It found none (flow setup
+14.9 ps, hold +15.1 ps), so the top's cells and wires are those of 1.0,
and its GDS merges the ECO partition's layout. The [frozen] table of the
top's sign-off starts from the 1.0 routed top with its fill cells removed
(``flow/eco_start.tcl``), because sign-off refuses a start that equals the
final layout, and fill is in none of the kept items.

The top's setup slack at sign-off fell from +95.1 ps to +26.3 ps (record
run of the slack check). The worst path ends at an input of the
partition's update word (``u_partN/up_entry[118]``), whose setup time in
the partition's view rose from 32 ps to 208 ps, because the placer put an
input buffer and two inverters on it. The partition still meets its own
budget on that input by 234 ps. Flat timing of the whole block
(``make flat-timing-eco``) reads the same path at +9.5 ps in functional
mode at SS, against +43.3 ps in release 1.0.

Not done: the combinational logic and wires of the partition were not
kept, and the input paths of the ECO partition were not tuned against the
top's margin.
