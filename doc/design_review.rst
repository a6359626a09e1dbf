Design review
=============

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. The floorplan arithmetic, the cell
estimates, the port and boundary timing, the SRAM read and address paths,
the SLVT share and the latency of 9 and 10 cycles were recomputed and held.
A second reading of the architecture added cases 14 to 17. The slot arbiter
and read order of release 1.1 were reviewed the same way against the
requirements, the specification and the change, whose RTL was written by
then, and gave rows 20 to 24. Rows 25 to 27 are faults of releases 1.0
and 1.1 found after release 1.1, each worked through the RTL the same way,
and mended in release 1.2. Each row gives
the failing case, its severity, the fix now in the design, and the test or
run that covers it. The testbench runs are named by their plusarg
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset alone during a stream of inserts. The slow side learns
       of it late, so ``upd_ready`` stays high while the FIFO reader is in
       reset, and pointers reset on one side replay stale updates.
     - serious
     - Both resets reach both sides of the update path. ``upd_ready``
       falls, both sides release together through a handshake, and queued
       updates are discarded without a response.
     - bench run ``reset_core``
   * - 2
     - A slow reset alone while a long insert (tag 7) runs. Its response
       arrives after the release, when tag 7 has been reused.
     - serious
     - Every update carries the update path's reset epoch, and a response
       of an older epoch is dropped.
     - bench run ``reset_slow``
   * - 3
     - The update port opens with zero seeds, so every insert lands in
       partition 0, bucket 0, and the later shard seed load is refused. A
       shard seed load accepted with an insert in flight strands it.
     - serious
     - Updates are refused (status 5) until the shard and current seeds are
       loaded. The table counts as non-empty from the first update sent to
       a partition, and the request and update paths never take a seed load
       and an update in the same cycle.
     - bench run ``refusals``, message model
   * - 4
     - A partition with a full stash meets a mover entry that has no path.
       The cursor stops and the rekey never ends.
     - serious
     - Two stash entries are kept for the mover. A rekey start is refused
       while the reserve is in use. A mover that still finds no place
       pauses, reports it, keeps probing both placements and retries after
       each delete.
     - bench run ``stash``, model capacity run, pipeline model
   * - 5
     - One flow at one request per cycle sends every lookup to one
       partition. Its update engine never gets an SRAM cycle and its mover
       never advances.
     - serious
     - The engine takes one cycle after waiting 8. The single-flow rate is
       specified (8 lookups in 9 cycles while updates wait), and the rekey
       bound is stated for keys spread by the shard hash.
     - bench run ``single_flow``
   * - 6
     - An insert into two full buckets needs the residents' keys and
       entries, but only the hit and handle left the channels.
     - serious
     - A way read-out of 128 bits from each row, selected by way, and one
       128-bit write path to all 16 macros.
     - bench runs ``workload`` and ``stash``, partition floorplan
   * - 7
     - Top static IR drop: 0.6 W on 0.28 mm2 fed at one point per bump on a
       50 um array gives about 3.7%, over the top's 2% share.
     - serious
     - Bumps as 16 um pads on a 40 um array for each rail, feed points along
       the M9 straps under each pad (three straps to a pad).
     - sign-off layout group at the top (first full pass)
   * - 8
     - Partition clock insertion with RVT clock buffers is about 635 ps
       against 590 ps.
     - serious
     - LVT or SLVT clock buffers and gates; budget 240 ps trunk, 300 ps
       partition, 50 ps margin.
     - flat insertion delay and skew script after the tree
   * - 9
     - The 40 ps early SRAM clock tap is only about 21 ps at the fast
       corner, where the macros need 63 ps of input hold.
     - minor
     - Hold budget at the fast corner stated; room for hold buffers kept in
       the channels.
     - fast-corner hold at the partition after the tree
   * - 10
     - The shard spread was misstated.
     - minor
     - At 14,746 entries a partition holds 1,843 entries (standard deviation
       40), and the design point is a partition at 97% without a refused
       insert.
     - model capacity run (specification, Capacity)
   * - 11
     - ``req_ready`` cannot depend on the partition of the offered request,
       and a registered ready takes one request too many when credits run
       out.
     - minor
     - Two-entry skid buffer at the request input, ``req_ready`` from its
       occupancy.
     - bench run ``credits``
   * - 12
     - After a flip the free slot still holds the retired seed, so a rekey
       start without a new load rotates back to it.
     - minor
     - A next-loaded flag that a rekey start requires and the flip clears.
     - bench run ``refusals``
   * - 13
     - The mover reads a bucket, moves entry A, a delete of B runs, and the
       next step moves B from the old read and writes a deleted session
       back.
     - minor
     - Each engine operation reads every way it writes.
     - bench run ``mover``, pipeline model
   * - 14
     - The other domain's reset, asserted asynchronously, changes FIFO
       pointers and dispatch registers inside their setup window, and
       ``upd_ready`` falls in mid-cycle while the sender runs.
     - serious
     - The other domain's reset reaches each side through a synchronizer on
       both edges, both sides stop and release by handshake, and
       ``upd_ready`` comes from a ``slow_clk`` flop.
     - bench runs ``reset_core`` and ``reset_slow``, message model
   * - 15
     - During a rekey an insert or a cuckoo path writes an entry under the
       old seed into a bucket behind the cursor. The cursor never returns,
       and the entry is lost at the flip.
     - serious
     - From the rekey start to the flip every table write of a new or moved
       entry goes to a bucket of the new seed, or to the stash.
     - bench run ``mover``
   * - 16
     - Stash entries drain only at the end of a walk, so a stash that keeps
       its reserve in use after a rekey refuses every later rekey start.
     - minor
     - A stash retry runs after every delete that freed a way, outside a
       rekey too. The table copy is written first and the stash entry is
       freed three cycles later.
     - bench run ``stash``
   * - 17
     - The flip is not ordered with lookups already on their way, so a
       lookup hashed before the flip is read with one seed only.
     - serious
     - The flip travels the lookup bus in order with lookups, every lookup
       carries its dual-read flag from issue, and primary and secondary
       buckets are chosen at issue.
     - bench runs ``workload`` and ``latency``, message model
   * - 18
     - At power-on every register starts unknown. The update path's
       handshake registers carry no reset, and in four-state simulation
       their unknown value circulates between ``slow_hold`` and ``core_ack``,
       so ``upd_ready`` never rises. Integrators' own simulations would
       hang the same way.
     - serious
     - The slow side tests the acknowledge before its own state, which
       under the slow reset always wants a hold, and ``upd_ready`` takes
       the synchronized slow reset directly. No two-state step changes. A
       real reset of these registers fails the message model (a stale
       acknowledge clears the queue pointers while the core side runs).
       The four-state result rests on how an unknown ``if`` condition is
       simulated, so a simulator that carries unknowns through both
       branches would still show them.
     - ``make reset-x-top-eco``, message model
   * - 19
     - The handshake was claimed to reach a hold from any start state.
       With both reset pins released at once from an arbitrary start, a
       synchronized copy left from before power-on acknowledges the first
       hold and the core side reads an empty queue entry.
     - serious
     - At power-on both resets are held together for at least four
       ``slow_clk`` cycles (interface, resets). The message model starts
       from all 512 values of the unreset registers and their copies.
     - message model, bench power-on check
   * - 20
     - A flow that sends every lookup to one partition, one each cycle (one
       in two cycles with dual reads during a rekey), keeps that partition's
       engine off the SRAMs for as long as it lasts. The engine takes the
       first update for that partition, which then waits, and the next one
       for that partition holds every later update of the block in the
       top's dispatch register, and the rekey cannot reach its flip.
     - serious
     - None in the block. The rates that a partition must keep are floors,
       and under such a flow they leave the engine no cycle. Nothing is
       lost, and updates and the mover go on in the first free cycle. The
       interface (Latency and rate) and the integration notes state the
       limit, and release 1.0's guaranteed cycle in nine is the alternative
       that misses the floors.
     - bench run ``single_flow`` (no update answered during the flow, every
       update answered after it), pipeline model (engine finishes from every
       state)
   * - 21
     - After bucket 255 the cursor reads 0 while the final stash retry runs,
       so every lookup reads its old buckets again until walk done.
     - minor
     - The old read is also left out while the final stash retry runs
       (``walk_final`` from the engine).
     - pipeline model (skip during the final retry reached), bench run
       ``latency``
   * - 22
     - An isolated lookup that let the engine go first for two cycles took
       11 cycles outside a rekey and 12 during it, exactly at the limits.
     - minor
     - A lookup lets the engine go first for one cycle at most, so an
       isolated lookup takes 9 to 10 cycles outside a rekey and 9 to 11
       during it.
     - bench run ``latency``, pipeline model (head wait of one cycle)
   * - 23
     - The interface's table of requests that meet still said that a
       lookup reads its old buckets no later than its new ones.
     - document
     - The row gives the new order and the rule for leaving out the old
       read.
     - pipeline model (a lookup found only by its old read, and one found
       with its old read left out)
   * - 24
     - The job results, the single-flow period of the bench and the rekey
       figures still gave release 1.0's arbiter.
     - document
     - Job results and Rekey time give the figures of release 1.1, and the
       bench checks periods of ten cycles.
     - bench runs ``single_flow`` and ``latency``, ``make rekey-spread``
   * - 25
     - A stream of host updates into one partition during a rekey, one
       offered at every slow edge. The engine takes a waiting host update
       before a mover step, and the dispatch register always has the next
       one waiting, so the cursor stays at 0 for as long as the stream
       lasts and the rekey never ends.
     - serious
     - After a host update taken during a walk that is not paused, the
       mover has a turn: the engine takes no host update until the mover
       has started a step or moved its cursor (specification, Update engine
       implementation).
     - bench run ``mover`` (cursor progress under an update stream at
       full and at a quarter rate, the rekey's end after it)
   * - 26
     - A reset pulse that holds no edge of its clock. ``req_ready`` and
       ``upd_ready`` come from flops reset synchronously, so they stay high
       at the first edge after the pulse, and the request or update taken
       there is cleared by the stretched reset and never answered.
     - serious
     - Each ready output is its flop ANDed with the synchronized reset of
       its own domain, which the pulse asserts at once.
     - bench run ``reset_core`` (pulses on both ports, several phases, the other
       port idle and busy)
   * - 27
     - A reset asserted just before an edge. The slow reset entered the
       update queue's write strobe, and the core reset the core side's hold,
       which drives the update queue's pop and the response queue's push.
       Both reach a queue pointer and the entry clock gates, which the reset
       does not clear, by paths of different depth, so a pointer can advance
       over an entry that was not written, and an old update runs again or
       an old response reaches the host.
     - serious
     - The update queue writes an entry at every edge at which the port's
       flop is open, with a taken bit that holds the synchronized slow
       reset, and the core side drops an entry without it. The core side's
       hold takes the reset only through ``core_request``. No pointer or
       entry gate takes a reset's assertion (specification, Resets).
     - sign-off crossing check, whose entry for the core reset's assertion
       lists the registers that its reason covers (it fails on the 1.1
       netlist at the update queue's read pointer)
