Interface
=========

The session cache has two transfer ports and one response port in the core
clock domain, and one transfer port with its response port in the slow-path
clock domain. This chapter gives every port, field and status word of the
block (``sess_top``) and of its partition (``sess_part``), and the outcome
wherever two requests meet on one key, bucket or resource.

Block ports
-----------

====================  =====  ===  ==========  ==========================================
Port                  Width  Dir  Clock       Function
====================  =====  ===  ==========  ==========================================
``core_clk``          1      in               core clock, 943 ps
``core_rst_n``        1      in   async       core reset, active low
``slow_clk``          1      in               slow-path clock, 1,876 ps, asynchronous
``slow_rst_n``        1      in   async       slow-path reset, active low
``req_valid``         1      in   core_clk    request offered
``req_ready``         1      out  core_clk    request taken at this edge if valid
``req_data``          136    in   core_clk    request header and payload
``rsp_valid``         1      out  core_clk    response present, one cycle per response
``rsp_data``          32     out  core_clk    response word
``upd_valid``         1      in   slow_clk    update offered
``upd_ready``         1      out  slow_clk    update taken at this edge if valid
``upd_data``          136    in   slow_clk    update header and entry
``upd_rsp_valid``     1      out  slow_clk    update response present, one cycle each
``upd_rsp_data``      16     out  slow_clk    update response word
``scan_en``           1      in   shift       scan shift enable
``test_mode``         1      in   static      scan test mode
``scan_in``           18     in   shift       scan chain inputs
``scan_out``          18     out  shift       scan chain outputs
====================  =====  ===  ==========  ==========================================

A transfer on a valid/ready port takes place at a rising clock edge at which
valid and ready are both high and the port's own reset is high. Valid may be raised without waiting for ready,
and an offered transfer must be held until it is taken. The response ports
have no ready and must be accepted whenever valid is high. ``req_ready`` and
``upd_ready`` are driven from flops. In functional use ``scan_en`` and
``test_mode`` are low.

Request word
------------

==============  ==========================================================
Bits            Field
==============  ==========================================================
135:132         operation
131:128         argument
127:0           payload
==============  ==========================================================

=========  ===============  ============  ==================================
Operation  Name             Argument      Payload
=========  ===============  ============  ==================================
0          lookup           ignored       key in bits 111:0, 127:112 ignored
1          seed load        0 lookup      seed, 128 bits
                            1 shard
2          rekey start      ignored       ignored
3          status read      0 to 7        ignored
                            partition,
                            8 block
4 to 15    reserved         ignored       ignored
=========  ===============  ============  ==================================

A key is 112 bits: the 104-bit 5-tuple and the 8-bit zone.

=========  ===================
Key bits   Field
=========  ===================
111:80     source address
79:48      destination address
47:32      source port
31:16      destination port
15:8       protocol
7:0        zone
=========  ===================

Every accepted request gets exactly one response on ``rsp_data``, and
responses leave in request order.

Response word
-------------

==========  ==============  =================================================
Bits 31:28  Name            Other bits
==========  ==============  =================================================
0           miss            26:24 partition, all others 0
1           hit             26:24 partition, 15:0 handle, all others 0
2           done            1:0 kind (below), all others 0
3           refused         3:0 reason (below), all others 0
4           status          27:0 status word (below)
==========  ==============  =================================================

Until a shard seed is loaded, the partition field of a miss is undefined.

====  ==========================================================
Kind  Completed operation
====  ==========================================================
0     shard seed loaded
1     lookup seed loaded into the current slot
2     lookup seed loaded into the next slot
3     rekey started
====  ==========================================================

======  ==================================================================
Reason  Refused operation
======  ==================================================================
1       lookup seed load while a rekey runs
2       rekey start without a loaded next seed
3       rekey start while a rekey runs
4       shard seed load into a non-empty table
5       rekey start while a partition's stash reserve is in use
6       reserved operation, or an argument outside its range
======  ==================================================================

