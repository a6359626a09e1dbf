diff --git a/tb/README.rst b/tb/README.rst
index ad19390..47fdcaa 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,106 +39,156 @@ the run (interface chapter, Resets). The outputs seen at the first edge of
 each clock still hold the start values of their flops and are not checked,
 so a run can start from any flop state.
 
+Reset pulses
+~~~~~~~~~~~~
+
+A reset pulse shorter than a cycle is legal, and the block stretches it
+(interface chapter, Resets). A pin that falls and rises again between two
+edges of its clock is such a pulse, and the first edge after it is the first
+edge of that reset, although the pin is high there. The transfer rule is the
+same as at any other edge: a request or update is taken at an edge at which
+valid, ready and its port's reset pin are high, and each one taken at or
+after the first edge after a pulse must get exactly one correct response. So
+that nothing is taken while the logic behind the port is in reset,
+``req_ready`` after a core pulse and ``upd_ready`` after a slow pulse must
+be low at the first and the second edge after it, and a port that is ready
+at the first edge fails the run. A response seen at that first edge was
+driven before the pulse and must answer, in order, a request or update taken
+before it. The others taken before the pulse are lost without a response,
+and no response may show at the second edge. After a core pulse
+``req_ready`` stays low through the SRAM clear as after a long core reset.
+The three slow edges in which the update port may still see a core reset
+late count from the fall of ``core_rst_n``, so a core pulse that holds no
+slow edge closes the update port as a long core reset does, and an update
+taken in those edges is discarded.
+
 Runs
 ----
 
