diff --git a/tb/README.rst b/tb/README.rst
index 47fdcaa..92601b5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,7 +88,23 @@ Run               Checks
                   ``test_mode`` low and high: in test mode ``req_ready`` rises
                   2 cycles sooner after the core reset pin, ``upd_ready`` 1 to
                   3 slow cycles sooner after the slow one, and the block works
-                  in both
+                  in both. Last, after a reset of both pins with ``test_mode``
+                  low, core and slow reset pulses that hold no edge of their
+                  clock, each at four phases of the cycle and with the other
+                  port idle and busy. Lookups are offered at every core edge
+                  and inserts at every slow edge. The pin falls 40, 300, 480 or
+                  700 ps after a core edge that took a lookup for 151 to
+                  300 ps, or 40, 600, 1,000 or 1,450 ps after a slow edge that
+                  took an insert (the first edge after a stall, so that the
+                  port would be ready at the next) for 380 to 700 ps, and rises
+                  at least 43 ps before the next edge. The port must be closed
+                  at the first edge after the pulse (Reset pulses, above), and
+                  the transfer offered there must wait and be taken and
+                  answered once the port opens: a miss after a core pulse,
+                  which clears the table and the seeds, and inserted after a
+                  slow pulse, which keeps them. After a core pulse the block
+                  status shows no seed and an empty table, and after a slow
+                  pulse every key is found
 ``reset_slow``    slow reset during a long cuckoo insert with tag 7 and lookups
                   running, tag 7 reused at once, one response per new update,
                   a lookup taken at the first core edge after the release,
@@ -127,8 +143,20 @@ Run               Checks
                   ``req_ready`` must fall and nothing is lost or reordered.     ``credits_req_per_kcycle``
                   Then a shorter burst of hits and misses into each other
                   partition during the same rekey
-``mover``         deletes next to the cursor, inserts behind it and handle
-                  replacements during a rekey, then a second rekey with seed C
+``mover``         deletes next to the cursor, inserts behind it and handle      ``update_stream_cursor_advance``,
+                  replacements during a rekey, then a second rekey with seed C. ``update_stream_deletes_answered`` (buckets
+                  After a reset of both pins, 1,200 keys in partition 6 and 800 passed and deletes answered in the 10,000
+                  in the others, then a rekey to seed B under deletes of absent cycles of the full-rate stream),
+                  keys of partition 6, one offered at every slow edge for       ``update_stream_quarter_cursor_advance``
+                  10,000 cycles, with no lookups and a status read of the
+                  partition at the start and the end of the stream. Every
+                  delete must answer not found, the cursor must advance by at
+                  least 32 buckets during the stream, and the flip must come
+                  within 30,000 cycles after it, after which every key is
+                  found. Then the same in a rekey to seed C with one delete
+                  every 20 slow cycles, about a quarter of the engine's rate,
+                  and a floor of 64 buckets (Host updates during a rekey,
+                  below)
 ``status``        partition and block status fields at rest, right behind the
                   rekey start, through a walk and after the flip; the table
                   stays non-empty until a reset
@@ -161,37 +189,16 @@ Run               Checks
                   the model's index, the partition status at the end (entries,
                   stash occupancy) must equal the model's, and every key is
                   then found with its handle or, the refused one, missed
-``update_stream`` 1,200 keys in partition 6 and 800 in the others, then a rekey ``update_stream_cursor_advance``,
-                  to seed B under deletes of absent keys of partition 6, one    ``update_stream_deletes_answered`` (buckets
-                  offered at every slow edge for 10,000 cycles, with no lookups passed and deletes answered in the 10,000
-                  and a status read of the partition at the start and the end   cycles of the full-rate stream),
-                  of the stream. Every delete must answer not found, the cursor ``update_stream_quarter_cursor_advance``
-                  must advance by at least 32 buckets during the stream, and
-                  the flip must come within 30,000 cycles after it, after which
-                  every key is found. Then the same in a rekey to seed C with
-                  one delete every 20 slow cycles, about a quarter of the
-                  engine's rate, and a floor of 64 buckets (Host updates during
-                  a rekey, below)
-``reset_pulse``   core and slow reset pulses that hold no edge of their clock,
-                  each at four phases of the cycle and with the other port idle
-                  and busy. Lookups are offered at every core edge and inserts
-                  at every slow edge. The pin falls 40, 300, 480 or 700 ps
-                  after a core edge that took a lookup for 151 to 300 ps, or
-                  40, 600, 1,000 or 1,450 ps after a slow edge that took an
-                  insert (the first edge after a stall, so that the port would
-                  be ready at the next) for 380 to 700 ps, and rises at least
-                  43 ps before the next edge. The port must be closed at the
-                  first edge after the pulse (Reset pulses, above), and the
-                  transfer offered there must wait and be taken and answered
-                  once the port opens: a miss after a core pulse, which clears
-                  the table and the seeds, and inserted after a slow pulse,
-                  which keeps them. After a core pulse the block status shows
-                  no seed and an empty table, and after a slow pulse every key
-                  is found
 ================= ============================================================= ============================================
 
 Every run also prints ``FIGURE cycles``.
 
+The ``reset_core`` and ``mover`` runs hold several parts, which run one after
+the other in one simulation. Each part starts with a reset of both pins, so it
+does not rely on the table, seeds or rekey state that the part before it
+leaves. The check for outstanding responses that ends a run also ends each
+part, and in both runs the watchdog of the last part counts from its start.
+
 The floors of ``single_flow`` are shown to fail by ``make starve-lookups``.
 It applies ``tests/patches/starve_lookups.patch``, a slot arbiter in which a
 requesting engine always goes first, to a copy of the RTL in ``build/starve``,
