`timescale 1ns/1ps

module sess_tb;

  import sess_tb_pkg::*;

  // the partition's default; the bench cannot read it from the design
  localparam int STASH_DEPTH = 4;
  localparam int HOST_STASH = STASH_DEPTH - 2;
  localparam int PATH_DEPTH = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int LATENCY_LIMIT = 11;
  localparam int REKEY_LATENCY_LIMIT = 12;
  localparam int FILL_WORDS = 14746;
  localparam int LOOKUP_WORDS = 40000;
  localparam int STATUS_EVERY = 64;

  // clocks
  real core_period_ns = 0.943;
  real slow_period_ns = 1.876;
  logic core_clk = 1'b0;
  logic slow_clk = 1'b0;

  // halves rounded to whole picoseconds so that the period stays exact
  initial begin
    real low_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    low_ns = $floor(core_period_ns * 500.0) / 1000.0;
    high_ns = core_period_ns - low_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.3);
    forever begin
      #(slow_period_ns / 2.0) slow_clk = 1'b1;
      #(slow_period_ns / 2.0) slow_clk = 1'b0;
    end
  end

  // design
  logic core_rst_n = 1'b1;
  logic slow_rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [135:0] req_data = '0;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [135:0] upd_data = '0;
  logic upd_rsp_valid;
  logic [15:0] upd_rsp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // The reset pins fall before the first clock edge rather than start low,
  // because a pin that starts low gives the synchronizers no falling edge, so
  // their asynchronous assertion would wait for a clock edge.
  initial begin
    #(0.1);
    core_rst_n = 1'b0;
    slow_rst_n = 1'b0;
  end

  // power-on reset length
  realtime both_low_since = -1;
  bit power_on_over = 0;

  always @(core_rst_n or slow_rst_n) begin
    if (core_rst_n === 1'b0 && slow_rst_n === 1'b0 && both_low_since < 0) begin
      both_low_since = $realtime;
    end else if (both_low_since >= 0 && !power_on_over && (core_rst_n !== 1'b0 || slow_rst_n !== 1'b0)) begin
      power_on_over = 1;
      if ($realtime - both_low_since < 4 * slow_period_ns) begin
        fail($sformatf("power-on resets held together for %.3f ns, under four slow cycles",
                       $realtime - both_low_since));
      end
    end
  end

  sess_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slow_clk      (slow_clk),
    .slow_rst_n    (slow_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .upd_rsp_valid (upd_rsp_valid),
    .upd_rsp_data  (upd_rsp_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // errors
  int errors = 0;
  longint core_cycle = 0;
  longint slow_cycle = 0;
  string test_name = "workload";
  string cases_folder = "tests/cases";
  bit verbose = 0;
  longint watchdog_cycles = 20000;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] core cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // seed and table state
  seed_t seeds[4];
  bit shard_loaded;
  bit current_loaded;
  bit next_loaded;
  bit rekey_running;
  bit table_nonempty;
  int current_slot;
  int reserve_expected;

  // request port
  typedef struct {
    logic [135:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] alt;
    bit has_alt;
    int ticket;
  } request_t;

  request_t request_queue[$];
  request_t expect_queue[$];
  int request_tickets = 0;
  longint accept_cycle[int];
  longint response_cycle[int];
  logic [31:0] response_word[int];
  int offered_edges = 0;
  int taken_edges = 0;
  int stalled_edges = 0;
  bit measuring = 0;
  int measure_from = 0;

  always @(negedge core_clk) begin
    if (request_queue.size() > 0) begin
      req_valid = 1'b1;
      req_data = request_queue[0].data;
    end else begin
      req_valid = 1'b0;
      req_data = '0;
    end
  end

  // Cycles are counted at rising edges. A response seen at edge n was driven at
  // edge n - 1, which is the cycle it is logged with, so latency is the number
  // of edges from the transfer to the edge that drives the response.
  int core_reset_edges = 0;
  longint core_release_cycle = -1;
  bit core_clear_pending = 0;
  longint core_ready_delay = -1;

  always @(posedge core_clk) begin
    core_cycle++;
    if (verbose && rsp_valid) begin
      $display("%0d response %h", core_cycle, rsp_data);
    end
    if (verbose && req_valid && req_ready && core_rst_n) begin
      $display("%0d request taken %h", core_cycle, req_data);
    end

    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    // the first edge still shows the start state, which no reset has cleared
    if (core_reset_edges >= 2) begin
      if (req_ready) begin
        fail("req_ready high while core_rst_n is low");
      end
      if (rsp_valid) begin
        fail($sformatf("response %h while core_rst_n is low", rsp_data));
      end
    end else if (rsp_valid && core_cycle > 1) begin
      check_response();
    end

    // requests in flight are lost at a core reset
    if (core_reset_edges == 1) begin
      expect_queue.delete();
    end

    if (core_rst_n && core_clear_pending && req_ready) begin
      core_clear_pending = 0;
      core_ready_delay = core_cycle - 1 - core_release_cycle;
      if (core_cycle - 1 - core_release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("req_ready rose %0d cycles after the core reset, before the SRAM clear",
                       core_cycle - 1 - core_release_cycle));
      end
    end

    if (measuring && req_valid && request_queue[0].ticket >= measure_from) begin
      offered_edges++;
      if (!req_ready || !core_rst_n) begin
        stalled_edges++;
        if (verbose) begin
          $display("%0d request %0d stalled", core_cycle, request_queue[0].ticket);
        end
      end
    end

    if (req_valid && req_ready && core_rst_n) begin
      request_t item;
      item = request_queue.pop_front();
      accept_cycle[item.ticket] = core_cycle;
      expect_queue.push_back(item);
      if (measuring && item.ticket >= measure_from) begin
        taken_edges++;
      end
    end
  end

  task automatic check_response();
    request_t item;
    logic [31:0] word = rsp_data;
    bit good;
    if (expect_queue.size() == 0) begin
      fail($sformatf("response %h without a request", word));
      return;
    end
    item = expect_queue.pop_front();
    response_word[item.ticket] = word;
    response_cycle[item.ticket] = core_cycle - 1;
    good = ((word & item.mask) == (item.value & item.mask));
    if (item.has_alt && ((word & item.mask) == (item.alt & item.mask))) begin
      good = 1;
    end
    if (!good) begin
      if (item.has_alt) begin
        fail($sformatf("request %0d (%h): response %h, expected %h or %h under mask %h", item.ticket,
                       item.data, word, item.value, item.alt, item.mask));
      end else begin
        fail($sformatf("request %0d (%h): response %h, expected %h under mask %h", item.ticket,
                       item.data, word, item.value, item.mask));
      end
    end
  endtask

  function automatic int request_push(logic [135:0] data, logic [31:0] value, logic [31:0] mask = '1,
                                      logic [31:0] alt = '0, bit has_alt = 0);
    request_t item;
    item.data = data;
    item.value = value;
    item.mask = mask;
    item.alt = alt;
    item.has_alt = has_alt;
    item.ticket = request_tickets++;
    request_queue.push_back(item);
    return item.ticket;
  endfunction

  task automatic wait_response(int ticket);
    wait (response_word.exists(ticket));
  endtask

  task automatic request_send(logic [135:0] data, logic [31:0] value, logic [31:0] mask, output logic [31:0] word);
    int ticket = request_push(data, value, mask);
    wait_response(ticket);
    word = response_word[ticket];
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // update port
  typedef struct {
    logic [135:0] data;
    logic [15:0] status_ok;
    int partition;
    bit any_partition;
    int ticket;
  } update_t;

  update_t update_queue[$];
  update_t outstanding[$];
  int update_tickets = 0;
  logic [15:0] update_response[int];
  longint update_response_cycle[int];
  longint update_taken[int];
  int update_responses = 0;
  int slow_reset_edges = 0;
  int core_reset_slow_edges = 0;
  int auto_tag = 0;

  // expected state of each key; a key with an update in flight, or one that a
  // reset may have cut, also allows its previous lookup result
  logic [15:0] model_handle[key_t];
  logic [31:0] key_alt[key_t];
  int key_busy[key_t];
  seed_t shard_seed;

  always @(negedge slow_clk) begin
    if (update_queue.size() > 0) begin
      upd_valid = 1'b1;
      upd_data = update_queue[0].data;
    end else begin
      upd_valid = 1'b0;
      upd_data = '0;
    end
  end

  always @(posedge slow_clk) begin
    slow_cycle++;
    if (verbose && upd_rsp_valid) begin
      $display("%0d update response %h", core_cycle, upd_rsp_data);
    end
    if (verbose && upd_valid && upd_ready && slow_rst_n) begin
      $display("%0d update taken %h", core_cycle, upd_data);
    end

    if (!slow_rst_n) begin
      slow_reset_edges++;
    end else begin
      slow_reset_edges = 0;
    end
    if (!core_rst_n) begin
      core_reset_slow_edges++;
    end else begin
      core_reset_slow_edges = 0;
    end

    if (slow_reset_edges >= 2) begin
      if (upd_ready) begin
        fail("upd_ready high while slow_rst_n is low");
      end
      if (upd_rsp_valid) begin
        fail($sformatf("update response %h while slow_rst_n is low", upd_rsp_data));
      end
    end else if (upd_rsp_valid && slow_cycle > 1) begin
      check_update_response();
    end

    // the slow side may learn of a core reset up to three slow edges late
    if (core_reset_slow_edges >= 4 && upd_ready) begin
      fail("upd_ready high more than three slow edges into a core reset");
    end
    if (core_rst_n && core_clear_pending && upd_ready) begin
      fail("upd_ready rose before the SRAM clear finished");
    end

    if (upd_valid && upd_ready && slow_rst_n) begin
      update_t item;
      item = update_queue.pop_front();
      update_taken[item.ticket] = core_cycle;
      outstanding.push_back(item);
    end

    if (slow_reset_edges == 1 || core_reset_slow_edges == 3) begin
      discard_outstanding();
    end
  end

  function automatic int group_of(update_t item);
    if (item.any_partition) begin
      return -1;
    end
    if (item.status_ok & 16'h0060) begin
      return 8;
    end
    return item.partition;
  endfunction

  function automatic void update_retire(update_t item);
    key_t key = item.data[127:16];
    if (key_busy.exists(key)) begin
      key_busy[key]--;
      if (key_busy[key] <= 0) begin
        key_busy.delete(key);
        key_alt.delete(key);
      end
    end
  endfunction

  // Updates cut by a reset keep their key's alternative result, because a
  // started update finishes while a queued one is dropped.
  function automatic void discard_outstanding();
    foreach (outstanding[i]) begin
      key_t key = outstanding[i].data[127:16];
      key_busy.delete(key);
    end
    outstanding.delete();
  endfunction

  task automatic check_update_response();
    logic [15:0] word = upd_rsp_data;
    logic [3:0] tag = word[15:12];
    int status = int'(word[11:8]);
    int partition = int'(word[2:0]);
    int found = -1;
    int group;
    if (word[7:3] != 0) begin
      fail($sformatf("update response %h has bits 7:3 set", word));
    end
    for (int i = 0; i < outstanding.size() && found < 0; i++) begin
      if (outstanding[i].data[131:128] == tag && outstanding[i].status_ok[status]) begin
        if (outstanding[i].any_partition || outstanding[i].partition == partition) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      for (int i = 0; i < outstanding.size() && found < 0; i++) begin
        if (outstanding[i].data[131:128] == tag) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("update response %h without an update", word));
      end else begin
        fail($sformatf("update %0d (%h): response %h, allowed statuses %b, partition %0d",
                       outstanding[found].ticket, outstanding[found].data, word,
                       outstanding[found].status_ok, outstanding[found].partition));
        update_retire(outstanding[found]);
        outstanding.delete(found);
      end
      return;
    end
    group = group_of(outstanding[found]);
    if (group >= 0) begin
      for (int i = 0; i < found; i++) begin
        if (group_of(outstanding[i]) == group) begin
          fail($sformatf("update %0d answered before update %0d of the same partition",
                         outstanding[found].ticket, outstanding[i].ticket));
        end
      end
    end
    update_response[outstanding[found].ticket] = word;
    update_response_cycle[outstanding[found].ticket] = core_cycle;
    update_responses++;
    update_retire(outstanding[found]);
    outstanding.delete(found);
  endtask

  function automatic int update_push(logic [135:0] data, logic [15:0] status_ok, int partition,
                                     bit any_partition = 0);
    update_t item;
    item.data = data;
    item.status_ok = status_ok;
    item.partition = partition;
    item.any_partition = any_partition;
    item.ticket = update_tickets++;
    update_queue.push_back(item);
    return item.ticket;
  endfunction

  function automatic logic [3:0] next_tag();
    auto_tag = (auto_tag + 1) % 16;
    return 4'(auto_tag);
  endfunction

  task automatic wait_updates();
    wait (update_queue.size() == 0 && outstanding.size() == 0);
  endtask

  task automatic wait_requests();
    wait (request_queue.size() == 0 && expect_queue.size() == 0);
  endtask

  task automatic drain();
    wait_updates();
    wait_requests();
    core_wait(4);
  endtask

  // table model
  function automatic int partition_of(key_t key);
    return int'(key_hash::toeplitz(shard_seed, key) [2:0]);
  endfunction

  function automatic logic [31:0] model_word(key_t key);
    if (model_handle.exists(key)) begin
      return hit_word(partition_of(key), model_handle[key]);
    end
    return miss_word(partition_of(key));
  endfunction

  function automatic void mark_busy(key_t key);
    if (!key_busy.exists(key)) begin
      key_busy[key] = 0;
      if (!key_alt.exists(key)) begin
        key_alt[key] = model_word(key);
      end
    end
    key_busy[key]++;
  endfunction

  function automatic logic [15:0] random_handle();
    logic [15:0] handle;
    do begin
      handle = 16'($urandom);
    end while (handle == 0);
    return handle;
  endfunction

  // an update before both seeds is refused and never reaches a partition
  function automatic int insert_key(key_t key, logic [15:0] handle, int tag = -1);
    logic [3:0] update_tag = tag < 0 ? next_tag() : 4'(tag);
    int status = model_handle.exists(key) ? ST_REPLACED : ST_INSERTED;
    logic [135:0] word = update_word(UPD_INSERT, update_tag, key, handle);
    if (!shard_loaded || !current_loaded) begin
      return update_push(word, 16'(1 << ST_NO_SEED), 0);
    end
    table_nonempty = 1;
    mark_busy(key);
    model_handle[key] = handle;
    return update_push(word, 16'(1 << status), partition_of(key));
  endfunction

  function automatic int delete_key(key_t key, int tag = -1);
    logic [3:0] update_tag = tag < 0 ? next_tag() : 4'(tag);
    int status = model_handle.exists(key) ? ST_DELETED : ST_NOT_FOUND;
    logic [135:0] word = update_word(UPD_DELETE, update_tag, key, 16'd0);
    if (!shard_loaded || !current_loaded) begin
      return update_push(word, 16'(1 << ST_NO_SEED), 0);
    end
    table_nonempty = 1;
    mark_busy(key);
    model_handle.delete(key);
    return update_push(word, 16'(1 << status), partition_of(key));
  endfunction

  function automatic int lookup_key(key_t key);
    if (key_alt.exists(key)) begin
      return request_push(lookup_req(key), model_word(key), '1, key_alt[key], 1);
    end
    return request_push(lookup_req(key), model_word(key));
  endfunction

  // unsure keys take the state that a lookup shows
  task automatic resolve_unsure();
    key_t keys[$];
    int tickets[$];
    foreach (key_alt[key]) begin
      if (!key_busy.exists(key)) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      tickets.push_back(lookup_key(keys[i]));
    end
    foreach (keys[i]) begin
      logic [31:0] word;
      wait_response(tickets[i]);
      word = response_word[tickets[i]];
      key_alt.delete(keys[i]);
      if (word[31:28] == CODE_HIT) begin
        model_handle[keys[i]] = word[15:0];
      end else begin
        model_handle.delete(keys[i]);
      end
    end
  endtask

  task automatic check_all_keys(key_t keys[$]);
    int last = -1;
    foreach (keys[i]) begin
      last = lookup_key(keys[i]);
    end
    if (last >= 0) begin
      wait_response(last);
    end
  endtask

  function automatic int keys_in_partition(int partition);
    int count = 0;
    foreach (model_handle[key]) begin
      if (partition_of(key) == partition) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void model_core_reset();
    shard_loaded = 0;
    current_loaded = 0;
    next_loaded = 0;
    rekey_running = 0;
    table_nonempty = 0;
    current_slot = -1;
    reserve_expected = 0;
    model_handle.delete();
    key_alt.delete();
    key_busy.delete();
  endfunction

  function automatic logic [31:0] seed_load_expect(int argument);
    if (argument == 1) begin
      if (table_nonempty) begin
        return refused_word(WHY_TABLE_NOT_EMPTY);
      end
      shard_loaded = 1;
      return done_word(KIND_SHARD);
    end
    if (rekey_running) begin
      return refused_word(WHY_SEED_IN_REKEY);
    end
    if (!table_nonempty) begin
      current_loaded = 1;
      return done_word(KIND_CURRENT);
    end
    next_loaded = 1;
    return done_word(KIND_NEXT);
  endfunction

  function automatic logic [31:0] rekey_expect();
    if (rekey_running) begin
      return refused_word(WHY_REKEY_RUNNING);
    end
    if (!next_loaded) begin
      return refused_word(WHY_NO_NEXT_SEED);
    end
    if (reserve_expected > 0) begin
      return refused_word(WHY_RESERVE_IN_USE);
    end
    rekey_running = 1;
    return done_word(KIND_REKEY);
  endfunction

  function automatic int seed_load(int argument, seed_t seed);
    return request_push(seed_req(4'(argument), seed), seed_load_expect(argument));
  endfunction

  function automatic int rekey_start();
    return request_push(rekey_req(), rekey_expect());
  endfunction

  task automatic load_seeds(seed_t shard, seed_t current);
    int ticket;
    shard_seed = shard;
    ticket = seed_load(1, shard);
    ticket = seed_load(0, current);
    wait_response(ticket);
  endtask

  // Sends a block status read and checks every field that the model knows.
  // Around a flip the rekey, next-loaded and slot bits may move together.
  task automatic block_status(output logic [31:0] word);
    logic [31:0] value = '0;
    logic [31:0] mask = 32'hff00_00bf;
    value[31:28] = CODE_STATUS;
    value[BS_SHARD] = shard_loaded;
    value[BS_CURRENT] = current_loaded;
    value[BS_NEXT] = next_loaded;
    value[BS_REKEY] = rekey_running;
    value[BS_NONEMPTY] = table_nonempty;
    value[BS_SLOT] = current_slot == 1;
    if (current_slot < 0) begin
      mask[BS_SLOT] = 0;
    end
    if (reserve_expected < 0) begin
      mask[BS_RESERVE] = 0;
    end else begin
      value[BS_RESERVE] = reserve_expected != 0;
    end
    if (!rekey_running) begin
      mask[15:8] = 8'hff;
    end
    if (rekey_running) begin
      mask[BS_NEXT] = 0;
      mask[BS_REKEY] = 0;
      mask[BS_SLOT] = 0;
    end
    request_send(status_req(4'd8), value, mask, word);
    if (rekey_running && !word[BS_REKEY]) begin
      if (word[BS_NEXT]) begin
        fail($sformatf("block status %h: next seed still loaded after the flip", word));
      end
      if (current_slot >= 0 && int'(word[BS_SLOT]) == current_slot) begin
        fail($sformatf("block status %h: current slot did not change at the flip", word));
      end
      rekey_running = 0;
      next_loaded = 0;
      current_slot = int'(word[BS_SLOT]);
    end else if (rekey_running) begin
      if (!word[BS_NEXT] || (current_slot >= 0 && int'(word[BS_SLOT]) != current_slot)) begin
        fail($sformatf("block status %h: seed slots moved while the rekey runs", word));
      end
    end
    if (current_slot < 0) begin
      current_slot = int'(word[BS_SLOT]);
    end
  endtask

  // Partition status with the entry count checked where the model is sure.
  task automatic partition_status(int partition, output logic [31:0] word, input bit check_count = 1);
    logic [31:0] value = '0;
    logic [31:0] mask = 32'hf000_0000;
    value[31:28] = CODE_STATUS;
    if (check_count && key_alt.size() == 0) begin
      value[11:0] = 12'(keys_in_partition(partition));
      mask[11:0] = 12'hfff;
    end
    request_send(status_req(4'(partition)), value, mask, word);
    if (word[26] != (part_stash(word) > HOST_STASH)) begin
      fail($sformatf("partition %0d status %h: reserve bit disagrees with stash occupancy", partition, word));
    end
    if (part_stash(word) > STASH_DEPTH) begin
      fail($sformatf("partition %0d status %h: stash occupancy above its depth", partition, word));
    end
  endtask

  task automatic wait_rekey_over(int poll_gap = 16);
    logic [31:0] word;
    while (rekey_running) begin
      block_status(word);
      if (rekey_running) begin
        core_wait(poll_gap);
      end
    end
  endtask

  // resets
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model_core_reset();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    core_clear_pending = 1;
  endtask

  task automatic wait_core_ready();
    wait (!core_clear_pending);
  endtask

  task automatic reset_all();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    slow_rst_n = 1'b0;
    model_core_reset();
    request_queue.delete();
    update_queue.delete();

    // Both pins stay low for four whole slow cycles, whatever the core period, so
    // that every synchronizer of the update path's handshake holds its source.
    fork
      core_wait(8);
      repeat (5) @(posedge slow_clk);
    join
    @(negedge slow_clk);
    slow_rst_n = 1'b1;
    release_core_reset();
    wait_core_ready();
    wait (upd_ready);
    core_wait(2);
  endtask

  // keys
  function automatic key_t key_in(int partition);
    return key_hash::solve_key(key_hash::shard_image(partition), key_hash::shard_mask());
  endfunction

  function automatic key_t key_at(int partition, int seed_index, int index_t0, int index_t1);
    return key_hash::solve_key(key_hash::shard_image(partition) | key_hash::bucket_image(seed_index, index_t0, index_t1),
                     key_hash::shard_mask() | key_hash::bucket_mask(seed_index));
  endfunction

  function automatic int bucket_t0(int seed_index, key_t key);
    return int'(key_hash::toeplitz(seeds[seed_index], key) [7:0]);
  endfunction

  function automatic void fill_random(int count, ref key_t keys[$]);
    for (int i = 0; i < count; i++) begin
      key_t key = key_hash::random_key();
      keys.push_back(key);
      void'(insert_key(key, random_handle()));
    end
  endfunction

  // background lookups of keys that no update touches
  bit traffic_on = 0;
  bit traffic_held = 0;
  key_t traffic_keys[$];

  task automatic lookup_traffic();
    while (traffic_on) begin
      @(posedge core_clk);
      if (traffic_on && !traffic_held && request_queue.size() < 2 && traffic_keys.size() > 0) begin
        void'(lookup_key(traffic_keys[$urandom_range(traffic_keys.size() - 1)]));
      end
    end
  endtask

  function automatic int latency_of(int ticket);
    return int'(response_cycle[ticket] - accept_cycle[ticket]);
  endfunction

  `include "sess_tb_runs.svh"

  // watchdog
  initial begin
    @(posedge core_clk);
    wait (core_cycle > watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int rank;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh({cases_folder, "/seeds.hex"}, seeds);
    if (^seeds[0] === 1'bx || seeds[0] == 0 || seeds[1] == 0) begin
      fail($sformatf("%s/seeds.hex missing or empty", cases_folder));
    end
    rank = key_hash::solver_init(seeds[0], seeds[1], seeds[2], seeds[3]);
    if (rank < IMAGE_BITS) begin
      fail($sformatf("key solver rank %0d of %0d", rank, IMAGE_BITS));
    end
    shard_seed = seeds[0];
    model_core_reset();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": begin
        run_reset_core();
        run_test_mode();
      end
      "reset_slow": run_reset_slow();
      "single_flow": run_single_flow();
      "stash": run_stash();
      "refusals": run_refusals();
      "credits": run_credits();
      "mover": run_mover();
      "status": run_status();
      "paths": run_paths();
      "fill": run_fill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    core_wait(32);
    if (expect_queue.size() != 0 || outstanding.size() != 0) begin
      fail("responses still outstanding at the end of the run");
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