-=============== ============================================================= ============================================
-Run             Checks                                                        Figures
-=============== ============================================================= ============================================
-``workload``    fill to 90% from the case files, then one request per cycle   ``req_per_kcycle``,
-                through a full rekey with a block status read every 64        ``rekey_cycles`` (resolution 64
-                requests; every result against the model                      requests)
-``latency``     isolated lookups at rest and after the flip with the engine   ``lookup_latency``,
-                idle, each of which must take the model's latency             ``rekey_lookup_latency``
-                (``model_latency.hex``, 9), and isolated lookups into         (the longest isolated lookup outside
-                partition 6 while its engine searches and writes paths in a   and during the rekey)
-                group of full buckets, which may wait one cycle more. During
-                a rekey each isolated lookup must take the latency of its
-                case (Lookups during a rekey, below), within the limit of 12.
-                Then isolated inserts into a crowded partition, whose latency
-                during a rekey may exceed the one at rest by two mover steps
-                of 10 cycles, one for the old probe and a slow cycle on each
-                crossing
-``reset_core``  core reset in mid-traffic on both ports, ports closed through
-                the reset and the SRAM clear, first access at the first ready
-                cycle, table and seeds gone after it. Then both resets with
-                ``test_mode`` low and high: in test mode ``req_ready`` rises
-                2 cycles sooner after the core reset pin, ``upd_ready`` 1 to
-                3 slow cycles sooner after the slow one, and the block works
-                in both
-``reset_slow``  slow reset during a long cuckoo insert with tag 7 and lookups
-                running, tag 7 reused at once, one response per new update,
-                a lookup taken at the first core edge after the release,
-                table and seeds kept
-``single_flow`` flows of 150 to 300 lookups into partition 5 at one request   ``single_flow_idle_req_per_kcycle``,
-                per cycle, each with a status read of the partition right     ``single_flow_req_per_kcycle``,
-                ahead of it and right behind it. Every whole period of 10     ``single_flow_rekey_req_per_kcycle``,
-                cycles from the fourth response of a flow to its last must    ``single_flow_rekey_alone_req_per_kcycle``,
-                hold the rate of the slot arbiter: 10 lookups with the engine ``single_flow_rekey_passed_req_per_kcycle``
-                idle, 10 while long inserts into a closed group of full       (lookups answered per 1,000 cycles
-                buckets wait (one running when the flow starts, one arriving  of the measured periods)
-                during it), exactly 5 in a walk under seed B with host
-                updates and in one under seed C without, for keys whose old
-                buckets both lie above 191, and 10 in both walks for keys
-                whose old buckets both lie below 16 once the cursor has
-                passed bucket 15. No update of the partition may answer from
-                32 cycles after the first status read up to the second, and
-                the cursor may move by one bucket at most. After the flow
-                every update that waited must answer with its status, and the
-                mover must pass bucket 15 and finish the walk. No lookup of a
-                flow at 10 in 10 may exceed the latency limit, and the idle
-                flow may not stall the port
-``stash``       one bucket pair filled in every partition, the host share of
-                the stash, then full; handles replaced in the ways and in
-                both stash entries, and a freed stash entry kept free by
-                replacements. The retry that follows a delete from the pair
-                moves a stash entry into the table under lookups of that key
-                in every cycle. Then in every partition a rekey whose mover
-                fills the pair and the stash pauses on the last entry, where
-                every handle is replaced, the reserve entries' among them,
-                until a delete; the reserve in use afterwards refuses the
-                next rekey start until deletes free it
-``refusals``    every refusal reason and update status 5 and 6, and a shard
-                seed load racing the first insert at six delays
-``credits``     back-to-back lookups into one partition during a rekey;       ``credits_rekey_req_per_kcycle``,
-                ``req_ready`` must fall and nothing is lost or reordered.     ``credits_req_per_kcycle``
-                Then a shorter burst of hits and misses into each other
-                partition during the same rekey
-``mover``       deletes next to the cursor, inserts behind it and handle
-                replacements during a rekey, then a second rekey with seed C
-``status``      partition and block status fields at rest, right behind the
-                rekey start, through a walk and after the flip; the table
-                stays non-empty until a reset
-``paths``       inserts into a closed group of full buckets holding a few
-                escape keys, the same buckets in every partition, under
-                lookups into partition 0 in runs of 1 to 8 with 1 to 3 idle
-                cycles after each, whose free cycles the engine takes; each
-                outcome (path, stash or full) and the stash occupancy must be
-                the same in every partition and match the eight walks of the
-                specified search for some start of the victim counter, and
-                every key is found once after the paths and after deletes;
-                then four groups of 16 full bucket pairs with one escape
-                each, entered by a key whose path has at least three victims
-                for every counter start, and all their keys deleted and
-                missed. Last, after a reset, eight chains of full buckets in
-                every partition, each of which makes a chosen one of the
-                eight walks win with 31 victims from T0 or 32 from T1. In
-                each bucket of a chain only the way that the walk takes leads
-                on, and the other ways lead into closed pairs of full
-                buckets, so a victim written from a wrong stack position
-                leaves a key outside its buckets. Each long insert in
-                partition 0 must finish within the engine's cycle table (5
-                cycles a walk step, 6 for each two victims written) plus 16
-                cycles. Every key is then found, and the keys on the paths
-                are deleted and missed
-``fill``        three fills of one partition from the model's case files
-                (``fill_*.hex``), each under its own shard and lookup seed
-                and up to the model's first refused insert. Every response
-                must equal the model's, the first full answer must come at
-                the model's index, the partition status at the end (entries,
-                stash occupancy) must equal the model's, and every key is
-                then found with its handle or, the refused one, missed
-=============== ============================================================= ============================================
+================= ============================================================= ============================================
+Run               Checks                                                        Figures
+================= ============================================================= ============================================
+``workload``      fill to 90% from the case files, then one request per cycle   ``req_per_kcycle``,
+                  through a full rekey with a block status read every 64        ``rekey_cycles`` (resolution 64
+                  requests; every result against the model                      requests)
+``latency``       isolated lookups at rest and after the flip with the engine   ``lookup_latency``,
+                  idle, each of which must take the model's latency             ``rekey_lookup_latency``
+                  (``model_latency.hex``, 9), and isolated lookups into         (the longest isolated lookup outside
+                  partition 6 while its engine searches and writes paths in a   and during the rekey)
+                  group of full buckets, which may wait one cycle more. During
+                  a rekey each isolated lookup must take the latency of its
+                  case (Lookups during a rekey, below), within the limit of 12.
+                  Then isolated inserts into a crowded partition, whose latency
+                  during a rekey may exceed the one at rest by two mover steps
+                  of 10 cycles, one for the old probe and a slow cycle on each
+                  crossing
+``reset_core``    core reset in mid-traffic on both ports, ports closed through
+                  the reset and the SRAM clear, first access at the first ready
+                  cycle, table and seeds gone after it. Then both resets with
+                  ``test_mode`` low and high: in test mode ``req_ready`` rises
+                  2 cycles sooner after the core reset pin, ``upd_ready`` 1 to
+                  3 slow cycles sooner after the slow one, and the block works
+                  in both
+``reset_slow``    slow reset during a long cuckoo insert with tag 7 and lookups
+                  running, tag 7 reused at once, one response per new update,
+                  a lookup taken at the first core edge after the release,
+                  table and seeds kept
+``single_flow``   flows of 150 to 300 lookups into partition 5 at one request   ``single_flow_idle_req_per_kcycle``,
+                  per cycle, each with a status read of the partition right     ``single_flow_req_per_kcycle``,
+                  ahead of it and right behind it. Every whole period of 10     ``single_flow_rekey_req_per_kcycle``,
+                  cycles from the fourth response of a flow to its last must    ``single_flow_rekey_alone_req_per_kcycle``,
+                  hold the rate of the slot arbiter: 10 lookups with the engine ``single_flow_rekey_passed_req_per_kcycle``
+                  idle, 10 while long inserts into a closed group of full       (lookups answered per 1,000 cycles
+                  buckets wait (one running when the flow starts, one arriving  of the measured periods)
+                  during it), exactly 5 in a walk under seed B with host
+                  updates and in one under seed C without, for keys whose old
+                  buckets both lie above 191, and 10 in both walks for keys
+                  whose old buckets both lie below 16 once the cursor has
+                  passed bucket 15. No update of the partition may answer from
+                  32 cycles after the first status read up to the second, and
+                  the cursor may move by one bucket at most. After the flow
+                  every update that waited must answer with its status, and the
+                  mover must pass bucket 15 and finish the walk. No lookup of a
+                  flow at 10 in 10 may exceed the latency limit, and the idle
+                  flow may not stall the port
+``stash``         one bucket pair filled in every partition, the host share of
+                  the stash, then full; handles replaced in the ways and in
+                  both stash entries, and a freed stash entry kept free by
+                  replacements. The retry that follows a delete from the pair
+                  moves a stash entry into the table under lookups of that key
+                  in every cycle. Then in every partition a rekey whose mover
+                  fills the pair and the stash pauses on the last entry, where
+                  every handle is replaced, the reserve entries' among them,
+                  until a delete; the reserve in use afterwards refuses the
+                  next rekey start until deletes free it
+``refusals``      every refusal reason and update status 5 and 6, and a shard
+                  seed load racing the first insert at six delays
+``credits``       back-to-back lookups into one partition during a rekey;       ``credits_rekey_req_per_kcycle``,
+                  ``req_ready`` must fall and nothing is lost or reordered.     ``credits_req_per_kcycle``
+                  Then a shorter burst of hits and misses into each other
+                  partition during the same rekey
+``mover``         deletes next to the cursor, inserts behind it and handle
+                  replacements during a rekey, then a second rekey with seed C
+``status``        partition and block status fields at rest, right behind the
+                  rekey start, through a walk and after the flip; the table
+                  stays non-empty until a reset
+``paths``         inserts into a closed group of full buckets holding a few
+                  escape keys, the same buckets in every partition, under
+                  lookups into partition 0 in runs of 1 to 8 with 1 to 3 idle
+                  cycles after each, whose free cycles the engine takes; each
+                  outcome (path, stash or full) and the stash occupancy must be
+                  the same in every partition and match the eight walks of the
+                  specified search for some start of the victim counter, and
+                  every key is found once after the paths and after deletes;
+                  then four groups of 16 full bucket pairs with one escape
+                  each, entered by a key whose path has at least three victims
+                  for every counter start, and all their keys deleted and
+                  missed. Last, after a reset, eight chains of full buckets in
+                  every partition, each of which makes a chosen one of the
+                  eight walks win with 31 victims from T0 or 32 from T1. In
+                  each bucket of a chain only the way that the walk takes leads
+                  on, and the other ways lead into closed pairs of full
+                  buckets, so a victim written from a wrong stack position
+                  leaves a key outside its buckets. Each long insert in
+                  partition 0 must finish within the engine's cycle table (5
+                  cycles a walk step, 6 for each two victims written) plus 16
+                  cycles. Every key is then found, and the keys on the paths
+                  are deleted and missed
+``fill``          three fills of one partition from the model's case files
+                  (``fill_*.hex``), each under its own shard and lookup seed
+                  and up to the model's first refused insert. Every response
+                  must equal the model's, the first full answer must come at
+                  the model's index, the partition status at the end (entries,
+                  stash occupancy) must equal the model's, and every key is
+                  then found with its handle or, the refused one, missed
+``update_stream`` 1,200 keys in partition 6 and 800 in the others, then a rekey ``update_stream_cursor_advance``,
+                  to seed B under deletes of absent keys of partition 6, one    ``update_stream_deletes_answered`` (buckets
+                  offered at every slow edge for 10,000 cycles, with no lookups passed and deletes answered in the 10,000
+                  and a status read of the partition at the start and the end   cycles of the full-rate stream),
+                  of the stream. Every delete must answer not found, the cursor ``update_stream_quarter_cursor_advance``
+                  must advance by at least 32 buckets during the stream, and
+                  the flip must come within 30,000 cycles after it, after which
+                  every key is found. Then the same in a rekey to seed C with
+                  one delete every 20 slow cycles, about a quarter of the
+                  engine's rate, and a floor of 64 buckets (Host updates during
+                  a rekey, below)
+``reset_pulse``   core and slow reset pulses that hold no edge of their clock,
+                  each at four phases of the cycle and with the other port idle
+                  and busy. Lookups are offered at every core edge and inserts
+                  at every slow edge. The pin falls 40, 300, 480 or 700 ps
+                  after a core edge that took a lookup for 151 to 300 ps, or
+                  40, 600, 1,000 or 1,450 ps after a slow edge that took an
+                  insert (the first edge after a stall, so that the port would
+                  be ready at the next) for 380 to 700 ps, and rises at least
+                  43 ps before the next edge. The port must be closed at the
+                  first edge after the pulse (Reset pulses, above), and the
+                  transfer offered there must wait and be taken and answered
+                  once the port opens: a miss after a core pulse, which clears
+                  the table and the seeds, and inserted after a slow pulse,
+                  which keeps them. After a core pulse the block status shows
+                  no seed and an empty table, and after a slow pulse every key
+                  is found
+================= ============================================================= ============================================
 
 Every run also prints ``FIGURE cycles``.
 