A refused operation changes nothing.

Partition status word (status read with argument 0 to 7):

======  ============================================================
Bits    Field
======  ============================================================
27      mover paused: an entry found no place during the walk
26      stash reserve in use (occupancy above ``STASH_DEPTH`` - 2)
25      walk done: the cursor has passed bucket 255 in this rekey
24:17   cursor, the next bucket index that the walk examines
16:12   stash occupancy
11:0    keys held, in the tables and the stash (a key under move counts once)
======  ============================================================

Block status word (status read with argument 8):

======  ============================================================
Bits    Field
======  ============================================================
27:24   0
23:16   walk done, one bit for each partition
15:8    mover paused, one bit for each partition
7       0
6       stash reserve in use in some partition
5       table non-empty
4       rekey running
3       current seed slot
2       next seed loaded
1       current seed loaded
0       shard seed loaded
======  ============================================================

The partition's status is taken when the status read reaches the
partition, in order with the lookups ahead of it. The block status is taken
when the status read leaves the block's hash stage.

Update word
-----------

=========  =====================================================
Bits       Field
=========  =====================================================
135:132    operation: 1 insert, 2 delete, others reserved
131:128    tag, returned in the response
127:16     key
15:0       handle, non-zero; ignored by a delete
=========  =====================================================

Update response word
--------------------

=======  ===========================================================
Bits     Field
=======  ===========================================================
15:12    tag of the update
11:8     status (below)
7:3      0
2:0      partition that ran the update; 0 for statuses 5 and 6
=======  ===========================================================

======  ==================================================================
Status  Meaning
======  ==================================================================
0       inserted: the key was absent and is now held (table or stash)
1       replaced: the key was present and its handle was overwritten
2       deleted: the key was present and is now absent
3       not found: delete of an absent key, nothing changed
4       full: no path and no free stash entry, nothing changed
5       no seed: the shard seed or the current seed is not loaded
6       bad request: reserved operation, or an insert with handle 0
======  ==================================================================

Each accepted update gets one response, except where a reset discards it
(see Resets). Updates are sent to the partitions one at a time in the order they
were accepted, so updates that run in one partition respond in that order. Updates in different partitions can respond in any order.

Hashing
-------

The hash of a 112-bit key K under a 128-bit seed S is the 17-bit Toeplitz
hash H(S, K), the XOR over every set key bit K[k] of the seed bits
S[k+16:k]. Bits 7:0 select the bucket in sub-table T0 and bits 15:8 the
bucket in T1. Bits 2:0 of the hash under the shard seed select the
partition. Bit 16 is not used.

Latency and rate
----------------

Latency is counted in core cycles from the cycle in which a request is
taken to the cycle in which its response is on ``rsp_data``. A request taken
at edge 0 whose response is driven by edge 9 has a latency of 9.

================================================  ======  ==========
Case                                              Limit   Built
================================================  ======  ==========
lookup, no contention, outside a rekey            11      9 to 10
lookup, no contention, during a rekey             12      9 to 11
================================================  ======  ==========

A lookup takes the lower figure when the partition's update engine is idle.
A lookup that arrives alone lets a busy engine go first for at most one
cycle. During a rekey a lookup takes 10 cycles while it reads its old
buckets too, and 9 once the partition's mover has passed them. A lookup
that meets the flip's issue cycle takes one cycle more.

The block takes one request each cycle when the shard hash spreads the
keys. A partition serves one lookup each cycle outside a rekey and one in
two cycles during it, or one each cycle once the mover has passed the
lookup's old buckets. Lookups that reach a partition in consecutive cycles
keep its SRAMs, so a stream that sends every lookup to one partition gets
its full rate there, and that partition's update engine waits until the
stream leaves a gap. Updates go to the partitions one at a time and in
order, so the engine takes the first update for that partition, which then
waits, and the next one for that partition holds every later update of the
block, ``upd_ready`` falls when the update queue is full, and a rekey
cannot reach its flip. No update or mover step is lost, and each goes on in
the first cycle that the stream leaves free. ``req_ready`` falls when that
partition's credits run out. The rate that a partition must keep leaves its
engine no cycle under such a stream, so updates and rekeys make progress
only while no partition receives a lookup in every cycle (every second
cycle during a rekey, until the mover has passed the stream's old
buckets).

