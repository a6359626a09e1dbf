diff --git a/model/gen_fill_cases.py b/model/gen_fill_cases.py
index aa31345..e79fc42 100644
--- a/model/gen_fill_cases.py
+++ b/model/gen_fill_cases.py
@@ -8,7 +8,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from sess_hash import solve_keys  # noqa: E402
 from sess_model import (  # noqa: E402
     BUCKETS, DONE_CURRENT_SEED, DONE_SHARD_SEED, FULL, LATENCY, OP_SEED_LOAD, OP_STATUS_READ,
-    REKEY_LATENCY, RSP_DONE, SEED_LOOKUP, SEED_SHARD, STASH_DEPTH, UPD_INSERT, WAYS, SessionCache,
+    REKEY_LATENCY, ENGINE_WAIT, RSP_DONE, SEED_LOOKUP, SEED_SHARD, STASH_DEPTH, UPD_INSERT, WAYS,
+    SessionCache,
     request_word, response, update_word,
 )
 
@@ -79,8 +80,9 @@ def main():
         print("fill %d: partition %d refused insert %d, %d entries held (%.1f%%), %d in the stash"
               % (index, case[2], len(words) - 1, held, 100.0 * held / (2 * BUCKETS * WAYS), stash))
     write_hex("fill_cases.hex", cases, 32, command)
-    write_hex("model_latency.hex", [LATENCY, REKEY_LATENCY], 2, command)
-    print("lookup latency %d, during a rekey %d" % (LATENCY, REKEY_LATENCY))
+    write_hex("model_latency.hex", [LATENCY, REKEY_LATENCY, ENGINE_WAIT], 2, command)
+    print("lookup latency %d, during a rekey %d, and up to %d more while the engine goes first"
+          % (LATENCY, REKEY_LATENCY, ENGINE_WAIT))
 
 
 if __name__ == "__main__":
diff --git a/model/murphi/README.rst b/model/murphi/README.rst
index c5f1386..59de942 100644
--- a/model/murphi/README.rst
+++ b/model/murphi/README.rst
@@ -66,11 +66,13 @@ was stopped there.
 Pipeline model
 --------------
 
-The model steps one core cycle per rule. Each cycle takes one lookup bus
-operation (a lookup of key A, B or the absent key C, a rekey start or a
-flip) and at most one update (insert or delete of A, B or D). It holds both
-sub-tables, the stash with its delayed release, the lookup pipeline, the
-slot arbiter with the engine's wait counter, the update engine one
+The model steps one core cycle per rule. Each cycle can bring one lookup
+bus operation (a lookup of key A, B or the absent key C, a rekey start or a
+flip) and one update (insert or delete of A, B or D). A lookup enters the
+head of the lookup queue, and a rekey start or flip issues only while the
+head is empty and no second read is pending. The model holds both
+sub-tables, the stash with its delayed release, the queue head with its wait
+flag, the lookup pipeline, the slot arbiter, the update engine one
 operation at a time, the mover with its cursor and pause, and the stash
 retry.
 
@@ -80,31 +82,55 @@ Item                        Design                     Model
 sub-tables                  2 x 256 buckets x 4 ways   2 x 2 buckets x 1 way
 keys                        any                        A, B, D and absent C
 stash, reserve              ``STASH_DEPTH``, 2         2, 1
-engine wait limit           8 cycles                   2 cycles
+lookup queue                12 operations              the head only
+cursor                      0 to 255, final flag       0 to 2
 cuckoo path depth           ``PATH_DEPTH``             1 move
 stash release delay         3 cycles                   3 cycles
 ==========================  =========================  =================
 
 Seed 0 sends every key to bucket 0 of both sub-tables, so the third key
 needs the stash or a path. Seed 1 spreads the keys. A rekey alternates
-between the two.
+between the two. Cursor 2 stands for the stash retry that ends the walk,
+in which the design's cursor has wrapped to 0 and its final flag is set.
 