@@ -199,6 +249,34 @@ partition until all but partition 3 have finished, and the walk done case is
 taken in those while partition 3 stays paused. Deletes of the thirteen keys
 then let the rekey finish with an empty stash.
 
+Host updates during a rekey
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The interface chapter (Latency and rate) names one thing that keeps a
+partition's engine off its SRAMs, a lookup in every cycle, and nothing lets a
+stream of updates stop a rekey. ``update_stream`` therefore holds the engine
+to this bound: after it takes a host update during a walk that is not
+paused, it takes no other host update until the mover has started a step or
+moved its cursor, so the mover gets at least every other engine operation.
+
+Under the full-rate stream (one delete offered at every slow edge for 10,000
+core cycles) an engine that keeps the bound passed 123 to 131 buckets of
+partition 6 with 369 to 372 deletes answered, over bench seeds 1 to 6. The
+floor of 32 buckets lies well below that, although those buckets still hold
+about 150 of the partition's entries to move. The engine of release 1.1
+answered 907 or 908 deletes in that stream and left the cursor at 0.
+
+The quarter-rate stream offers one delete every 20 slow cycles (37.5 core
+cycles, about a quarter of the rate at which the engine of release 1.1
+answered them). Both engines passed 150 to 155 buckets under it, so that
+part checks that the walk and the flip go on under a lighter load, and does
+not tell the two apart. Its floor is 64 buckets.
+
+A cursor that reads lower at the end of a stream than at its start, the
+walk done bit, or a flip seen right after the stream counts as every bucket
+passed. A paused mover fails the run, because a partition at 1,200 of 2,048
+ways should never pause it.
+
 Mutants
 -------
 
