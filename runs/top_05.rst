top_05: channels within 12 um, a balanced clock trunk, one clean sign-off
=========================================================================

This run follows top_04. Its layout was built and signed off in one run of
``SIGNOFF_RECORD=1 make signoff`` in a clean clone of commit fbd2e13 (empty
build folder; only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and an empty HOME
set), on the partition of part_05. The clean build gave the same DEF and
SPEF as the working build, byte for byte. All 17 steps passed in 158
minutes, and both
levels' figures in ``runs/signoff.csv`` come from the whole runs of this
layout with ``--record``::

    SIGNOFF PASS sess_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sess_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Changes
-------

Channels. The columns stood at a pitch of 184.032 um, which left channels of
12.042 um against the 12 um of the requirements, and the top's floorplan
check had been loosened by one step of the 0.432 um column grid. The check
again takes 12 um and one database unit, and on the top_04 floorplan it
failed::

    FAIL channel before column 1 is 12.042 um, over 12 um
    ...
    floorplan check: 6 failures

The columns now stand at 183.600 um, the widest step of the grid within
12 um: channels of 11.61 um and a die of 742.824 x 404.73 um (300,643 um2,
inside the outline goal of 300,500 to 301,800 um2).

Clock trunk. The flat clock check of top_04 saw the west partitions' pins
18 ps after the east's. Their arrivals, read in the timer on the routed
top, split at the centre leg already::

    clock_trunk_west/A   146.2 ps  slew 136.1     clock_trunk_east/A   137.6 ps  slew 115.4
    u_part1/core_clk     226.7 ps                 u_part3/core_clk     208.7 ps

The grid stacks vias from every M7 strap down to every M2 rail, so M6
carries a via pad at every rail every 2.7 um. The trunk's M6 wires (three
times the width, twice the spacing) do not fit between two rails' pads, and
the router ran them in short pieces with M7 jogs round the pads: 28 jogs on
the centre leg's west half against 13 on its east half, where the west
net's extraction read 2,914 ohm and 25.9 fF against 2,478 ohm and 21.6 fF.
A lane of 1.35 um along the spine's centre now has no rows, so no rails or
stacks, except rows of 10.8 um in its middle under each trunk buffer. A
first try without those short rows left the buffers in the rows beside the
lane, and the router kept the legs at their pins' height among the stacks
(west buffer input at 148.8 ps, east at 134.5 ps). With the buffers in the
lane every leg runs straight.

Partition. The partition takes the top's ECO stage (part_05), and every
layout stage now depends on its level's settings, constraints, the common
setup and the layout tool's hooks.

Flat timing. With the kit's Liberty, a clock gate held open by ``scan_en``
passes no edge in the timer, so the flat timing of shift mode had left 6,203
of the top's 6,686 register clock pins unclocked. The flat check now reads
the gates' Liberty from a copy without that condition and fails on any
unclocked register or unconstrained endpoint (without the copy, the
partition alone in shift mode lists 12,667 lines).

Results
-------

=============================================  ============================  ============================
Figure                                         top_04                        top_05
=============================================  ============================  ============================
channels between columns                       12.042 um                     11.61 um
die                                            744.12 x 404.73 um            742.824 x 404.73 um
top sign-off setup, hold (worst)               +61.5 ps, +11.8 ps            +95.1 ps, +11.2 ps
static IR drop, VDD / VSS                      1.76% / 1.78%                 1.63% / 1.78%
trunk arrival at the partition pins            208.9 to 227.0 ps             203.7 to 209.4 ps
flat insertion delay, skew                     480.7 ps, 82.0 ps             475.3 ps, 81.9 ps
top registers' arrivals                        422.7 to 472.6 ps             441.6 to 475.3 ps
flat func SS setup, hold                       +36.1 ps, +22.4 ps            +43.3 ps, +9.5 ps
flat func FF hold                              +4.7 ps                       +15.0 ps
flat shift SS setup, hold                      +95.0 ps, +22.4 ps (gated     +111.8 ps, +9.5 ps
                                               registers untimed)
flat shift FF hold                             +7.2 ps (gated registers      +15.0 ps
                                               untimed)
across the boundary, setup and hold            +36.1 ps, +25.0 ps            +45.8 ps, +24.1 ps
mutants caught, all / control                  26/30, 15/20                  27/30, 16/20
line / branch coverage                         98.8% / 99.0%                 99.1% / 99.2%
SLVT share, top / block                        16.1% / 5.6%                  14.8% / 5.2%
=============================================  ============================  ============================

The skew is now set by the partition's own spread (its SRAM clock pins on
early taps, 63.6 ps) and by the top's registers, whose latest arrival is
the block's latest sink; the trunk itself spreads over 5.7 ps.