-A lookup reads the table when it takes its SRAM cycle (two cycles in a
-row during a rekey, old buckets first), and compares the captured data and
-the live stash two cycles after its last read. An engine operation takes
-its reads in the SRAM cycles that lookups leave free, decides at its last
-read and then writes one way per free cycle, in the order of its plan. A
-lookup that starts while its key is present must hit, a lookup that starts
-while its key is absent must miss, and an update of the key in flight
-releases the lookup from both.
+The slot arbiter gives each cycle to the second read of a dual lookup, else
+to the head lookup if a lookup read took the previous cycle or the lookup
+has waited a cycle, else to a requesting engine, else to the head lookup. A
+lookup reads the table in the cycle it is granted. During a rekey that
+read is of its new buckets, and its old buckets follow in the next cycle
+unless the walk is done or the cursor, as it stands in the cycle of the
+first read, has passed both old buckets. The lookup compares the captured
+data and the live stash two cycles after its last read. An engine operation
+takes its reads in the cycles that the arbiter grants it, decides at its
+last read and then writes one way per granted cycle, in the order of its
+plan. A lookup that starts while its key is present must hit, a lookup that
+starts while its key is absent must miss, and an update of the key in
+flight releases the lookup from both.
 
 Invariants check that every table copy sits in a bucket that lookups read,
 that a key has one copy once the engine is idle (a stash copy waiting for
 its release aside), that the cursor has passed only buckets that hold
-entries of the new seed, that the mover pauses only with the whole stash in
-use, and that the engine never waits past its limit. Deadlock detection is
-off, because an idle cycle always repeats its state; the wait limit and the
-bounded plan of every operation make the engine finish instead.
+entries of the new seed, and that the mover pauses only with the whole
+stash in use.
+
+Two more invariants check the arbiter. A lookup waits at most one cycle at
+the queue head, and a requesting engine waits only in cycles that a lookup
+read takes. The second is the form in which the model states that the
+engine is not starved when lookups leave gaps, since every cycle without a
+lookup read goes to a requesting engine. The model states no bound on the
+engine's wait, because the design has none while lookups follow each other,
+and a cover shows the engine waiting three cycles in a row. A liveness
+property checks that from every state the engine can still finish its
+operation. It holds because the lookups can stop, so it shows that the
+engine finishes in the cycles that lookups leave free, not that it finishes
+within a given time. Deadlock detection is off, because an idle cycle always
+repeats its state.
+
+A copy of the model with four more covers, run once, showed that a lookup
+of a present key is found with its old read left out by the cursor, also
+when only the stash holds the key, that the old read is left out during the
+final stash retry, and that a dual lookup finds a present key through its
+old read alone.
 
 Running
 -------
@@ -118,11 +144,13 @@ it under a limit of 300 s. A violation, a run past the limit or a missing
 =========================  ===============  ==============  ===========
 Model                      States           Rules fired     Time
 =========================  ===============  ==============  ===========
-``sess_messages.m``        41,526,113       234,197,059     189 s
-``sess_pipeline.m``        1,496,002        6,603,157       19 s
+``sess_messages.m``        41,526,113       234,197,059     156 s
+``sess_pipeline.m``        2,635,016        10,983,895      77 s
 =========================  ===============  ==============  ===========
 
-The times are from a shared machine with four threads.
+The figures are from ``make model`` runs of release 1.1 on a shared
+machine with four threads. Of the pipeline model's time, the search takes
+about a third and the liveness proof the rest.
 
 Cases found
 -----------
@@ -160,9 +188,9 @@ each is to become a bench test.
    keeps taking and dropping responses while the path is held.
 6. A dual lookup started when the engine had waited one cycle less than
    its limit, and its second read pushed the engine past the limit. Rule
-   broken: the engine keeps one SRAM cycle in nine. Fix: a dual lookup does
-   not start once the engine has waited 7 cycles, as the slot arbiter in
-   the specification states.
+   broken: the engine keeps one SRAM cycle in nine. Fix in release 1.0: a
+   dual lookup did not start once the engine had waited 7 cycles. The slot
+   arbiter of release 1.1 has no such limit.
 7. The RTL handshake before its fix, core reset during a slow hold. The
    reset pulled ``core_ack`` low, the slow side released on it, and after
    the reset ``core_ack`` rose again from a late copy of the old hold. The