diff --git a/tb/sess_tb.sv b/tb/sess_tb.sv
index 1f25027..d824946 100644
--- a/tb/sess_tb.sv
+++ b/tb/sess_tb.sv
@@ -175,6 +175,37 @@ module sess_tb;
   bit core_clear_pending = 0;
   longint core_ready_delay = -1;
 
+  // Reset pulses that hold no edge of their own clock. The first edge after
+  // such a pulse is the first edge of that reset: its port must not be ready
+  // there, and the transfer rule (valid, ready and the port's reset pin high)
+  // still decides what that edge takes. A request or update taken there is
+  // kept and must get its one response like any other.
+  bit core_pin_fell = 0;
+  int core_pulse_edge = 0;
+  int core_pulses = 0;
+  int core_pulse_held = -1;
+  int core_pulse_taken[$];
+  int core_pulse_answers = 0;
+  longint last_request_take = -1;
+  int core_fall_slow_edges = -1;
+  bit slow_pin_fell = 0;
+  int slow_pulse_edge = 0;
+  int slow_pulses = 0;
+  int slow_pulse_held = -1;
+  int slow_pulse_taken[$];
+  int slow_pulse_answers = 0;
+  longint last_update_take = -1;
+  longint last_update_stall = -1;
+
+  always @(negedge core_rst_n) begin
+    core_pin_fell = 1;
+    core_fall_slow_edges = 0;
+  end
+
+  always @(negedge slow_rst_n) begin
+    slow_pin_fell = 1;
+  end
+
   always @(posedge core_clk) begin
     core_cycle++;
     if (verbose && rsp_valid) begin
@@ -190,6 +221,20 @@ module sess_tb;
       core_reset_edges = 0;
     end
 
+    // a pin that fell since the last edge and is high again held no edge
+    if (core_rst_n && core_pin_fell) begin
+      core_pulse_edge = 1;
+      core_pulses++;
+      core_release_cycle = core_cycle - 1;
+      core_clear_pending = 1;
+      core_pulse_held = req_valid ? request_queue[0].ticket : -1;
+    end else if (core_pulse_edge == 1) begin
+      core_pulse_edge = 2;
+    end else begin
+      core_pulse_edge = 0;
+    end
+    core_pin_fell = 0;
+
     // the first edge still shows the start state, which no reset has cleared
     if (core_reset_edges >= 2) begin
       if (req_ready) begin
@@ -198,16 +243,25 @@ module sess_tb;
       if (rsp_valid) begin
         fail($sformatf("response %h while core_rst_n is low", rsp_data));
       end
+    end else if (core_pulse_edge == 2 && rsp_valid) begin
+      fail($sformatf("response %h at the second core edge after a core reset pulse", rsp_data));
     end else if (rsp_valid && core_cycle > 1) begin
+      // at the first edge after a pulse, the answer to a request taken before it
       check_response();
+      if (core_pulse_edge == 1) begin
+        core_pulse_answers++;
+      end
     end
 
     // requests in flight are lost at a core reset
-    if (core_reset_edges == 1) begin
+    if (core_reset_edges == 1 || core_pulse_edge == 1) begin
       expect_queue.delete();
     end
 
-    if (core_rst_n && core_clear_pending && req_ready) begin
+    if (core_pulse_edge == 1 && req_ready) begin
+      fail($sformatf("req_ready high at the first core edge after a core reset pulse that held no core edge%s",
+                     req_valid ? ", which takes the request offered there" : ""));
+    end else if (core_rst_n && core_clear_pending && req_ready) begin
       core_clear_pending = 0;
       core_ready_delay = core_cycle - 1 - core_release_cycle;
       if (core_cycle - 1 - core_release_cycle < CLEAR_CYCLES) begin
@@ -230,6 +284,10 @@ module sess_tb;
       request_t item;
       item = request_queue.pop_front();
       accept_cycle[item.ticket] = core_cycle;
