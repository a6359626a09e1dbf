Integration notes
=================

The session cache is delivered as one hardened block, ``sess_top``, which
contains eight copies of the hardened partition ``sess_part``. The chip
places four blocks, one for each packet pipeline. This chapter lists what
the chip needs to place, clock, supply and test the block. Ports, words and
ordering rules are in the interface chapter.

Clocks and resets
-----------------

===============  ===========  ==================================================
Clock            Period       Notes
===============  ===========  ==================================================
``core_clk``     943 ps       enters at the north edge centre
``slow_clk``     1,876 ps     asynchronous to ``core_clk``, south edge centre
both, in shift   10 ns        scan shift at 100 MHz
===============  ===========  ==================================================

The clock insertion delay from the ``core_clk`` pin to every flop and SRAM
clock pin is held to 590 ps at the slow corner, so the pipeline neighbours
can balance their own registers to that figure. In the routed block the
latest sink is reached at 469.3 ps and the sinks spread over 78.7 ps (flat
clock check, ``make flat-clock``). Both resets are asynchronous at the pins
and are synchronized inside the block. Each may be asserted alone. At power-on
both must be asserted together for at least four ``slow_clk`` cycles, so
that the update path's handshake starts from a settled state. After
``core_rst_n`` is released the block clears its tables for 256 cycles before
``req_ready`` rises.

Port timing
-----------

All budgets count from the mean clock arrival at the block's port registers
at the slow corner, with 28 ps of setup and 8 ps of hold uncertainty.

==============================  =========  ==========  ================
Ports                           Clock      Edge        Budget
==============================  =========  ==========  ================
``req_valid``, ``req_data``     core_clk   north       input 425 ps
``req_ready``, ``rsp_*``        core_clk   north       output 380 ps
``upd_valid``, ``upd_data``     slow_clk   south       input 940 ps
``upd_ready``, ``upd_rsp_*``    slow_clk   south       output 940 ps
``scan_*`` (shift mode)         both       west, east  4 ns
==============================  =========  ==========  ================

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every
output to see 10 fF. The constraints of each level and mode are in
``constraints/``.

Memories
--------

The block uses 128 instances of the kit's ``fakeram_256x64`` (16 in each
partition) and no instance of ``fakeram_256x128``, whose shape the memory
release withdraws. The technology setup of the flow builds its kit lists
without the withdrawn views, and ``scripts/check_withdrawn.sh`` fails on any
instance of that shape in a netlist or DEF. The memory's Liberty view is a
typical view only, so its delays and checks are derated by 10% at every
corner.

Power
-----

The partitions have M1 and M2 rails, M5 and M6 straps and supply pins on
M6. The top adds M7 straps over the whole block and an M8 and M9 mesh, which
the chip's bumps feed as 16 um pads on a 40 um array for each rail: VDD
bumps at (20 + 40i, 20 + 40j) um from the block's origin and VSS bumps at
(40 + 40i, 40 + 40j) um, each over three M9 straps of its own net. The
static drop limit of 3% is shared as 1% inside a partition and 2% in the
top. Each memory is counted at 3 mW.

Scan
----

Every flop is a scan flop except those of the reset and clock-domain
synchronizers. Each partition has two chains, and the top has one chain on
``core_clk`` and one on ``slow_clk``. ``scan_in[2p+1:2p]`` and
``scan_out[2p+1:2p]`` reach the chains of partition p, and bit 16 and bit
17 the top's own. ``test_mode`` drives every reset from its pin and
``scan_en`` opens every clock gate. Chains never mix clock domains.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/sess_part`` and ``build/handoff/sess_top`` from each level's
routed files (``final.def``, ``final.v``, ``final.spef`` and ``final.gds``).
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
``flow/gds.py``, since the flow can rewrite a DEF unchanged after its GDS.
The top's GDS holds the partitions' layouts, and the top's netlists hold the
partition's module as well. The abstract has every pin and one obstruction
over each routing layer in use. The physical verification netlist has every
cell with its supply pins. The simulation netlist leaves out the cells that
have supply pins only (fill, tap and decap cells), because they have no
function and the kit models none of the LVT and SLVT fillers.

The kit's OpenRCX rules define a single density model, so each level has one
SPEF, which serves every delay corner. It is the same extraction that the
partition views and the flow's own timing read.

The constraints count every port budget from the register nearest the mean
clock arrival, which is measured when the SDC is read. That register differs
between corners (the partition's functional mode takes a different one at
SS, TT and FF), so each mode has one SDC for each corner. OpenROAD reads the
level's constraints on its extraction and writes them back with every value
stated and the register named as ``-reference_pin``. A fresh session then
reads each written SDC on the same extraction. The step fails on any message
of the reader, on a ``source`` command or a path of the flow in the file, and
on a worst setup or hold slack more than 0.0005 ps away from that of the
level's constraints. The reasons for the exceptions remain in
``constraints/``, because the written files have no comments.

