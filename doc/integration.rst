Integration notes
=================

The session cache is delivered as one hardened block, ``sess_top``
(742.824 x 404.73 um), which contains eight copies of the hardened partition
``sess_part`` (171.99 x 179.01 um) in two rows of four about a central spine.
The chip places four blocks, one for each packet pipeline. Ports, words and
ordering rules are given in the interface chapter, and the floorplan and its
budgets are derived in the specification (Floorplan and budgets). Timing
figures are at the slow corner (SS, 0.63 V, 100 C) unless a corner is named.

Release
-------

The release to integrate is 1.2. Releases 1.0 (commit 9937e3d, where it
builds and signs off) and 1.1 (commit ab2c90e) are history only, since
they have three faults that release 1.2 mends: a stream of host updates
into one partition stops a rekey, a request or update offered at the first
edge after a reset pulse that held no edge is taken and never answered,
and a reset asserted just before an edge can make a queue publish an entry
that was not written. Release 1.2 keeps the outline, pins and pin order,
macros, partitions and supply grid of release 1.0, so the chip's floorplan,
bumps and port budgets are those of 1.0.

The ports close at the first edge after a reset pulse when the pin falls at
least 0.8 ns (``core_rst_n``) or 1.4 ns (``slow_rst_n``) before that edge,
which includes the ports' output budgets (interface, Resets). A pulse that
falls later can leave the port open for that edge, and the transfer taken
there is lost, so the chip should give its reset pulses at least these
margins to the next edge.

The slot arbiter lets a lookup that arrives alone wait one cycle for the
update engine, and keeps the SRAMs for lookups that follow each other, and
a lookup during a rekey reads its old buckets only until the mover has
passed them (specification, Slot arbiter). What the chip sees:

===============================================  ================
Figure                                           Release 1.2
===============================================  ================
isolated lookup latency, engine idle             9
isolated lookup latency, engine busy             9 or 10
isolated lookup latency during a rekey           9 to 11
single flow into one partition, engine busy      every cycle
single flow during a rekey, old buckets ahead    one in two
updates and mover while one partition takes a    wait for the
lookup in every cycle                            first gap
===============================================  ================

A stream that gives one partition a lookup in every cycle (in every second
cycle during a rekey, until the mover has passed its old buckets) holds
that partition's engine off the SRAMs for as long as it lasts. Updates go to
the partitions one at a time, so the engine takes the first update for that
partition, which then waits, and the next one for that partition holds
every later update of the block, ``upd_ready`` falls when the update queue
is full, and a rekey does not reach its flip. Nothing is lost, and updates
and the mover go on in the first cycle that the stream leaves free. The
chip must therefore leave such gaps if updates have to make progress under
a single heavy flow.

Hand-off views
--------------