+      last_request_take = core_cycle;
+      if (core_pulse_edge == 1) begin
+        core_pulse_taken.push_back(item.ticket);
+      end
       expect_queue.push_back(item);
       if (measuring && item.ticket >= measure_from) begin
         taken_edges++;
@@ -346,6 +404,22 @@ module sess_tb;
     end else begin
       core_reset_slow_edges = 0;
     end
+    // counted from the fall of the pin, so that a core pulse shorter than a
+    // slow cycle has the same window of three slow edges as a long reset
+    if (core_fall_slow_edges >= 0 && core_fall_slow_edges < 1000000) begin
+      core_fall_slow_edges++;
+    end
+
+    if (slow_rst_n && slow_pin_fell) begin
+      slow_pulse_edge = 1;
+      slow_pulses++;
+      slow_pulse_held = upd_valid ? update_queue[0].ticket : -1;
+    end else if (slow_pulse_edge == 1) begin
+      slow_pulse_edge = 2;
+    end else begin
+      slow_pulse_edge = 0;
+    end
+    slow_pin_fell = 0;
 
     if (slow_reset_edges >= 2) begin
       if (upd_ready) begin
@@ -354,26 +428,51 @@ module sess_tb;
       if (upd_rsp_valid) begin
         fail($sformatf("update response %h while slow_rst_n is low", upd_rsp_data));
       end
+    end else if (slow_pulse_edge == 2 && upd_rsp_valid) begin
+      fail($sformatf("update response %h at the second slow edge after a slow reset pulse", upd_rsp_data));
     end else if (upd_rsp_valid && slow_cycle > 1) begin
+      // at the first edge after a pulse, the answer to an update taken before it
       check_update_response();
+      if (slow_pulse_edge == 1) begin
+        slow_pulse_answers++;
+      end
+    end
+
+    // updates taken before a slow pulse are discarded, those taken after it are not
+    if (slow_pulse_edge == 1) begin
+      discard_outstanding();
+    end
+    if (slow_pulse_edge == 1 && upd_ready) begin
+      fail($sformatf("upd_ready high at the first slow edge after a slow reset pulse that held no slow edge%s",
+                     upd_valid ? ", which takes the update offered there" : ""));
+    end
+    if (slow_pulse_edge == 2 && upd_ready) begin
+      fail("upd_ready high at the second slow edge after a slow reset pulse");
     end
 
     // the slow side may learn of a core reset up to three slow edges late
     if (core_reset_slow_edges >= 4 && upd_ready) begin
       fail("upd_ready high more than three slow edges into a core reset");
     end
-    if (core_rst_n && core_clear_pending && upd_ready) begin
+    if (core_rst_n && core_clear_pending && core_fall_slow_edges >= 4 && upd_ready) begin
       fail("upd_ready rose before the SRAM clear finished");
     end
 
+    if (upd_valid && !upd_ready && slow_rst_n) begin
+      last_update_stall = slow_cycle;
+    end
     if (upd_valid && upd_ready && slow_rst_n) begin
       update_t item;
       item = update_queue.pop_front();
       update_taken[item.ticket] = core_cycle;
+      last_update_take = slow_cycle;
+      if (slow_pulse_edge == 1) begin
+        slow_pulse_taken.push_back(item.ticket);
+      end
       outstanding.push_back(item);
     end
 
-    if (slow_reset_edges == 1 || core_reset_slow_edges == 3) begin
+    if (slow_reset_edges == 1 || core_fall_slow_edges == 3) begin
       discard_outstanding();
     end
   end
@@ -874,6 +973,8 @@ module sess_tb;
       "status": run_status();
       "paths": run_paths();
       "fill": run_fill();
+      "update_stream": run_update_stream();
+      "reset_pulse": run_reset_pulse();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/sess_tb_runs.svh b/tb/sess_tb_runs.svh
index b898578..68ac6d5 100644
--- a/tb/sess_tb_runs.svh
+++ b/tb/sess_tb_runs.svh
@@ -2358,3 +2358,373 @@
                c, partition, design_refusal, model_refusal, part_entries(word), part_stash(word));
     end
   endtask
