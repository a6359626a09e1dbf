part_02: first routed partition and its first whole sign-off
=============================================================

The partition was taken from detailed placement through the clock tree,
global and detailed routing on M2 to M6, fill and the GDS merge
(``make gds-part``), and the whole sign-off was run once on the result. The
RTL was that of the working tree at the time (30,747 cells after synthesis,
9,377 registers).

Bring-up
--------

Detailed routing stopped at once on the far memory row::

    [ERROR DRT-0073] No access point for u_t0_w3.u_low.u_macro/rd_out[0] (fakeram_256x64).
    1112 pins have none (... FN: 4, ... N: 4 ...)

The memory pins lie on M4, whose tracks have a pitch of 48 nm. The T1 row
stands at 4.32 um, a multiple of the pitch, but the T0 row was placed on the
nearest row below the north edge (134.46 um), 12 nm off the tracks. Both rows
now stand on a multiple of 2.16 um, where site rows and M4 tracks meet. The
T0 row moved 0.54 um south and its far edge space grew from 1.08 to 1.62 um.

Three more faults came out before the layout was complete. Fill stopped
(``DPL-0050 No fillers found for LVTN``) until fillers of all three Vt were
offered. Setup repair sized the LVT clock gates of the RTL to RVT gates
(``ICGx8DC_ASAP7_75t_R``), so RVT clock gates are now barred. Hold repair at
global routing found 3 ends under the 6 ps margin and inserted 1,713 buffers
to gain 0.5 ps. It now mends only the ends that miss the margin.

The SRAM clock pins were first hung on one buffer per way, each fed from the
nearest tree net. The T0 pins sit at the north edge, 80 um from any early
net, and the long input wire left them 60 ps late instead of 40 ps early.
Each row now has its own driver, which feeds the eight way buffers.

==============================================  ==========  ===========
Figure                                          Before      After
==============================================  ==========  ===========
T0 memory pins without access                   1,112       0
hold buffers at global routing                  1,713       47
SRAM clock lead over the registers (T0 row)     -60 to -67  +10 ps
clock gates in RVT                              1           0
==============================================  ==========  ===========

Sign-off
--------

The router left no violation, and the whole sign-off ran in 24 minutes at
``-j 8``. It found 18 checks passing and these failing:

========================  ==================================================
Check                     Cause
========================  ==================================================
lvs, drc                  every flipped cell one row off in the GDS
equiv, rtl                scan flops and chains not declared as inserted
slack                     hold in shift at FF, -3.2 ps from ``scan_in[1]``
ir                        1.34% on VDD at the memories, 6.84% on VSS at row 0
structure                 ``lk_data[127]`` and ``test_mode`` are not read
gatesim                   every run from a random start, on both netlists
mutants                   80% caught (85 wanted), control 55% (70 wanted)
record                    no row in ``runs/signoff.csv`` yet
========================  ==================================================

The GDS had been streamed with the technology LEF alone, so KLayout knew no
cell size and put every ``FS`` cell one row height too low::

    fail gds/cells: 490966 cells differ between the GDS and the database:
    FILLER_101_1128 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...

The merge now reads every LEF of the kit and takes each cell's layout by its
FOREIGN name. The scan inputs have no hold budget in shift mode, and the flow
had repaired hold in functional mode only. A hold pass under the shift
constraints now follows at the clock tree and at global routing. The scan
ports are listed under ``[[inserted]]`` in ``signoff/sess_part.toml``.

Not checked in this run: the top with the routed partition, and flat timing
across both levels. The gatesim, mutants and structure faults lie in the RTL
and the testbench and are carried in ``signoff/pending``.