@@ -186,11 +214,12 @@ Checks seen to fail
 
 Each rule below was removed from a copy of its model, which was then run
 at the size above or, for the first two rows, at a budget of seven with a
-two-bit epoch.
+two-bit epoch. The pipeline rows were run on the model of release 1.1. The
+message rows were not run again.
 
-=============================================  ===========  ================================================
+=============================================  ===========  =====================================================
 Rule removed                                   Model        Result
-=============================================  ===========  ================================================
+=============================================  ===========  =====================================================
 ``core_ack`` kept through a core reset         messages     update read from an empty queue entry
 hold starts only with ``core_ack`` seen low    messages     update read from an empty queue entry
 updates wait for every current-slot load       messages     update placed under a seed the top does not use
@@ -206,10 +235,31 @@ path writes the victim before the new key      pipeline     present keys are hel
 insert during a rekey probes old buckets       pipeline     a key has one home once the engine is idle
 stash entry released after the table write     pipeline     lookup missed a present key
 (freed in the write cycle instead)
+old read left out only with both old buckets   pipeline     lookup missed a present key
+passed (one is enough instead)
+head lookup first after one waiting cycle      pipeline     a lookup waits at most one cycle at the queue head
+(after two instead)
+engine takes the cycles that lookups leave     pipeline     the engine waits only for lookup reads
+(not while a lookup waits at the head)
+lookups first after a lookup read or a         pipeline     the engine waits three cycles in a row, not hit
+waiting cycle (engine always first, head
+invariant removed)
+engine granted after the last lookup (kept     pipeline     the engine can finish its operation, violated
+off the SRAM, engine invariant removed)
 delete frees a stash copy awaiting release     pipeline     not found, see below
 host inserts leave the mover reserve           pipeline     not found, see below
 rekey start refused with the reserve in use    pipeline     not found, see below
-=============================================  ===========  ================================================
+=============================================  ===========  =====================================================
+
+In the copy that leaves out the old read once the cursor has passed either
+old bucket, the model inserts B under seed 1 into bucket 1 of T0, starts
+the rekey back to seed 0, lets the mover pass bucket 0 and looks up B. The
+lookup reads only its new bucket 0 and misses the copy in bucket 1, which
+the cursor has not reached.
+
+Two copies with changed rules pass. One reads the old buckets before the
+new ones, as release 1.0 did, and one reads both seeds during the stash
+retry that ends the walk.
 
 Left out
 --------
@@ -234,5 +284,21 @@ one entry, a rekey start waits for the reserve) are present but never
 decide an outcome, and a delete never meets a stash copy awaiting release.
 The two reads of a dual lookup are back to back and nothing can come
 between them, so the order of the old and new reads cannot change a result
-in this design. Status reads, seed operations, the table clear and the
-engine's read latency are not modeled.
+in this design, and the copy that reads the old buckets first passes.
+Status reads, seed operations, the table clear and the engine's read
+latency are not modeled.
+
+The pipeline model holds only the head of the lookup queue, and a lookup
+arrives only when the head is empty. The bound of one waiting cycle is
+therefore that of the head, and a lookup queued behind others also waits
+for them. Because seed 0 sends every key to bucket 0, the cursor leaves out
+an old read before the final stash retry only in a rekey from seed 0. In a
+rekey from seed 1 every key has an old bucket 1, and only the final retry
+and walk done leave the old read out. The engine's command register, its
+tag pipeline, its reads of bucket c ahead of a step and its mask of placed
+ways are left out. The model moves the cursor at a read that finds bucket c
+placed after the step's last write, and it does not check when the design
+moves its cursor. The model does not check the lookup rate either. A copy in
+which a lookup that follows a lookup read no longer goes before the engine
+passes every check. That part of the rule only sets the rate, and the wait
+flag alone keeps every lookup within one cycle at the head.
diff --git a/model/murphi/sess_pipeline.m b/model/murphi/sess_pipeline.m
index 8bd9216..4e5d015 100644
--- a/model/murphi/sess_pipeline.m
+++ b/model/murphi/sess_pipeline.m
@@ -1,7 +1,7 @@
 const
   STASH: 2;
   RESERVE: 1;