+
+  // Host updates during a rekey. A stream of deletes of absent keys into one
+  // partition, offered at every slow edge, may not hold its walk off: after
+  // the engine takes a host update in a walk that is not paused, the mover
+  // starts a step or moves its cursor before the next one (interface, Latency
+  // and rate: only a lookup in every cycle keeps the engine off its SRAMs).
+  localparam int STREAM_PARTITION = 6;
+  localparam int STREAM_KEYS_IN = 1200;
+  localparam int STREAM_KEYS_OUT = 800;
+  localparam int STREAM_CYCLES = 10000;
+  localparam int STREAM_FLOOR = 32;
+  localparam int STREAM_QUARTER_GAP = 20;
+  localparam int STREAM_QUARTER_FLOOR = 64;
+  localparam int STREAM_REKEY_BOUND = 30000;
+
+  bit stream_on = 0;
+  int stream_tickets[$];
+  int stream_idle_edges;
+
+  // With gap 0 the queue always holds an offered delete, so upd_valid is high
+  // at every slow edge. Otherwise one delete is offered every gap slow edges.
+  task automatic delete_stream(int partition, int gap);
+    int wait_edges = 0;
+    stream_idle_edges = 0;
+    while (stream_on) begin
+      @(posedge slow_clk);
+      wait_edges++;
+      if (!upd_valid && stream_tickets.size() > 0) begin
+        stream_idle_edges++;
+      end
+      while (stream_on && (gap == 0 ? update_queue.size() < 2 : (wait_edges >= gap && update_queue.size() == 0))) begin
+        key_t key;
+        do begin
+          key = key_in(partition);
+        end while (model_handle.exists(key));
+        stream_tickets.push_back(delete_key(key));
+        wait_edges = 0;
+      end
+    end
+  endtask
+
+  // buckets that a walk passed between two status reads of its partition
+  function automatic int walk_advance(logic [31:0] first, logic [31:0] last, bit flipped);
+    if (flipped || last[25] || part_cursor(last) < part_cursor(first)) begin
+      return 256 - part_cursor(first);
+    end
+    return part_cursor(last) - part_cursor(first);
+  endfunction
+
+  // One rekey to the seed given under a delete stream of STREAM_CYCLES core
+  // cycles, then the rekey's end and a lookup of every key.
+  task automatic stream_rekey(string what, int seed_index, int gap, int floor, key_t keys[$],
+                              output int advance, output int answered);
+    int partition = STREAM_PARTITION;
+    int ticket;
+    longint start;
+    longint stop;
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] word;
+    bit flipped;
+
+    void'(seed_load(0, seeds[seed_index]));
+    ticket = rekey_start();
+    wait_response(ticket);
+
+    stream_tickets.delete();
+    stream_on = 1;
+    start = core_cycle;
+    fork
+      delete_stream(partition, gap);
+    join_none
+    partition_status(partition, first, 0);
+    wait (core_cycle >= start + STREAM_CYCLES);
+    partition_status(partition, last, 0);
+    stop = core_cycle;
+    stream_on = 0;
+    block_status(word);
+    flipped = !rekey_running;
+
+    answered = 0;
+    foreach (stream_tickets[i]) begin
+      if (update_response_cycle.exists(stream_tickets[i]) && update_response_cycle[stream_tickets[i]] <= stop) begin
+        answered++;
+      end
+    end
+    advance = walk_advance(first, last, flipped);
+    $display("%s: partition %0d status %h at the start of the stream and %h after %0d cycles, block status %h",
+             what, partition, first, last, stop - start, word);
+    $display("%s: %0d deletes offered, %0d answered in the stream, cursor advanced by %0d buckets (floor %0d)",
+             what, stream_tickets.size(), answered, advance, floor);
+    if (gap == 0 && stream_idle_edges > 0) begin
+      fail($sformatf("bench, %s: upd_valid low at %0d slow edges of the stream", what, stream_idle_edges));
+    end
+    if (first[27] || last[27]) begin
+      fail($sformatf("%s: mover of partition %0d paused in a table at %0d of 2048 entries", what, partition,
+                     keys_in_partition(partition)));
+    end
+    if (advance < floor) begin
+      fail($sformatf("%s: the walk of partition %0d advanced %0d buckets (cursor %0d to %0d) in %0d cycles of host deletes, %0d answered, below the floor of %0d: host updates hold the rekey off",
+                     what, partition, advance, part_cursor(first), part_cursor(last), stop - start, answered, floor));
+    end
+
+    // every delete answers not found (checked with its response), and the rekey ends
+    wait_updates();
+    while (rekey_running && core_cycle < stop + STREAM_REKEY_BOUND) begin
+      core_wait(64);
+      block_status(word);
+    end
+    if (rekey_running) begin
+      fail($sformatf("%s: no flip within %0d cycles after the delete stream stopped (block status %h)",
+                     what, STREAM_REKEY_BOUND, word));
+    end else begin
+      $display("%s: flip seen %0d cycles after the stream stopped", what, core_cycle - stop);
+    end
+    check_all_keys(keys);
+  endtask
+
+  task automatic run_update_stream();
+    int partition = STREAM_PARTITION;
+    key_t keys[$];
+    int others = 0;
+    int advance;
+    int answered;
+    int quarter_advance;
+    int quarter_answered;
+    logic [31:0] word;
+    watchdog_cycles = 160000;
+
+    reset_all();
+    load_seeds(seeds[0], seeds[1]);
+    for (int i = 0; i < STREAM_KEYS_IN + STREAM_KEYS_OUT; i++) begin
+      key_t key;
+      if (i % 5 < 3) begin
+        key = key_in(partition);
+      end else begin
+        key = key_in((partition + 1 + others % 7) % 8);
+        others++;
+      end
+      keys.push_back(key);
+      void'(insert_key(key, random_handle()));
+    end
+    wait_updates();
+    partition_status(partition, word);
+    $display("fill: %0d keys in partition %0d, %0d in the others, at cycle %0d", keys_in_partition(partition),
+             partition, keys.size() - keys_in_partition(partition), core_cycle);
+
+    stream_rekey("full-rate stream", 2, 0, STREAM_FLOOR, keys, advance, answered);
+    stream_rekey("quarter-rate stream", 3, STREAM_QUARTER_GAP, STREAM_QUARTER_FLOOR, keys, quarter_advance,
+                 quarter_answered);
+    $display("FIGURE update_stream_cursor_advance %0d", advance);
+    $display("FIGURE update_stream_deletes_answered %0d", answered);
+    $display("FIGURE update_stream_quarter_cursor_advance %0d", quarter_advance);
+  endtask
+
+  // Reset pulses that hold no edge of their own clock, at a few phases of the
+  // cycle, with the other port idle and busy. The monitor checks the port at
+  // the first edge after each pulse and keeps what it takes there.
+  bit pulse_updates_on = 0;
+  int pulse_rotation = 0;
+
+  // Inserts of new keys, one offered at every slow edge. They go to the
+  // partitions in turn, so that each engine has eight slow cycles for an
+  // insert and the update queue does not fill: the port stays ready at
+  // every edge, as it must be for a pulse to test it.
+  task automatic insert_stream();
+    while (pulse_updates_on) begin
+      @(posedge slow_clk);
+      while (pulse_updates_on && update_queue.size() < 2) begin
+        void'(insert_key(key_in(pulse_rotation % 8), random_handle()));
+        pulse_rotation++;
+      end
+    end
+  endtask
+
+  // core_rst_n falls fall_ps after a core edge that took a request and rises
+  // width_ps later. What the ports still offer waits through the reset and
+  // finds an empty table without seeds.
+  task automatic core_reset_pulse(int fall_ps, int width_ps);
+    longint edge_cycle;
+    do begin
+      @(posedge core_clk);
+      #(fall_ps / 1000.0);
+    end while (last_request_take != core_cycle);
+    edge_cycle = core_cycle;
+    core_rst_n = 1'b0;
+    traffic_on = 0;
+    pulse_updates_on = 0;
+    model_core_reset();
+    foreach (request_queue[i]) begin
+      request_queue[i].value = miss_word(0);
+      request_queue[i].mask = 32'hf8ff_ffff;
+      request_queue[i].has_alt = 0;
+    end
+    foreach (update_queue[i]) begin
+      update_queue[i].status_ok = 16'(1 << ST_NO_SEED);
+      update_queue[i].partition = 0;
+      update_queue[i].any_partition = 0;
+    end
+    #(width_ps / 1000.0);
+    core_rst_n = 1'b1;
+    if (core_cycle != edge_cycle) begin
+      fail("bench: the core reset pulse held a core edge");
+    end
+  endtask
+
+  // slow_rst_n falls fall_ps after a slow edge that took an update and rises
+  // width_ps later. The port closes for a slow edge now and then while the
+  // update queue is full, so the edge chosen is one that follows such a
+  // stall: the queue has just made room, and the port is ready at the next
+  // edge too, as it must be for the pulse to test it. A port that never
+  // stalls has the pulse after any edge that took an update.
+  task automatic slow_reset_pulse_short(int fall_ps, int width_ps);
+    longint edge_cycle;
+    longint since = slow_cycle;
+    do begin
+      @(posedge slow_clk);
+      #(fall_ps / 1000.0);
+    end while (last_update_take != slow_cycle || (last_update_stall != slow_cycle - 1 && slow_cycle - since < 64));
+    edge_cycle = slow_cycle;
+    slow_rst_n = 1'b0;
+    pulse_updates_on = 0;
+    #(width_ps / 1000.0);
+    slow_rst_n = 1'b1;
+    if (slow_cycle != edge_cycle) begin
+      fail("bench: the slow reset pulse held a slow edge");
+    end
+  endtask
+
+  // Waits at most limit core cycles for the ports to take what they hold and
+  // for every answer, then fails for each transfer left without its response.
+  task automatic pulse_settle(string what, int limit);
+    longint deadline = core_cycle + limit;
+    wait ((request_queue.size() == 0 && expect_queue.size() == 0 && update_queue.size() == 0
+           && outstanding.size() == 0) || core_cycle > deadline);
+    if (request_queue.size() != 0) begin
+      fail($sformatf("%s: %0d requests still offered %0d cycles after the pulse", what, request_queue.size(), limit));
+      request_queue.delete();
+    end
+    if (update_queue.size() != 0) begin
+      fail($sformatf("%s: %0d updates still offered %0d cycles after the pulse", what, update_queue.size(), limit));
+      update_queue.delete();
+    end
+    foreach (expect_queue[i]) begin
+      int ticket = expect_queue[i].ticket;
+      bit at_pulse = 0;
+      foreach (core_pulse_taken[k]) begin
+        at_pulse |= core_pulse_taken[k] == ticket;
+      end
+      fail($sformatf("%s: request %0d (%h), taken at cycle %0d%s, got no response", what, ticket,
+                     expect_queue[i].data, accept_cycle[ticket],
+                     at_pulse ? ", the first core edge after the pulse" : ""));
+    end
+    expect_queue.delete();
+    foreach (outstanding[i]) begin
+      int ticket = outstanding[i].ticket;
+      bit at_pulse = 0;
+      foreach (slow_pulse_taken[k]) begin
+        at_pulse |= slow_pulse_taken[k] == ticket;
+      end
+      fail($sformatf("%s: update %0d (%h), taken at core cycle %0d%s, got no response", what, ticket,
+                     outstanding[i].data, update_taken[ticket],
+                     at_pulse ? ", the first slow edge after the pulse" : ""));
+    end
+    discard_outstanding();
+  endtask
+
+  task automatic core_pulse_trial(int fall_ps, int width_ps, bit updates_busy, key_t keys[$]);
+    key_t gone[$];
+    int pulses = core_pulses;
+    string what = $sformatf("core pulse at %0d ps for %0d ps, update port %s", fall_ps, width_ps,
+                            updates_busy ? "busy" : "idle");
+    logic [31:0] word;
+
+    traffic_keys = keys;
+    traffic_on = 1;
+    fork
+      lookup_traffic();
+    join_none
+    if (updates_busy) begin
+      pulse_updates_on = 1;
+      fork
+        insert_stream();
+      join_none
+    end
+    core_wait(40);
+    core_reset_pulse(fall_ps, width_ps);
+    core_wait(2);
+    if (core_pulses != pulses + 1 || core_pulse_held < 0) begin
+      fail($sformatf("bench, %s: no request offered at the first core edge after the pulse", what));
+    end
+    pulse_settle(what, 1000);
+    if (core_pulse_held >= 0 && !response_word.exists(core_pulse_held) && !accept_cycle.exists(core_pulse_held)) begin
+      fail($sformatf("%s: request %0d, offered at the first core edge after the pulse, was never taken", what,
+                     core_pulse_held));
+    end
+    $display("%s: request offered at the first edge after the pulse taken at cycle %0d, %0d cycles after the pulse",
+             what, accept_cycle.exists(core_pulse_held) ? accept_cycle[core_pulse_held] : -1,
+             accept_cycle.exists(core_pulse_held) ? accept_cycle[core_pulse_held] - core_release_cycle : -1);
+
+    // the table and the seeds are gone
+    block_status(word);
+    load_seeds(seeds[0], seeds[1]);
+    for (int i = 0; i < 4; i++) begin
+      gone.push_back(keys[i]);
+    end
+    check_all_keys(gone);
+  endtask
+
+  task automatic slow_pulse_trial(int fall_ps, int width_ps, bit lookups_busy, key_t keys[$]);
+    int pulses = slow_pulses;
+    longint deadline;
+    string what = $sformatf("slow pulse at %0d ps for %0d ps, request port %s", fall_ps, width_ps,
+                            lookups_busy ? "busy" : "idle");
+
+    if (lookups_busy) begin
+      traffic_keys = keys;
+      traffic_on = 1;
+      fork
+        lookup_traffic();
+      join_none
+    end
+    pulse_updates_on = 1;
+    fork
+      insert_stream();
+    join_none
+    core_wait(40);
+    slow_reset_pulse_short(fall_ps, width_ps);
+    repeat (2) @(posedge slow_clk);
+    if (slow_pulses != pulses + 1 || slow_pulse_held < 0) begin
+      fail($sformatf("bench, %s: no update offered at the first slow edge after the pulse", what));
+    end
+    // lookups go on until the held update has been taken
+    deadline = core_cycle + 2000;
+    wait (update_queue.size() == 0 || core_cycle > deadline);
+    core_wait(20);
+    traffic_on = 0;
+    pulse_settle(what, 1000);
+    if (slow_pulse_held >= 0 && !update_response.exists(slow_pulse_held) && !update_taken.exists(slow_pulse_held)) begin
+      fail($sformatf("%s: update %0d, offered at the first slow edge after the pulse, was never taken", what,
+                     slow_pulse_held));
+    end
+    $display("%s: update offered at the first edge after the pulse taken at core cycle %0d",
+             what, update_taken.exists(slow_pulse_held) ? update_taken[slow_pulse_held] : -1);
+    resolve_unsure();
+    check_all_keys(keys);
+  endtask
+
+  task automatic run_reset_pulse();
+    int core_phases[4][2] = '{'{40, 151}, '{300, 250}, '{480, 300}, '{700, 200}};
+    int slow_phases[4][2] = '{'{40, 441}, '{600, 500}, '{1000, 700}, '{1450, 380}};
+    key_t keys[$];
+    watchdog_cycles = 40000;
+
+    // A slow pulse keeps the table and the seeds, and a core pulse clears
+    // them, after which its trial loads the seeds again.
+    reset_all();
+    load_seeds(seeds[0], seeds[1]);
+    for (int busy = 0; busy < 2; busy++) begin
+      for (int i = 0; i < 4; i++) begin
+        keys.delete();
+        fill_random(24, keys);
+        wait_updates();
+        slow_pulse_trial(slow_phases[i][0], slow_phases[i][1], 1'(busy), keys);
+        core_pulse_trial(core_phases[i][0], core_phases[i][1], 1'(busy), keys);
+      end
+    end
+    $display("%0d core and %0d slow reset pulses, %0d and %0d with a response at the first edge after them",
+             core_pulses, slow_pulses, core_pulse_answers, slow_pulse_answers);
+  endtask