Updates never stop a rekey. While a partition's walk runs and is not
paused, the partition takes a host update only after its mover has started
a step or moved its cursor since the previous one. A stream of updates into
one partition therefore slows both: at one update offered in every slow
cycle, the updates for that partition run at about one for each mover step,
and its walk still ends.

Seeds and rekey
---------------

The block holds a shard seed, two lookup seed slots and a current-slot
pointer. The shard seed can be loaded only while the table is empty. The
table counts as non-empty from the first update that the core side sends to
a partition, and stays non-empty until a core reset. An update answered with
status 5 or 6 is sent to no partition. While any seed load request, refused
ones too, is in the hash stage, and in the cycle after, the update path
sends nothing, so every update is hashed under the seeds it will be placed
with.

============================  ===========================================
Lookup seed load              Outcome
============================  ===========================================
during a rekey                refused (reason 1)
table empty                   writes the current slot (kind 1)
table non-empty               writes the other slot and sets the
                              next-loaded flag (kind 2)
============================  ===========================================

Updates get status 5 until both the shard seed and a current seed have been
loaded. An update that is both malformed and early gets status 6. A current-slot load completes when every partition holds the seed,
and updates wait for that.

A rekey start is refused while a rekey runs (reason 3), without a loaded next
seed (reason 2), or while a partition's stash reserve is in use (reason 5).
Where several apply, the reason is the first of 3, 2 and 5 in that order.
Reason 5 is judged from the flags of block status bit 6 when the rekey
start leaves the hash stage. The stash retry that a delete starts runs
after the delete's response, so the reserve can still read in use just
after it.
Otherwise the current seed becomes the old seed and the next seed the new
one. Every partition then walks its tables and moves each entry to its
place under the new seed. When every partition has finished its walk the
pointer flips, the old slot becomes free and the next-loaded flag clears,
so a retired seed is never used again. The flip travels to the partitions
in order with the lookups, so every lookup is read under the seeds it was
hashed with. A status read of the block shows bit 4 low from the first
request hashed after the flip.

Requests that meet
------------------

===============================================  ===========================================
Case                                             Outcome
===============================================  ===========================================
lookup and update of one key                     order free: the lookup sees the table
                                                 either before or after the update. A
                                                 lookup taken after the update's response
                                                 left ``upd_rsp_data`` sees the update.
lookup of a key that the engine is moving        hit with the key's handle; the new copy is
(cuckoo path, mover, stash)                      written before the old copy is cleared,
                                                 a lookup reads its old buckets in the
                                                 cycle after its new ones, and it leaves
                                                 them out only once the mover has cleared
                                                 every old copy there
two updates of one key                           in order of acceptance
insert of a present key                          handle replaced in place (status 1)
update and mover on one bucket                   one at a time in the partition's engine;
                                                 each operation reads every way it writes
delete of an entry under move during a rekey     the delete wins; a later lookup misses
insert during a rekey                            checks old and new placements and the
                                                 stash, and places under the new seed only
lookup seed load and rekey start                 in request order: a load during the rekey
                                                 is refused
shard seed load and the first update             the update wins if the core side took it
                                                 first: the load is then refused (reason 4)
status read and updates in flight                order free
===============================================  ===========================================

Resets
------

Each reset is asynchronous at its pin and is released inside the block on
the second edge of its own clock.

``core_rst_n`` resets the core-side control state, the rekey state and the
update path, leaves no seed loaded, and sets the current-slot pointer to 0.
After release the block clears every SRAM row (256 cycles, all macros
together). ``req_ready`` falls with the pin and stays low until the clear has
finished. It rises within 261 core cycles of the release. Requests in flight
are lost without a response, and no response appears from the first core
edge of the reset on.

