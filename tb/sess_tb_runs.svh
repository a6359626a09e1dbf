  // background inserts and deletes of keys that no lookup reads
  bit updates_on = 0;
  key_t churn_keys[$];

  task automatic update_traffic(int partition = -1, int share = 0, int gap = 0, int count = -1);
    while (updates_on && count != 0) begin
      @(posedge slow_clk);
      repeat (gap) @(posedge slow_clk);
      if (updates_on && update_queue.size() < 2) begin
        count--;
        if (churn_keys.size() > 8 && $urandom_range(2) == 0) begin
          key_t key = churn_keys.pop_front();
          void'(delete_key(key));
        end else begin
          key_t key = (partition >= 0 && $urandom_range(99) < share) ? key_in(partition) : key_hash::random_key();
          churn_keys.push_back(key);
          void'(insert_key(key, random_handle()));
        end
      end
    end
  endtask

  function automatic logic [31:0] stream_status_value();
    logic [31:0] value = '0;
    value[31:28] = CODE_STATUS;
    value[BS_SHARD] = 1;
    value[BS_CURRENT] = 1;
    value[BS_NONEMPTY] = 1;
    return value;
  endfunction

  localparam logic [31:0] STREAM_STATUS_MASK = 32'hff00_00a3;

  // Status reads interleaved in a stream during a rekey: bit 4 falls once,
  // the next-loaded bit falls with it, the slot flips, and walk-done bits only rise.
  task automatic check_status_stream(int tickets[$], output int first_over);
    logic [31:0] previous = '0;
    first_over = -1;
    foreach (tickets[i]) begin
      logic [31:0] word;
      wait_response(tickets[i]);
      word = response_word[tickets[i]];
      if (i == 0 && !word[BS_REKEY]) begin
        fail($sformatf("block status %h: rekey not running right after its start", word));
      end
      if (word[BS_NEXT] != word[BS_REKEY]) begin
        fail($sformatf("block status %h: next-loaded and rekey-running bits disagree", word));
      end
      if (i > 0) begin
        if (word[BS_REKEY] && !previous[BS_REKEY]) begin
          fail($sformatf("block status %h: rekey running again after the flip", word));
        end
        if (word[BS_SLOT] != previous[BS_SLOT] && word[BS_REKEY] == previous[BS_REKEY]) begin
          fail($sformatf("block status %h: current slot changed without the flip", word));
        end
        if (word[BS_SLOT] == previous[BS_SLOT] && word[BS_REKEY] != previous[BS_REKEY]) begin
          fail($sformatf("block status %h: flip without a change of current slot", word));
        end
        if (word[BS_REKEY] && ((previous[23:16] & ~word[23:16]) != 0)) begin
          fail($sformatf("block status %h: a walk-done bit fell during the rekey", word));
        end
      end
      if (word[15:8] != 0) begin
        $display("note: block status %h shows a paused mover", word);
      end
      if (i > 0 && word[23:16] != previous[23:16] && word[BS_REKEY]) begin
        $display("walks done %b at request %0d, %0d cycles into the rekey", word[23:16], tickets[i],
                 accept_cycle[tickets[i]] - accept_cycle[tickets[0]]);
      end
      if (first_over < 0 && !word[BS_REKEY]) begin
        first_over = tickets[i];
      end
      previous = word;
    end
  endtask

  // workload from the case files
  logic [135:0] fill_words[FILL_WORDS + 1];
  logic [15:0] fill_responses[FILL_WORDS + 1];
  logic [135:0] lookup_words[LOOKUP_WORDS + 1];
  logic [31:0] lookup_responses[LOOKUP_WORDS + 1];

  task automatic check_case_files();
    for (int i = 0; i < FILL_WORDS; i++) begin
      key_t key = fill_words[i][127:16];
      if (fill_words[i] == '1 || fill_responses[i] == '1) begin
        fail($sformatf("fill list ends early at %0d", i));
        return;
      end
      if (fill_responses[i][15:12] != fill_words[i][131:128] || fill_responses[i][2:0] != 3'(partition_of(key))) begin
        fail($sformatf("fill case %0d: expected response %h disagrees with the key's tag or shard",
                       i, fill_responses[i]));
        return;
      end
    end
    for (int i = 0; i < LOOKUP_WORDS; i++) begin
      key_t key = lookup_words[i][111:0];
      if (lookup_words[i] == '1 || lookup_responses[i] == '1) begin
        fail($sformatf("lookup list ends early at %0d", i));
        return;
      end
      if (lookup_responses[i][26:24] != 3'(partition_of(key))) begin
        fail($sformatf("lookup case %0d: expected response %h disagrees with the key's shard",
                       i, lookup_responses[i]));
        return;
      end
    end
    if (fill_words[FILL_WORDS] != '1 || fill_responses[FILL_WORDS] != '1
        || lookup_words[LOOKUP_WORDS] != '1 || lookup_responses[LOOKUP_WORDS] != '1) begin
      fail("case lists do not end with the sentinel where expected");
    end
  endtask

  task automatic run_workload();
    int ticket;
    int rekey_ticket;
    int first_over;
    int status_tickets[$];
    logic [31:0] word;
    watchdog_cycles = 200000;

    $readmemh({cases_folder, "/wl_fill.hex"}, fill_words);
    $readmemh({cases_folder, "/wl_fill_rsp.hex"}, fill_responses);
    $readmemh({cases_folder, "/wl_lookup.hex"}, lookup_words);
    $readmemh({cases_folder, "/wl_lookup_rsp.hex"}, lookup_responses);
    shard_seed = seeds[0];
    check_case_files();
    if (errors != 0) begin
      return;
    end

    reset_all();
    load_seeds(seeds[0], seeds[1]);

    // fill to 90%
    for (int i = 0; i < FILL_WORDS; i++) begin
      void'(update_push(fill_words[i], 16'(1 << fill_responses[i][11:8]), int'(fill_responses[i][2:0])));
    end
    table_nonempty = 1;
    wait_updates();
    $display("fill done at core cycle %0d", core_cycle);

    // rekey under one request per cycle
    offered_edges = 0;
    taken_edges = 0;
    stalled_edges = 0;
    measuring = 1;
    void'(seed_load(0, seeds[2]));
    rekey_ticket = rekey_start();
    measure_from = rekey_ticket + 1;
    for (int i = 0; i < LOOKUP_WORDS; i++) begin
      if (i % STATUS_EVERY == 0) begin
        status_tickets.push_back(request_push(status_req(4'd8), stream_status_value(), STREAM_STATUS_MASK));
      end
      void'(request_push(lookup_words[i], lookup_responses[i]));
    end
    wait (request_queue.size() == 0);
    @(posedge core_clk);
    measuring = 0;
    wait_requests();

    check_status_stream(status_tickets, first_over);
    while (first_over < 0) begin
      core_wait(STATUS_EVERY);
      ticket = request_push(status_req(4'd8), stream_status_value(), STREAM_STATUS_MASK);
      wait_response(ticket);
      if (!response_word[ticket][BS_REKEY]) begin
        first_over = ticket;
      end
    end
    block_status(word);

    $display("stream: %0d requests taken in %0d cycles offered, %0d stalled", taken_edges, offered_edges,
             stalled_edges);
    // resolution: one block status read every 64 requests
    $display("FIGURE req_per_kcycle %0d", (taken_edges * 1000) / offered_edges);
    $display("FIGURE rekey_cycles %0d", accept_cycle[first_over] - accept_cycle[rekey_ticket]);
  endtask

  // the model's lookup latency outside and during a rekey
  logic [7:0] model_latency[3];

  task automatic run_latency();
    key_t present[$];
    key_t absent[$];
    int ticket;
    int latency;
    int worst = 0;
    int worst_rekey = 0;
    int best = 1000;
    int best_rekey = 1000;
    int during = 0;
    logic [31:0] word;
    watchdog_cycles = 60000;

    $readmemh({cases_folder, "/model_latency.hex"}, model_latency);
    if (model_latency[2] !== 8'hff || $isunknown({model_latency[0], model_latency[1]})) begin
      fail($sformatf("%s/model_latency.hex missing or without its end line", cases_folder));
      return;
    end

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    fill_random(64, present);
    for (int i = 0; i < 16; i++) begin
      absent.push_back(key_hash::random_key());
    end
    wait_updates();

    // isolated lookups, table at rest
    for (int i = 0; i < 16; i++) begin
      ticket = lookup_key(i % 2 ? present[i] : absent[i]);
      wait_response(ticket);
      worst = latency_of(ticket) > worst ? latency_of(ticket) : worst;
      best = latency_of(ticket) < best ? latency_of(ticket) : best;
      core_wait(3);
    end

    // isolated lookups during a rekey; a status read after each tells whether the rekey still ran
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    wait_response(ticket);
    while (rekey_running) begin
      ticket = lookup_key(during % 2 ? present[during % 64] : absent[during % 16]);
      wait_response(ticket);
      latency = latency_of(ticket);
      block_status(word);
      if (rekey_running) begin
        worst_rekey = latency > worst_rekey ? latency : worst_rekey;
        best_rekey = latency < best_rekey ? latency : best_rekey;
        during++;
      end
      core_wait(3);
    end
    if (during < 4) begin
      fail($sformatf("only %0d lookups fell inside the rekey", during));
    end

    // isolated lookups after the flip
    for (int i = 0; i < 16; i++) begin
      ticket = lookup_key(i % 2 ? present[i + 16] : absent[i]);
      wait_response(ticket);
      worst = latency_of(ticket) > worst ? latency_of(ticket) : worst;
      best = latency_of(ticket) < best ? latency_of(ticket) : best;
      core_wait(3);
    end

    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("lookup latency %0d above the limit of %0d", worst, LATENCY_LIMIT));
    end
    if (worst_rekey > REKEY_LATENCY_LIMIT) begin
      fail($sformatf("lookup latency during a rekey %0d above the limit of %0d", worst_rekey, REKEY_LATENCY_LIMIT));
    end
    $display("%0d lookups measured during the rekey", during);

    // every isolated lookup takes the model's latency
    if (best != model_latency[0] || worst != model_latency[0]) begin
      fail($sformatf("lookup latency %0d to %0d, the model's is %0d", best, worst, model_latency[0]));
    end
    if (best_rekey != model_latency[1] || worst_rekey != model_latency[1]) begin
      fail($sformatf("lookup latency during a rekey %0d to %0d, the model's is %0d", best_rekey, worst_rekey,
                     model_latency[1]));
    end

    // isolated inserts into a crowded partition, at rest and during a rekey
    begin
      key_t crowd[$];
      int rest_worst = 0;
      int rekey_worst = 0;
      int inserts = 0;
      for (int i = 0; i < 768; i++) begin
        key_t key = key_in(0);
        crowd.push_back(key);
        void'(insert_key(key, random_handle()));
      end
      wait_updates();
      for (int i = 0; i < 8; i++) begin
        ticket = insert_key(key_in(0), random_handle());
        wait (update_response.exists(ticket));
        latency = int'(update_response_cycle[ticket] - update_taken[ticket]);
        rest_worst = latency > rest_worst ? latency : rest_worst;
        core_wait(1 + $urandom_range(5));
      end
      void'(seed_load(0, seeds[3]));
      ticket = rekey_start();
      wait_response(ticket);
      while (rekey_running) begin
        ticket = insert_key(key_in(0), random_handle());
        wait (update_response.exists(ticket));
        latency = int'(update_response_cycle[ticket] - update_taken[ticket]);
        block_status(word);
        if (rekey_running) begin
          rekey_worst = latency > rekey_worst ? latency : rekey_worst;
          inserts++;
        end
        core_wait(1 + $urandom_range(7));
      end
      $display("update latency at rest %0d, during the rekey %0d over %0d inserts", rest_worst, rekey_worst, inserts);
      if (inserts < 16) begin
        fail($sformatf("only %0d inserts fell inside the rekey", inserts));
      end

      // A waiting update runs after the mover step in progress and at most one
      // more. Each step is allowed the 10 cycles of an insert during a rekey
      // with its clear, and each crossing one slow cycle (2 core cycles).
      if (rekey_worst > rest_worst + 1 + 2 * 10 + 4) begin
        fail($sformatf("update latency during a rekey %0d, more than two mover steps above the %0d at rest",
                       rekey_worst, rest_worst));
      end
    end
    $display("FIGURE lookup_latency %0d", worst);
    $display("FIGURE rekey_lookup_latency %0d", worst_rekey);
  endtask

  task automatic run_reset_core();
    key_t keys[$];
    key_t old_keys[$];
    int first_request;
    int first_update;
    int ticket;
    logic [31:0] word;
    watchdog_cycles = 20000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    fill_random(48, keys);
    wait_updates();

    // traffic on both ports
    traffic_keys = keys;
    traffic_on = 1;
    updates_on = 1;
    fork
      lookup_traffic();
      update_traffic();
    join_none
    core_wait(300);

    // core reset in mid-traffic
    traffic_on = 0;
    updates_on = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model_core_reset();

    // The request port is in reset, so its held request is replaced by the first
    // request after release. The update port is not, so its held update keeps its
    // word, and after release it must be refused for want of seeds.
    request_queue.delete();
    shard_seed = seeds[0];
    first_request = seed_load(1, seeds[0]);
    while (update_queue.size() > 1) begin
      void'(update_queue.pop_back());
    end
    if (update_queue.size() == 1) begin
      update_queue[0].status_ok = 16'(1 << ST_NO_SEED);
      update_queue[0].partition = 0;
    end
    core_wait(24);
    release_core_reset();
    if (update_queue.size() == 0) begin
      void'(insert_key(key_hash::random_key(), random_handle()));
    end
    first_update = update_queue[0].ticket;

    wait_response(first_request);
    if (accept_cycle[first_request] - core_release_cycle < CLEAR_CYCLES) begin
      fail("first request after the core reset taken before the SRAM clear");
    end
    wait (update_response.exists(first_update));
    $display("first request after release taken at cycle %0d, %0d cycles after release",
             accept_cycle[first_request], accept_cycle[first_request] - core_release_cycle);

    // the table and seeds are gone
    ticket = seed_load(0, seeds[1]);
    wait_response(ticket);
    block_status(word);
    old_keys = keys;
    check_all_keys(old_keys);
    keys.delete();
    foreach (old_keys[i]) begin
      if (i < 16) begin
        void'(insert_key(old_keys[i], random_handle()));
        keys.push_back(old_keys[i]);
      end
    end
    fill_random(16, keys);
    wait_updates();
    check_all_keys(keys);
    block_status(word);
  endtask

  task automatic run_reset_slow();
    key_t keys[$];
    key_t colliders[$];
    int delays[5] = '{1, 3, 5, 8, 12};
    int finished = 0;
    watchdog_cycles = 30000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    fill_random(40, keys);
    wait_updates();

    traffic_keys = keys;
    traffic_on = 1;
    fork
      lookup_traffic();
    join_none

    // each trial takes its own partition, so the long insert always finds room in the stash
    for (int trial = 0; trial < 5; trial++) begin
      int partition = trial + 1;
      int bucket_0 = $urandom_range(255);
      int bucket_1 = $urandom_range(255);
      key_t long_key;
      key_t reuse_key = key_in(partition);
      int long_ticket;
      int reuse_ticket;
      int first_lookup;
      longint release_cycle;

      for (int i = 0; i < 2 * 4; i++) begin
        key_t key = key_at(partition, 1, bucket_0, bucket_1);
        colliders.push_back(key);
        void'(insert_key(key, random_handle()));
      end
      wait_updates();
      foreach (colliders[i]) begin
        traffic_keys.push_back(colliders[i]);
      end
      long_key = key_at(partition, 1, bucket_0, bucket_1);

      // both buckets are full and every victim's other bucket is the full one,
      // so the insert searches the whole path depth before it takes the stash
      long_ticket = insert_key(long_key, random_handle(), 7);
      for (int i = 0; i < 3; i++) begin
        void'(insert_key(key_hash::random_key(), random_handle(), 8 + i));
      end
      wait (update_queue.size() == 0);
      repeat (delays[trial]) @(posedge slow_clk);

      @(negedge slow_clk);
      slow_rst_n = 1'b0;
      reuse_ticket = insert_key(reuse_key, random_handle(), 7);
      repeat (6) @(posedge slow_clk);

      // The lookup stream pauses for the release, so the lookup pushed with it
      // heads the port at the first core edge after the release.
      traffic_held = 1;
      wait (request_queue.size() == 0);
      @(posedge core_clk);
      #(0.1);
      slow_rst_n = 1'b1;
      release_cycle = core_cycle;
      first_lookup = lookup_key(keys[$urandom_range(keys.size() - 1)]);
      traffic_held = 0;

      wait_updates();
      repeat (40) @(posedge slow_clk);
      if (!update_response.exists(reuse_ticket)) begin
        fail("tag 7 insert after the slow reset got no response");
      end
      if (!accept_cycle.exists(first_lookup) || accept_cycle[first_lookup] != release_cycle + 1) begin
        fail("lookup offered at the first core edge after the slow reset not taken at that edge");
      end
      resolve_unsure();
      if (model_handle.exists(long_key)) begin
        finished++;
        $display("trial %0d: reset %0d slow cycles after the long insert, which finished", trial, delays[trial]);
      end else begin
        $display("trial %0d: reset %0d slow cycles after the long insert, which was dropped", trial, delays[trial]);
      end
      check_all_keys(colliders);
    end

    traffic_on = 0;
    if (finished == 0) begin
      fail("no trial reset the update path while the long insert ran in its partition");
    end
    check_all_keys(keys);
  endtask

  // one request per cycle, every lookup into one partition
  bit stream_on = 0;
  bit stream_status = 0;
  key_t stream_keys[$];
  int stream_lookups[$];
  int stream_statuses[$];

  task automatic single_stream();
    int sent = 0;
    while (stream_on) begin
      @(posedge core_clk);
      while (stream_on && request_queue.size() < 4) begin
        if (stream_status && sent % STATUS_EVERY == 0) begin
          stream_statuses.push_back(request_push(status_req(4'd8), stream_status_value(), STREAM_STATUS_MASK));
        end
        stream_lookups.push_back(lookup_key(stream_keys[$urandom_range(stream_keys.size() - 1)]));
        sent++;
      end
    end
  endtask

  function automatic int stream_responses(longint first, longint last);
    int count = 0;
    foreach (stream_lookups[i]) begin
      int ticket = stream_lookups[i];
      if (response_cycle.exists(ticket) && response_cycle[ticket] >= first && response_cycle[ticket] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int stream_lookups_between(int first_ticket, int last_ticket);
    int count = 0;
    foreach (stream_lookups[i]) begin
      count += stream_lookups[i] > first_ticket && stream_lookups[i] < last_ticket;
    end
    return count;
  endfunction

  // Lookup floors of the single flow. While lookups wait, the slot arbiter
  // gives the engine at most one cycle in each period of nine, so a window cut
  // to whole periods must answer at least floor_lookups lookups in each.
  localparam int ARBITER_PERIOD = 9;

  function automatic void check_floor(string what, longint first, longint last, int floor_lookups,
                                      inout int lookups, inout int cycles);
    int periods = int'((last - first + 1) / ARBITER_PERIOD);
    int count;
    if (periods < 1) begin
      fail($sformatf("%s: window of %0d cycles, shorter than one arbiter period", what, last - first + 1));
      return;
    end
    count = stream_responses(first, first + periods * ARBITER_PERIOD - 1);
    if (count < floor_lookups * periods) begin
      fail($sformatf("%s: %0d lookups in %0d cycles, below the floor of %0d in %0d", what, count,
                     periods * ARBITER_PERIOD, floor_lookups, ARBITER_PERIOD));
    end
    lookups += count;
    cycles += periods * ARBITER_PERIOD;
  endfunction

  // A rekey under the stream, with or without a bounded update load half into
  // the partition. It gives the tickets of the rekey start and of the last block
  // status that still shows the partition's walk running.
  task automatic single_flow_rekey(int partition, seed_t seed, bit updates, output int rekey_ticket,
                                   output int before_done);
    int done_ticket = -1;
    int first_over = -1;
    logic [31:0] word;
    before_done = -1;

    void'(seed_load(0, seed));
    stream_status = 1;
    rekey_ticket = rekey_start();
    if (updates) begin
      updates_on = 1;
      fork
        update_traffic(partition, 50, 15, 96);
      join_none
    end
    while (first_over < 0) begin
      @(posedge core_clk);
      foreach (stream_statuses[i]) begin
        int ticket = stream_statuses[i];
        if (ticket > rekey_ticket && response_word.exists(ticket)) begin
          if (done_ticket < 0 && response_word[ticket][16 + partition]) begin
            done_ticket = ticket;
          end
          if (done_ticket < 0) begin
            before_done = ticket;
          end
          if (first_over < 0 && !response_word[ticket][BS_REKEY]) begin
            first_over = ticket;
          end
        end
      end
    end

    // the partition of the stream may finish its walk last, seen only at the flip
    if (done_ticket < 0) begin
      done_ticket = first_over;
    end

    // every update answers while the stream still runs
    updates_on = 0;
    wait_updates();
    stream_status = 0;
    check_status_stream(stream_statuses.find(x) with (x > rekey_ticket), first_over);
    block_status(word);
    $display("single flow: rekey %0s updates, walk of partition %0d over after %0d cycles, rekey after %0d",
             updates ? "with" : "without", partition, response_cycle[done_ticket] - response_cycle[rekey_ticket],
             accept_cycle[first_over] - accept_cycle[rekey_ticket]);
  endtask

  // the closed bucket group of the single flow, under seed A
  int group_partition;
  bit group_t0[256];
  bit group_t1[256];

  function automatic bit in_group(key_t key);
    return partition_of(key) == group_partition && group_t0[bucket_t0(1, key)]
           && group_t1[int'(key_hash::toeplitz(seeds[1], key) [15:8])];
  endfunction

  task automatic run_single_flow();
    key_t present[$];
    key_t others[$];
    key_t cluster[$];
    int partition = 5;
    int t0_buckets[$];
    int t1_buckets[$];
    int settle;
    int idle_taken;
    int idle_offered;
    longint idle_first;
    int idle_lookups = 0;
    int idle_cycles = 0;
    int busy_lookups = 0;
    int busy_cycles = 0;
    int rekey_ticket[2];
    int before_done[2];
    int walk_lookups[2];
    int walk_cycles[2];
    int floor_lookups[2] = '{0, 0};
    int floor_cycles[2] = '{0, 0};
    string walk_name[2] = '{"walk with updates", "walk without updates"};
    watchdog_cycles = 60000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    group_partition = partition;

    // A closed group of 16 T0 and 16 T1 buckets, all 128 ways full. The first
    // 64 keys fill the T0 ways and the next 64 the T1 ways, and no key of the
    // group has a bucket outside it, so an insert into it searches a long path.
    while (t0_buckets.size() < 16) begin
      int bucket = $urandom_range(255);
      if (!group_t0[bucket]) begin
        group_t0[bucket] = 1;
        t0_buckets.push_back(bucket);
      end
    end
    while (t1_buckets.size() < 16) begin
      int bucket = $urandom_range(255);
      if (!group_t1[bucket]) begin
        group_t1[bucket] = 1;
        t1_buckets.push_back(bucket);
      end
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        key_t key = key_at(partition, 1, t0_buckets[i], t1_buckets[(i + k) % 16]);
        cluster.push_back(key);
        void'(insert_key(key, random_handle()));
      end
    end
    while (present.size() < 48) begin
      int bucket_0 = $urandom_range(255);
      int bucket_1 = $urandom_range(255);
      if (!group_t0[bucket_0] && !group_t1[bucket_1]) begin
        key_t key = key_at(partition, 1, bucket_0, bucket_1);
        present.push_back(key);
        void'(insert_key(key, random_handle()));
      end
    end

    // other keys keep out of the group, which stays closed and full
    while (others.size() < 48) begin
      key_t key = key_hash::random_key();
      if (!in_group(key)) begin
        others.push_back(key);
        void'(insert_key(key, random_handle()));
      end
    end
    wait_updates();

    // update latency at rest, for the ends of the engine's busy window
    settle = 0;
    for (int i = 0; i < 4; i++) begin
      key_t key;
      int ticket;
      do begin
        key = key_in(partition);
      end while (in_group(key));
      ticket = insert_key(key, random_handle());
      others.push_back(key);
      wait (update_response.exists(ticket));
      if (update_response_cycle[ticket] - update_taken[ticket] > settle) begin
        settle = int'(update_response_cycle[ticket] - update_taken[ticket]);
      end
    end
    settle += 8;

    stream_keys = present;
    foreach (cluster[i]) begin
      stream_keys.push_back(cluster[i]);
    end
    for (int i = 0; i < 48; i++) begin
      stream_keys.push_back(key_in(partition));
    end
    stream_on = 1;
    fork
      single_stream();
    join_none

    // no engine work: one lookup each cycle
    core_wait(64);
    offered_edges = 0;
    taken_edges = 0;
    stalled_edges = 0;
    measure_from = request_tickets;
    measuring = 1;
    idle_first = core_cycle;
    core_wait(64 * ARBITER_PERIOD);
    measuring = 0;
    idle_taken = taken_edges;
    idle_offered = offered_edges;
    if (stalled_edges != 0) begin
      fail($sformatf("%0d of %0d lookups into an idle partition stalled", stalled_edges, offered_edges));
    end
    check_floor("idle partition", idle_first + 16, core_cycle - 1, ARBITER_PERIOD, idle_lookups, idle_cycles);

    // long inserts into the group: the host share of the stash, then full
    for (int i = 0; i < HOST_STASH + 4; i++) begin
      key_t key = key_at(partition, 1, t0_buckets[$urandom_range(15)], t1_buckets[$urandom_range(15)]);
      int ticket;
      longint first;
      longint last;
      int lookups;
      if (i < HOST_STASH) begin
        ticket = insert_key(key, random_handle());
        cluster.push_back(key);
      end else begin
        ticket = update_push(update_word(UPD_INSERT, next_tag(), key, random_handle()), 16'(1 << ST_FULL),
                             partition);
      end
      wait (update_response.exists(ticket));
      first = update_taken[ticket] + settle;
      last = update_response_cycle[ticket] - settle;
      if (last - first < 90) begin
        fail($sformatf("insert %0d into the full group took only %0d cycles", i,
                       update_response_cycle[ticket] - update_taken[ticket]));
        continue;
      end
      lookups = stream_responses(first, last);
      if (9 * lookups > 8 * (last - first + 1) + 9) begin
        fail($sformatf("%0d lookups in %0d cycles while the engine ran an insert, above 8 in 9", lookups,
                       last - first + 1));
      end
      check_floor("engine busy", first, last, ARBITER_PERIOD - 1, busy_lookups, busy_cycles);
    end

    // the walk with updates under seed B, then a walk alone under seed C
    single_flow_rekey(partition, seeds[2], 1, rekey_ticket[0], before_done[0]);
    single_flow_rekey(partition, seeds[3], 0, rekey_ticket[1], before_done[1]);
    stream_on = 0;
    wait_requests();

    // during a walk a partition serves at most one lookup in two cycles, and
    // at least four in each arbiter period
    for (int r = 0; r < 2; r++) begin
      walk_cycles[r] = int'(response_cycle[before_done[r]] - response_cycle[rekey_ticket[r]]);
      walk_lookups[r] = stream_lookups_between(rekey_ticket[r], before_done[r]);
      if (2 * walk_lookups[r] > walk_cycles[r] + 2) begin
        fail($sformatf("%0d lookups in %0d cycles of the %0s, above one in two", walk_lookups[r], walk_cycles[r],
                       walk_name[r]));
      end
      check_floor(walk_name[r], response_cycle[rekey_ticket[r]] + 32, response_cycle[before_done[r]],
                  ARBITER_PERIOD / 2, floor_lookups[r], floor_cycles[r]);
      $display("single flow: %0s, %0d lookups in %0d cycles over whole arbiter periods", walk_name[r],
               floor_lookups[r], floor_cycles[r]);
    end

    $display("single flow: idle %0d lookups in %0d cycles; %0d long inserts, %0d lookups in %0d busy cycles",
             idle_lookups, idle_cycles, HOST_STASH + 4, busy_lookups, busy_cycles);
    $display("FIGURE single_flow_idle_req_per_kcycle %0d", (idle_taken * 1000) / idle_offered);
    $display("FIGURE single_flow_req_per_kcycle %0d", (busy_lookups * 1000) / busy_cycles);
    $display("FIGURE single_flow_rekey_req_per_kcycle %0d", (walk_lookups[0] * 1000) / walk_cycles[0]);
    $display("single flow: walk without updates at %0d lookups per 1000 cycles", (walk_lookups[1] * 1000) / walk_cycles[1]);
    check_all_keys(present);
    check_all_keys(cluster);
  endtask

  task automatic run_credits();
    key_t present[$];
    key_t absent[$];
    key_t others[$];
    key_t bystanders[8][$];
    int partition = 2;
    int ticket;
    logic [31:0] word;
    watchdog_cycles = 20000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    for (int i = 0; i < 32; i++) begin
      key_t key = key_in(partition);
      present.push_back(key);
      void'(insert_key(key, random_handle()));
      absent.push_back(key_in(partition));
    end
    fill_random(64, others);
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 8; p++) begin
        bystanders[p].push_back(key_in(p));
        void'(insert_key(bystanders[p][i], random_handle()));
      end
    end
    wait_updates();
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    wait_response(ticket);

    // back to back into one partition, then a spread tail to check the merge order
    offered_edges = 0;
    taken_edges = 0;
    stalled_edges = 0;
    measuring = 1;
    for (int i = 0; i < 200; i++) begin
      void'(lookup_key(i % 2 ? present[i % 32] : absent[i % 32]));
    end
    for (int i = 0; i < 64; i++) begin
      void'(lookup_key(others[i]));
    end
    wait (request_queue.size() == 0);
    @(posedge core_clk);
    measuring = 0;
    wait_requests();
    block_status(word);
    if (!rekey_running) begin
      fail("the rekey ended before the burst, so the credits were not tested during it");
    end
    if (stalled_edges == 0) begin
      fail("req_ready never fell while one partition took every request during a rekey");
    end
    $display("burst during the rekey: %0d taken in %0d cycles offered, %0d stalled", taken_edges, offered_edges,
             stalled_edges);
    $display("FIGURE credits_rekey_req_per_kcycle %0d", (taken_edges * 1000) / offered_edges);

    // A shorter burst into each other partition, each of which has credits of
    // its own. Hits with their own handles show a lost or repeated lookup.
    for (int p = 0; p < 8; p++) begin
      if (p != partition) begin
        for (int i = 0; i < 48; i++) begin
          void'(lookup_key(i % 2 ? bystanders[p][i / 2] : key_in(p)));
        end
      end
    end
    wait_requests();
    block_status(word);
    if (!rekey_running) begin
      fail("the rekey ended before the bursts into the other partitions");
    end
    wait_rekey_over();

    // the same burst outside a rekey
    offered_edges = 0;
    taken_edges = 0;
    stalled_edges = 0;
    measuring = 1;
    for (int i = 0; i < 200; i++) begin
      void'(lookup_key(i % 2 ? present[i % 32] : absent[i % 32]));
    end
    wait (request_queue.size() == 0);
    @(posedge core_clk);
    measuring = 0;
    wait_requests();
    $display("FIGURE credits_req_per_kcycle %0d", (taken_edges * 1000) / offered_edges);
  endtask

  task automatic run_stash();
    key_t colliders[$];
    key_t movers[8][$];
    key_t all_movers[$];
    int ticket;
    int bucket_0 = 8'h21;
    int bucket_1 = 8'h9e;
    logic [31:0] word;
    watchdog_cycles = 30000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);

    // In every partition: both buckets of a pair, then the host part of the
    // stash, then full. A delete from a bucket lets the retry move one stash
    // entry into the freed way.
    for (int target = 0; target < 8; target++) begin
      int bucket_0 = $urandom_range(255);
      int bucket_1 = $urandom_range(255);
      colliders.delete();
      for (int i = 0; i < 2 * 4 + HOST_STASH; i++) begin
        key_t key = key_at(target, 1, bucket_0, bucket_1);
        colliders.push_back(key);
        void'(insert_key(key, random_handle()));
      end
      wait_updates();
      partition_status(target, word);
      if (part_stash(word) != HOST_STASH) begin
        fail($sformatf("partition %0d status %h: stash holds %0d, expected %0d", target, word, part_stash(word),
                       HOST_STASH));
      end
      for (int i = 0; i < 2; i++) begin
        key_t key = key_at(target, 1, bucket_0, bucket_1);
        void'(update_push(update_word(UPD_INSERT, next_tag(), key, random_handle()), 16'(1 << ST_FULL), target));
        wait_updates();
        ticket = lookup_key(key);
      end
      check_all_keys(colliders);

      // handles are replaced in place, in the ways and in both stash entries
      foreach (colliders[i]) begin
        void'(insert_key(colliders[i], random_handle()));
      end
      wait_updates();
      check_all_keys(colliders);
      partition_status(target, word);

      // The retry moves the first stash entry into the freed way, and lookups
      // of that key in every cycle meet its table write and its release.
      for (int i = 0; i < 160; i++) begin
        void'(lookup_key(colliders[2 * 4]));
      end
      void'(delete_key(colliders.pop_front()));
      wait_updates();
      wait_requests();
      core_wait(16);
      partition_status(target, word);
      if (part_stash(word) != HOST_STASH - 1) begin
        fail($sformatf("partition %0d status %h: stash holds %0d after a delete from a bucket, expected %0d",
                       target, word, part_stash(word), HOST_STASH - 1));
      end
      check_all_keys(colliders);

      // a handle replaced in a later stash entry leaves the freed one free
      foreach (colliders[i]) begin
        void'(insert_key(colliders[i], random_handle()));
      end
      wait_updates();
      partition_status(target, word);
      if (part_stash(word) != HOST_STASH - 1) begin
        fail($sformatf("partition %0d status %h: stash holds %0d after handle replacements, expected %0d",
                       target, word, part_stash(word), HOST_STASH - 1));
      end
      check_all_keys(colliders);

      foreach (colliders[i]) begin
        void'(delete_key(colliders[i]));
      end
      wait_updates();
      partition_status(target, word);
      if (part_stash(word) != 0) begin
        fail($sformatf("partition %0d status %h: stash not empty after every delete", target, word));
      end
      check_all_keys(colliders);
    end
    block_status(word);

    // the host never takes the reserve, so the rekey start is refused only for the missing seed
    ticket = rekey_start();
    wait_response(ticket);

    // In every partition, keys spread under A that share one bucket pair under
    // B: the mover fills the pair and the whole stash, and the last entry
    // finds no place, so the mover pauses until a delete.
    for (int i = 0; i < 2 * 4 + STASH_DEPTH + 1; i++) begin
      for (int p = 0; p < 8; p++) begin
        key_t key = key_at(p, 2, bucket_1, bucket_0);
        movers[p].push_back(key);
        all_movers.push_back(key);
        void'(insert_key(key, random_handle()));
      end
    end
    wait_updates();
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    wait_response(ticket);
    reserve_expected = -1;
    word = '0;
    for (int poll = 0; poll < 400 && word[15:8] != 8'hff; poll++) begin
      core_wait(16);
      block_status(word);
    end
    if (word[15:8] != 8'hff || !rekey_running) begin
      fail($sformatf("block status %h: not every mover paused with no place left", word));
    end
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
      if (!word[27] || part_stash(word) != STASH_DEPTH) begin
        fail($sformatf("partition %0d status %h while paused: expected the pause bit and a full stash", p, word));
      end
    end
    check_all_keys(all_movers);

    // handles replaced in place, the mover's reserve entries of the stash among them
    foreach (all_movers[i]) begin
      void'(insert_key(all_movers[i], random_handle()));
    end
    wait_updates();
    check_all_keys(all_movers);

    // a delete lets the paused entry go on, and the rekey ends
    for (int p = 0; p < 8; p++) begin
      void'(delete_key(movers[p].pop_front()));
    end
    wait_updates();
    wait_rekey_over();
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
      if (part_stash(word) != STASH_DEPTH || !word[26] || word[27]) begin
        fail($sformatf("partition %0d status %h after the rekey: expected %0d stash entries, the reserve in use and no pause",
                       p, word, STASH_DEPTH));
      end
    end
    reserve_expected = 1;
    block_status(word);
    check_all_keys(all_movers);

    // refused while the reserve is in use, and nothing changes
    void'(seed_load(0, seeds[3]));
    ticket = rekey_start();
    wait_response(ticket);
    block_status(word);

    // each delete frees a way or a stash entry, and the retry brings the stash back to the host's share
    for (int i = 0; i < STASH_DEPTH - HOST_STASH; i++) begin
      for (int p = 0; p < 8; p++) begin
        void'(delete_key(movers[p].pop_front()));
      end
    end
    wait_updates();
    core_wait(16);
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
      if (part_stash(word) != HOST_STASH || word[26]) begin
        fail($sformatf("partition %0d status %h after the deletes: expected %0d stash entries, reserve free",
                       p, word, HOST_STASH));
      end
    end
    reserve_expected = 0;
    ticket = rekey_start();
    wait_response(ticket);
    reserve_expected = -1;
    wait_rekey_over();
    check_all_keys(all_movers);
  endtask

  task automatic run_refusals();
    key_t keys[$];
    key_t key;
    int ticket;
    int in_flight_refusals = 0;
    int trial_delays[6] = '{0, 2, 4, 8, 12, 20};
    logic [31:0] word;
    watchdog_cycles = 30000;

    reset_all();
    block_status(word);

    // updates before the seeds
    key = key_hash::random_key();
    void'(insert_key(key, random_handle()));
    void'(delete_key(key));
    wait_updates();
    void'(seed_load(1, seeds[0]));
    shard_seed = seeds[0];
    void'(insert_key(key, random_handle()));
    wait_updates();
    block_status(word);

    // reserved operations and arguments out of range
    for (int op = 4; op < 16; op += 3) begin
      void'(request_push({4'(op), 4'd0, 128'd0}, refused_word(WHY_BAD_REQUEST)));
    end
    void'(request_push(status_req(4'd9), refused_word(WHY_BAD_REQUEST)));
    void'(request_push(status_req(4'd15), refused_word(WHY_BAD_REQUEST)));
    void'(request_push(seed_req(4'd2, seeds[3]), refused_word(WHY_BAD_REQUEST)));
    void'(request_push(seed_req(4'd15, seeds[3]), refused_word(WHY_BAD_REQUEST)));
    ticket = seed_load(0, seeds[1]);
    wait_response(ticket);
    block_status(word);

    // bad updates
    key = key_hash::random_key();
    void'(update_push(update_word(4'd0, 4'd1, key, 16'h1234), 16'(1 << ST_BAD), 0));
    void'(update_push(update_word(4'd3, 4'd2, key, 16'h1234), 16'(1 << ST_BAD), 0));
    void'(update_push(update_word(4'd15, 4'd3, key, 16'h1234), 16'(1 << ST_BAD), 0));
    void'(update_push(update_word(UPD_INSERT, 4'd4, key, 16'h0000), 16'(1 << ST_BAD), 0));
    wait_updates();
    ticket = lookup_key(key);
    ticket = rekey_start();
    wait_response(ticket);

    // seeds against a non-empty table and a running rekey
    fill_random(40, keys);
    wait_updates();
    void'(seed_load(1, seeds[3]));
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    void'(rekey_start());
    void'(seed_load(0, seeds[3]));
    void'(seed_load(1, seeds[3]));
    wait_response(ticket);
    block_status(word);
    wait_rekey_over();
    ticket = rekey_start();
    wait_response(ticket);
    block_status(word);
    check_all_keys(keys);

    // A shard seed load against an insert already taken. Whichever the core side
    // took first wins, and the insert lands under the shard seed of the winner.
    foreach (trial_delays[trial]) begin
      int update_ticket;
      int load_ticket;
      longint load_cycle;
      int placed;
      reset_all();
      load_seeds(seeds[0], seeds[1]);
      key = key_hash::random_key();
      update_ticket = update_push(update_word(UPD_INSERT, 4'd5, key, 16'h0bad), 16'(1 << ST_INSERTED), 0, 1);
      wait (update_taken.exists(update_ticket));
      core_wait(trial_delays[trial]);
      load_ticket = request_push(seed_req(4'd1, seeds[3]), done_word(KIND_SHARD), '1,
                                 refused_word(WHY_TABLE_NOT_EMPTY), 1);
      wait_response(load_ticket);
      load_cycle = accept_cycle[load_ticket];
      wait (update_response.exists(update_ticket));
      placed = int'(update_response[update_ticket][2:0]);
      table_nonempty = 1;
      current_loaded = 1;
      if (response_word[load_ticket] == done_word(KIND_SHARD)) begin
        shard_seed = seeds[3];
        if (update_response_cycle[update_ticket] < load_cycle) begin
          fail("shard seed load taken after the first insert had answered");
        end
      end else begin
        in_flight_refusals += update_response_cycle[update_ticket] > load_cycle;
      end
      if (placed != partition_of(key)) begin
        fail($sformatf("insert answered from partition %0d, its shard under the winning seed is %0d",
                       placed, partition_of(key)));
      end
      model_handle[key] = 16'h0bad;
      ticket = lookup_key(key);
      wait_response(ticket);
      begin
        string load_outcome = response_word[load_ticket] == done_word(KIND_SHARD) ? "taken" : "refused";
        string insert_state = update_response_cycle[update_ticket] > load_cycle ? "still in flight" : "answered";
        $display("trial %0d: shard seed load %0s, insert %0s", trial, load_outcome, insert_state);
      end
    end
    if (in_flight_refusals == 0) begin
      fail("no shard seed load was refused while the first insert was still in flight");
    end
  endtask

  task automatic run_mover();
    key_t keys[$];
    key_t stable[$];
    key_t targets[$];
    key_t all_keys[$];
    int ticket;
    int deletes_near = 0;
    int inserts_behind = 0;
    int replaced = 0;
    logic [31:0] word;
    watchdog_cycles = 40000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    fill_random(160, keys);
    for (int i = 0; i < 24; i++) begin
      key_t key = key_in(0);
      targets.push_back(key);
      void'(insert_key(key, random_handle()));
    end
    wait_updates();
    foreach (keys[i]) begin
      if (i % 4 != 0) begin
        stable.push_back(keys[i]);
      end
    end
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    wait_response(ticket);

    traffic_keys = stable;
    traffic_on = 1;
    fork
      lookup_traffic();
    join_none

    // follow the cursor of partition 0 and aim updates at and behind it
    while (rekey_running) begin
      int cursor;
      partition_status(0, word, 0);
      cursor = part_cursor(word);
      if (word[25]) begin
        break;
      end
      for (int i = 0; i < targets.size(); i++) begin
        int bucket = bucket_t0(1, targets[i]);
        if (bucket > cursor && bucket <= cursor + 4) begin
          key_t key = targets[i];
          targets.delete(i);
          void'(delete_key(key));
          deletes_near++;
          break;
        end
      end
      if (cursor > 0) begin
        key_t key = key_hash::solve_key(key_hash::shard_image(0) | (image_t'($urandom_range(cursor - 1)) << 3),
                              key_hash::shard_mask() | (image_t'(8'hff) << 3));
        void'(insert_key(key, random_handle()));
        all_keys.push_back(key);
        inserts_behind++;
      end
      if (keys.size() > 0) begin
        key_t key = keys.pop_front();
        void'(insert_key(key, random_handle()));
        all_keys.push_back(key);
        replaced++;
      end
      wait_updates();
      block_status(word);
    end
    $display("partition 0: %0d deletes next to the cursor, %0d inserts behind it, %0d replaced",
             deletes_near, inserts_behind, replaced);
    if (deletes_near == 0 || inserts_behind == 0) begin
      fail("the walk passed before updates could be aimed at the cursor");
    end
    wait_rekey_over();
    traffic_on = 0;

    foreach (model_handle[key]) begin
      all_keys.push_back(key);
    end
    check_all_keys(all_keys);

    // a stale copy would answer after the delete
    for (int i = 0; i < replaced; i++) begin
      void'(delete_key(all_keys[i]));
    end
    wait_updates();
    check_all_keys(all_keys);

    // second rekey with seed C, updates running
    void'(seed_load(0, seeds[3]));
    ticket = rekey_start();
    wait_response(ticket);
    traffic_on = 1;
    fork
      lookup_traffic();
    join_none
    for (int i = 0; i < 32; i++) begin
      key_t key = key_hash::random_key();
      void'(insert_key(key, random_handle()));
      all_keys.push_back(key);
      if (targets.size() > 0) begin
        void'(delete_key(targets.pop_front()));
      end
    end
    wait_updates();
    wait_rekey_over();
    traffic_on = 0;
    check_all_keys(all_keys);
  endtask

  task automatic run_status();
    key_t keys[$];
    key_t key;
    int ticket;
    int cursors[8];
    bit walk_done[8];
    bit all_done;
    logic [31:0] word;
    watchdog_cycles = 20000;

    reset_all();
    block_status(word);
    if (word[23:8] != 0) begin
      fail($sformatf("block status %h after reset: walk or pause bits set", word));
    end
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
      if (word[27:26] != 0 || part_stash(word) != 0) begin
        fail($sformatf("partition %0d status %h after reset", p, word));
      end
    end

    load_seeds(seeds[0], seeds[1]);
    block_status(word);
    fill_random(120, keys);
    wait_updates();
    block_status(word);
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
      if (word[27:25] != 0 || part_stash(word) != 0) begin
        fail($sformatf("partition %0d status %h outside a rekey", p, word));
      end
    end

    // the status read follows the lookup ahead of it
    key = key_in(4);
    ticket = insert_key(key, random_handle());
    wait (update_response.exists(ticket));
    ticket = lookup_key(key);
    partition_status(4, word);
    keys.push_back(key);

    for (int i = 0; i < 40; i++) begin
      void'(delete_key(keys.pop_front()));
    end
    wait_updates();
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
    end

    // cursors rise during the walk, and a finished walk shows in the block word
    void'(seed_load(0, seeds[2]));
    block_status(word);
    ticket = rekey_start();

    // a status read right behind the rekey start sees the walk as the start leaves it
    partition_status(0, word, 0);
    if (word[27:25] != 0 || part_cursor(word) != 0) begin
      fail($sformatf("partition 0 status %h right behind the rekey start: expected cursor 0, no pause, walk not done",
                     word));
    end
    for (int p = 0; p < 8; p++) begin
      cursors[p] = 0;
      walk_done[p] = 0;
    end
    all_done = 0;
    // a reading taken after the flip may show a new walk, so faults count only
    // when a later block status shows the rekey still running
    while (!all_done && rekey_running) begin
      string faults[$];
      int seen_cursor[8];
      bit seen_done[8];
      all_done = 1;
      for (int p = 0; p < 8; p++) begin
        partition_status(p, word, 0);
        seen_cursor[p] = part_cursor(word);
        seen_done[p] = word[25];
        if (!word[25]) begin
          all_done = 0;
          if (walk_done[p]) begin
            faults.push_back($sformatf("partition %0d status %h: walk done fell during the rekey", p, word));
          end
          if (part_cursor(word) < cursors[p]) begin
            faults.push_back($sformatf("partition %0d status %h: cursor went back from %0d", p, word, cursors[p]));
          end
        end
        if (word[27]) begin
          faults.push_back($sformatf("partition %0d status %h: mover paused in a sparse table", p, word));
        end
      end
      block_status(word);
      if (rekey_running) begin
        foreach (faults[i]) begin
          fail(faults[i]);
        end
        for (int p = 0; p < 8; p++) begin
          walk_done[p] |= seen_done[p];
          if (!seen_done[p]) begin
            cursors[p] = seen_cursor[p];
          end
          if (walk_done[p] && !word[16 + p]) begin
            fail($sformatf("block status %h: partition %0d finished its walk but its bit is clear", word, p));
          end
        end
      end
    end
    wait_rekey_over();
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
    end
    check_all_keys(keys);

    // the table stays non-empty until a core reset
    foreach (keys[i]) begin
      void'(delete_key(keys[i]));
    end
    wait_updates();
    block_status(word);
    for (int p = 0; p < 8; p++) begin
      partition_status(p, word);
    end
    reset_all();
    block_status(word);
  endtask

  // slow edges from the release of a slow reset to upd_ready
  task automatic slow_reset_pulse(output int delay);
    @(negedge slow_clk);
    slow_rst_n = 1'b0;
    discard_outstanding();
    repeat (6) @(posedge slow_clk);
    @(negedge slow_clk);
    slow_rst_n = 1'b1;
    delay = 0;
    do begin
      @(posedge slow_clk);
      delay++;
    end while (!upd_ready && delay < 200);
  endtask

  // In test mode each reset comes from its pin, without the two release edges
  // of the synchronizer. Clock gates follow scan_en, which stays low.
  task automatic run_test_mode();
    key_t keys[$];
    int core_delay[2];
    int slow_delay[2];
    logic [31:0] word;
    watchdog_cycles = 8000;

    for (int mode = 0; mode < 2; mode++) begin
      @(negedge core_clk);
      test_mode = 1'(mode);
      reset_all();
      core_delay[mode] = int'(core_ready_delay);
      slow_reset_pulse(slow_delay[mode]);
      load_seeds(seeds[0], seeds[1]);
      keys.delete();
      fill_random(24, keys);
      wait_updates();
      check_all_keys(keys);
      block_status(word);
    end

    $display("release to req_ready %0d core cycles, to upd_ready %0d slow cycles; in test mode %0d and %0d",
             core_delay[0], slow_delay[0], core_delay[1], slow_delay[1]);
    if (core_delay[1] != core_delay[0] - 2) begin
      fail($sformatf("req_ready rose %0d cycles after the core reset pin in test mode and %0d outside it, expected 2 fewer",
                     core_delay[1], core_delay[0]));
    end
    // the handshake crosses both ways, so the two saved slow edges may round by one
    if (slow_delay[0] - slow_delay[1] < 1 || slow_delay[0] - slow_delay[1] > 3) begin
      fail($sformatf("upd_ready rose %0d slow cycles after the slow reset pin in test mode and %0d outside it, expected 1 to 3 fewer",
                     slow_delay[1], slow_delay[0]));
    end
    @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // Long paths. Each of four closed groups of full buckets holds a single
  // escape, and the new key is picked so that, for every start of the victim
  // counter, the winning walk has at least three victims. Only such a path
  // is read back from the stacks, two victims at a time.
  task automatic run_long_paths(ref path_model models[$]);
    int partition = 0;
    key_t members[4][$];
    key_t added[$];
    string lengths = "";

    for (int g = 0; g < 4; g++) begin
      int t0_buckets[16];
      int t1_buckets[16];
      int escape = $urandom_range(15);
      key_t key;
      for (int i = 0; i < 16; i++) begin
        t0_buckets[i] = 32 * g + 2 * i + $urandom_range(1);
        t1_buckets[i] = 32 * g + 2 * i + $urandom_range(1);
      end
      key = key_at(partition, 1, t0_buckets[escape], 128 + 32 * g + $urandom_range(31));
      members[g].push_back(key);
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 16; i++) begin
          if (k > 0 || i != escape) begin
            members[g].push_back(key_at(partition, 1, t0_buckets[i], t1_buckets[(i + k) % 16]));
          end
        end
      end
      foreach (members[g][i]) begin
        void'(insert_key(members[g][i], random_handle()));
        foreach (models[m]) begin
          void'(models[m].insert(members[g][i], HOST_STASH, PATH_DEPTH));
        end
      end
      wait_updates();

      // the new key whose long paths win in the most new pairs, then the longest
      key = '0;
      begin
        int best = 2;
        for (int a = 0; a < 16; a++) begin
          for (int b = 0; b < 16; b++) begin
            key_t candidate = key_at(partition, 1, t0_buckets[a], t1_buckets[b]);
            int shortest = PATH_DEPTH + 1;
            int score;
            int fresh = 0;
            if (candidate inside {members[g]}) begin
              continue;
            end
            foreach (models[m]) begin
              path_model trial = models[m].copy();
              if (trial.insert(candidate, HOST_STASH, PATH_DEPTH) != 0) begin
                shortest = 0;
              end else begin
                shortest = trial.last_length < shortest ? trial.last_length : shortest;
                fresh += !models[m].long_pairs[trial.last_walk % 4];
              end
            end
            score = shortest < 3 ? 0 : 8 * fresh + shortest;
            if (score > best) begin
              best = score;
              key = candidate;
            end
          end
        end
      end
      if (key == '0) begin
        fail($sformatf("long paths: group %0d offers no insert with a path of three victims", g));
        return;
      end

      begin
        logic [15:0] handle = random_handle();
        int ticket = update_push(update_word(UPD_INSERT, next_tag(), key, handle),
                                 16'(1 << ST_INSERTED), partition);
        logic [31:0] word;
        path_model kept[$];
        string walks = "";
        wait (update_response.exists(ticket));
        model_handle[key] = handle;
        members[g].push_back(key);
        partition_status(partition, word);
        foreach (models[m]) begin
          if (models[m].insert(key, HOST_STASH, PATH_DEPTH) == 0 && models[m].stash == part_stash(word)) begin
            walks = $sformatf("%s %0d/%0d", walks, models[m].last_walk, models[m].last_length);
            models[m].long_pairs[models[m].last_walk % 4] = 1;
            kept.push_back(models[m]);
          end
        end
        models = kept;
        lengths = $sformatf("%s [%s ]", lengths, walks);
        if (models.size() == 0) begin
          fail($sformatf("long paths: group %0d insert leaves %0d stash entries", g, part_stash(word)));
          return;
        end
      end
      check_all_keys(members[g]);
    end
    $display("long paths: walk/victims per counter start%s", lengths);

    // a moved entry left behind in its old way shows after the deletes
    for (int g = 0; g < 4; g++) begin
      check_all_keys(members[g]);
    end
    for (int g = 0; g < 4; g++) begin
      foreach (members[g][i]) begin
        void'(delete_key(members[g][i]));
      end
    end
    wait_updates();
    for (int g = 0; g < 4; g++) begin
      check_all_keys(members[g]);
    end
  endtask

  // Chains of full buckets, each of which makes one walk (side, pair) win
  // with a path of 31 victims from T0 or 32 from T1. The other ways of its
  // root bucket and the other root bucket lead into two closed pairs of full
  // buckets, where their walks stop after nine victims. Bucket k of a chain
  // lies in table (side + k - 1) mod 2, and each chain ends in an empty T1
  // bucket. Only the way that the winning walk takes in a bucket leads on
  // to the next one, and the other three lead into a closed pair, so a path
  // written from a wrong position of the stack leaves a key in a bucket that
  // is not its own. The victim counter is 0 after the reset and advances once
  // with each long insert, so the bench knows the way that each walk takes.
  // Every partition holds the same buckets with keys of its own.
  task automatic run_chain_paths();
    path_model model = new(seeds[1], 0);
    int t0_free[$];
    int t1_free[$];
    int dead[2][2];
    int slot_t0[$];
    int slot_t1[$];
    int slot_table[$];
    bit slot_path[$];
    int new_t0[8];
    int new_t1[8];
    int lengths[8];
    key_t keys[8][$];
    key_t all_keys[$];
    key_t path_keys[$];
    int base;
    string latencies = "";

    for (int b = 0; b < 256; b++) begin
      t0_free.push_back(b);
      t1_free.push_back(b);
    end
    t0_free.shuffle();
    t1_free.shuffle();

    // two closed pairs (T0, T1) of full buckets, four ways in each table
    for (int d = 0; d < 2; d++) begin
      dead[d][0] = t0_free.pop_front();
      dead[d][1] = t1_free.pop_front();
      for (int i = 0; i < 8; i++) begin
        slot_t0.push_back(dead[d][0]);
        slot_t1.push_back(dead[d][1]);
        slot_table.push_back(i / 4);
        slot_path.push_back(0);
      end
    end

    for (int s = 0; s < 8; s++) begin
      int side = s / 4;
      int pair = s % 4;
      int length = side == 0 ? 31 : 32;
      int chain[$];
      int root[2];
      root[0] = t0_free.pop_front();
      root[1] = t1_free.pop_front();
      lengths[s] = length;
      new_t0[s] = root[0];
      new_t1[s] = root[1];

      // chain[k - 1] is bucket k, the first being the winner's root
      chain.push_back(root[side]);
      for (int k = 2; k <= length + 1; k++) begin
        chain.push_back((side + k - 1) % 2 == 0 ? t0_free.pop_front() : t1_free.pop_front());
      end
      for (int k = 2; k <= length; k++) begin
        int table_index = (side + k - 1) % 2;
        int way = (s + pair + k - 1) % 4;
        for (int w = 0; w < 4; w++) begin
          if (table_index == 0) begin
            slot_t0.push_back(chain[k - 1]);
            slot_t1.push_back(w == way ? chain[k] : dead[0][1]);
          end else begin
            slot_t0.push_back(w == way ? chain[k] : dead[1][0]);
            slot_t1.push_back(chain[k - 1]);
          end
          slot_table.push_back(table_index);
          slot_path.push_back(w == way);
        end
      end

      // the winner's root bucket in way order, then the other root bucket
      for (int w = 0; w < 4; w++) begin
        if (w == pair) begin
          slot_t0.push_back(side == 0 ? root[0] : chain[1]);
          slot_t1.push_back(side == 0 ? chain[1] : root[1]);
        end else begin
          slot_t0.push_back(side == 0 ? root[0] : dead[1][0]);
          slot_t1.push_back(side == 0 ? dead[0][1] : root[1]);
        end
        slot_table.push_back(side);
        slot_path.push_back(w == pair);
      end
      for (int w = 0; w < 4; w++) begin
        slot_t0.push_back(side == 0 ? dead[1][0] : root[0]);
        slot_t1.push_back(side == 0 ? root[1] : dead[0][1]);
        slot_table.push_back(1 - side);
        slot_path.push_back(0);
      end
    end

    // T0 ways first, so that every key meant for T1 finds its T0 bucket full;
    // the partitions take turns, so that their engines run side by side
    for (int table_index = 0; table_index < 2; table_index++) begin
      foreach (slot_table[i]) begin
        if (slot_table[i] == table_index) begin
          for (int p = 0; p < 8; p++) begin
            key_t key = key_at(p, 1, slot_t0[i], slot_t1[i]);
            keys[p].push_back(key);
            if (slot_path[i]) begin
              path_keys.push_back(key);
            end
            void'(insert_key(key, random_handle()));
            if (p == 0) begin
              void'(model.insert(key, HOST_STASH, PATH_DEPTH));
            end
          end
        end
      end
    end
    wait_updates();
    if (model.stash != 0) begin
      fail($sformatf("chains: the structure does not fit its buckets, %0d keys in the stash", model.stash));
      return;
    end

    // an insert into a free way, for the latency of the update path and probe
    begin
      key_t key = key_at(0, 1, t0_free.pop_front(), t1_free.pop_front());
      int ticket = insert_key(key, random_handle());
      keys[0].push_back(key);
      wait (update_response.exists(ticket));
      base = int'(update_response_cycle[ticket] - update_taken[ticket]);
    end

    // Partition 0 takes each long insert first, so its latency is that of an
    // insert alone, and is held to the engine's cycle table.
    for (int s = 0; s < 8; s++) begin
      int tickets[8];
      int latency;
      int limit;
      key_t key = key_at(0, 1, new_t0[s], new_t1[s]);
      if (model.insert(key, HOST_STASH, PATH_DEPTH) != 0 || model.last_walk != 4 * (s / 4) + s % 4
          || model.last_length != lengths[s]) begin
        fail($sformatf("chains: structure %0d gives walk %0d of %0d victims, not walk %0d of %0d", s,
                       model.last_walk, model.last_length, 4 * (s / 4) + s % 4, lengths[s]));
        return;
      end
      for (int p = 0; p < 8; p++) begin
        logic [15:0] handle = random_handle();
        key = key_at(p, 1, new_t0[s], new_t1[s]);
        tickets[p] = update_push(update_word(UPD_INSERT, next_tag(), key, handle), 16'(1 << ST_INSERTED), p);
        model_handle[key] = handle;
        keys[p].push_back(key);
      end
      foreach (tickets[p]) begin
        wait (update_response.exists(tickets[p]));
      end
      latency = int'(update_response_cycle[tickets[0]] - update_taken[tickets[0]]);
      latencies = $sformatf("%s %0d", latencies, latency);

      // The engine's cycle table gives 5 cycles a walk step, 2 writes for the
      // last victim and a read and 2 writes (6 cycles) for each further two.
      // The limit adds 16 cycles of margin, about a third of what a read for
      // every victim would cost.
      limit = base + 5 * lengths[s] + 2 + 6 * (lengths[s] / 2) + 16;
      if (latency > limit) begin
        fail($sformatf("chains: insert with a path of %0d victims took %0d cycles, above %0d", lengths[s], latency,
                       limit));
      end
    end
    $display("chains: partition 0 insert latencies%s cycles, %0d into a free way", latencies, base);
    for (int p = 0; p < 8; p++) begin
      logic [31:0] word;
      partition_status(p, word);
      if (part_stash(word) != 0) begin
        fail($sformatf("chains: partition %0d took the stash, status %h", p, word));
      end
    end
    foreach (keys[0][i]) begin
      for (int p = 0; p < 8; p++) begin
        if (i < keys[p].size()) begin
          all_keys.push_back(keys[p][i]);
        end
      end
    end
    check_all_keys(all_keys);

    // a moved entry left behind in its old way shows after its delete
    foreach (path_keys[i]) begin
      void'(delete_key(path_keys[i]));
    end
    wait_updates();
    check_all_keys(path_keys);
  endtask

  // Cuckoo paths that revisit buckets. A closed group of 8 T0 and 8 T1
  // buckets is filled, with a few escape keys inside whose other bucket lies
  // outside the group and is empty. Each new insert into the group searches
  // until a walk meets an escape or every walk gives up, and the outcome and
  // the stash occupancy must match the search of the specification for some
  // start of the victim counter.
  task automatic run_paths();
    key_t group[8][$];
    key_t escapes[8][$];
    key_t all_keys[$];
    int t0_buckets[8];
    int t1_buckets[8];
    int outside[4];
    path_model models[$];
    string latencies = "";
    string outcomes = "";
    logic [31:0] word;
    watchdog_cycles = 160000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    for (int start = 0; start < 4; start++) begin
      path_model model = new(seeds[1], start);
      models.push_back(model);
    end
    for (int i = 0; i < 8; i++) begin
      t0_buckets[i] = 16 * i + $urandom_range(15);
      t1_buckets[i] = 16 * i + $urandom_range(15);
    end
    for (int i = 0; i < 4; i++) begin
      outside[i] = 128 + 32 * i + $urandom_range(15);
    end

    // The same buckets in every partition, with keys of its own: escapes
    // first, each in way 0 of its T0 bucket, then the group ways. The models
    // follow partition 0, and every partition must answer as it does.
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4; i++) begin
        escapes[p].push_back(key_at(p, 1, t0_buckets[2 * i + 1], outside[i]));
      end
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (k > 0 || i % 2 == 0) begin
            group[p].push_back(key_at(p, 1, t0_buckets[i], t1_buckets[(i + k) % 8]));
          end
        end
      end
    end
    foreach (escapes[0][i]) begin
      for (int p = 0; p < 8; p++) begin
        void'(insert_key(escapes[p][i], random_handle()));
      end
      foreach (models[m]) begin
        void'(models[m].insert(escapes[0][i], HOST_STASH, PATH_DEPTH));
      end
    end
    foreach (group[0][i]) begin
      for (int p = 0; p < 8; p++) begin
        void'(insert_key(group[p][i], random_handle()));
      end
      foreach (models[m]) begin
        void'(models[m].insert(group[0][i], HOST_STASH, PATH_DEPTH));
      end
    end
    wait_updates();

    // lookups into partition 0, whose engine then meets them for its slots
    traffic_keys = group[0];
    foreach (escapes[0][i]) begin
      traffic_keys.push_back(escapes[0][i]);
    end
    traffic_on = 1;
    fork
      lookup_traffic();
    join_none

    for (int i = 0; i < 6; i++) begin
      int bucket_0 = t0_buckets[$urandom_range(7)];
      int bucket_1 = t1_buckets[$urandom_range(7)];
      int tickets[8];
      key_t keys[8];
      logic [15:0] handles[8];
      int outcome[8];
      int stash[8];
      path_model kept[$];
      for (int p = 0; p < 8; p++) begin
        keys[p] = key_at(p, 1, bucket_0, bucket_1);
        handles[p] = random_handle();
        tickets[p] = update_push(update_word(UPD_INSERT, next_tag(), keys[p], handles[p]),
                                 16'((1 << ST_INSERTED) | (1 << ST_FULL)), p);
      end
      for (int p = 0; p < 8; p++) begin
        wait (update_response.exists(tickets[p]));
        if (update_response[tickets[p]][11:8] == 4'(ST_INSERTED)) begin
          model_handle[keys[p]] = handles[p];
          group[p].push_back(keys[p]);
          if (p == 0) begin
            traffic_keys.push_back(keys[p]);
          end
        end
        partition_status(p, word);
        stash[p] = part_stash(word);
        outcome[p] = update_response[tickets[p]][11:8] != 4'(ST_INSERTED) ? 2 : stash[p] > models[0].stash ? 1 : 0;
        if (p > 0 && (outcome[p] != outcome[0] || stash[p] != stash[0])) begin
          fail($sformatf("insert %0d into the group: partition %0d gives outcome %0d with %0d stash entries, partition 0 %0d with %0d",
                         i, p, outcome[p], stash[p], outcome[0], stash[0]));
        end
      end
      latencies = $sformatf("%s %0d", latencies, update_response_cycle[tickets[0]] - update_taken[tickets[0]]);
      outcomes = $sformatf("%s %0d", outcomes, outcome[0]);
      foreach (models[m]) begin
        if (models[m].insert(keys[0], HOST_STASH, PATH_DEPTH) == outcome[0] && models[m].stash == stash[0]) begin
          kept.push_back(models[m]);
        end
      end
      models = kept;
      if (models.size() == 0) begin
        fail($sformatf("insert %0d into the group: outcome %0d with %0d stash entries, which no start of the victim counter gives",
                       i, outcome[0], stash[0]));
        break;
      end
    end
    traffic_on = 0;
    $display("paths: partition 0 insert latencies%s cycles, outcomes%s (0 path, 1 stash, 2 full), %0d counter starts agree",
             latencies, outcomes, models.size());
    foreach (group[0][i]) begin
      for (int p = 0; p < 8; p++) begin
        if (i < group[p].size()) begin
          all_keys.push_back(group[p][i]);
        end
      end
    end
    check_all_keys(all_keys);
    for (int p = 0; p < 8; p++) begin
      check_all_keys(escapes[p]);
    end

    // every moved entry is found once: a delete leaves no copy behind
    for (int i = 0; i < all_keys.size(); i += 3) begin
      void'(delete_key(all_keys[i]));
    end
    wait_updates();
    check_all_keys(all_keys);
    for (int p = 0; p < 8; p++) begin
      check_all_keys(escapes[p]);
    end

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    models.delete();
    for (int start = 0; start < 4; start++) begin
      path_model model = new(seeds[1], start);
      models.push_back(model);
    end
    run_long_paths(models);

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    run_chain_paths();
  endtask

  // Fills of one partition from the model's case files, each to the model's
  // first refused insert. A case line gives the shard seed, the lookup seed,
  // the partition and the model's status word of that partition at the end.
  localparam int FILL_CASES = 3;
  localparam int FILL_CASE_WORDS = 2 * 256 * 4 + STASH_DEPTH;

  logic [127:0] fill_case_lines[4 * FILL_CASES + 1];
  logic [135:0] fill_case_words[FILL_CASE_WORDS + 1];
  logic [15:0] fill_case_responses[FILL_CASE_WORDS + 1];

  task automatic run_fill();
    watchdog_cycles = 200000;

    $readmemh({cases_folder, "/fill_cases.hex"}, fill_case_lines);
    if (fill_case_lines[4 * FILL_CASES] !== '1) begin
      fail($sformatf("%s/fill_cases.hex missing or without its end line", cases_folder));
      return;
    end

    for (int c = 0; c < FILL_CASES; c++) begin
      int partition = int'(fill_case_lines[4 * c + 2]);
      logic [31:0] status_expected = fill_case_lines[4 * c + 3][31:0];
      int count = -1;
      int model_refusal = -1;
      int design_refusal = -1;
      int tickets[$];
      key_t keys[$];
      logic [31:0] word;

      // case files
      foreach (fill_case_words[i]) begin
        fill_case_words[i] = 'x;
        fill_case_responses[i] = 'x;
      end
      $readmemh($sformatf("%s/fill_%0d.hex", cases_folder, c), fill_case_words);
      $readmemh($sformatf("%s/fill_%0d_rsp.hex", cases_folder, c), fill_case_responses);
      for (int i = 0; i <= FILL_CASE_WORDS && count < 0; i++) begin
        if (fill_case_words[i] === '1) begin
          count = i;
        end
      end
      if (count < 1 || fill_case_responses[count] !== '1) begin
        fail($sformatf("fill case %0d: files missing, or their end lines disagree", c));
        return;
      end
      shard_seed = fill_case_lines[4 * c];
      for (int i = 0; i < count; i++) begin
        key_t key = fill_case_words[i][127:16];
        if ($isunknown(fill_case_responses[i]) || fill_case_responses[i][15:12] != fill_case_words[i][131:128]
            || int'(fill_case_responses[i][2:0]) != partition || partition_of(key) != partition) begin
          fail($sformatf("fill case %0d line %0d: response %h disagrees with its insert or partition %0d", c, i,
                         fill_case_responses[i], partition));
          return;
        end
        if (model_refusal < 0 && fill_case_responses[i][11:8] == 4'(ST_FULL)) begin
          model_refusal = i;
        end
      end
      if (model_refusal != count - 1) begin
        fail($sformatf("fill case %0d: the model's first refusal is at insert %0d of %0d", c, model_refusal, count));
        return;
      end

      // the fill, every response against the model's
      reset_all();
      load_seeds(fill_case_lines[4 * c], fill_case_lines[4 * c + 1]);
      table_nonempty = 1;
      for (int i = 0; i < count; i++) begin
        key_t key = fill_case_words[i][127:16];
        keys.push_back(key);
        tickets.push_back(update_push(fill_case_words[i], 16'(1 << fill_case_responses[i][11:8]), partition));
        if (fill_case_responses[i][11:8] == 4'(ST_INSERTED)) begin
          model_handle[key] = fill_case_words[i][15:0];
        end
      end
      wait_updates();
      foreach (tickets[i]) begin
        if (design_refusal < 0 && update_response.exists(tickets[i])
            && update_response[tickets[i]][11:8] == 4'(ST_FULL)) begin
          design_refusal = i;
        end
      end
      if (design_refusal < 0) begin
        fail($sformatf("fill case %0d: no refusal in %0d inserts, the model's first at %0d", c, count,
                       model_refusal));
      end else if (design_refusal != model_refusal) begin
        fail($sformatf("fill case %0d: first refusal at insert %0d, the model's at %0d", c, design_refusal,
                       model_refusal));
      end

      // the model's entry count and stash occupancy, then every key found or missed
      request_send(status_req(4'(partition)), status_expected, '1, word);
      check_all_keys(keys);
      $display("fill %0d: partition %0d, first refusal at insert %0d (model %0d), %0d entries, %0d in the stash",
               c, partition, design_refusal, model_refusal, part_entries(word), part_stash(word));
    end
  endtask