-  WAIT_LIMIT: 2;
+  ENGINE_WAIT_SHOWN: 3;
   LOOKUP_SLOTS: 3;
   PLAN_DEPTH: 3;
   RELEASE_DELAY: 3;
@@ -57,8 +57,11 @@ var
   paused: boolean;
   retry_pending: boolean;
 
+  head: key_t;
+  head_wait: 0..2;
+  lookup_read: boolean;
   lookups: array[lookup_slot] of lookup_t;
-  sram_wait: 0..WAIT_LIMIT;
+  engine_wait: 0..ENGINE_WAIT_SHOWN;
 
   op: op_t;
   op_key: key_t;
@@ -154,6 +157,12 @@ begin
   return exists s: lookup_slot do !isundefined(lookups[s].key) & lookups[s].second_read end;
 end;
 
+-- cursor 2 stands for the stash retry that ends the walk, where the design's cursor has wrapped to 0 and its final flag leaves the old read out.
+function old_moved(key: key_t): boolean;
+begin
+  return walk_done | (bucket(current, key, 0) < cursor & bucket(current, key, 1) < cursor);
+end;
+
 
 -- engine plans
 
@@ -430,8 +439,8 @@ begin
     if !placed & isundefined(lookups[s].key) then
       lookups[s].key := key;
       lookups[s].table_hit := false;
-      read_for(lookups[s], current);
-      lookups[s].second_read := rekey;
+      read_for(lookups[s], new_seed());
+      lookups[s].second_read := rekey & !old_moved(key);
       lookups[s].countdown := 2;
       switch presence[key]
       case PRESENT: lookups[s].expect := MUST_HIT;
@@ -451,7 +460,7 @@ begin
   for s: lookup_slot do
     if !isundefined(lookups[s].key) then
       if lookups[s].second_read then
-        read_for(lookups[s], 1 - current);
+        read_for(lookups[s], current);
         lookups[s].second_read := false;
       elsif lookups[s].countdown > 1 then
         lookups[s].countdown := lookups[s].countdown - 1;
@@ -487,8 +496,11 @@ begin
   walk_done := false;
   paused := false;
   retry_pending := false;
+  head := NONE;
+  head_wait := 0;
+  lookup_read := false;
   undefine lookups;
-  sram_wait := 0;
+  engine_wait := 0;
   op := IDLE;
   undefine op_key;
   reads_left := 0;
@@ -509,44 +521,48 @@ end;
 ruleset input: input_t; update: update_t do
   rule "cycle"
     (input = NO_INPUT
-     | ((input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C) & lookups_left > 0 & !lookup_busy())
-     | (input = REKEY_START & rekeys_left > 0 & !rekey & !lookup_busy() & stash_used() <= STASH - RESERVE)
-     | (input = FLIP & rekey & walk_done & !lookup_busy()))
+     | ((input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C) & lookups_left > 0 & head = NONE)
+     | (input = REKEY_START & rekeys_left > 0 & !rekey & head = NONE & !lookup_busy() & stash_used() <= STASH - RESERVE)
+     | (input = FLIP & rekey & walk_done & head = NONE & !lookup_busy()))
     & (update = NO_UPDATE | (updates_left > 0 & op = IDLE & !retry_pending))
   ==>
-  var lookup_reads: boolean;
+  var second_read: boolean;
+  var engine_request: boolean;
+  var lookup_grant: boolean;
   var sram_free: boolean;
-  var key: key_t;
   begin