@@ -254,22 +261,22 @@ Host updates during a rekey
 
 The interface chapter (Latency and rate) names one thing that keeps a
 partition's engine off its SRAMs, a lookup in every cycle, and nothing lets a
-stream of updates stop a rekey. ``update_stream`` therefore holds the engine
+stream of updates stop a rekey. The ``mover`` run therefore holds the engine
 to this bound: after it takes a host update during a walk that is not
 paused, it takes no other host update until the mover has started a step or
 moved its cursor, so the mover gets at least every other engine operation.
 
 Under the full-rate stream (one delete offered at every slow edge for 10,000
-core cycles) an engine that keeps the bound passed 123 to 131 buckets of
-partition 6 with 369 to 372 deletes answered, over bench seeds 1 to 6. The
+core cycles) an engine that keeps the bound passed 123 to 127 buckets of
+partition 6 with 364 to 371 deletes answered, over bench seeds 1 to 6. The
 floor of 32 buckets lies well below that, although those buckets still hold
 about 150 of the partition's entries to move. The engine of release 1.1
 answered 907 or 908 deletes in that stream and left the cursor at 0.
 
 The quarter-rate stream offers one delete every 20 slow cycles (37.5 core
 cycles, about a quarter of the rate at which the engine of release 1.1
-answered them). Both engines passed 150 to 155 buckets under it, so that
-part checks that the walk and the flip go on under a lighter load, and does
+answered them). Both engines passed 146 to 155 buckets under it, so that
+stream checks that the walk and the flip go on under a lighter load, and does
 not tell the two apart. Its floor is 64 buckets.
 
 A cursor that reads lower at the end of a stream than at its start, the
diff --git a/tb/sess_tb.sv b/tb/sess_tb.sv
index d824946..4de2214 100644
--- a/tb/sess_tb.sv
+++ b/tb/sess_tb.sv
@@ -589,6 +589,17 @@ module sess_tb;
     core_wait(4);
   endtask
 
+  // Also ends each part of a run that holds several, because the next part
+  // starts with a reset, which would drop what is still outstanding unseen.
+  task automatic check_drained(string message);
+    drain();
+    core_wait(32);
+    if (expect_queue.size() != 0 || outstanding.size() != 0) begin
+      fail(message);
+    end
+    $display("part over at core cycle %0d", core_cycle);
+  endtask
+
   // table model
   function automatic int partition_of(key_t key);
     return int'(key_hash::toeplitz(shard_seed, key) [2:0]);
@@ -962,27 +973,28 @@ module sess_tb;
       "latency": run_latency();
       "reset_core": begin
         run_reset_core();
+        check_drained("responses still outstanding at the end of the core reset part");
         run_test_mode();
+        check_drained("responses still outstanding at the end of the test mode part");
+        run_reset_pulse();
       end
       "reset_slow": run_reset_slow();
       "single_flow": run_single_flow();
       "stash": run_stash();
       "refusals": run_refusals();
       "credits": run_credits();
-      "mover": run_mover();
+      "mover": begin
+        run_mover();
+        check_drained("responses still outstanding at the end of the mover part");
+        run_update_stream();
+      end
       "status": run_status();
       "paths": run_paths();
       "fill": run_fill();
-      "update_stream": run_update_stream();
-      "reset_pulse": run_reset_pulse();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
-    drain();
-    core_wait(32);
-    if (expect_queue.size() != 0 || outstanding.size() != 0) begin
-      fail("responses still outstanding at the end of the run");
-    end
+    check_drained("responses still outstanding at the end of the run");
     $display("FIGURE cycles %0d", core_cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
diff --git a/tb/sess_tb_runs.svh b/tb/sess_tb_runs.svh
index 68ac6d5..c8959e5 100644
--- a/tb/sess_tb_runs.svh
+++ b/tb/sess_tb_runs.svh
@@ -2485,8 +2485,10 @@
     int quarter_advance;
     int quarter_answered;
     logic [31:0] word;
-    watchdog_cycles = 160000;
 
+    // This part follows the mover part in one simulation, so the watchdog
+    // counts from here, and the reset drops the table and seeds left by it.
+    watchdog_cycles = core_cycle + 160000;
     reset_all();
     load_seeds(seeds[0], seeds[1]);
     for (int i = 0; i < STREAM_KEYS_IN + STREAM_KEYS_OUT; i++) begin
@@ -2710,7 +2712,18 @@
     int core_phases[4][2] = '{'{40, 151}, '{300, 250}, '{480, 300}, '{700, 200}};
     int slow_phases[4][2] = '{'{40, 441}, '{600, 500}, '{1000, 700}, '{1450, 380}};
     key_t keys[$];
-    watchdog_cycles = 40000;
+    int core_pulses_before = core_pulses;
+    int slow_pulses_before = slow_pulses;
+    int core_answers_before = core_pulse_answers;
+    int slow_answers_before = slow_pulse_answers;
+
+    // This part follows the test mode part in one simulation, so the watchdog
+    // counts from here. Test mode is cleared again before the reset, because
+    // it takes each reset straight from its pin and the pulses need the
+    // synchronizers.
+    watchdog_cycles = core_cycle + 40000;
+    @(negedge core_clk);
+    test_mode = 1'b0;
 
     // A slow pulse keeps the table and the seeds, and a core pulse clears
     // them, after which its trial loads the seeds again.
@@ -2726,5 +2739,6 @@
       end
     end
     $display("%0d core and %0d slow reset pulses, %0d and %0d with a response at the first edge after them",
-             core_pulses, slow_pulses, core_pulse_answers, slow_pulse_answers);
+             core_pulses - core_pulses_before, slow_pulses - slow_pulses_before,
+             core_pulse_answers - core_answers_before, slow_pulse_answers - slow_answers_before);
   endtask
