part_03: routed partition, sign-off open on IR drop
===================================================

This run follows the fixes of ``part_02`` and three later ones, and is the
one recorded in ``runs/signoff.csv``. Sign-off passed 23 checks, among them
timing in both modes at all three corners, equivalence with the synthesized
netlist and the RTL, routing, LVS and DRC. It failed static IR drop and
three checks of the RTL and testbench (structure, gatesim and coverage),
which stand in ``signoff/pending``.

Fixes after part_02
-------------------

A second whole run (GDS and shift hold mended) failed only on port buffers
and the RTL items. Placement repair had rebuilt the logic behind
``up_delete`` and folded its port buffer into it::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: up_delete

The port buffers are now held (``set_dont_touch``) through placement repair.
The layout that followed missed the skew target of the project script::

    core_clk: 9393 sinks (16 memory pins), insertion delay 297.2 ps ..., skew 115.7 ps ...

The T0 row driver had been fed straight from the root net of the tree, and
its 175 um input wire slowed every register by 45 ps after the SRAM taps
had been aimed. Each row driver is now fed through a start buffer placed
beside its source net, and the taps are aimed at the register mean measured
in each pass.

A third whole run was stopped after its electrical check failed on one
branch of the scan enable tree::

    fail slew/func/SS: 17 pins over; worst rebuffer464/A 0.3295 ns (at most 0.32)

A repair of slew and load at global routing, with 10% of each limit in
hand, left the same branch at 0.3273 ns in a fourth run, which was stopped
too. Both modes hold ``scan_en`` by case analysis, which hides its tree from
the repair, so the repair now runs with the case analysis of ``scan_en`` and
``test_mode`` lifted.

Results
-------

The figures below are the router's and the project scripts' at SS unless
they name sign-off, which extracts the layout anew and times it with
propagated clocks in both modes.

============================================  ===============  ===============
Figure                                        second run       this run
============================================  ===============  ===============
setup slack, func, SS (sign-off)              +87.9 ps         +86.3 ps
hold slack, worst corner and mode (sign-off)  +3.7 ps          +4.1 ps
router violations                             0                0
antenna violations                            0 (no rules)     0 (no rules)
clock insertion delay, latest sink            264.6 ps         264.3 ps
clock skew over flops and SRAM pins           87.8 ps          71.7 ps
SRAM clock lead over the register mean        not read         37 to 53 ps
SLVT share of cells                           5.3%             6.9%
utilization at start                          51.96%           51.96%
ports without a buffer (sign-off)             1                0
pins over their slew limit (sign-off)         0                0
static IR drop, VDD (sign-off)                1.34%            1.34%
static IR drop, VSS (sign-off)                9.58%            19.2%
============================================  ===============  ===============

The second run's clock figures were read with the same script after the
run. Sign-off itself puts the mean register arrival at 231.9 ps at SS, the
register skew at 19.2 ps and the clock slew at 33.5 ps in this run.

The tree has 417 LVT buffers in 8 levels and reaches the registers at 244
to 262 ps by the placement estimate. The memory branches add 12 LVT cells
(two start buffers, two row drivers and eight way buffers). Hold repair
added 365 buffers at the clock tree and 108 at global routing. Global
routing left 19 gcell edges over the adjusted capacity, each with free
tracks, and detailed routing finished with no violation in 10 s.

Open items
----------

IR drop fails on both rails. On VDD the SRAMs draw their 3 mW each through
the M5 straps of the 10.8 um grid, of which only one or two cross a macro.
On VSS the rail at the south edge has vias only at x = 2.7 and 13.5 um,
because the M5 signal pins along that edge leave no room for the strap vias,
so the port buffers in the bottom row are fed along 150 um of rail. Both
need a change of the partition's power grid.

The structure and gatesim items are unchanged from ``part_02``, and the
mutants now pass. The coverage build of the latency run stops at its
watchdog, which the plain bench run does not. Not run: the top with this partition's views, flat timing
across both levels, and IR drop with the bumps of the top.
