module sess_part_engine #(
  parameter int STASH_DEPTH = 8,
  parameter int PATH_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       up_valid,
  output logic                       up_ready,
  input  logic                       up_delete,
  input  logic [3:0]                 up_tag,
  input  logic [1:0]                 up_epoch,
  input  logic [127:0]               up_entry,
  output logic                       ur_valid,
  input  logic                       ur_ready,
  output logic [3:0]                 ur_status,
  output logic [3:0]                 ur_tag,
  output logic [1:0]                 ur_epoch,
  input  logic                       table_ready,
  input  logic                       rekey_active,
  input  logic [127:0]               seed_place,
  input  logic [127:0]               seed_old,
  input  logic                       rekey_start,
  input  logic                       flip,
  output logic                       eng_req,
  input  logic                       eng_gnt,
  output logic                       eng_write,
  output logic [7:0]                 eng_index0,
  output logic [7:0]                 eng_index1,
  output logic                       eng_write_table,
  output logic [1:0]                 eng_write_way,
  output logic [127:0]               eng_write_entry,
  output logic [1:0]                 eng_read_way0,
  output logic [1:0]                 eng_read_way1,
  output logic [111:0]               eng_key,
  input  logic                       eng_result_valid,
  input  logic [7:0]                 eng_result_empty,
  input  logic [7:0]                 eng_result_match,
  input  logic [127:0]               eng_result_entry0,
  input  logic [127:0]               eng_result_entry1,
  output logic [STASH_DEPTH-1:0]     stash_valid,
  output logic [STASH_DEPTH*128-1:0] stash_entries,
  output logic [11:0]                entry_count,
  output logic [4:0]                 stash_count,
  output logic [7:0]                 cursor,
  output logic                       walk_done,
  output logic                       mover_fail,
  output logic                       reserve_used
);

  import sess_pkg::*;

  localparam int STASH_BITS = $clog2(STASH_DEPTH);
  localparam int LENGTH_BITS = $clog2(PATH_DEPTH + 1);
  localparam int WALKS = 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_KEY_HASH,
    S_PROBE_CMD,
    S_OLD_CMD,
    S_PROBE_WAIT,
    S_WALK,
    S_EXEC,
    S_CLEAR,
    S_STASH_FREE,
    S_HOST_END,
    S_MOVE_START,
    S_RETRY_PICK
  } state_t;

  typedef enum logic [1:0] {
    KIND_INSERT,
    KIND_DELETE,
    KIND_MOVE,
    KIND_RETRY
  } kind_t;

  typedef enum logic [2:0] {
    READ_PROBE,
    READ_OLD,
    READ_SCAN,
    READ_WALK,
    READ_PATH
  } read_t;

  function automatic logic [1:0] lowest_way(input logic [3:0] mask);
    logic [1:0] way;
    way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (mask[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  function automatic logic [3:0] way_mask(input logic [1:0] way);
    return 4'b0001 << way;
  endfunction

  function automatic logic [3:0] ways_below(input logic [1:0] way);
    return way_mask(way) - 4'd1;
  endfunction

  state_t state;
  state_t state_next;

  // operation registers
  kind_t                  op_kind;
  logic [127:0]           op_entry;
  logic [3:0]             op_tag;
  logic [1:0]             op_epoch;
  logic                   op_dual;
  logic [3:0]             op_status;
  logic [15:0]            place_bucket;
  logic [15:0]            old_bucket;
  logic [15:0]            hash_q;
  logic [7:0]             probe_empty;
  logic [7:0]             probe_match;
  logic [STASH_DEPTH-1:0] stash_hit_q;
  logic                   source_table;
  logic [1:0]             source_way;

  // cuckoo path
  logic                   exec_path;
  logic [1:0]             exec_walk;
  logic                   exec_table;
  logic                   exec_wait;
  logic                   exec_held;
  logic                   exec_buffer_valid;
  logic [127:0]           exec_buffer;
  logic                   end_table;
  logic [7:0]             end_bucket;
  logic [1:0]             end_way;
  logic [1:0]             victim_counter;

  // walks, two for each way of the placing buckets
  logic                   walk_generation;
  logic [1:0]             walk_turn;
  logic [WALKS-1:0]       walk_rooted;
  logic [WALKS-1:0]       walk_ready;
  logic [WALKS-1:0]       walk_wait;
  logic [WALKS-1:0]       walk_alive0;
  logic [WALKS-1:0]       walk_alive1;
  logic [WALKS-1:0]       walk_ok0;
  logic [WALKS-1:0]       walk_ok1;
  logic [1:0]             walk_choice0 [WALKS];
  logic [1:0]             walk_choice1 [WALKS];
  logic [7:0]             walk_next0 [WALKS];
  logic [7:0]             walk_next1 [WALKS];
  logic [127:0]           walk_entry0 [WALKS];
  logic [127:0]           walk_entry1 [WALKS];

  // command register
  logic                   cmd_valid;
  logic                   cmd_write;
  logic                   cmd_clear;
  logic                   cmd_table;
  logic [7:0]             cmd_index0;
  logic [7:0]             cmd_index1;
  logic [1:0]             cmd_way;
  logic [1:0]             cmd_read_way0;
  logic [1:0]             cmd_read_way1;
  read_t                  cmd_read_kind;
  logic                   cmd_generation;
  logic [1:0]             cmd_walk;
  logic                   cmd_walk_generation;
  logic [127:0]           cmd_entry;

  // reads in flight
  logic [2:0]             tag_valid;
  read_t                  tag_kind [3];
  logic [2:0]             tag_generation;
  logic [1:0]             tag_walk [3];
  logic [2:0]             tag_walk_generation;

  // mover
  logic [1:0]             scan_busy;
  logic                   scan_hashed;
  logic                   scan_held;
  logic [1:0]             scan_dirty;
  logic                   hashed_dirty;
  logic                   scan_generation;
  logic [1:0]             scan_way0 [2];
  logic [1:0]             scan_way1 [2];
  logic                   scan_way0_ok [2];
  logic                   scan_way1_ok [2];
  logic                   scan_table;
  logic [1:0]             scan_way;
  logic [127:0]           scan_entry;
  logic                   candidate_valid;
  logic                   candidate_table;
  logic [1:0]             candidate_way;
  logic [15:0]            candidate_place;
  logic [3:0]             done0;
  logic [3:0]             done1;
  logic                   walk_active;
  logic                   walk_final;
  logic                   paused;

  // stash retry
  logic                   retry_pending;
  logic                   retry_resume;
  logic [STASH_BITS:0]    retry_index;
  logic [STASH_BITS-1:0]  retry_slot;
  logic [1:0]             free_delay;

  logic                   up_ready_q;

  // stash
  logic                   stash_write;
  logic [STASH_BITS-1:0]  stash_write_index;
  logic                   stash_free;
  logic [STASH_BITS-1:0]  stash_free_index;
  logic [STASH_DEPTH-1:0] stash_hit;
  logic [STASH_BITS-1:0]  stash_free_slot;

  sess_part_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (stash_write),
    .write_index (stash_write_index),
    .write_entry (op_entry),
    .free        (stash_free),
    .free_index  (stash_free_index),
    .key         (op_entry[127:16]),
    .hit         (stash_hit),
    .valid       (stash_valid),
    .entries     (stash_entries),
    .count       (stash_count),
    .free_slot   (stash_free_slot)
  );

  assign reserve_used = stash_count > 5'(STASH_DEPTH - 2);

  // read results
  logic   result_valid;
  read_t  result_kind;
  logic   probe_result;
  logic   old_result;
  logic   walk_result;
  logic   path_result;
  logic   scan_result;

  assign result_valid = eng_result_valid && tag_valid[2];
  assign result_kind = tag_kind[2];
  assign probe_result = result_valid && result_kind == READ_PROBE;
  assign old_result = result_valid && result_kind == READ_OLD;
  assign walk_result = result_valid && result_kind == READ_WALK && tag_walk_generation[2] == walk_generation
                       && (state == S_WALK || state == S_PROBE_WAIT);
  assign path_result = result_valid && result_kind == READ_PATH;
  assign scan_result = result_valid && result_kind == READ_SCAN && tag_generation[2] == scan_generation
                       && scan_busy != 2'd0;

  logic cmd_free;
  logic granted;

  assign cmd_free = !cmd_valid || eng_gnt;
  assign granted = cmd_valid && eng_gnt;

  // probe decision
  logic [7:0]            place_empty;
  logic [7:0]            place_match;
  logic [7:0]            old_match;
  logic                  decide;
  logic                  found_table;
  logic                  found_side;
  logic [7:0]            found_bucket;
  logic [1:0]            found_way;
  logic                  found_stash;
  logic [STASH_BITS-1:0] found_stash_index;
  logic                  free_side;
  logic                  free_any;
  logic [1:0]            free_way;
  logic                  stash_room;

  assign place_empty = probe_result ? eng_result_empty : probe_empty;
  assign place_match = probe_result ? eng_result_match : probe_match;
  assign old_match = old_result ? eng_result_match : 8'h00;
  assign decide = state == S_PROBE_WAIT && ((probe_result && !op_dual) || old_result);

  always_comb begin
    found_table = 1'b1;
    found_side = 1'b0;
    found_bucket = place_bucket[7:0];
    found_way = lowest_way(place_match[3:0]);
    if (place_match[7:4] != 4'h0 && place_match[3:0] == 4'h0) begin
      found_side = 1'b1;
      found_bucket = place_bucket[15:8];
      found_way = lowest_way(place_match[7:4]);
    end else if (place_match == 8'h00 && old_match[3:0] != 4'h0) begin
      found_bucket = old_bucket[7:0];
      found_way = lowest_way(old_match[3:0]);
    end else if (place_match == 8'h00 && old_match[7:4] != 4'h0) begin
      found_side = 1'b1;
      found_bucket = old_bucket[15:8];
      found_way = lowest_way(old_match[7:4]);
    end else if (place_match == 8'h00) begin
      found_table = 1'b0;
    end

    found_stash = stash_hit_q != '0;
    found_stash_index = '0;
    for (int i = STASH_DEPTH - 1; i >= 0; i--) begin
      if (stash_hit_q[i]) begin
        found_stash_index = STASH_BITS'(i);
      end
    end

    free_side = place_empty[3:0] == 4'h0;
    free_any = place_empty != 8'h00;
    free_way = free_side ? lowest_way(place_empty[7:4]) : lowest_way(place_empty[3:0]);

    if (op_kind == KIND_MOVE) begin
      stash_room = stash_count < 5'(STASH_DEPTH);
    end else begin
      stash_room = stash_count < 5'(STASH_DEPTH - 2);
    end
  end

  // mover scan
  logic        source_busy;
  logic [3:0]  source_mask0;
  logic [3:0]  source_mask1;
  logic [3:0]  taken_mask0;
  logic [3:0]  taken_mask1;
  logic [3:0]  open0;
  logic [3:0]  open1;
  logic        open_any;
  logic [3:0]  result_empty0;
  logic [3:0]  result_empty1;
  logic        hit0;
  logic        hit1;
  logic        scan_capture;
  logic        scan_need_move;
  logic        scan_first;
  logic        scan_eligible;
  logic        scan_settles;
  logic        candidate_ready;
  logic [15:0] move_place;
  logic        all_done;
  logic        host_waiting;
  logic        scan_dirty_now;

  assign source_busy = op_kind == KIND_MOVE
                       && (state == S_PROBE_WAIT || state == S_WALK || state == S_EXEC || state == S_CLEAR);
  assign source_mask0 = (source_busy && !source_table) ? way_mask(source_way) : 4'h0;
  assign source_mask1 = (source_busy && source_table) ? way_mask(source_way) : 4'h0;

  // ways already held by the waiting candidate or the entry being hashed
  always_comb begin
    taken_mask0 = 4'h0;
    taken_mask1 = 4'h0;
    if (candidate_valid && !candidate_table) begin
      taken_mask0 = taken_mask0 | way_mask(candidate_way);
    end
    if (candidate_valid && candidate_table) begin
      taken_mask1 = taken_mask1 | way_mask(candidate_way);
    end
    if (scan_hashed && !scan_table) begin
      taken_mask0 = taken_mask0 | way_mask(scan_way);
    end
    if (scan_hashed && scan_table) begin
      taken_mask1 = taken_mask1 | way_mask(scan_way);
    end
    for (int i = 0; i < 2; i++) begin
      if (scan_busy > 2'(i) && scan_way0_ok[i]) begin
        taken_mask0 = taken_mask0 | way_mask(scan_way0[i]);
      end
      if (scan_busy > 2'(i) && scan_way1_ok[i]) begin
        taken_mask1 = taken_mask1 | way_mask(scan_way1[i]);
      end
    end
  end

  assign open0 = ~done0 & ~source_mask0 & ~taken_mask0;
  assign open1 = ~done1 & ~source_mask1 & ~taken_mask1;
  assign open_any = open0 != 4'h0 || open1 != 4'h0;
  assign result_empty0 = eng_result_empty[3:0];
  assign result_empty1 = eng_result_empty[7:4];
  assign hit0 = scan_way0_ok[0] && !result_empty0[scan_way0[0]];
  assign hit1 = scan_way1_ok[0] && !result_empty1[scan_way1[0]];
  assign scan_capture = scan_result && !scan_dirty[0] && (hit0 || hit1);
  assign scan_need_move = (scan_table ? hash_q[15:8] : hash_q[7:0]) != cursor;

  // The mover takes entries in way order with T0 first, as the
  // specification orders them. A hashed entry that needs a move becomes the
  // next candidate only if every earlier way is settled; any other hashed
  // entry only settles its way or is read again later.
  assign scan_first = scan_table
                      ? ((done0 | source_mask0) == 4'hF
                         && ((done1 | source_mask1) & ways_below(scan_way)) == ways_below(scan_way))
                      : ((done0 | source_mask0) & ways_below(scan_way)) == ways_below(scan_way);
  assign scan_eligible = scan_hashed && scan_held && !candidate_valid && scan_first && scan_need_move
                         && !hashed_dirty && !scan_dirty_now;
  assign scan_settles = scan_hashed && !scan_need_move && !hashed_dirty && !scan_dirty_now;
  assign candidate_ready = candidate_valid && !scan_dirty_now;
  assign move_place = candidate_valid ? candidate_place : hash_q;
  assign all_done = done0 == 4'hF && done1 == 4'hF;
  assign host_waiting = up_valid && !ur_valid;
  assign scan_dirty_now = granted && cmd_write && !cmd_clear && cmd_index0 == cursor;

  // A scan loaded just before a read result of the running step would hold
  // the command register when that step issues its next read. This matters
  // while the probe is out, but a walk loses less to a late read than the
  // next step would lose without its candidate, so walk cycles take scans.
  logic step_result_near;
  logic scan_ahead;

  assign step_result_near = (tag_valid[1] && tag_kind[1] != READ_SCAN) || (tag_valid[2] && tag_kind[2] != READ_SCAN);

  assign scan_ahead = op_kind == KIND_MOVE && (state == S_PROBE_WAIT && !step_result_near || state == S_WALK)
                      && !host_waiting && open_any
                      && (scan_busy == 2'd0 ? cmd_free : scan_busy == 2'd1 && !cmd_valid);

  // hash units
  // The low half of a bucket pair and the high half come from separate
  // units, so a walk read hashes its T0 and its T1 victim in one cycle.
  logic [111:0] hash_key_high;
  logic [111:0] hash_key_low;
  logic [127:0] hash_seed;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0]  hash_high;
  logic [16:0]  hash_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]  hash_value;

  always_comb begin
    hash_key_high = op_entry[127:16];
    hash_key_low = op_entry[127:16];
    hash_seed = seed_place;
    if (probe_result || walk_result) begin
      hash_key_high = eng_result_entry0[127:16];
      hash_key_low = eng_result_entry1[127:16];
    end else if (scan_result) begin
      hash_key_high = hit0 ? eng_result_entry0[127:16] : eng_result_entry1[127:16];
      hash_key_low = hash_key_high;
    end else if (state == S_PROBE_CMD && op_dual) begin
      hash_seed = seed_old;
    end
  end

  assign hash_value = {hash_high[15:8], hash_low[7:0]};

  sess_toeplitz u_hash_high (
    .key  (hash_key_high),
    .seed (hash_seed),
    .hash (hash_high)
  );

  sess_toeplitz u_hash_low (
    .key  (hash_key_low),
    .seed (hash_seed),
    .hash (hash_low)
  );

  // walk stacks
  logic                   path_clear;
  logic                   walk_start;
  logic                   walk_issue;
  logic                   root_issue;
  logic                   root_pending;
  logic [1:0]             root_walk;
  logic [1:0]             issue_walk;
  logic                   walk_skip;
  logic [WALKS-1:0]       walk_push;
  logic [WALKS-1:0]       walk_pop;
  logic [3:0]             walk_used0 [WALKS];
  logic [3:0]             walk_used1 [WALKS];
  logic [7:0]             walk_top_bucket0 [WALKS];
  logic [1:0]             walk_top_way0 [WALKS];
  logic [7:0]             walk_top_bucket1 [WALKS];
  logic [1:0]             walk_top_way1 [WALKS];
  logic [7:0]             walk_second_bucket0 [WALKS];
  logic [1:0]             walk_second_way0 [WALKS];
  logic [7:0]             walk_second_bucket1 [WALKS];
  logic [1:0]             walk_second_way1 [WALKS];
  logic [LENGTH_BITS-1:0] walk_length [WALKS];
  logic [1:0]             choice_way0;
  logic [1:0]             choice_way1;
  logic                   choice_ok0;
  logic                   choice_ok1;
  logic [1:0]             result_walk;
  logic                   found0;
  logic                   found1;
  logic                   walk_found;
  logic                   walk_depth_end;
  logic                   walk_dead;

  logic [15:0] root_bucket;

  assign root_bucket = state == S_MOVE_START ? move_place : place_bucket;

  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    assign walk_push[w] = walk_start || (walk_result && walk_rooted[w] && result_walk == 2'(w)
                                         && !walk_found && !walk_depth_end);

    sess_part_engine_path #(
      .DEPTH (PATH_DEPTH)
    ) u_path (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (path_clear || walk_start),
      .push           (walk_push[w]),
      .push_bucket0   (walk_start ? root_bucket[7:0] : walk_next0[w]),
      .push_way0      (walk_start ? 2'(w) : walk_choice0[w]),
      .push_bucket1   (walk_start ? root_bucket[15:8] : walk_next1[w]),
      .push_way1      (walk_start ? 2'(w) : walk_choice1[w]),
      .pop            (walk_pop[w]),
      .query_bucket0  (walk_next0[w]),
      .query_bucket1  (walk_next1[w]),
      .query_used0    (walk_used0[w]),
      .query_used1    (walk_used1[w]),
      .top_bucket0    (walk_top_bucket0[w]),
      .top_way0       (walk_top_way0[w]),
      .top_bucket1    (walk_top_bucket1[w]),
      .top_way1       (walk_top_way1[w]),
      .second_bucket0 (walk_second_bucket0[w]),
      .second_way0    (walk_second_way0[w]),
      .second_bucket1 (walk_second_bucket1[w]),
      .second_way1    (walk_second_way1[w]),
      .length         (walk_length[w])
    );
  end

  // Every walk pair chooses its next victims in each cycle, and the pair
  // whose turn it is takes its choice into the command.
  logic [1:0] walk_way0 [WALKS];
  logic [1:0] walk_way1 [WALKS];
  logic [WALKS-1:0] walk_valid0;
  logic [WALKS-1:0] walk_valid1;

  for (genvar w = 0; w < WALKS; w++) begin : g_choice
    logic [3:0] used0;
    logic [3:0] used1;
    logic [1:0] first;

    always_comb begin
      used0 = walk_used0[w];
      used1 = walk_used1[w];
      if (op_kind == KIND_MOVE && !source_table && walk_next0[w] == cursor) begin
        used0 = used0 | way_mask(source_way);
      end
      if (op_kind == KIND_MOVE && source_table && walk_next1[w] == cursor) begin
        used1 = used1 | way_mask(source_way);
      end
      first = victim_counter + 2'(w) + walk_length[w][1:0];

      walk_way0[w] = first;
      walk_valid0[w] = 1'b0;
      walk_way1[w] = first;
      walk_valid1[w] = 1'b0;
      for (int k = 3; k >= 0; k--) begin
        if (!used0[first + 2'(k)]) begin
          walk_way0[w] = first + 2'(k);
          walk_valid0[w] = 1'b1;
        end
        if (!used1[first + 2'(k)]) begin
          walk_way1[w] = first + 2'(k);
          walk_valid1[w] = 1'b1;
        end
      end
    end
  end

  logic [7:0] turn_next0;
  logic [7:0] turn_next1;

  // Root reads of the other ways go out whenever the pair whose turn it is
  // cannot issue. They find no free way, so they leave the order alone.
  always_comb begin
    root_pending = 1'b0;
    root_walk = 2'd0;
    for (int w = WALKS - 1; w >= 1; w--) begin
      if (!walk_rooted[w] && !walk_wait[w]) begin
        root_pending = 1'b1;
        root_walk = 2'(w);
      end
    end
  end

  assign issue_walk = root_issue ? root_walk : walk_turn;
  assign turn_next0 = walk_next0[walk_turn];
  assign turn_next1 = walk_next1[walk_turn];
  assign choice_way0 = walk_way0[walk_turn];
  assign choice_way1 = walk_way1[walk_turn];
  assign choice_ok0 = walk_valid0[walk_turn];
  assign choice_ok1 = walk_valid1[walk_turn];

  // walk results
  assign result_walk = tag_walk[2];
  assign found0 = walk_result && walk_rooted[result_walk] && walk_alive0[result_walk]
                  && eng_result_empty[3:0] != 4'h0;
  assign found1 = walk_result && walk_rooted[result_walk] && walk_alive1[result_walk]
                  && eng_result_empty[7:4] != 4'h0;
  assign walk_found = found0 || found1;
  assign walk_depth_end = walk_length[result_walk] == LENGTH_BITS'(PATH_DEPTH);
  assign walk_dead = state == S_WALK && (walk_alive0 | walk_alive1) == '0;

  // path positions of the winning walk, the top one in exec_table
  logic [LENGTH_BITS-1:0] exec_length;
  logic [127:0]           exec_held_entry;
  logic [7:0]             exec_top_bucket;
  logic [1:0]             exec_top_way;
  logic [7:0]             exec_read_bucket0;
  logic [1:0]             exec_read_way0;
  logic [7:0]             exec_read_bucket1;
  logic [1:0]             exec_read_way1;

  assign exec_length = exec_path ? walk_length[exec_walk] : '0;
  assign exec_held_entry = exec_table ? walk_entry1[exec_walk] : walk_entry0[exec_walk];
  assign exec_top_bucket = exec_table ? walk_top_bucket1[exec_walk] : walk_top_bucket0[exec_walk];
  assign exec_top_way = exec_table ? walk_top_way1[exec_walk] : walk_top_way0[exec_walk];
  assign exec_read_bucket0 = exec_table ? walk_second_bucket0[exec_walk] : walk_top_bucket0[exec_walk];
  assign exec_read_way0 = exec_table ? walk_second_way0[exec_walk] : walk_top_way0[exec_walk];
  assign exec_read_bucket1 = exec_table ? walk_top_bucket1[exec_walk] : walk_second_bucket1[exec_walk];
  assign exec_read_way1 = exec_table ? walk_top_way1[exec_walk] : walk_second_way1[exec_walk];

  logic [127:0] op_data;

  assign op_data = op_kind == KIND_DELETE ? 128'h0 : op_entry;

  // retry candidate
  logic                  retry_found;
  logic [STASH_BITS-1:0] retry_candidate;
  logic [127:0]          retry_entry;

  always_comb begin
    retry_found = 1'b0;
    retry_candidate = '0;
    for (int i = STASH_DEPTH - 1; i >= 0; i--) begin
      if (stash_valid[i] && (STASH_BITS + 1)'(i) >= retry_index) begin
        retry_found = 1'b1;
        retry_candidate = STASH_BITS'(i);
      end
    end
    retry_entry = stash_entries[128*retry_candidate +: 128];
  end

  // operation sequencer
  logic                 load_cmd;
  logic                 next_write;
  logic                 next_clear;
  logic                 next_table;
  logic [7:0]           next_index0;
  logic [7:0]           next_index1;
  logic [1:0]           next_way;
  logic [1:0]           next_read_way0;
  logic [1:0]           next_read_way1;
  read_t                next_read_kind;
  logic [127:0]         next_entry;

  logic                 accept;
  logic                 retry_take;
  logic                 consume;
  logic                 end_load;
  logic                 end_table_next;
  logic [7:0]           end_bucket_next;
  logic [1:0]           end_way_next;
  logic                 status_load;
  logic [3:0]           status_value;
  logic                 done_source;
  logic                 advance;
  logic                 pause;
  logic                 respond;
  logic                 retry_begin;
  logic                 retry_end;
  logic                 free_arm;
  logic                 scan_issue;
  logic                 scan_drop;
  logic                 stash_fallback;
  logic                 exec_read;
  logic                 exec_pop;
  logic                 exec_buffer_load;

  always_comb begin
    state_next = state;
    load_cmd = 1'b0;
    next_write = 1'b0;
    next_clear = 1'b0;
    next_table = 1'b0;
    next_index0 = place_bucket[7:0];
    next_index1 = place_bucket[15:8];
    next_way = 2'd0;
    next_read_way0 = 2'd0;
    next_read_way1 = 2'd0;
    next_read_kind = READ_PROBE;
    next_entry = op_entry;

    accept = 1'b0;
    retry_take = 1'b0;
    consume = 1'b0;
    path_clear = state == S_KEY_HASH;
    walk_start = 1'b0;
    walk_issue = 1'b0;
    root_issue = 1'b0;
    walk_skip = 1'b0;
    walk_pop = '0;
    end_load = 1'b0;
    end_table_next = 1'b0;
    end_bucket_next = place_bucket[7:0];
    end_way_next = free_way;
    status_load = 1'b0;
    status_value = UST_INSERTED;
    done_source = 1'b0;
    advance = 1'b0;
    pause = 1'b0;
    respond = 1'b0;
    retry_begin = 1'b0;
    retry_end = 1'b0;
    free_arm = 1'b0;
    scan_issue = 1'b0;
    scan_drop = 1'b0;
    stash_fallback = 1'b0;
    exec_read = 1'b0;
    exec_pop = 1'b0;
    exec_buffer_load = 1'b0;
    stash_write = 1'b0;
    stash_write_index = stash_free_slot;
    stash_free = 1'b0;
    stash_free_index = retry_slot;

    unique case (state)
      S_IDLE: begin
        if (up_ready_q && up_valid) begin
          accept = 1'b1;
          state_next = S_KEY_HASH;
        end else if (retry_pending) begin
          state_next = S_RETRY_PICK;
        end else if (walk_active && !paused) begin
          state_next = S_MOVE_START;
        end
      end

      S_KEY_HASH: begin
        state_next = S_PROBE_CMD;
      end

      S_PROBE_CMD: begin
        if (cmd_free) begin
          load_cmd = 1'b1;
          state_next = op_dual ? S_OLD_CMD : S_PROBE_WAIT;
        end
      end

      S_OLD_CMD: begin
        next_index0 = old_bucket[7:0];
        next_index1 = old_bucket[15:8];
        next_read_kind = READ_OLD;
        if (cmd_free) begin
          load_cmd = 1'b1;
          state_next = S_PROBE_WAIT;
        end
      end

      S_PROBE_WAIT: begin
        if (decide) begin
          if ((op_kind == KIND_INSERT || op_kind == KIND_DELETE) && found_table) begin
            end_load = 1'b1;
            end_table_next = found_side;
            end_bucket_next = found_bucket;
            end_way_next = found_way;
            status_load = 1'b1;
            status_value = op_kind == KIND_DELETE ? UST_DELETED : UST_REPLACED;
            state_next = S_EXEC;
          end else if ((op_kind == KIND_INSERT || op_kind == KIND_DELETE) && found_stash) begin
            status_load = 1'b1;
            if (op_kind == KIND_DELETE) begin
              stash_free = 1'b1;
              stash_free_index = found_stash_index;
              status_value = UST_DELETED;
            end else begin
              stash_write = 1'b1;
              stash_write_index = found_stash_index;
              status_value = UST_REPLACED;
            end
            state_next = S_HOST_END;
          end else if (op_kind == KIND_DELETE) begin
            status_load = 1'b1;
            status_value = UST_NOT_FOUND;
            state_next = S_HOST_END;
          end else if (free_any) begin
            end_load = 1'b1;
            end_table_next = free_side;
            end_bucket_next = free_side ? place_bucket[15:8] : place_bucket[7:0];
            end_way_next = free_way;
            status_load = 1'b1;
            status_value = UST_INSERTED;
            if (cmd_free) begin
              load_cmd = 1'b1;
              next_write = 1'b1;
              next_table = free_side;
              next_index0 = end_bucket_next;
              next_index1 = end_bucket_next;
              next_way = free_way;
              state_next = op_kind == KIND_MOVE ? S_CLEAR
                         : op_kind == KIND_RETRY ? S_STASH_FREE : S_HOST_END;
            end else begin
              state_next = S_EXEC;
            end
          end else if (op_kind == KIND_RETRY) begin
            state_next = S_RETRY_PICK;
          end else begin
            walk_start = op_kind != KIND_MOVE;
            state_next = S_WALK;
          end
        end else if (op_kind == KIND_MOVE && root_pending && cmd_free && (candidate_valid || !scan_ahead)) begin
          // A mover step reads the other ways of its placing buckets while
          // its probe is out, in case it needs the walks.
          next_index0 = place_bucket[7:0];
          next_index1 = place_bucket[15:8];
          next_read_way0 = root_walk;
          next_read_way1 = root_walk;
          next_read_kind = READ_WALK;
          load_cmd = 1'b1;
          root_issue = 1'b1;
        end
      end

      // Walk reads leave in a fixed rotation, so the results of one step
      // come back in walk order and the first free way found wins.
      S_WALK: begin
        next_index0 = turn_next0;
        next_index1 = turn_next1;
        next_read_way0 = choice_way0;
        next_read_way1 = choice_way1;
        next_read_kind = READ_WALK;
        if (walk_found) begin
          next_write = 1'b1;
          next_table = !found0;
          next_index0 = found0 ? walk_next0[result_walk] : walk_next1[result_walk];
          next_index1 = next_index0;
          next_way = found0 ? lowest_way(eng_result_empty[3:0]) : lowest_way(eng_result_empty[7:4]);
          next_entry = found0 ? walk_entry1[result_walk] : walk_entry0[result_walk];
          end_load = 1'b1;
          if (cmd_free) begin
            load_cmd = 1'b1;
            walk_pop[result_walk] = 1'b1;
            end_table_next = found0;
            end_bucket_next = found0 ? walk_top_bucket1[result_walk] : walk_top_bucket0[result_walk];
            end_way_next = found0 ? walk_top_way1[result_walk] : walk_top_way0[result_walk];
          end else begin
            end_table_next = next_table;
            end_bucket_next = next_index0;
            end_way_next = next_way;
          end
          status_load = 1'b1;
          status_value = UST_INSERTED;
          state_next = S_EXEC;
        end else if (walk_dead) begin
          stash_fallback = 1'b1;
        end else if (!walk_alive0[walk_turn] && !walk_alive1[walk_turn]) begin
          walk_skip = 1'b1;
        end else if (walk_ready[walk_turn]) begin
          load_cmd = cmd_free;
          walk_issue = cmd_free;
        end else if (root_pending) begin
          next_index0 = place_bucket[7:0];
          next_index1 = place_bucket[15:8];
          next_read_way0 = root_walk;
          next_read_way1 = root_walk;
          load_cmd = cmd_free;
          root_issue = cmd_free;
        end
      end

      // The winning path is written from its free end. The first write
      // takes the kept entry of the last victim. Each later read returns the
      // top position's entry, written at once, and the entry below it, which
      // waits in the buffer for the next write.
      S_EXEC: begin
        next_write = 1'b1;
        next_table = end_table;
        next_index0 = end_bucket;
        next_index1 = end_bucket;
        next_way = end_way;
        next_entry = op_data;
        if (exec_held || exec_buffer_valid) begin
          next_entry = exec_held ? exec_held_entry : exec_buffer;
          if (cmd_free) begin
            load_cmd = 1'b1;
            exec_pop = 1'b1;
          end
        end else if (path_result) begin
          // Nothing is issued while the read is out, so the command
          // register is free for the write.
          next_entry = exec_table ? eng_result_entry1 : eng_result_entry0;
          load_cmd = 1'b1;
          exec_pop = 1'b1;
          exec_buffer_load = exec_length > LENGTH_BITS'(1);
        end else if (!exec_wait && exec_length != '0) begin
          next_write = 1'b0;
          next_index0 = exec_read_bucket0;
          next_index1 = exec_read_bucket1;
          next_read_way0 = exec_read_way0;
          next_read_way1 = exec_read_way1;
          next_read_kind = READ_PATH;
          if (cmd_free) begin
            load_cmd = 1'b1;
            exec_read = 1'b1;
          end
        end else if (!exec_wait && cmd_free) begin
          load_cmd = 1'b1;
          state_next = op_kind == KIND_MOVE ? S_CLEAR
                     : op_kind == KIND_RETRY ? S_STASH_FREE : S_HOST_END;
        end
        if (exec_pop) begin
          end_load = 1'b1;
          end_table_next = exec_table;
          end_bucket_next = exec_top_bucket;
          end_way_next = exec_top_way;
          walk_pop[exec_walk] = 1'b1;
        end
      end

      S_CLEAR: begin
        next_write = 1'b1;
        next_clear = 1'b1;
        next_table = source_table;
        next_index0 = cursor;
        next_index1 = cursor;
        next_way = source_way;
        next_entry = 128'h0;
        if (cmd_free) begin
          load_cmd = 1'b1;
          done_source = 1'b1;
          state_next = S_MOVE_START;
        end
      end

      // The entry leaves the stash on the third edge after its table write
      // was granted, so a lookup that read the table before the write still
      // finds it in the stash.
      S_STASH_FREE: begin
        if (granted) begin
          free_arm = 1'b1;
        end else if (!cmd_valid && free_delay == 2'd1) begin
          stash_free = 1'b1;
          state_next = S_RETRY_PICK;
        end
      end

      S_HOST_END: begin
        if (cmd_free) begin
          respond = 1'b1;
          if (op_kind == KIND_DELETE && op_status == UST_DELETED) begin
            retry_begin = 1'b1;
          end
          state_next = S_IDLE;
        end
      end

      S_MOVE_START: begin
        next_index0 = cursor;
        next_index1 = cursor;
        next_read_way0 = lowest_way(open0);
        next_read_way1 = lowest_way(open1);
        next_read_kind = READ_SCAN;
        if ((candidate_ready || scan_eligible) && cmd_free) begin
          consume = 1'b1;
          path_clear = 1'b1;
          load_cmd = 1'b1;
          next_index0 = move_place[7:0];
          next_index1 = move_place[15:8];
          next_read_way0 = 2'd0;
          next_read_way1 = 2'd0;
          next_read_kind = READ_PROBE;
          next_entry = scan_entry;
          walk_start = 1'b1;
          state_next = S_PROBE_WAIT;
        end else if (candidate_valid || scan_busy != 2'd0 || scan_hashed) begin
          if (!candidate_valid && scan_busy != 2'd2 && open_any && !cmd_valid && !host_waiting) begin
            load_cmd = 1'b1;
            scan_issue = 1'b1;
          end
        end else if (all_done) begin
          advance = 1'b1;
          state_next = host_waiting || cursor == 8'hFF ? S_IDLE : S_MOVE_START;
          // first scan of the next bucket
          if (!host_waiting && cursor != 8'hFF && cmd_free) begin
            next_index0 = cursor + 8'h01;
            next_index1 = cursor + 8'h01;
            next_read_way0 = 2'd0;
            next_read_way1 = 2'd0;
            load_cmd = 1'b1;
            scan_issue = 1'b1;
          end
        end else if (host_waiting) begin
          state_next = S_IDLE;
        end else if (open_any && cmd_free) begin
          load_cmd = 1'b1;
          scan_issue = 1'b1;
        end
      end

      S_RETRY_PICK: begin
        if (retry_found) begin
          retry_take = 1'b1;
          state_next = S_KEY_HASH;
        end else begin
          retry_end = 1'b1;
          state_next = S_IDLE;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase

    // stash fallback
    if (stash_fallback) begin
      if (stash_room) begin
        stash_write = 1'b1;
        stash_write_index = stash_free_slot;
        status_load = 1'b1;
        status_value = UST_INSERTED;
        state_next = op_kind == KIND_MOVE ? S_CLEAR : S_HOST_END;
      end else if (op_kind == KIND_MOVE) begin
        pause = 1'b1;
        scan_drop = 1'b1;
        state_next = S_IDLE;
      end else begin
        status_load = 1'b1;
        status_value = UST_FULL;
        state_next = S_HOST_END;
      end
    end

    // The next mover step reads bucket c while this step still runs. A read
    // is dropped if a write of this step lands in bucket c before its use.
    // Two scans may be in flight; the second is loaded only into an empty
    // command register, so their results come at least two cycles apart.
    if (!load_cmd && !scan_drop && scan_ahead) begin
      load_cmd = 1'b1;
      scan_issue = 1'b1;
      next_index0 = cursor;
      next_index1 = cursor;
      next_read_way0 = lowest_way(open0);
      next_read_way1 = lowest_way(open1);
      next_read_kind = READ_SCAN;
      next_entry = op_entry;
    end
  end

  // state and update port
  logic retry_pending_next;
  logic ur_valid_next;

  assign retry_pending_next = (retry_pending && !retry_end) || retry_begin || (advance && cursor == 8'hFF);
  assign ur_valid_next = respond || (ur_valid && !ur_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      up_ready_q <= 1'b0;
    end else begin
      state <= state_next;
      up_ready_q <= state_next == S_IDLE && table_ready && !retry_pending_next && !ur_valid_next;
    end
  end

  assign up_ready = up_ready_q;

  // operation entry
  logic         op_entry_load;
  logic         op_entry_clock;
  logic [127:0] op_entry_next;

  assign op_entry_load = accept || retry_take || consume;

  always_comb begin
    op_entry_next = up_entry;
    if (retry_take) begin
      op_entry_next = retry_entry;
    end else if (consume) begin
      op_entry_next = scan_entry;
    end
  end

  clock_gate u_op_entry_gate (
    .clk         (clk),
    .enable      (op_entry_load),
    .test_enable (scan_en),
    .gated_clk   (op_entry_clock)
  );

  always_ff @(posedge op_entry_clock) begin
    op_entry <= op_entry_next;
  end

  // operation control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= KIND_INSERT;
      op_dual <= 1'b0;
      op_status <= UST_INSERTED;
      victim_counter <= 2'd0;
    end else begin
      if (accept) begin
        op_kind <= up_delete ? KIND_DELETE : KIND_INSERT;
      end else if (retry_take) begin
        op_kind <= KIND_RETRY;
      end else if (consume) begin
        op_kind <= KIND_MOVE;
      end

      if (state == S_KEY_HASH) begin
        op_dual <= rekey_active && (op_kind == KIND_INSERT || op_kind == KIND_DELETE);
      end else if (consume) begin
        op_dual <= 1'b0;
      end

      if (status_load) begin
        op_status <= status_value;
      end

      if (walk_found) begin
        victim_counter <= victim_counter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op_tag <= up_tag;
      op_epoch <= up_epoch;
    end

    if (state == S_KEY_HASH) begin
      place_bucket <= hash_value[15:0];
      stash_hit_q <= stash_hit;
    end else if (consume) begin
      place_bucket <= move_place;
    end

    if (state == S_PROBE_CMD && op_dual) begin
      old_bucket <= hash_value[15:0];
    end

    if (scan_capture) begin
      hash_q <= hash_value;
    end

    if (probe_result) begin
      probe_empty <= eng_result_empty;
      probe_match <= eng_result_match;
    end

    if (consume) begin
      source_table <= candidate_valid ? candidate_table : scan_table;
      source_way <= candidate_valid ? candidate_way : scan_way;
    end

    if (end_load) begin
      end_table <= end_table_next;
      end_bucket <= end_bucket_next;
      end_way <= end_way_next;
    end
  end

  // walks
  logic [1:0] hashed_walk;

  assign hashed_walk = probe_result ? 2'd0 : result_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_turn <= 2'd0;
      walk_rooted <= '0;
      walk_ready <= '0;
      walk_wait <= '0;
      walk_alive0 <= '0;
      walk_alive1 <= '0;
      walk_generation <= 1'b0;
    end else if (walk_start) begin
      walk_generation <= !walk_generation;
      walk_turn <= 2'd0;
      walk_rooted <= WALKS'(1);
      walk_ready <= WALKS'(1);
      walk_wait <= '0;
      walk_alive0 <= '1;
      walk_alive1 <= '1;
    end else begin
      if (walk_issue || walk_skip) begin
        walk_turn <= walk_turn + 2'd1;
      end

      if (walk_issue || root_issue) begin
        walk_wait[issue_walk] <= 1'b1;
        walk_ready[issue_walk] <= 1'b0;
      end

      // After a step the walk that read T0 stands in T0 and reads T1 next.
      if (walk_result) begin
        walk_wait[result_walk] <= 1'b0;
        walk_ready[result_walk] <= 1'b1;
        walk_rooted[result_walk] <= 1'b1;
        if (walk_rooted[result_walk]) begin
          walk_alive0[result_walk] <= walk_alive1[result_walk] && walk_ok1[result_walk] && !walk_depth_end;
          walk_alive1[result_walk] <= walk_alive0[result_walk] && walk_ok0[result_walk] && !walk_depth_end;
        end
      end
    end
  end

  // The entries of each walk's latest read are kept, so the last victim of
  // the winning walk is written without reading it again.
  for (genvar w = 0; w < WALKS; w++) begin : g_walk_entry
    logic entry_load;
    logic entry_clock;

    assign entry_load = (w == 0 && probe_result) || (walk_result && !walk_found && result_walk == 2'(w));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [127:0] entry0_q;
    logic [127:0] entry1_q;

    always_ff @(posedge entry_clock) begin
      entry0_q <= eng_result_entry0;
      entry1_q <= eng_result_entry1;
    end

    assign walk_entry0[w] = entry0_q;
    assign walk_entry1[w] = entry1_q;
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      walk_ok0[walk_turn] <= choice_ok0;
      walk_ok1[walk_turn] <= choice_ok1;
      walk_choice0[walk_turn] <= choice_way0;
      walk_choice1[walk_turn] <= choice_way1;
    end

    if (probe_result || walk_result) begin
      walk_next0[hashed_walk] <= hash_value[7:0];
      walk_next1[hashed_walk] <= hash_value[15:8];
    end
  end

  // path writes
  logic exec_buffer_clock;

  clock_gate u_exec_buffer_gate (
    .clk         (clk),
    .enable      (exec_buffer_load),
    .test_enable (scan_en),
    .gated_clk   (exec_buffer_clock)
  );

  always_ff @(posedge exec_buffer_clock) begin
    exec_buffer <= exec_table ? eng_result_entry0 : eng_result_entry1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_path <= 1'b0;
      exec_wait <= 1'b0;
      exec_held <= 1'b0;
      exec_buffer_valid <= 1'b0;
    end else begin
      if (path_clear) begin
        exec_path <= 1'b0;
      end else if (walk_found) begin
        exec_path <= 1'b1;
      end

      if (walk_found) begin
        exec_held <= !cmd_free;
      end else if (exec_pop) begin
        exec_held <= 1'b0;
      end

      if (exec_read) begin
        exec_wait <= 1'b1;
      end else if (path_result) begin
        exec_wait <= 1'b0;
      end

      if (exec_buffer_load) begin
        exec_buffer_valid <= 1'b1;
      end else if (exec_pop && !exec_held) begin
        exec_buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_found) begin
      exec_walk <= result_walk;
      exec_table <= found0 ^ cmd_free;
    end else if (exec_pop) begin
      exec_table <= !exec_table;
    end
  end

  // sram command
  logic cmd_entry_clock;

  clock_gate u_cmd_entry_gate (
    .clk         (clk),
    .enable      (load_cmd),
    .test_enable (scan_en),
    .gated_clk   (cmd_entry_clock)
  );

  always_ff @(posedge cmd_entry_clock) begin
    cmd_entry <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (load_cmd) begin
      cmd_valid <= 1'b1;
    end else if (eng_gnt) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_cmd) begin
      cmd_write <= next_write;
      cmd_clear <= next_clear;
      cmd_table <= next_table;
      cmd_index0 <= next_index0;
      cmd_index1 <= next_index1;
      cmd_way <= next_way;
      cmd_read_way0 <= next_read_way0;
      cmd_read_way1 <= next_read_way1;
      cmd_read_kind <= next_read_kind;
      cmd_generation <= scan_generation;
      cmd_walk <= issue_walk;
      cmd_walk_generation <= walk_generation;
    end
  end

  assign eng_req = cmd_valid;
  assign eng_write = cmd_write;
  assign eng_index0 = cmd_index0;
  assign eng_index1 = cmd_index1;
  assign eng_write_table = cmd_table;
  assign eng_write_way = cmd_way;
  assign eng_write_entry = cmd_entry;
  assign eng_read_way0 = cmd_read_way0;
  assign eng_read_way1 = cmd_read_way1;
  assign eng_key = cmd_entry[127:16];

  // read tags, three cycles to the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], granted && !cmd_write};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= cmd_read_kind;
    tag_kind[1] <= tag_kind[0];
    tag_kind[2] <= tag_kind[1];
    tag_generation <= {tag_generation[1:0], cmd_generation};
    tag_walk[0] <= cmd_walk;
    tag_walk[1] <= tag_walk[0];
    tag_walk[2] <= tag_walk[1];
    tag_walk_generation <= {tag_walk_generation[1:0], cmd_walk_generation};
  end

  // scan candidate
  logic scan_entry_clock;
  logic scan_entry_load;

  assign scan_entry_load = scan_capture && !candidate_valid;

  clock_gate u_scan_entry_gate (
    .clk         (clk),
    .enable      (scan_entry_load),
    .test_enable (scan_en),
    .gated_clk   (scan_entry_clock)
  );

  always_ff @(posedge scan_entry_clock) begin
    scan_entry <= hit0 ? eng_result_entry0 : eng_result_entry1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 2'd0;
      scan_hashed <= 1'b0;
      scan_generation <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (scan_drop) begin
      scan_busy <= 2'd0;
      scan_hashed <= 1'b0;
      candidate_valid <= 1'b0;
      if (scan_busy != 2'd0) begin
        scan_generation <= !scan_generation;
      end
    end else begin
      if (scan_issue && !scan_result) begin
        scan_busy <= scan_busy + 2'd1;
      end else if (scan_result && !scan_issue) begin
        scan_busy <= scan_busy - 2'd1;
      end

      scan_hashed <= scan_capture;


      if (consume || (candidate_valid && scan_dirty_now)) begin
        candidate_valid <= 1'b0;
      end else if (scan_eligible) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // A scan is dirty once a write of bucket c is granted after its read.
    scan_dirty[0] <= scan_dirty[0] | scan_dirty_now;
    scan_dirty[1] <= scan_dirty[1] | scan_dirty_now;
    if (scan_result) begin
      hashed_dirty <= scan_dirty[0] | scan_dirty_now;
      scan_dirty[0] <= scan_dirty[1] | scan_dirty_now;
    end
    if (scan_issue) begin
      if (scan_busy == 2'd0 || (scan_busy == 2'd1 && scan_result)) begin
        scan_dirty[0] <= 1'b0;
      end else begin
        scan_dirty[1] <= 1'b0;
      end
    end

    // read ways of the scans in flight, oldest first
    if (scan_result) begin
      scan_way0[0] <= scan_way0[1];
      scan_way1[0] <= scan_way1[1];
      scan_way0_ok[0] <= scan_way0_ok[1];
      scan_way1_ok[0] <= scan_way1_ok[1];
    end
    if (scan_issue) begin
      if (scan_busy == 2'd0 || (scan_busy == 2'd1 && scan_result)) begin
        scan_way0[0] <= next_read_way0;
        scan_way1[0] <= next_read_way1;
        scan_way0_ok[0] <= advance || open0 != 4'h0;
        scan_way1_ok[0] <= advance || open1 != 4'h0;
      end else begin
        scan_way0[1] <= next_read_way0;
        scan_way1[1] <= next_read_way1;
        scan_way0_ok[1] <= advance || open0 != 4'h0;
        scan_way1_ok[1] <= advance || open1 != 4'h0;
      end
    end

    if (scan_capture) begin
      scan_table <= !hit0;
      scan_way <= hit0 ? scan_way0[0] : scan_way1[0];
      scan_held <= !candidate_valid;
    end

    if (scan_eligible && !consume) begin
      candidate_table <= scan_table;
      candidate_way <= scan_way;
      candidate_place <= hash_q;
    end
  end

  // walk
  logic [3:0] done0_next;
  logic [3:0] done1_next;

  always_comb begin
    done0_next = done0;
    done1_next = done1;
    if (scan_result && !scan_dirty[0]) begin
      done0_next = done0_next | result_empty0;
      done1_next = done1_next | result_empty1;
    end
    if (scan_settles) begin
      if (scan_table) begin
        done1_next = done1_next | way_mask(scan_way);
      end else begin
        done0_next = done0_next | way_mask(scan_way);
      end
    end
    if (done_source) begin
      if (source_table) begin
        done1_next = done1_next | way_mask(source_way);
      end else begin
        done0_next = done0_next | way_mask(source_way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= 8'h00;
      done0 <= 4'h0;
      done1 <= 4'h0;
      walk_active <= 1'b0;
      walk_final <= 1'b0;
      walk_done <= 1'b0;
      paused <= 1'b0;
      mover_fail <= 1'b0;
    end else if (rekey_start) begin
      cursor <= 8'h00;
      done0 <= 4'h0;
      done1 <= 4'h0;
      walk_active <= 1'b1;
      walk_final <= 1'b0;
      walk_done <= 1'b0;
      paused <= 1'b0;
      mover_fail <= 1'b0;
    end else if (flip) begin
      cursor <= 8'h00;
      walk_active <= 1'b0;
      walk_final <= 1'b0;
      walk_done <= 1'b0;
      paused <= 1'b0;
      mover_fail <= 1'b0;
    end else begin
      if (advance) begin
        cursor <= cursor + 8'h01;
        done0 <= 4'h0;
        done1 <= 4'h0;
        mover_fail <= 1'b0;
        if (cursor == 8'hFF) begin
          walk_active <= 1'b0;
          walk_final <= 1'b1;
        end
      end else begin
        done0 <= done0_next;
        done1 <= done1_next;
      end

      if (pause) begin
        paused <= 1'b1;
        mover_fail <= 1'b1;
      end else if (retry_end && retry_resume) begin
        paused <= 1'b0;
      end

      if (retry_end && walk_final) begin
        walk_final <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // stash retry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_pending <= 1'b0;
      retry_resume <= 1'b0;
      retry_index <= '0;
      free_delay <= 2'd0;
    end else begin
      retry_pending <= retry_pending_next;

      if (retry_begin) begin
        retry_resume <= paused;
      end else if (retry_end) begin
        retry_resume <= 1'b0;
      end

      if (retry_begin || advance) begin
        retry_index <= '0;
      end else if (retry_take) begin
        retry_index <= {1'b0, retry_candidate} + (STASH_BITS + 1)'(1);
      end

      if (free_arm) begin
        free_delay <= 2'd2;
      end else if (free_delay != 2'd0) begin
        free_delay <= free_delay - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retry_take) begin
      retry_slot <= retry_candidate;
    end
  end

  // entry count and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 12'h000;
      ur_valid <= 1'b0;
    end else begin
      if (respond && op_status == UST_INSERTED) begin
        entry_count <= entry_count + 12'h001;
      end else if (respond && op_status == UST_DELETED) begin
        entry_count <= entry_count - 12'h001;
      end
      ur_valid <= ur_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      ur_status <= op_status;
      ur_tag <= op_tag;
      ur_epoch <= op_epoch;
    end
  end

endmodule
