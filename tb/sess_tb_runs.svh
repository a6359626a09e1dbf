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

    $readmemh("tests/cases/wl_fill.hex", fill_words);
    $readmemh("tests/cases/wl_fill_rsp.hex", fill_responses);
    $readmemh("tests/cases/wl_lookup.hex", lookup_words);
    $readmemh("tests/cases/wl_lookup_rsp.hex", lookup_responses);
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

  task automatic run_latency();
    key_t present[$];
    key_t absent[$];
    int ticket;
    int latency;
    int worst = 0;
    int worst_rekey = 0;
    int during = 0;
    logic [31:0] word;
    watchdog_cycles = 20000;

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
      core_wait(3);
    end

    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("lookup latency %0d above the limit of %0d", worst, LATENCY_LIMIT));
    end
    if (worst_rekey > REKEY_LATENCY_LIMIT) begin
      fail($sformatf("lookup latency during a rekey %0d above the limit of %0d", worst_rekey, REKEY_LATENCY_LIMIT));
    end
    $display("%0d lookups measured during the rekey", during);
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
      @(negedge slow_clk);
      slow_rst_n = 1'b1;

      wait_updates();
      repeat (40) @(posedge slow_clk);
      if (!update_response.exists(reuse_ticket)) begin
        fail("tag 7 insert after the slow reset got no response");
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

  task automatic run_single_flow();
    key_t present[$];
    key_t absent[$];
    key_t others[$];
    int partition = 5;
    int status_tickets[$];
    int rekey_ticket;
    int first_over = -1;
    int pushed = 0;
    int rekey_taken;
    int rekey_offered;
    int tail_taken;
    int tail_offered;
    longint over_cycle = 0;
    logic [31:0] word;
    watchdog_cycles = 80000;

    reset_all();
    load_seeds(seeds[0], seeds[1]);
    for (int i = 0; i < 48; i++) begin
      key_t key = key_in(partition);
      present.push_back(key);
      void'(insert_key(key, random_handle()));
      absent.push_back(key_in(partition));
    end
    fill_random(48, others);
    wait_updates();
    void'(seed_load(0, seeds[2]));

    // a bounded update load: one update per 16 slow cycles, half of them into the partition
    updates_on = 1;
    fork
      update_traffic(partition, 50, 15, 128);
    join_none
    core_wait(20);

    offered_edges = 0;
    taken_edges = 0;
    measuring = 1;
    rekey_ticket = rekey_start();
    measure_from = rekey_ticket + 1;
    while (over_cycle == 0 || core_cycle < over_cycle + 2300) begin
      @(posedge core_clk);
      while (request_queue.size() < 4) begin
        if (pushed % STATUS_EVERY == 0) begin
          status_tickets.push_back(request_push(status_req(4'd8), stream_status_value(), STREAM_STATUS_MASK));
        end
        void'(lookup_key(pushed % 2 ? present[$urandom_range(47)] : absent[$urandom_range(47)]));
        pushed++;
      end
      if (first_over < 0) begin
        foreach (status_tickets[i]) begin
          if (first_over < 0 && response_word.exists(status_tickets[i]) && !response_word[status_tickets[i]][BS_REKEY]) begin
            first_over = status_tickets[i];
            over_cycle = core_cycle;
            rekey_taken = taken_edges;
            rekey_offered = offered_edges;
          end
        end

        // after the flip, every update into the partition and more than its engine share can serve
        if (first_over >= 0) begin
          updates_on = 1;
          fork
            update_traffic(partition, 100);
          join_none
        end
      end
      if (over_cycle != 0 && core_cycle == over_cycle + 300) begin
        tail_taken = taken_edges;
        tail_offered = offered_edges;
      end
    end
    tail_taken = taken_edges - tail_taken;
    tail_offered = offered_edges - tail_offered;
    measuring = 0;
    updates_on = 0;
    wait_requests();
    wait_updates();
    check_status_stream(status_tickets, first_over);
    block_status(word);

    // with updates waiting the engine keeps one cycle in nine; the bound allows for the window's ends
    if (tail_taken * 1000 > tail_offered * 900) begin
      fail($sformatf("%0d lookups in %0d cycles into one partition while its updates waited, above 8 in 9",
                     tail_taken, tail_offered));
    end
    $display("single flow: rekey over after %0d cycles, %0d lookups and status reads taken in %0d cycles",
             accept_cycle[first_over] - accept_cycle[rekey_ticket], taken_edges, offered_edges);
    $display("FIGURE single_flow_rekey_req_per_kcycle %0d", (rekey_taken * 1000) / rekey_offered);
    $display("FIGURE single_flow_req_per_kcycle %0d", (tail_taken * 1000) / tail_offered);
    check_all_keys(present);
  endtask

  task automatic run_credits();
    key_t present[$];
    key_t absent[$];
    key_t others[$];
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
    key_t movers[$];
    int partition = 6;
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
      partition_status(target, word);

      void'(delete_key(colliders.pop_front()));
      wait_updates();
      core_wait(16);
      partition_status(target, word);
      if (part_stash(word) != HOST_STASH - 1) begin
        fail($sformatf("partition %0d status %h: stash holds %0d after a delete from a bucket, expected %0d",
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

    // Keys spread under A that share one bucket pair under B: the mover fills
    // the pair and puts the rest in the stash, one past the host's share.
    for (int i = 0; i < 2 * 4 + HOST_STASH + 1; i++) begin
      key_t key = key_at(partition, 2, bucket_1, bucket_0);
      movers.push_back(key);
      void'(insert_key(key, random_handle()));
    end
    wait_updates();
    void'(seed_load(0, seeds[2]));
    ticket = rekey_start();
    wait_response(ticket);
    reserve_expected = -1;
    wait_rekey_over();
    partition_status(partition, word);
    if (part_stash(word) != HOST_STASH + 1 || !word[26]) begin
      fail($sformatf("partition status %h after the rekey: expected %0d stash entries and the reserve in use",
                     word, HOST_STASH + 1));
    end
    reserve_expected = 1;
    block_status(word);
    check_all_keys(movers);

    // refused while the reserve is in use, and nothing changes
    void'(seed_load(0, seeds[3]));
    ticket = rekey_start();
    wait_response(ticket);
    block_status(word);

    // a delete frees a way or a stash entry, and the retry brings the stash back to the host's share
    void'(delete_key(movers.pop_front()));
    wait_updates();
    core_wait(16);
    partition_status(partition, word);
    if (part_stash(word) != HOST_STASH || word[26]) begin
      fail($sformatf("partition status %h after a delete: expected %0d stash entries, reserve free",
                     word, HOST_STASH));
    end
    reserve_expected = 0;
    ticket = rekey_start();
    wait_response(ticket);
    reserve_expected = -1;
    wait_rekey_over();
    check_all_keys(movers);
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
    wait_response(ticket);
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