The Liberty views are written from the functional SDC of their corner
without driving cells, because a driver on the clock port counts into every
arc, and each corner in a session of its own, because with several corners
loaded every view takes the slow clock to output. The output loads are set
to zero before the model is written, since the model counted the 10 fF of
the constraints twice and put every output of the partition about 65 ps late
at SS. The top's views take the partition's views as its blocks. The supply
pins appear in the views as inputs without capacitance.

The manifest gives the commit that the run started from and any tracked file
that differed from it, the size and time of each layout file that was read,
and the size and SHA-256 of every view. It fails when a view is missing,
empty or not expected, when a layout file changed during the run, or when a
commit during the run changed a script or constraint of the views.

Views against the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view was timed as one black box in a wrapper with the level's
ports, against the routed netlist with its SPEF, at every corner. Both take
the written functional SDC without driving cells. In the black box each
reference register is replaced by its clock arrival in the netlist timing,
the late one for ``-max`` and the early one for ``-min``. The partition's
netlist timing reads its routed DEF, and the top's reads the simulation
netlists of both levels flat, each level with its own SPEF. The table gives
the worst slack of the port paths in ps, and a positive difference means
that the view is optimistic.

=========  ======  ==============  ===========  ==========  =============  ==========  ==========
Level      Corner  Setup, netlist  Setup, view  Difference  Hold, netlist  Hold, view  Difference
=========  ======  ==============  ===========  ==========  =============  ==========  ==========
sess_part  SS      133.3           168.3        +35.0       16.5           29.6        +13.0
sess_part  TT      308.7           333.8        +25.1       17.2           27.0        +9.8
sess_part  FF      401.0           420.3        +19.3       16.3           24.3        +7.9
sess_top   SS      116.3           124.3        +8.0        14.9           35.0        +20.1
sess_top   TT      225.7           249.7        +23.9       11.4           25.8        +14.3
sess_top   FF      288.9           307.9        +19.0       9.1            19.5        +10.3
=========  ======  ==============  ===========  ==========  =============  ==========  ==========

Over all paths of the netlist the worst setup slack is 43.3, 308.7 and 401.0
ps at SS, TT and FF in the partition and 43.3, 225.7 and 288.9 ps in the
whole block, and the worst hold slack is 16.5, 17.2 and 15.0 ps in the
partition and 14.9, 11.4 and 9.1 ps in the whole block. The worst path
through each of seven ports of a level differs as follows (setup / hold).

=========  ===============  =============  =============  =============
Level      Port             SS             TT             FF
=========  ===============  =============  =============  =============
sess_part  ``lk_valid``     +8.6 / +15.9   +6.4 / +11.6   +5.2 / +9.2
sess_part  ``lk_data[0]``   +12.9 / +13.3  +9.6 / +9.9    +7.8 / +8.0
sess_part  ``up_valid``     +35.0 / +21.0  +25.1 / +15.3  +19.3 / +12.1
sess_part  ``ur_ready``     +30.2 / +24.8  +21.2 / +17.7  +16.0 / +13.6
sess_part  ``rs_valid``     +0.4 / +18.1   +0.4 / +12.0   +0.4 / +8.7
sess_part  ``up_ready``     +0.4 / +20.9   +0.4 / +13.9   +0.4 / +9.9
sess_part  ``ur_valid``     +0.4 / +18.0   +0.4 / +12.2   +0.4 / +8.4
sess_top   ``req_valid``    +17.5 / +25.4  +13.2 / +19.0  +10.8 / +15.3
sess_top   ``req_data[0]``  +28.6 / +25.7  +21.1 / +19.2  +16.8 / +15.5
sess_top   ``upd_valid``    +23.1 / +22.9  +17.6 / +17.4  +14.6 / +14.3
sess_top   ``upd_data[0]``  +19.2 / +19.9  +14.0 / +14.9  +11.2 / +12.2
sess_top   ``req_ready``    +0.4 / +21.9   +0.4 / +14.6   +0.4 / +10.5
sess_top   ``rsp_valid``    +0.4 / +23.1   +0.4 / +15.7   +0.4 / +11.8
sess_top   ``upd_ready``    +0.4 / +14.6   +0.4 / +10.1   +0.4 / +7.1
=========  ===============  =============  =============  =============

The output arcs agree with the netlist to 0.4 ps for setup. For hold they
are 15 to 23 ps optimistic at SS, because the view keeps one delay for each
arc, that of the late analysis with its slower slews (``ur_valid`` falls
after 590.9 ps in the late analysis and 571.7 ps in the early one at SS
without derates). The input checks are optimistic by up to 35 ps for setup
and 26 ps for hold at SS, because the model leaves out the 5% derates of the
constraints, and a view written without them is the same. Its setup and hold
times are therefore nominal, while the netlist timing derates the level's
own data path late and its capture clock early. The level above derates the
view's delay arcs but none of its checks. The chip must keep these
differences as margin at the block's ports or time the block flat. The top's port paths do not enter the
partitions, so its figures are the same whether the partitions are flat or
taken as their views.

The figures were made at commit ``a82c68f`` by ``make -j3 handoff``, whose
table is in ``build/handoff/comparison.txt``.