-    -- a lookup during a rekey holds the sram for two cycles, so it is held back one cycle earlier to keep the engine within its wait limit.
-    lookup_reads := lookup_busy();
-    if (input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C) & !lookup_busy() then
-      if sram_work() & (sram_wait = WAIT_LIMIT | (rekey & sram_wait + 1 = WAIT_LIMIT)) then
-        lookup_reads := false;
-      else
-        lookup_reads := true;
-        lookups_left := lookups_left - 1;
-        switch input
-        case LOOKUP_A: key := KEY_A;
-        case LOOKUP_B: key := KEY_B;
-        else key := KEY_C;
-        endswitch;
-      endif;
+    -- lookup into the queue head
+    switch input
+    case LOOKUP_A: head := KEY_A;
+    case LOOKUP_B: head := KEY_B;
+    case LOOKUP_C: head := KEY_C;
+    endswitch;
+    if input = LOOKUP_A | input = LOOKUP_B | input = LOOKUP_C then
+      lookups_left := lookups_left - 1;
     endif;
-    sram_free := !lookup_reads;
+
+    -- slot arbiter
+    second_read := lookup_busy();
+    engine_request := sram_work();
+    lookup_grant := !second_read & head != NONE & (lookup_read | head_wait > 0 | !engine_request);
+    sram_free := !second_read & !lookup_grant;
 
     -- pipeline and engine
     advance_lookups();
-    if lookup_reads & !isundefined(key) then
-      start_lookup(key);
+    if lookup_grant then
+      start_lookup(head);
+      head := NONE;
+      head_wait := 0;
+    elsif head != NONE & head_wait < 2 then
+      head_wait := head_wait + 1;
     endif;
-    if sram_work() then
-      if sram_free then
-        sram_wait := 0;
-      else
-        assert sram_wait < WAIT_LIMIT "update engine starved of sram cycles";
-        sram_wait := sram_wait + 1;
+    lookup_read := second_read | lookup_grant;
+    if engine_request & !sram_free then
+      if engine_wait < ENGINE_WAIT_SHOWN then
+        engine_wait := engine_wait + 1;
       endif;
+    else
+      engine_wait := 0;
     endif;
     execute(sram_free);
 
@@ -598,6 +614,21 @@ ruleset input: input_t; update: update_t do
 end;
 
 
+-- slot arbiter checks
+
+invariant "a lookup waits at most one cycle at the queue head"
+  head_wait <= 1;
+
+invariant "the engine waits only for lookup reads"
+  engine_wait = 0 | lookup_read;
+
+cover "the engine waits three cycles in a row"
+  engine_wait = ENGINE_WAIT_SHOWN;
+
+liveness "the engine can finish its operation"
+  op = IDLE;
+
+
 -- ordering rules and table checks
 
 invariant "a key has one home once the engine is idle"
diff --git a/model/sess_model.py b/model/sess_model.py
index 96cb071..3b9ed33 100644
--- a/model/sess_model.py
+++ b/model/sess_model.py
@@ -27,6 +27,9 @@ PIPELINE = [
 ]
 LATENCY = len(PIPELINE) - 1
 REKEY_LATENCY = LATENCY + 1
+# A lookup that neither follows a lookup read nor has waited a cycle lets a requesting engine go
+# first, so an isolated lookup can wait this many cycles while the engine runs.
+ENGINE_WAIT = 1
 
 # request operations and arguments
 OP_LOOKUP = 0
@@ -494,6 +497,12 @@ class SessionCache:
     def latency(self):
         return REKEY_LATENCY if self.rekey_running else LATENCY
 
+    def latency_range(self, engine_busy=False, old_read=True):
+        # the latency of an isolated lookup: a lookup of a rekey whose old buckets the mover has passed
+        # reads once, and a busy engine can go first for up to ENGINE_WAIT cycles
+        least = REKEY_LATENCY if self.rekey_running and old_read else LATENCY
+        return least, least + (ENGINE_WAIT if engine_busy else 0)
+
     # updates
 
     def update(self, word):
diff --git a/tests/cases/model_latency.hex b/tests/cases/model_latency.hex
index 7218c23..9dee412 100644
--- a/tests/cases/model_latency.hex
+++ b/tests/cases/model_latency.hex
@@ -1,4 +1,5 @@
 // generated by model/gen_fill_cases.py --seed 40517, do not edit
 09
 0a
+01
 ff
