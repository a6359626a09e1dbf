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
