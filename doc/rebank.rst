Rebank note
===========

The memory release that the block tapes out on withdraws the 256x128
single-port shape (``fakeram_256x128``) that the first architecture placed
eight times in each partition. The tables are rebanked onto the listed
256x64 shape at the same capacity, depth and lookup latency.

Shapes and counts
-----------------

====================  =========  ===============  ===========  ============
Shape                 Size (um)  Per partition    Block        Bits
====================  =========  ===============  ===========  ============
``fakeram_256x128``   16.72x84   0 (was 8)        0 (was 64)   0
``fakeram_256x64``    16.72x42   16               128          2,097,152
====================  =========  ===============  ===========  ============

Each way of a cuckoo sub-table is now a pair of 256x64 macros, the high
macro holding entry bits 127:64 and the low macro bits 63:0, both addressed
by the bucket index and enabled together. A partition holds sub-tables T0
and T1 of four ways each, so 8 pairs and 16 macros. The depth stays 256
words, one bucket per word, and a read still takes one cycle, so the
lookup pipeline and its latency of 9 cycles (10 during a rekey) do not
change. The macro area is unchanged (16 x 702 um2 = 11,236 um2 for each
partition), but the block now has 128 SRAM clock pins instead of 64, which
the clock tree budget of 590 ps must cover.

Placement
---------

In each partition, T1 is a row of eight macros along the pin edge and T0 a
row of eight along the far edge. The two macros of a way face each other
across a 9 um channel (high ``MY`` on the left, low ``R0`` on the right),
so that both pin edges open into the channel that holds the way's capture
flops and key compare. The floorplan and its sizes are derived in the
specification (Floorplan and budgets).

Checks
------

The shapes and counts above hold for release 1.2, the release on offer.
Its ECO keeps the macros of every partition, and the partitions in the
top, in their 1.0 places and adds none.

The technology setup of the flow builds its lists of kit views without any
view of ``fakeram_256x128``, so no step of the flow can read one.
``scripts/check_withdrawn.sh`` fails on any instance of that shape in a
netlist or DEF, and runs in continuous integration on the partition's
synthesized netlist and placed DEF and on the top's netlist. ``make signoff`` looks for it in every netlist and DEF of both
levels of release 1.0 and of the ECO levels.