``make handoff`` writes the views of release 1.2 into ``build/handoff``,
with the levels ``sess_part`` and ``sess_top`` in folders of their own,
from the routed files of the ECO levels (``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` in ``build/sess_part_eco`` and
``build/sess_top_eco``).
No layout file is a prerequisite of its rules, so it never starts a layout
stage, and it stops when one of them is missing or empty. Every step is a
single-threaded OpenROAD or OpenSTA session. From an empty folder ``make -j3
handoff`` takes about 13 minutes.

=============  ==============================  ===============================================
View           File                            Made by
=============  ==============================  ===============================================
layout         ``LEVEL.gds``                   copy of the level's GDS
abstract       ``LEVEL.lef``                   ``write_abstract_lef -bloat_occupied_layers``
timing         ``LEVEL_ss.lib``, ``_tt``,      ``write_timing_model``, one corner a session
               ``_ff``
netlist, PV    ``LEVEL.pv.v``                  ``write_verilog -include_pwr_gnd``
netlist, sim   ``LEVEL.sim.v``                 ``write_verilog -remove_cells``
parasitics     ``LEVEL.spef``                  copy of the level's extraction
constraints    ``LEVEL.MODE.CORNER.sdc``       ``read_sdc`` and ``write_sdc``
manifest       ``build/handoff/manifest.txt``  ``scripts/handoff_manifest.py``
=============  ==============================  ===============================================

The GDS is taken once it equals a fresh merge of the level's DEF by
``flow/gds.py``, because the flow can rewrite a DEF unchanged after writing
its GDS. The GDS of the top contains the partition layouts, and its netlists
contain the partition module. The abstract has every pin and one obstruction
over each routing layer in use. The physical verification netlist has every
cell with its supply pins. The simulation netlist leaves out the cells that
have supply pins only (fill, tap and decap cells), because they have no
function and the kit models none of the LVT and SLVT fillers.

The kit's OpenRCX rules define a single density model, so each level has one
SPEF for every delay corner. It is the extraction that the partition views
and the flow's own timing read.

The constraints count every port budget from the register nearest the mean
clock arrival, which is found when the SDC is read. That register differs
between corners (the partition's functional mode takes a different one at
SS, TT and FF), so each mode has one SDC for each corner. OpenROAD reads the
level's constraints on its extraction and writes them back with every value
stated and the register named as ``-reference_pin``. A fresh session then
reads each written SDC on the same extraction. The step fails on any message
of the reader, on a ``source`` command or a path of the flow in the file, and
on a worst setup or hold slack more than 0.0005 ps away from that of the
level's constraints. The top's files also hold the bounds of its ready
outputs on their reset pins, which its sign-off reads after its own
constraints. The written files have no comments, so the reasons for the
exceptions remain in ``constraints/``.

The Liberty views are written from the functional SDC of their corner
without driving cells, because a driver on the clock port counts into every
arc. Each corner is written in a session of its own, because with several
corners loaded every view takes the slow clock to output. The output loads
are set to zero before the model is written, since the model counted the
10 fF of the constraints twice and put every output of the partition about
65 ps late at SS. The views of the top take the partition views as their
blocks. The supply pins appear in the views as inputs without capacitance.

The manifest gives the commit that the run started from and any tracked
file that differed from it, the size and time of each layout file read, and
the size and SHA-256 of every view. It fails when a view is missing, empty
or not expected, when a layout file changed during the run, or when a commit
during the run changed a script or constraint of the views.

Views against the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view was timed as one black box in a wrapper with the level's
ports and compared with the routed netlist and its SPEF at every corner.
Both take the written functional SDC without driving cells. In the black box
each reference register is replaced by its clock arrival in the netlist
timing, the late one for ``-max`` and the early one for ``-min``. The
partition's netlist timing reads its routed DEF, and the top's reads the
simulation netlists of both levels flat, each level with its own SPEF. The
table gives the worst slack of the port paths in ps. A positive difference
means that the view is optimistic.

=========  ======  =========  ===========  ==========  ==========  ========  ==========  =========  ==========
Level      Corner  Setup all  Setup ports  Setup view  Difference  Hold all  Hold ports  Hold view  Difference
=========  ======  =========  ===========  ==========  ==========  ========  ==========  =========  ==========
sess_part  SS      33.3       98.8         134.1       +35.3       19.4      19.4        32.1       +12.7
sess_part  TT      286.6      286.6        311.7       +25.1       18.5      18.5        28.1       +9.6
sess_part  FF      394.4      394.4        413.6       +19.2       15.1      16.1        24.0       +7.8
sess_top   SS      9.9        74.0         104.7       +30.7       10.3      10.3        33.0       +22.7
sess_top   TT      156.6      156.6        238.6       +81.9       9.9       9.9         26.9       +16.9
sess_top   FF      202.0      202.0        284.4       +82.4       9.1       9.1         22.9       +13.8
=========  ======  =========  ===========  ==========  ==========  ========  ==========  =========  ==========

"All" is the worst slack over every path of the netlist, with the paths
through the memories, which are estimates (see Figures on the typical
memory model). The worst path through each of seven ports of a level
differs as follows at SS (setup / hold, ps). The file gives TT and FF too.

=========  ===============  ===============
Level      Port             SS
=========  ===============  ===============
sess_part  ``lk_valid``     +12.1 / +18.6
sess_part  ``lk_data[0]``   +12.8 / +13.1
sess_part  ``up_valid``     +34.7 / +20.8
sess_part  ``ur_ready``     +28.4 / +26.8
sess_part  ``rs_valid``     +0.4 / +16.8
sess_part  ``up_ready``     +0.5 / +20.3
sess_part  ``ur_valid``     +0.4 / +21.2
sess_top   ``req_valid``    +18.0 / +26.7
sess_top   ``req_data[0]``  +26.2 / +25.3
sess_top   ``upd_valid``    +26.0 / +22.6
sess_top   ``upd_data[0]``  +17.8 / +18.7
sess_top   ``req_ready``    +115.5 / +65.2
sess_top   ``rsp_valid``    +0.4 / +22.1
sess_top   ``upd_ready``    +0.7 / +73.9
=========  ===============  ===============

The worst path through ``req_ready`` in the netlist is the bound from
``core_rst_n`` (800 ps with the output budget), which the netlist meets by
74.0 ps at SS and the view by 189.5 ps. The view's arc from the reset pin to
the ready output is that much faster than the netlist's path, and the
differences at ``upd_ready`` for hold come from the same arcs. The cause
was not found, so the chip should judge the reset pins' bounds on the
netlist, as the block's sign-off does.

The clocked output arcs agree with the netlist to 0.7 ps for setup. For
hold they are 17 to 22 ps optimistic at SS, because the view keeps one delay
for each arc, that of the late analysis with its slower slews. The input
checks are optimistic by up to 35 ps for setup and 27 ps for hold at SS, because the model leaves out the 5% derates of the
constraints, and a view written without them is the same. The setup and
hold times of a view are therefore nominal, while the netlist timing derates
the level's own data path late and its capture clock early. The level above
derates the delay arcs of a view but none of its checks. The chip must keep
these differences as margin at the block's ports or time the block flat. The
port paths of the top do not enter the partitions, so its figures are the
same whether the partitions are flat or taken as their views.

The figures were made by ``make -j1 handoff`` in the clean build of release
1.2 (run record eco_03), which writes the table to
``build/handoff/comparison.txt``.

Clocks
------

Both functional clocks enter at the centre of an edge, on M7.

============  ========  ===========================  =================================================
Clock         Period    Pin                          Drives
============  ========  ===========================  =================================================
``core_clk``  943 ps    north edge, x = 371.408 um   request and response ports, partitions, core side
                                                     of the update path
``slow_clk``  1,876 ps  south edge, x = 371.408 um   update ports, slow side of the update path
both, shift   10 ns     as above                     scan chains, shifted at 100 MHz
============  ========  ===========================  =================================================

``slow_clk`` is asynchronous to ``core_clk``. The update path crosses between
them through Gray-coded queues and two-flop synchronizers, and the
constraints bound each crossing to one core period without a hold check.
Every clock has 28 ps of setup and 8 ps of hold uncertainty in both modes.

``core_clk`` drives a trunk of SLVT buffers along the spine to the eight
partition clock pins, with a budget of 240 ps, and each partition has its
own tree behind its pin. The registers of the top hang from a start buffer
at the spine centre behind a delay line, so they follow the partitions
across corners (specification, Clock trees). The block's budget is 590 ps
from the ``core_clk`` pin to its latest flop or memory clock pin, with at
most 100 ps of skew over all of them.

The flat clock check (``make flat-clock-eco``) timed the routed block of
release 1.2 in functional mode with the extraction of both levels (run
record eco_02). ``core_clk`` reaches 81,203 sinks, 128 of them memory clock
pins. The latest sink is a register of the top (``u_update.up_entry[68]``)
at 465.6 ps, and the skew is 84.7 ps, counted from the earliest sink, a
memory clock pin of ``u_part3``. Times are in ps from the ``core_clk`` pin.

=================  =====  ======  ======  =========  ========  ======  =====
Level              Row    Column  Sinks   Clock pin  Earliest  Latest  Skew
=================  =====  ======  ======  =========  ========  ======  =====
``u_part0``        north  0       9,391   207.4      383.9     451.6   67.7
``u_part1``        north  1       9,391   209.4      386.2     453.9   67.7
``u_part2``        north  2       9,391   207.0      383.6     451.3   67.7
``u_part3``        north  3       9,391   204.4      380.9     448.6   67.7
``u_part4``        south  0       9,391   207.4      383.9     451.7   67.7
``u_part5``        south  1       9,391   209.3      386.0     453.7   67.7
``u_part6``        south  2       9,391   207.1      383.7     451.4   67.7
``u_part7``        south  3       9,391   204.5      380.9     448.7   67.7
top registers                     6,075              433.3     465.6   32.2
whole block                       81,203                       465.6   84.7
=================  =====  ======  ======  =========  ========  ======  =====

The request, response and update ports start and end at registers of the
top, so a pipeline neighbour balances its own registers against the range
of the top registers, 433.3 to 465.6 ps after the ``core_clk`` pin. The check
does not report the mean arrival from which the port budgets count. It
covers ``core_clk`` only, so the insertion delay of ``slow_clk`` in the routed
block is not measured.

Port budgets
------------

The budgets are the input and output delays of the constraints in ps, the
larger one for setup and the smaller one for hold. They count from the clock
arrival at the register nearest the mean of the block's registers of that
clock, found at each corner when the constraints are read.

====================================================  ==========  ========  ===============  ===============
Ports                                                 Edge        Clock     Function         Shift
====================================================  ==========  ========  ===============  ===============
``req_valid``, ``req_data``                           north       core_clk  input 425 / 20   input 425 / 20
``req_ready``, ``rsp_valid``, ``rsp_data``            north       core_clk  output 380 / 0   output 380 / 0
``upd_valid``, ``upd_data``                           south       slow_clk  input 940 / 20   input 940 / 20
``upd_ready``, ``upd_rsp_valid``, ``upd_rsp_data``    south       slow_clk  output 940 / 0   output 940 / 0
``scan_in[16:0]``, ``scan_out[16:0]``                 west, east  core_clk  100 / 0          4,000 / 0
``scan_in[17]``, ``scan_out[17]``                     west, east  slow_clk  100 / 0          4,000 / 0
``core_rst_n``                                        north       none      943 from the     943 from the
                                                                            pin, no hold     pin, no hold
``slow_rst_n``                                        south       none      943 from the     943 from the
                                                                            pin, no hold     pin, no hold
``scan_en``, ``test_mode``                            west        static    held at 0        held at 1
====================================================  ==========  ========  ===============  ===============

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output
to drive 10 fF. Cells and wires are derated by 5% early and late. The scan
ports carry no data while ``scan_en`` is low, so their functional budget only
keeps the chain ends short. The partition ports face the top only, and
their budgets are derived in the specification (Port budgets of the
partition).

The pins of the north and south edges lie on M7 between x = 204.816 and
413.968 um, with the inputs west of the clock pin and the outputs east of
it. The scan pins lie on M6, between y = 162.0 and 238.6 um on the west
edge and between y = 166.0 and 234.6 um on the east edge. These positions
are those of the hand-off abstract of release 1.2 (run record eco_03).

Bumps and supply
----------------

The block takes its supply from the chip's bump array through its own M8 and
M9 mesh. The bumps of each rail stand 40 um apart in both directions, with
the other rail's bumps halfway between, and only whole pads inside the die
are counted.

=================================  ============================  ============================
Item                               VDD                           VSS
=================================  ============================  ============================
bump centres from the origin (um)  (20 + 40i, 20 + 40j)          (40 + 40i, 40 + 40j)
bumps on the die                   180                           162
pad                                16 um                         16 um
M9 straps under each pad           three of 2.0 um, 6 um apart   three of 2.0 um, 6 um apart
feed points in sign-off            2,700                         2,430
=================================  ============================  ============================

Sign-off feeds each net at five points along each of the three M9 straps
under a pad, 4 um apart and centred on the pad, as ``scripts/bumps.py``
writes them from the die of the routed top. Each of the four blocks must be
placed so that the chip's bumps stand at these places, which in the R0
orientation puts its origin 20 um left of and below a VDD bump.

=========  ======  ============================================================
Level      Layer   Supply shapes
=========  ======  ============================================================
sess_part  M1, M2  rails on every row
sess_part  M5      straps at a 5.4 um pitch
sess_part  M6      straps at a 10.8 um pitch, and the supply pins
sess_top   M1, M2  rails on the rows of the spine and the channels
sess_top   M7      0.544 um straps at a 5.4 um pitch for each net, over the
                   whole die and on the partitions' M6 pins
sess_top   M8      2.0 um straps every 8.4 um for each net, 2.2 um from the
                   other net's straps
sess_top   M9      three 2.0 um straps under each bump pad
=========  ======  ============================================================

The abstract obstructs M1 to M9 over the whole die, so the chip routes
nothing across the block. The chip must not cut or narrow the M7 straps or
the M8 and M9 mesh of the block, which carries most of the drop of the top,
and must connect every bump of the array, because the drop figures below
hold only for the whole mesh fed at every bump.

The static drop limit of 3% is shared as 1% inside a partition and 2% in the
top. The whole sign-off of both levels of release 1.2 from a clean checkout
(run record eco_03) read 0.60% in the partition, and 1.62% on VDD and 1.77%
on VSS in the top. These figures are estimates (see Figures on the typical
memory model).

Resets
------

Each reset is asynchronous at its pin, active low, and released inside the
block on the second edge of its own clock by the synchronizer of its domain.
The constraints bound each reset pin to one core period (943 ps) from the
pin, without a hold check, in both modes. The path from each pin to its
ready output has a bound of its own, 800 ps to ``req_ready`` with the
port's output budget and 450 ps to the output buffer of ``upd_ready``
without it, from which the window given under Release follows. The rules are those of the
interface chapter (Resets).

======================  =======================================================
Case                    Rule
======================  =======================================================
power-on                Both pins must be asserted together for at least four
                        ``slow_clk`` cycles, so that every synchronizer of the
                        update path's reset handshake holds a value of its
                        source before either reset ends.
``core_rst_n`` alone    It can be asserted alone. It resets the core-side
                        control, the rekey state and the update path, and
                        leaves no seed loaded.
``slow_rst_n`` alone    It can be asserted alone. It resets the update path
                        only, and lookups, seeds and the table are kept.
clear before ready      After ``core_rst_n`` is released the block clears
                        every memory row in 256 core cycles, all macros
                        together. ``req_ready`` is low from the first core
                        edge of the reset until the clear has finished.
update port             ``upd_ready`` and ``upd_rsp_valid`` are low from the
                        first slow edge of a slow reset and fall within three
                        slow edges after ``core_rst_n`` falls. ``upd_ready``
                        rises only after both sides of the update path have
                        released and the clear has finished.
work in flight          Requests in flight are lost without a response, and
                        queued updates and update responses are discarded. An
                        update that a partition has started finishes, but its
                        response is dropped.
``test_mode`` high      The reset pins reach the registers past their
                        synchronizers, so the tester drives the resets
                        directly. The partitions take their reset from the
                        top, so ``test_mode`` acts in the top alone.
======================  =======================================================

The four-state reset testbench holds both pins for five slow edges from power-on
and fails any power-on reset of the block shorter than four slow cycles.

Scan
----

Every flop of the block is a scan flop except the stages of the reset and
clock-domain synchronizers. The chains are stitched in the layout, 18 in
all, and no chain mixes clock domains. Partition p (``u_part<p>``) has two
chains on ``core_clk`` behind ``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]``,
and the top has one chain on ``core_clk`` (bit 16) and one on ``slow_clk``
(bit 17). The lengths below were counted by following each chain from its
``scan_in`` to its ``scan_out`` through the scan inputs of the flops in the
scan-stitched DEF of each level of release 1.2, on the layout of commit
8309f3e (run record eco_03), and agree with the counts in the stitching log.

========  ============  ========  =================  ===========  ============
Bits      Chains of     Clock     Flops              ``scan_in``  ``scan_out``
========  ============  ========  =================  ===========  ============
0, 1      ``u_part0``   core_clk  4,688 and 4,687    west         west
2, 3      ``u_part1``   core_clk  4,688 and 4,687    west         west
4, 5      ``u_part2``   core_clk  4,688 and 4,687    east         east
6, 7      ``u_part3``   core_clk  4,688 and 4,687    east         east
8, 9      ``u_part4``   core_clk  4,688 and 4,687    west         west
10, 11    ``u_part5``   core_clk  4,688 and 4,687    west         west
12, 13    ``u_part6``   core_clk  4,688 and 4,687    east         east
14, 15    ``u_part7``   core_clk  4,688 and 4,687    east         east
16        top           core_clk  6,057              west         east
17        top           slow_clk  583                west         east
========  ============  ========  =================  ===========  ============

The two chains of a partition hold all of its 9,375 registers. The longest
chain, that of the top on ``core_clk``, sets the number of shift cycles of a
load at 6,057.

In shift both clocks run at 10 ns (100 MHz). The scan ports have 4 ns of
budget and the other ports keep their functional budgets. ``scan_en`` high
selects the scan input of every flop and opens every clock gate.
``test_mode`` is held high for the whole test (Resets). The scan shift
simulation passed 2 of 2 chains in the partition and 18 of 18 in the block
(``make scan-part-eco scan-top-eco``, run record eco_03).

Figures on the typical memory model
-----------------------------------

The block contains 128 instances of the kit's ``fakeram_256x64`` (16 in each
partition) and none of the withdrawn ``fakeram_256x128`` (Rebank note,
Shapes and counts). The memory has a typical Liberty view only. The
constraints therefore derate its delays to 0.90 early and 1.10 late and
lengthen its setup and hold checks by 10% at every corner, and the sign-off
counts each memory at 3 mW, for one access per cycle. Every figure that depends on the timing or the current of
the memory is an estimate.

=====================================  ==============================  ===========================================
Figure (estimate)                      Value                           Made by
=====================================  ==============================  ===========================================
flat block, functional, SS             setup 9.7 ps, hold 13.3 ps      ``make flat-timing-eco``, release 1.2
                                                                       (run record eco_02)
flat block, functional, FF             setup 198.4 ps, hold 15.0 ps    as above
flat block, shift, SS                  setup 66.1 ps, hold 13.3 ps     as above
flat block, shift, FF                  setup 197.6 ps, hold 15.0 ps    as above
netlist slack over all paths           see Views against the netlists  ``make handoff``, release 1.2
                                                                       (run record eco_03)
static drop, partition                 0.60% (limit 1%)                sign-off, release 1.2
static drop, top                       1.62% VDD, 1.77% VSS            sign-off, release 1.2
                                       (limit 2%)
power of the block                     not measured
worst slack through the memories       not measured
=====================================  ==============================  ===========================================

The worst slacks are taken over all paths, and the paths that start or end
at a memory are among them. The paths across the partition boundary (setup
9.7 ps and hold 34.8 ps at SS, 410.4 ps and 31.2 ps at FF, functional mode)
and the port paths of the views run between registers and ports, so they do
not rest on the memory model. The drop rests on the 3 mW of each memory,
which is an assumption of the sign-off rather than a figure of the memory's
views.

Open items
----------

The open items of this release are listed in the README.