A pulse shorter than a cycle is legal, also one that holds no edge of its
clock. The block stretches it, and ``req_ready`` and ``upd_ready`` are low at
the first edge after it, so a request or update offered there waits and is
taken once the port opens. This holds for a pulse that falls at least 0.8 ns
(``core_rst_n``) or 1.4 ns (``slow_rst_n``) before that edge, which covers the
port's output budget. A pulse that falls later can leave the port open at
that edge, and a transfer taken there is lost. A response shown at the first core edge after a
core pulse that held no core edge belongs to a request taken before it and
is delivered.

``slow_rst_n`` resets the update path alone: the slow-side port logic and
both crossing queues. Lookups, seeds and the table are not touched.

Either reset discards the updates and update responses queued in the update
path, without a response. An update that a partition has started always
finishes, so a table never holds half a relocation, but its response is
dropped. ``upd_ready`` falls with ``slow_rst_n`` and ``upd_rsp_valid`` is
low from the first slow edge of a slow reset, also at power-on when every
register starts unknown. Both fall within three slow edges after
``core_rst_n`` falls. An update taken in that window is discarded without a
response. An update response can still leave in that window, and none
leaves after it until the next update is taken. After either reset both
sides of the update path release together, and ``upd_ready`` rises only
after that and after the SRAM clear. The first update taken after
``upd_ready`` rises is served normally.

At power-on both resets must be asserted together for at least four slow
cycles, so that the reset handshake of the update path starts from values
that its synchronizers have taken from their sources.

Partition ports
---------------

The partition ``sess_part`` is a hardened block, placed eight times. Its
ports face the top's column bank and are registered on both sides.

===================  =====  ===  ==============================================
Port                 Width  Dir  Function
===================  =====  ===  ==============================================
``core_clk``         1      in   core clock
``core_rst_n``       1      in   synchronous reset from the top, active low
``lk_valid``         1      in   lookup bus operation present
``lk_op``            3      in   0 lookup, 1 status, 2 seed, 3 rekey start, 4 flip
``lk_dual``          1      in   lookup reads the secondary buckets too
``lk_index``         32     in   7:0 T0 and 15:8 T1 primary buckets,
                                 23:16 T0 and 31:24 T1 secondary buckets;
                                 bit 0 is the slot for a seed operation
``lk_data``          128    in   key in 111:0, or the seed
``rs_valid``         1      out  result present
``rs_data``          32     out  result word, as ``rsp_data`` with partition 0
``up_valid``         1      in   update offered
``up_ready``         1      out  partition takes an update at this edge
``up_delete``        1      in   1 delete, 0 insert
``up_tag``           4      in   update tag
``up_epoch``         2      in   update path reset epoch
``up_entry``         128    in   key and handle
``ur_valid``         1      out  update response offered
``ur_ready``         1      in   top takes the response at this edge
``ur_status``        4      out  update status, 0 to 4
``ur_tag``           4      out  tag of the update
``ur_epoch``         2      out  epoch of the update
``st_ready``         1      out  SRAM clear finished
``st_walk_done``     1      out  walk finished in this rekey
``st_mover_fail``    1      out  mover paused
``st_reserve_used``  1      out  stash reserve in use
``scan_en``          1      in   scan shift enable
``test_mode``        1      in   scan test mode
``scan_in``          2      in   scan chain inputs
``scan_out``         2      out  scan chain outputs
===================  =====  ===  ==============================================

Every lookup bus operation gives exactly one result on ``rs_data``, in the
order of the operations: a lookup gives hit or miss, a status operation the
partition status word, and seed, rekey start and flip give done. The top
issues an operation only against a credit, so the partition never stalls
the lookup bus. ``up_ready`` and ``ur_valid`` come from flops, and so does
the top's ``ur_ready``.
