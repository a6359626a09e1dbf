eco_02: release 1.2, three mends laid out at both levels
========================================================

Releases 1.0 and 1.1 have three faults, each read from the RTL and then
shown by a test. Release 1.2 mends them with patches ``eco/04`` (RTL) and
``eco/05`` (bench) on those of release 1.1, and lays out both levels again
in their 1.0 frames. The figures below are those of the clean run of
``SIGNOFF_RECORD=1 make signoff`` at commit a5eeb80 unless a run is named.

Faults and mends
----------------

Host updates starved the mover. In ``S_IDLE`` the engine takes a waiting
host update before a stash retry or a mover step, ``S_MOVE_START`` issues no
scan read while a host update waits, and the top's dispatch register offers
the next update for the partition as soon as it takes one. Under a delete
in every slow cycle into partition 6 the cursor stayed at 0 for 10,000
cycles. The engine now gives the mover a turn after each host update taken
during a walk that is not paused: no host update is taken, and a waiting one
is ignored, until the mover has started a step or moved its cursor.

The ready outputs missed a reset pulse that held no edge. ``req_ready`` and
``upd_ready`` were flops with a synchronous reset, which such a pulse never
reaches, so each port took the transfer offered at the next edge and the
stretched reset then dropped it. Each is now its flop ANDed with the
synchronized reset of its domain. Behind the port the skid buffer and the
update queue take the flop alone.

A reset's assertion reached the queue pointers. The slow reset entered the
update queue's write strobe, and the core reset the core side's hold, which
drives the update queue's pop and the response queue's push. Each strobe
feeds a pointer and the entry clock gates by paths of different depth, and
the reset does not clear them. The update queue now writes an entry at
every edge at which the port's flop is open, with a taken bit that holds the
synchronized slow reset, and the core side drops an entry whose bit is low.
The core side's hold takes the core reset only through ``core_request``.

Tests before and after
----------------------

The bench checks of ``eco/05`` were run on the 1.1 sources (patches 01 to
03 with the new bench) and on those of release 1.2, first as runs of their
own. Patch ``eco/06`` makes them parts of the runs ``mover`` and
``reset_core``, because the sign-off allows twelve runs, and the folded runs
fail in the same way on the 1.1 RTL. The release 1.2 figures are those of
the partition's sign-off.

====================  =====================================================  =================================
Checks                Release 1.1                                            Release 1.2
====================  =====================================================  =================================
``update_stream``     FAIL: cursor advanced 0 buckets in 10,011 cycles,      PASS: 128 buckets, 371 deletes
                      908 deletes answered                                   answered; 148 at a quarter rate
``reset_pulse``       FAIL: ``upd_ready`` and ``req_ready`` high at the      PASS: 16 pulses, each port
                      first edge after a pulse; the update and the request   reopened and the offered
                      taken there got no response                            transfer answered
====================  =====================================================  =================================

::

  ERROR [update_stream] core cycle 21155: full-rate stream: the walk of partition 6 advanced 0 buckets
    (cursor 0 to 0) in 10011 cycles of host deletes, 908 answered, below the floor of 32: host updates hold the rekey off
  ERROR [reset_pulse] core cycle 441: upd_ready high at the first slow edge after a slow reset pulse that
    held no slow edge, which takes the update offered there
  ERROR [reset_pulse] core cycle 1558: req_ready high at the first core edge after a core reset pulse that
    held no core edge, which takes the request offered there

The third fault does not show in zero-delay simulation. The top's crossing
entry for the core reset's assertion had no ``to`` and so waived every
endpoint. It now names the registers that its reason covers. On the 1.1
netlist (``signoff run --only crossings`` with the narrowed entries) the
check fails at the update queue's read pointer:

::

  FAIL  crossings    11 of 12 items passed, 114 s
        fail unlisted/func: 17 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
          u_update_fifo.read_gray[2] (core_clk).

The 17 are ``u_update_fifo.read_gray`` and ``read_binary``, the update
register's and the dispatch register's clock gates, ``u1_hashed`` and the
local answer's tag and status. On release 1.2 the same entries, with two
for the slow reset's assertion and the taken bit, pass (14 of 14 items).

Layout
------

Both levels are laid out from the frames of their 1.0 routed databases
(``flow/eco_frame.tcl``): outline, rows, tracks, pins with their order,
macros or partitions, taps and the supply grid, with the registers and clock
gates seeded at their 1.0 places. The frame now leaves out the routing
rules of the start, because the top's clock tree script creates its trunk
rule anew and stopped at the rule of the same name (ODB-1005). The top was
the 1.0 routed top with repairs in release 1.1 (``flow/eco_top.tcl`` and
``flow/eco_start.tcl``, which run at commit ab2c90e and are outside the
build now).

The ready outputs' paths from their reset pins are new. Under the 1.0
bound of one core period from each reset pin, the path from ``slow_rst_n``
to ``upd_ready`` had 3 ps, since the port's output budget is 940 ps, and
read -161.9 ps in the flow and -188.3 ps at sign-off (shift, SS).
``constraints/sess_top_eco.resets.sdc`` bounds the core path to 800 ps and
the slow one to 1,400 ps, which state how late before an edge a pulse may
fall and still close the port there. The slow bound is over the
specification's bound on asynchronous inputs, so the sign-off's ``sdc``
check fails on it in both modes, and both items stand in signoff/pending.

Results
-------

========================================  =====================  =====================
Figure                                    Release 1.1            Release 1.2
========================================  =====================  =====================
cells after synthesis, partition and top  32,365 and 23,305      33,441 and 23,256
partition setup and hold, sign-off        +68.4, +13.5 ps        +48.9, +13.4 ps
top setup and hold, sign-off              +26.3, +10.1 ps        +44.2, +11.9 ps
flat block, functional, SS                +9.5, +12.5 ps         +9.7, +13.3 ps
flat clock insertion and skew             475.3, 80.0 ps         465.6, 84.7 ps
SLVT share, partition, top, block         5.6, 14.8, 6.5%        10.8, 26.8, 12.2%
start utilization of the partition        51.91%                 52.30%
static drop, partition and top            0.60%, 1.77%           0.60%, 1.77% (VSS)
mutants caught, partition                 29 of 30, 17 of 20     29 of 30, 17 of 20
mutants caught, top                       28 of 30, 16 of 20     27 of 30, 16 of 20
========================================  =====================  =====================

The partition's sign-off gave SIGNOFF PASS (28 checks). The top's gave
SIGNOFF OPEN, with 28 checks passed and the ``sdc`` check open on the slow
reset bound (pending). Its DRC check drew 615 of its windows, as in the
earlier releases. The run took 197 minutes beside a CI run, and 16 of its
18 steps passed: the top's sign-off step counts OPEN as a failure, and the
exceptions listing counted the exceptions of the file that both modes read
twice (20 against the sign-off's 18). Counted once each, as the sign-off
counts them, the listing of the same build gave 18 exceptions with 3,388
endpoints.

Not done: ``make handoff`` was not run for release 1.2, ``make
rekey-spread`` was not run again (the workload issues no update during the
walk, and its rekey figure is the same in both releases), and the protocol
models were not changed for the taken bit and the mover's turn.