Exceptions
----------

``make exceptions`` lists every exception of the top in both modes with
the endpoints under it, reading the top as the sign-off does (the
partitions as their timing views), and its totals equal the sign-off's (16
exceptions, 3,644 endpoints on this layout; 3,798 on top_04's)::

    exceptions func: 8 exceptions (6 path exceptions, 2 others), 1706 excepted endpoints, 0 with a same-clock register path
    exceptions shift: 8 exceptions (6 path exceptions, 2 others), 1938 excepted endpoints, 0 with a same-clock register path
    exceptions: 16 with 3644 endpoints, sign-off 16 with 3644

=====  ====================================  ===========  =========  =================================  ==============
Mode   Exception                             SDC line     Endpoints  Clocks                             Same-clock
                                                                                                        reg to reg
=====  ====================================  ===========  =========  =================================  ==============
func   set_case_analysis 0 scan_en           12           none       none                               no
func   set_case_analysis 0 test_mode         13           none       none                               no
func   set_max_delay 943 from the resets     62           687        port to core_clk 681, to slow_clk  no
                                                                     3, unclocked 3
func   set_false_path -hold from the resets  63           687        the same                           no
func   set_max_delay 943 core to slow        67           22         core_clk to slow_clk               no
func   set_max_delay 943 slow to core        68           144        slow_clk to core_clk               no
func   set_false_path -hold core to slow     69           22         core_clk to slow_clk               no
func   set_false_path -hold slow to core     70           144        slow_clk to core_clk               no
shift  set_case_analysis 1 scan_en           12           none       none                               no
shift  set_case_analysis 1 test_mode         13           none       none                               no
shift  set_max_delay 943 from the resets     61           803        port to core_clk 785, to slow_clk  no
                                                                     18
shift  set_false_path -hold from the resets  62           803        the same                           no
shift  set_max_delay 943 core to slow        66           22         core_clk to slow_clk               no
shift  set_max_delay 943 slow to core        67           144        slow_clk to core_clk               no
shift  set_false_path -hold core to slow     68           22         core_clk to slow_clk               no
shift  set_false_path -hold slow to core     69           144        slow_clk to core_clk               no
=====  ====================================  ===========  =========  =================================  ==============

In functional mode no path between two registers of one clock is under an
exception: the reset exceptions start at ports and the crossing exceptions
join different clocks. Each pin under a ``set_max_delay`` is counted again
under its ``set_false_path -hold``, as the sign-off counts them. The
listing failed, as it must, on a copy of the functional SDC with an added
false path between registers of ``u_merge.u_order`` (9 same-clock register
endpoints, exit 1).

DRC
---

The earlier grid with M7 straps every 2.7 um showed 98 markers of M5.W.3 in
one column at x = 560.6 um. That grid's layout was built again and its M5
shapes read. The rule flags an M5 piece under 481 nm tall whose width is an
even multiple of 24 nm. The grid generator builds each stack from M2 to M7
only over the overlap of rail and strap; where a rail ended 0.378 um inside
a VSS strap (the channel's rails stop at the 1 um halo of u_part3), the
stack had five cuts at the 78 nm pitch and an M5 pad of 336 nm (14 x 24
nm), on each of the column's 603 VSS rails. A stack cut short to five cuts
gives such a pad exactly when a rail ends 0.366 to 0.444 um inside a strap
of its own net. In this layout every one of the 33,638 stacks has its full
seven cuts, no rail end falls in that band (the nearest is 0.25 um from
it), and the M5.W.3 rule alone, run on the whole die, finds nothing. A cut
pitch of 80 nm would make every such pad width an odd multiple of 8 nm; it
was tried on the earlier grid only and is not in this layout.

The drc check draws 615 of the top's 3,075 windows in each run. On this
layout two draws ran and passed: the default draw of the whole run above,
and ``signoff run signoff/sess_top.toml --only drc --seed 1`` (82 minutes
beside other work), each with no marker outside the rules that stock blocks
break. The draws overlap, and the windows they cover were estimated from
the shapes in each window's GDS; the windows that no draw has covered are
an open item (``signoff/pending``).

Other checks
------------

``make check-withdrawn-all`` found the withdrawn shape in none of the 14
netlists and DEFs of both levels (synthesis, detailed placement, scan
stitching, clock tree and final); it fails on a copy of the partition's
final netlist with its macros renamed (16 lines) and on a missing file.
Scan shift passed through 2 of 2 chains of the partition and 18 of 18 of
the top, and the four-state reset simulation passed at both levels.

.. image:: top_05_routed.png
